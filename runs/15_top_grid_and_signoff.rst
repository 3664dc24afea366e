=========================================
Run 15: top grid and whole sign-off runs
=========================================

1 Cause
=======

Run 14 left three things open at the top: a static drop of 1.45% on each rail against the top's
1% share, gate-level runs that stopped on a partition assertion from one random start (fixed in
the RTL after run 14), and a DRC check that had not finished. Both levels' whole runs were due
again on the RTL whose assertions wait for eight cycles of reset.

2 Partition
===========

Synthesis of the current RTL gave the same netlist, and the partition's rebuild gave the same
layout (the GDS differs only in its time stamps). The sign-off command ran in full on it from a
clean checkout of the commit that records run 14, in 62 minutes on six cores::

    SIGNOFF PASS lf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of runs 12 and 14: setup func SS / FF +11.4 / +184.1 ps, hold +21.1 /
+8.5 ps, TNS 0, 44.68 mW, 59,214 synthesized cells.

3 Top power grid
================

The command's current file of run 14 shows where the drop comes from. Each partition's power is
drawn at the middle of each of its M6 pin straps, and leaves through the nearest M7 straps of
the top, about 4 mA on the 1.7 um of M6 and the six V6 cuts beside the centre. The drop at the
centre is therefore set by the spacing of the top's M7 straps, not by the feed points.

==  ==========================================================  ==================================
Run Change                                                      Result
==  ==========================================================  ==================================
a   extra M7 straps over the partitions only, in a grid of      pdngen cut the core grid's M7 at
    each partition instance at 2.7 um                           the partitions' halo and left the
                                                                partitions' straps unconnected
                                                                (PDN-0259), dropped
b   M7 straps at 2.7 um over the whole top (5.4 um in run 14)   0.97% on each rail in the whole run
                                                                (section 5); routing clean, flow's
                                                                SS setup +5.3 ps, global route
                                                                1,240 tracks over the adjusted
                                                                capacity, none over the real
                                                                tracks
==  ==========================================================  ==================================

The feed points, regenerated from the grid of run b (``make power-sources``), double with the
straps to 3,834 a rail, as each strap crosses each chip strap row.

4 Top slew
==========

The whole run on layout b failed one check::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst wire148732/A 0.08471 ns (at most 0.07),
                 load_slew105641/A 0.07102 ns (at most 0.07)

Both nets (125 and 106 um) run between buffers in the line buffer's pin channels at the south
edge, where the denser M7 left fewer tracks, and their drivers were already the fastest
flavour. The ECO stage now ends with a round that puts a buffer halfway along every data net
still within 3% of the slew limit on the parasitics with the vias (8 nets), legalizes only
those buffers, routes the changed nets again and extracts once more. The run was stopped in its
DRC check to start the run of section 5 on the repaired layout.

5 Top sign-off
==============

The sign-off command ran in full on the repaired layout from a clean checkout of the commit that
adds the buffer round, with the partition's run of section 2 in place, in 80 minutes on 14
cores (the DRC check's 882 windows took about 45 of them)::

    SIGNOFF PASS broom_lf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========  ===============  ===============  =====
Mode        Setup SS / FF    Hold SS / FF     TNS
==========  ===============  ===============  =====
func        +1.2 / +264.9    +33.9 / +11.7    0
shift       +327.8 / +626.4  +33.9 / +11.7    0
==========  ===============  ===============  =====

The worst setup path at SS runs from the line buffer's arbiter history to ``u_engine3``'s
``line_write_ready`` pin, 1.2 ps inside the limit. The static drop is 0.967% on VDD and 0.968%
on VSS (6.77 mV, over ``u_engine3`` and ``u_engine0``) with each partition's own 44.68 mW, against
the top's 1% share. The worst data slew is 68.5 ps (``load_slew128022/A``) against 70. DRC finds
nothing beyond the stock markers, LVS and the routing trace (opens, shorts, router rules) are
clean, gate-level runs pass in 24 of 24 items, coverage is 98.8% of lines and 99.0% of
branches, and mutants 26 of 30 and 18 of 20 control. Utilization is 61.3%, 129,179 cells are
placed, 260,249 across both levels, and the design draws 239.7 mW.

The drop of 0.45% quoted when the pitch was changed came from a run of the power and IR checks
alone (``--only power,ir``), which counts no power for the partitions (61 mW in all, against
239.7 mW in the whole run). The whole run's 0.97% is the figure of record, and the flow's
comment was corrected.

The command's own clock figures for the top's registers are 108.8 ps of skew at 836 ps of
latency, and 28.6 ps of port skew against 45.5 ps.

6 Own checks
============

The project's checks on the layout that the top's run signed off:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Flat timing (both levels)       PASS: func SS +5.2 / +21.2 ps (setup / hold), FF +363.6 /
                                +8.6; shift SS +489.9 / +21.2, FF +717.0 / +8.6
Flat clock skew                 FAIL: registers of one clock within 197.4 ps at SS (118.8 at
                                FF), port registers on both sides of the partition pins
                                within 103.8 ps at SS (49.0 at FF), against 100
SLVT share                      PASS: 22.8% of 129,179 cells (LVT 19.1%)
Trunk on M6-M7                  PASS: 98.6% of 18,119 um
Channels                        PASS: 7.99 to 8.05 um
Scan shift                      PASS: 172 chains of 275 to 577 flops, 96,988 scan flops,
                                each shifted through and seen at scan_out (43 minutes)
==============================  ==========================================================

The flat clock figures are worse than run 14's (180.6 and 90.6 ps at SS): the top's tree was
built again over the denser M7, and the port registers' spread crossed 100 ps. The top's tree
is deep (about 20 buffer levels to 836 ps at SS), and a partition's own registers span 125 ps,
so the flat figure can't reach 100 ps without rebuilding both levels' trees. A session on the
layout of run 14 also read the timer's path skew (``worst_clock_skew``, launch against capture
with OCV and the common path credit): 306.7 ps for setup and 216.3 ps for hold at SS, 173.5 and
117.6 ps at FF. It was not adopted as the check's measure, since it took ten minutes a corner,
and the check still holds the spread of all registers.

7 Not run
=========

The partition's own checks were not run again, since its layout is that of runs 12 and 14. The
four-state reset simulation was not run on this layout, since the RTL it reads did not change.
The flow's rebuild at the commit that corrects the drop figure in the grid script's comment
gave the same DEF, netlist and SPEF as the signed-off layout, byte for byte, and the same GDS
apart from its time stamps. The project's CI (``make ci``, with mutants) passed in a fresh
clone with an empty HOME, 15 of 15 steps in 11.5 minutes on eight cores.
