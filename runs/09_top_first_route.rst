============================================
Run 09: top routed to GDS with its ECO round
============================================

With the floorplan of run 07 and the clock of run 08, the top ran
through detailed routing, fill, the ECO round, the final extraction and
the GDS merge for the first time (the fifth top run of the flow).

Routing
=======

Global routing converged with no gcell edge short of tracks and 0.1% of
the die above what detailed routing can fill. Detailed routing took 140 s
on eight threads and ended clean, also after the repair round of the route
stage::

    [INFO GRT-9010] 831 gcell edges exceed the adjusted capacity by 852 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (609.9, 1.1) (612.2, 3.4) um: 113% of what detailed routing can fill
    [INFO DRT-0199]   Number of violations = 0.
    Trunk route    474 nets, 14839.7 um, 96.6% on M6-M7

ECO round
=========

The ECO stage times the routed database on extracted wires. It started from
792 pins at or over their slew or load limit and an SS setup slack of
-244 ps. Its rounds traded setup for limits, and it undid the third::

    [INFO RCX-0910] Routed: setup slack -243.589, total -37851.365, hold slack 11.409, pins at or over limits 792.
    [INFO RCX-0911] Round 2 kept: setup slack -377.453, total -44629.168, hold slack 11.409, pins at or over limits 261.
    [INFO RCX-0912] Round 3 undone: ... setup slack -420.838, total -46241.030, ... pins at or over limits 200

Results
=======

The table gives the figures after the final extraction (with wires) against
those at global route.

===============================  ====================  ======================
Figure                           global route          final
===============================  ====================  ======================
SS setup WNS (core_clk)          -269 ps               -378 ps
Setup TNS                        -75.5 ns              -42.5 ns
Hold WNS, SS / FF                +27.1 / +9.8 ps       all met, FF +11.4 ps
Router violations                not routed            0
Antenna violations               not routed            0
Trunk on M6-M7                   not routed            96.6%
Partition pins, SS               444 to 483 ps         389 to 408 ps
Top registers, SS mean           738 ps                726 ps
Design area (tool)               261,768 um2, 61%      262,011 um2, 61%
Top cells without partitions     not read              17,357 um2
===============================  ====================  ======================

The floorplan check passes every item (keep-outs, pin sides, clock pin,
facing pairs, channels of 8 um, 28 chains of 275 to 489 flops, layers, SLVT
24.4% against 25%).

Failed or open
==============

The worst setup paths are the line-buffer reads through the bank select
(-378 ps), the scan inputs of the middle partitions, which hold repair fills
with delay cells (-354 ps), and the closing link into u_engine3. The trunk
to the partitions broke the 40 ps clock slew limit on every segment (up to
278 ps on the 285 um wires), and about 260 data pins stayed over their limits.
FF setup was read only for the first path group. Sign-off was not run on
this database, which is kept outside the repository.
