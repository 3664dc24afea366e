=====================================================
Run 24: the entropy trunk share, top ECO revised
=====================================================

1 Changes before the run
========================

Run 24 lays out and signs off the revision below. The RTL did not change, so the partition's
stamps held and its layout of run 22 was rebuilt unchanged.

=========  =================================================================================
Commit     Change
=========  =================================================================================
8dc25af    Documents: the fall of ``mode_info_ready`` after ``core_rst_n`` at a slow core
           clock, and when filtering resumes after an entropy reset alone.
b773886    The top's ECO merges sibling leaf buffers that drive only clock gates on the
           entropy tree.
=========  =================================================================================

Two test-only commits followed the clean clone and did not enter the run: the proofs of the
top's mutant 18 (831d81c, Top Survivors, section 7) and of the partition's control mutant 109
(6a99d69, Survivors, section 3.4).

2 Entropy trunk share
=====================

Run 23's hand-off stopped at the top's trunk report, which counts each trunk net's routed shapes
in the database, via landings included, and needs 95% of each clock's trunk on M6-M7.
``entropy_clk`` read 94.86% of 697 um. Its 33 trunk nets carried 36 um on M2 to M5, a few
tenths of a micron at each pin, and 24 of the nets ran from leaf buffers to the entropy domain's
clock gates alone, two to five gates each. Each such buffer adds two pin stacks below the
trunk layers, one on the net above and one at its own output.

Three forms were tried, judged at the ECO and by the trunk report.

1. The gate-only leaf buffers came out in the tree stage, and their gates hung on the net above.
   The entropy share rose to 95.9%, but the changed legalization moved the top's core paths:
   setup at SS read -21.9 ps after the tree (run 23: -66.2), -59.6 ps after the routed repair
   (run 23: +5.07) and -59.5 ps after the ECO, with 51 pins over their slew limits in the
   flow's via extraction (11 in run 23). Not kept.
2. The same change as the ECO's last step, with the rest of the layout as routed, met setup
   (+2.93 ps) and read 96.1% on the entropy trunk. A BUFx6f that took 14 gates drove them at
   89 ps and a BUFx16f with 13 gates at 49 ps, 41 more clock pins broke the 40 ps limit, and
   the entropy register skew rose from 18.9 to 56.7 ps at SS. Not kept.
3. The ECO's last step merges sibling leaf buffers of that kind instead: the nearest pair
   under one net goes first, the weaker buffer's gates move to the stronger, and a merge stands
   only while the estimated slew at its gates keeps the via margin of 8% under the 40 ps clock
   limit. The gates keep their depth in the tree. The estimates of the second form had come
   within 1 ps of the routed slews. Kept.

Of the 21 gate-only leaf buffers, 11 merged and 4 merges were refused on slew (39.3 to 43.4 ps
estimated). The step's lines and the report's figures follow. ::

    Gate-only leaves: clkbuf_leaf_17_entropy_clk into clkbuf_leaf_16_entropy_clk, 10 gates at 33.7 ps over 7.3 um
    Gate-only leaves: clkbuf_leaf_19_entropy_clk stays apart from clkbuf_leaf_16_entropy_clk, 43.4 ps at 17.7 um
    Gate-only leaves: 11 buffers merged into their siblings
    Via round: gate-only leaves, setup -1.23 ps (SS), hold 9.80 ps, 11 slew violations

The builds are compared below.

=================================  ==========  ==========  ==========  ===========  ===========
Build                              ECO setup   ECO hold    Entropy     Entropy      Pins over
                                   SS (ps)     FF (ps)     share       skew SS      slew limit
=================================  ==========  ==========  ==========  ===========  ===========
Run 23                             +2.91       +12.72      94.86%      18.9 ps      11
Leaves out in the tree stage       -59.54      +7.19       95.9%       56.2 ps      51
Leaves out in the ECO              +2.93       +12.69      96.1%       56.7 ps      52
Sibling leaves merged in the ECO   +2.93       +10.96      95.7%       26.8 ps      11
=================================  ==========  ==========  ==========  ===========  ===========

The pins over their limits are counted in the flow's extraction with the cuts' resistance,
which reads slower than sign-off's. The 11 of run 23 are clock pins of up to 43.5 ps, which
sign-off passed. ``core_clk`` reads 96.1% of 17,004 um in every build, and the DEF's centrelines of both
clocks give 98.5%. The top's stages up to the ECO repeated run 23's to the picosecond.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit b773886 and rebuilt
both levels. The builds repeated the working build's at every stage (the top's ECO +2.93 ps at
SS and +10.96 ps at FF, and the same 11 merges). The partition passed the release bars with the
figures of run 23. The top passed 29 checks and failed the mutant check alone, whose item is
open in ``signoff/pending``, so the top is not signed off. The draw and its survivors are those
of runs 22 and 23. The excerpts follow.

::

    SIGNOFF PASS lf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      setup/func/SS  +4.514 ps    hold/func/FF  +8.883 ps
      mutants 28 of 30, control 16 of 20; record 17 of 17

    SIGNOFF FAIL broom_lf (not signed off): 29 passed; failed: mutants
      setup/func/SS  +2.687 ps    hold/func/SS  +31.685 ps
      setup/func/FF  +273.8 ps    hold/func/FF  +12.044 ps
      setup/shift/SS +293.4 ps    setup/shift/FF +573.1 ps
      mutants 25 of 30 (open), control 17 of 20 (own bench)
      coverage lines 98.71 %, branches 98.60 %
      drop 0.920 %; placed_cells 117682, utilisation 61.2 %; power 231.2 mW
      clock skew 87.9 ps; clock slew 23.4 ps at TT; data slew 68.3 ps at SS (scan_out[48])
      DRC 0; record 18 of 18

The top's hold at FF fell from +13.1 to +12.0 ps with the merged leaves, and its setup moved by
+0.015 ps. Every figure stayed within the record's bounds of run 23's values.

4 Own checks
============

The steps of ``make signoff`` and the checks run by hand are listed below.

==========================  =======  ==============================================
Check                       Verdict  Result
==========================  =======  ==============================================
flat_timing.sh broom_lf     PASS     register paths setup +12.3 ps, hold +24.1 ps at
                                     SS, hold +8.9 ps at FF; spread 92.3 ps at SS,
                                     49.3 ps at FF
scan_shift.sh lf_engine     PASS     36 chains of 565 to 587 flops
scan_shift.sh broom_lf      PASS     172 chains of 268 to 587 flops, 96,992 scan
                                     flops
reset_x.sh                  PASS     control outputs known in all 900 cycles
slvt_share.py               PASS     14.7% and 22.7%
trunk_share.py              PASS     99.3% on M5-M6, 98.5% on M6-M7
floorplan_sizes.py          PASS     55.4% utilization, channels 7.99 to 8.05 um
make handoff                PASS     17 views read back; top trunk report
                                     ``core_clk`` 96.1% of 17,004 um,
                                     ``entropy_clk`` 95.7% of 707 um on M6-M7
top_survivors.sh            PASS     by hand at 831d81c: proofs of mutants 1, 7, 9
                                     and 18 with their controls, the watch of
                                     mutants 8, 18 and 92 in 28 runs
survivor_assertions.sh      PASS     by hand at 6a99d69: proof of the partition's
                                     control mutant 109 and its control, four
                                     mutants stopped by their assertions
==========================  =======  ==============================================

The trunk report's lines for the top follow. ::

    Trunk report broom_lf: PASS, core_clk 96.1% of 17004 um on M6-M7, ...; entropy_clk 95.7% of
    707 um on M6-M7, SS registers 261.3 ps skew 26.8, FF registers 148.1 ps skew 16.2

5 Not run
=========

The test command (``.ci/run``) ran once at commit e324094 from a fresh clone on this machine with
an empty HOME: all 16 steps passed in 10 minutes, among them the function groups of both levels
with mutants, where the top's mutant item stands open, and ``tests/survivor_assertions.sh`` with
the new proof. The merge step was not tried on ``core_clk``, whose trunk reads 96.1%, because a change
ahead of the ECO moves the top's setup by tens of picoseconds, as the first form showed.
