=====================================================
Run 22: the revision with three defect fixes, signed
=====================================================

1 Changes before the run
========================

Run 22 lays out and signs off the RTL with three defect fixes, one revision at both levels.

=========  =================================================================================
Commit     Change
=========  =================================================================================
92af49f    The partition's west strip steers round the returned strip's bank, so a paced west
           strip and a fast returned strip no longer overflow the return's arrival queue.
2f0fa68    Cb and Cr stay unfiltered when both luma frame levels are 0.
3ee9bb2    After a reset of one domain alone a frame that finds the mode-info stream empty
           passes unfiltered instead of waiting for ever.
bfb1b8c    The dispatcher's engine valid registers start beside their engines' pins.
081944f    The top's clock trim sets its floor from the top's latest register.
=========  =================================================================================

The partition holds only the first fix. The layouts were built in the working build folder
with the release settings, at eight threads, and both sign-off runs were started by hand with
the release bars, each with its own output folder. No ``make signoff`` from a clean clone was
run.

2 Partition
===========

The partition synthesized to 59,860 cells (sign-off's count 59,852, release 1.0: 59,214). Its
flow closed setup at SS by 0.36 ps and hold at FF by 8.9 ps, and its registers arrive from
406.9 to 485.2 ps at SS. The release-bar sign-off passed. Its power, cell area and wire length
moved from release 1.0 by more than the record allows, so those figures were recorded first in
a run of their own (``--only size,placement,routing,power,constrained,exceptions --record``).

::

    SIGNOFF PASS lf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      setup/func/SS  +4.514 ps    hold/func/SS  +24.094 ps
      setup/func/FF  +182.7 ps    hold/func/FF  +8.883 ps
      mutants 28 of 30, control 16 of 20 (own bench)
      coverage lines 99.77 %, branches 99.23 %
      drop 0.513 %; placed_cells 114271, utilisation 55.4 %; power 42.46 mW
      clock skew 78.0 ps, port skew 38.5 ps at SS; record 17 of 17

The partition's draw moved with the steering logic. Its survivors are mutant 0 (the
returned-beat count, with its assertion), 32 (``reset`` stuck at 1 in the logic of
``pixel_last`` in ``lf_output``), and in the control draw 101 (the strip-return read count,
with its assertion), 105 and 108 (the west ready register) and 109 (a slot enable of
``u_west_arrivals`` stuck at 1). A run of the mutant check with both partition benches (outside a
release) caught 32, 105 and 108 in the pin bench. Mutant 109 survives both and has no argument
or assertion yet.

3 Top
=====

3.1 Closure
-----------

The first route of the revised top missed setup at SS by 16.1 ps and the ECO by 8.7 ps, on the
one path below. The dispatcher's valid register of ``u_engine3`` sat by the dispatcher and
reached the partition's ``pixel_in_valid`` pin through 20 repeaters, where the partition needs
the data 178 ps before its clock.

::

    Startpoint: u_dispatcher.engine_pixel_valid[3]$_DFF_P_
    Endpoint: u_engine3 (rising edge-triggered flip-flop clocked by core_clk)
       4.18 1510.18 v u_engine3/pixel_in_valid (lf_engine)
     178.13 1494.04   library setup time
             -16.14   slack (VIOLATED)

Each engine's valid register drives only that pin, so a placement guide now starts it beside
the pin and the long wire moves to its input. The second build met setup (+0.81 ps at SS after
the ECO), but the flat clock check failed: the top's registers arrived from 884.5 to 977.9 ps
at SS and the partitions' from 861.0 ps, a spread of 116.9 ps against 100. The ECO's clock trim
had put delay buffers ahead of 95 leaves that came more than 14 ps ahead of the top's mean.
With the revised partition those leaves set no spread, and the top's latest registers (12 port
registers of ``u_collector``) ended 18 ps later than before the trim. The trim's floor now
counts from the top's latest register, and no leaf qualifies.

=====================================  =========  =========  =========  ===========
Build                                  Route      ECO        Hold (FF)  Flat spread
=====================================  =========  =========  =========  ===========
Revised RTL                            -16.14 ps  -8.71 ps   +11.2 ps   not read
Valid registers guided                 -1.95 ps   +0.81 ps   +12.3 ps   116.9 ps
Trim floor from the latest register    -1.95 ps   +2.95 ps   +11.8 ps   95.6 ps
=====================================  =========  =========  =========  ===========

The first release run of the top then failed its electrical check on one output port:
``scan_out[48]`` reached 83.9 ps at SS and its port buffer 79.5 ps, against 70. The ECO's
round on parasitics with the vias swaps the driver of a slow net to a faster flavour, but the
port buffers are held by dont_touch, which refuses a new master, and the ECO had been set to
pass them over. It now lifts the hold for the swap alone, which brought the port to 70.19 ps
in a run of the electrical check, and it keeps 8% of the slew limit in hand instead of 3%,
since sign-off read the port net 3.3% slower than the ECO's own timing. The release run was
stopped and started again on the new layout. That second start ran beside a run of the
electrical check, the flat timing check and the build of the top's scan bench, and the machine
ran out of memory four minutes in, which killed it. The third start, reported below, ran beside
the scan shift and a run that recorded the top's moved figures.

Global route ended with 2,593 tracks of overflow on 2,420 gcell edges and no edge short of
tracks. The routed top holds 116,906 cells besides fillers and taps, 23.0% of them SLVT.

3.2 Sign-off
------------

The release-bar run on the final layout passed every check but the mutant check, whose one
failing item is the open row of ``signoff/pending``. At the release bars an open item fails the
run, so the top is not signed off. The record check passed on all 18 figures after the top's
moved figures were recorded. The excerpt follows.

::

    SIGNOFF FAIL broom_lf (not signed off): 29 passed; failed: mutants
      setup/func/SS  +8.692 ps    hold/func/SS  +30.511 ps
      setup/func/FF  +279.5 ps    hold/func/FF  +11.889 ps
      setup/shift/SS +318.7 ps    setup/shift/FF +591.6 ps
      mutants 25 of 30 (open), control 17 of 20 (own bench)
      coverage lines 98.71 %, branches 98.60 %
      drop 0.920 %; placed_cells 116908, utilisation 61.3 %; power 232.51 mW
      clock skew 76.0 ps at SS; data slew 64.3 ps at SS; DRC 0; record 18 of 18

Sign-off's worst setup path at SS is an input port path (``pixel_in_data[132]``). The flow's
own timing read +2.95 ps at SS on the same layout; the difference was not traced.

4 Mutants
=========

The top's draw catches 25 of 30 where 26 are needed, and 17 of 20 in control logic. Its
survivors are release 1.0's mutants 1, 7, 8 and 9 and the new mutant 18, bit 42 of
``u_engine2.u_west_arrivals.second`` stuck at 0. Only a steered west write reads that word. No
run of either top bench and none of 3,000 random three-frame cases steered a write, while the
partition bench reaches the mutant. It stands as an observation with a check that stops it in
the partition bench (Top Survivors, section 7), and the item is listed in ``signoff/pending``.

5 Own checks
============

The project's own checks ran on the final layouts of both levels. They are listed below.

==========================  =======  ==============================================
Check                       Verdict  Result
==========================  =======  ==============================================
flat_timing.sh broom_lf     PASS     register paths setup +12.3 ps, hold +24.1 ps at
                                     SS, hold +8.9 ps at FF; spread 95.6 ps at SS,
                                     46.9 ps at FF
scan_shift.sh lf_engine     PASS     36 chains of 565 to 587 flops
scan_shift.sh broom_lf      PASS     172 chains of 270 to 587 flops, 96,991 scan
                                     flops
reset_x.sh                  PASS     control outputs known in all 900 cycles
slvt_share.py               PASS     14.7% and 23.0%
trunk_share.py              PASS     99.3% on M5-M6, 98.2% on M6-M7
floorplan_sizes.py          PASS     55.4% utilization, channels 7.99 to 8.05 um
top_survivors.sh            PASS     proofs of mutants 1, 7 and 9, the watch of
                                     mutants 8, 18 and 92
survivor_assertions.sh      PASS     each partition survivor stops on its assertion
==========================  =======  ==============================================

6 Not run
=========

The test command (``.ci/run``) ran once at commit aa283d8 on this machine, with its build folder
in place: 15 of 16 steps passed, among them the function groups of both levels with mutants,
where the top's mutant item stands open. The mode-info path unit bench failed its levels test,
whose vectors the model had written before chroma was gated by the luma levels. Commit
d08f5e4 regenerates them, and its four tests then pass; the whole command was not run again.

No ``make signoff`` from a clean clone was run, and no hand-off views were gathered for this
revision. The top's figures that moved by more than the record allows (power, cell area,
synthesized cells, wire length) were recorded in runs of their own before the release run.
