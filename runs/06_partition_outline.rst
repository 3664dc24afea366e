======================================================
Run 06: partition at the 56% outline and its ECO round
======================================================

The partition ``lf_engine`` was rebuilt through hand-off with the outline
sized for 56% after routing (cell growth 1.43). The core came out at
275.4 x 183.6 um (die 277.6 x 185.8 um), smaller than the 296 x 198 um that
had been expected, because the floorplan derives it from the synthesized
cell area, taps and macros.

Cause
=====

The previous run had been sized for 56% before the tree and repair, and
reached 63.7% placed and 69.9% routed. With the new growth factor the
floorplan check reads 52.5% placed and the routed DEF 57.5%.

The first rebuild reported a hold miss of -37.7 ps at SS and -27.5 ps at FF
after routing, on scan-in paths between flops of different branches. The
final stage printed a register latency of 310 ps against 397 ps in the route
stage. The extraction in the route, ECO and final scripts did not hand its
result to the timer, so those reports timed a design without wires until a
SPEF was read back. The layout tool's message is kept with the tools::

    Timing final    SS  hold   worst   -37.72 ps      (without wires)
    Timing probe    SS  hold   worst     7.33 ps      (same database, extraction handed to the timer)

The written SPEF and the timing views were correct all along, because the
view step reads the SPEF back.

Fix
===

Every extraction that feeds a report or a repair now reaches the timer at
once. The ECO stage of both levels now runs a repair round on extracted
wires with the hold margin, routes its own cells and extracts again, with the
fillers taken out before and put back after. The hand-off also writes a TT
timing view (``lf_engine_TT.lib``) in a session of its own, beside SS and FF,
from the SDC without driving cells.

Results
=======

The table compares the run of 01:24 with this one (extracted with wires,
after the ECO round).

================================  ==================  ================
Figure                            run of 01:24        this run
================================  ==================  ================
Core                              not read            275.4 x 183.6 um
Utilization placed / routed       63.7% / 69.9%       52.5% / 57.5%
SS setup WNS after the tree       +1.5 ps             +4.7 ps
SS setup WNS routed               +32 ps (no wires)   +10.8 ps
Hold WNS routed, SS / FF          not read            +20.4 / +8.5 ps
Hold TNS                          not read            0
Router violations                 0                   0
Antenna violations                0                   0
Trunk on M5-M6                    96.4%               95.7%
Register latency SS / FF          not read            397 / 220 ps
Register spread SS                not read            378 to 442 ps
Placed cells (no taps, no fill)   not read            128,856
================================  ==================  ================

The hold repairs added 10,333 cells after the tree and 2,959 in the route
stage, where the margin of 6 ps now sees real wires.

Open points
===========

Eleven clock pins break the 40 ps clock slew limit, the worst the clock
gates of the bank macros (CLK at 82.9 ps on g_bank[1] and 82.0 ps on
g_bank[5]), which tap the tree high up and far from their leaf. The
partition's sign-off run on this database has not been read here. The
route stage still repairs under incremental global routing, so its own cells
are timed on estimates until the ECO round. The 01:24 core size is read from
its log and its routed figures were timed without wires.
