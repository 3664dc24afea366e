=====================================================
Run 18: one clean sign-off of both levels at release
=====================================================

1 Changes before the run
========================

Run 18 is one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build
folder, at commit 7cfc934. The commits since run 17 change no RTL and no layout setting that
moves a cell. They take the limits set at RTL freeze (a die-area goal at each level, and cells
as the planned size), write the partition's register clock mean for a range of clock-pin
transitions, hold the partition's core at its RTL-freeze size, gather and read back the hand-off
views, add a partition bench and a top-level reset sweep, and list a partition defect that the
new bench found as a known miss (Known Misses, section 1).

2 Trials on the unused last-beat flag
=====================================

The project review after run 17 found that each partition drives ``pixel_out_last`` and the
top leaves it open. Both fixes were built from a clean build folder through routing before the
run. Each moved the synthesized netlist of its level, and the level lost its closure, as the
table shows. The RTL of run 17 was kept, and the finding stands in the Broom-LF Design Review,
section 4.

The trials are compared with run 17 below (flow figures at SS).

========================================  ================  ==================  ===============
Figure                                    Run 17            Output removed      Collector ends
                                                                                a unit on it
========================================  ================  ==================  ===============
Partition cells synthesized               59,222            61,224              59,222
Partition die derived at 56%              51,559.5 um2      51,986 um2          51,559.5 um2
Partition clock insertion, flow estimate  395.4 ps          423.4 ps            395.4 ps
Partition setup, flow's final stage       +4.87 ps          +0.33 ps            +4.87 ps
Top cells synthesized                     25,756            not read            25,731
Top first-route overflow                  142,090 tracks    not compared        188,805 tracks
Top setup at global route                 -7.82 ps          -46.65 ps           -141.90 ps
Top setup after detailed-route repair     +1.03 ps          not run             -42.23 ps
========================================  ================  ==================  ===============

The removal trial ran with the partition's core held at its RTL-freeze size (275.4 x 183.6 um),
since the derived outline exceeded the area goal of 51,700 um2.

3 Partition clock mean
======================

The top balances its own registers against the mean clock arrival at the partition's
registers, which the abstract step writes. That step timed the clock port with an ideal edge,
because the views carry no driver, and read the mean 6 to 7 ps early at SS. The flat session
on the same layouts reads the mean behind each partition's clock pin, where the top's trunk
gives a transition of about 14 ps at SS and 7 ps at FF. An earlier note put the offset at about
20 ps, which this measurement did not reproduce. The step now writes the mean for transitions
of 0 to 40 ps at the port, and the top reads it at the transition of its trunk.

The means are compared below (ps).

======  ====================  ==============================  ==============================
Corner  Abstract, ideal edge  Table at the transition         Flat, four partitions
======  ====================  ==============================  ==============================
SS      366.7                 372.5 at 15.4 ps (the top's)    373.0 to 373.7 at 14.0 to 14.3
FF      201.8                 203.8 at 7.0 ps                 205.3 to 205.9 at 7.0 to 7.1
======  ====================  ==============================  ==============================

The top balances at SS, and its delay cells come in steps of about 32 ps, so the balance kept
the same six cells as in run 17 and the top's layout did not change.

4 The run
=========

The clone and its empty build folder were made at 07:22, and the run took 10,184 s (2 hours
50 minutes) on 15 cores. Both levels were built from synthesis to GDS and their hand-off views
gathered in 22 minutes. The partition's sign-off (seven jobs) ran beside the top's layout and
took 50 minutes, and the top's (twelve jobs) followed it and took 77 minutes. The top's scan
shift ran last and took 39 minutes, most of them in building the simulation of the netlist.
Every step passed, as listed below with its time.

==========================  =======  ========  ==============================================
Step                        Verdict  Time (s)  Result
==========================  =======  ========  ==============================================
signoff_lf_engine           PASS     3,012     SIGNOFF PASS, 29 checks, release bars
signoff_broom_lf            PASS     4,618     SIGNOFF PASS, 30 checks, release bars
flat_broom_lf               PASS     68        flat timing and clock skew, both modes, SS, FF
scan_lf_engine              PASS     236       36 chains of 563 to 588 flops
scan_broom_lf               PASS     2,357     172 chains of 272 to 588 flops
reset_x                     PASS     0         control outputs known in all 900 cycles
slvt_lf_engine              PASS     1         13.5% of 117,264 cells
slvt_broom_lf               PASS     2         22.7%
trunk_lf_engine             PASS     25        98.6% of 8,137 um on M5-M6
trunk_broom_lf              PASS     22        98.5% of 17,218 um on M6-M7
sizes_lf_engine             PASS     4         56.1% of the routed core
sizes_broom_lf              PASS     8         channels 7.99 to 8.05 um
handoff                     PASS     68        27 views gathered, 17 read back
==========================  =======  ========  ==============================================

The report excerpts of both sign-off runs follow.

::

    SIGNOFF PASS lf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      release: true
      setup/func/SS  0.010604 ns    hold/func/SS  0.022626 ns
      setup/func/FF  0.18664 ns     hold/func/FF  0.008231 ns
      goals die_area_um2 51560 (at most 51700)
      size cells 58636 cells (at most 90000), buffers and ties aside; 60000 planned
      drop/VDD 0.529 %, drop/VSS 0.503 %; placed_cells 117264, utilisation 56.0 %
    SIGNOFF PASS broom_lf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      release: true
      setup/func/SS  0.004854 ns    hold/func/SS  0.032395 ns
      setup/func/FF  0.26043 ns     hold/func/FF  0.013312 ns
      goals die_area_um2 4.3126e+05 (at most 4.32e+05)
      size cells 25705 cells (at most 39000), buffers and ties aside; 26000 planned
      slew/func/SS 0 pins over; worst load_slew105451/A 0.06788 ns (at most 0.07)
      drop/VDD 0.96229 %, drop/VSS 0.96271 %; placed_cells 119641, utilisation 61.1 %
      levels lf_engine .../signoff/lf_engine/report.json says PASS

5 Against run 17
================

The synthesized netlists, the final DEFs and the merged GDS of both levels are byte for byte
those of run 17 (their hashes in the sign-off reports agree), so every layout figure repeats.
The flow needs no random seed and gives the same database at any thread count. The thin margins
of run 17 reproduce exactly: the top's setup at SS (+4.854 ps), the top's drop (0.962% and
0.963% of the 1% share) and the partition's hold at FF (+8.231 ps).

The figures of both runs are compared below.

=====================================  ======================  ======================
Figure                                 Run 17                  Run 18
=====================================  ======================  ======================
Partition setup SS / FF, func          +10.6 / +186.6 ps       +10.6 / +186.6 ps
Partition hold SS / FF                 +22.6 / +8.2 ps         +22.6 / +8.2 ps
Partition drop VDD / VSS               0.53 / 0.50%            0.53 / 0.50%
Top setup SS / FF, func                +4.9 / +260.4 ps        +4.9 / +260.4 ps
Top hold SS / FF                       +32.4 / +13.3 ps        +32.4 / +13.3 ps
Top shift setup SS / FF                +317.5 / +593.8 ps      +317.5 / +593.8 ps
Top drop VDD / VSS                     0.962 / 0.963%          0.962 / 0.963%
Top worst data slew (SS)               67.9 ps                 67.9 ps
Flat func SS setup / hold              +11.6 / +22.8 ps        +11.6 / +22.8 ps
Flat func FF setup / hold              +322.0 / +8.3 ps        +322.0 / +8.3 ps
Flat clock spread SS / FF              88.2 / 51.6 ps          88.2 / 51.6 ps
Placed cells, partition / top          117,264 / 119,641       117,264 / 119,641
Partition coverage, lines / branches   99.8 / 99.5%            99.8 / 99.5%
Top coverage, lines / branches         98.8 / 99.0%            98.8 / 98.9%
Mutants, partition                     28 of 30, 16 of 20      28 of 30, 16 of 20
Mutants, top                           26 of 30, 18 of 20      26 of 30, 18 of 20
Checks passed, partition / top         28 / 29                 29 / 30
=====================================  ======================  ======================

The top's branch coverage reads 98.9% in place of 99.0% because a release counts the
design's own bench alone, and the second bench had covered one more branch. Each level passes
one check more: the record check, which compares the run's figures with runs/signoff.csv, had
nothing to compare in run 17 and now finds every figure within its tolerance. The goals check
now also holds the die area (51,560 um2 against 51,700, and 431,260 against 432,000).

6 Survivors
===========

A release counts each level's own bench alone, so the mutant figures above are those of the
top's bench. The survivors that the project review listed in the partition, and the top's
reset-dependent catch, ended as listed below. The partition bench and the reset sweep count in
every sign-off run except a release. CI's function groups at commit 7cfc934 count them: the
partition's mutants read 29 of 30 and 18 of 20 there, and its coverage is unchanged.

==========================================  ===================================================
Mutant                                      Outcome
==========================================  ===================================================
West ready register, two mutants            caught by the partition bench (late_west), where
(lf_engine.sv, lines 144 and 152)           the west strip ready is judged against the
                                            interface's rule for when it may rise
Last-beat flag held in reset                caught by the partition bench, which checks
(lf_output.sv, line 197)                    pixel_out_last on every beat
Shared-edge beat count, bit 6               survives: the bit toggles only between sends, and
(lf_shared_edge.sv, line 359)               the count equals 96 only after the 96th send, so
                                            it can delay done by one cycle and changes no
                                            data; no rule of the interface bounds that cycle
Write-back slot enable                      survives: the slot is overwritten only while the
(lf_fifo.sv, line 71)                       six-entry queue is full, and no stimulus (nine
                                            runs, 44 strip timings, 120 seeds) drove it past
                                            3 entries; an argument, not a proof
Strip-return read count compare             survives: the mutant moves the count's clear from
(lf_return.sv, line 139)                    the last collect cycle into the first write
                                            cycle, where no read can return
Engine 0's return count through a reset     caught by core_reset in run 18, and by the new
(lf_return.sv, line 118), top               run reset_sweep at every reset shift tried from
                                            -120 to +120 cycles, where core_reset missed it
                                            at two of five shifts
==========================================  ===================================================

Assertions that fail on the three survivors were written but are not in the RTL, since the RTL
stays that of run 17 until its next revision (Broom-LF Design Review, section 4). Sign-off
builds its mutants without assertions, so they would not change the counts.

7 Hand-off views and trunk report
=================================

The hand-off folder holds 27 views with a manifest that names commit 7cfc934 and finds every
stamp of both levels matching it, and the read-back passed on all 17 views. The trunk report
measures each trunk net's routed shapes in the database, so the vias' landings on M2 to M4
count too, and reads lower than the DEF's centrelines.

::

    Trunk report lf_engine: PASS, core_clk 95.0% of 8665 um on M5-M6, SS registers 385.1 ps
      skew 58.0, FF registers 209.2 ps skew 38.5
    clock        corner pins        count   min ps  mean ps   max ps  skew ps
    core_clk     SS     registers   12880    821.3    842.7    909.4     88.2
    core_clk     SS     partitions      4    472.9    481.2    485.9     13.0
    entropy_clk  SS     registers    1116    284.7    295.8    299.3     14.6
    core_clk        756    16547.2   96.16% M6-M7
    entropy_clk      62     1273.5   95.81% M6-M7

The partition's share by the database's shapes, 95.04%, stands at the limit, while the DEF's
centrelines give 98.6%.

The read-back's record lists each view with the tool that read it (lines shortened):

::

    lf_engine.lef, lf_engine_{SS,TT,FF}.lib  layout tool, two placed copies  PASS
    lf_engine.spef on lf_engine.v            0 loaded drivers unannotated    PASS
    lf_engine_func.sdc on lf_engine.v        1 clocks, setup WNS 4.1 ps      PASS
    lf_engine_shift.sdc on lf_engine.v       setup WNS 3640.5 ps             PASS
    lf_engine.gds                            277.560 by 185.760 um           PASS
    broom_lf.lef, broom_lf_{SS,TT,FF}.lib    layout tool, two placed copies  PASS
    broom_lf.spef on broom_lf.v              0 loaded drivers unannotated    PASS
    broom_lf_func.sdc on broom_lf.v          2 clocks, setup WNS 1.9 ps      PASS
    broom_lf_shift.sdc on broom_lf.v         setup WNS 313.7 ps              PASS
    broom_lf.gds                             1152.414 by 374.220 um          PASS
    scan chain lists, trunk reports, lf_engine_{SS,TT,FF}.clock               PASS

The two placed copies are judged on reading, linking and placing only. The timing between
them, over unbuffered wires of up to a millimetre, is not a figure of the block. The SDCs
written for hand-off read 4.1 and 1.9 ps of setup slack in the layout tool's own timer, against
sign-off's 10.6 and 4.9 ps.

8 Not checked
=============

The three surviving partition mutants have no assertion in the RTL. Whether the top's own
engines can produce the strip timing of the return-collision defect was not established. The
hand-off read-back does not compare the GDS with the LEF or the netlist, which sign-off's DRC
and LVS judge, and the top's Liberty view leaves out the SDC's exceptions with -through or -to.
