=====================================================
Run 25: clock slew under the SDCs' clock-path limit
=====================================================

1 Changes before the run
========================

Run 25 relays both levels for the clock-path slew limit and signs them off again. The RTL did
not change.

=========  =================================================================================
Commit     Change
=========  =================================================================================
03dabfa    The tree stage's tap repeaters stand near their drivers, and clock drivers over
           the limit less a margin take stronger cells; the ECO gives the last ones a faster
           flavour, and the top's via round now treats an output port as its driver's pin.
03c0e27    ``checks/clock_slew.sh``, the own check of the SDCs' clock-path limit, runs in
           ``make signoff`` after each level's sign-off run.
b36fd92    The tools' page names the timer of the new check.
=========  =================================================================================

2 Clock pins over 40 ps
=======================

Both SDCs set 70 ps on every pin and 40 ps on clock paths (``set_max_transition 40
-clock_path``). Run 24's layouts had 11 clock pins over 40 ps at SS at each level, in both
modes, which sign-off passed: its electrical items report slew against 0.07 ns alone, as on
run 24's partition rebuilt at commit d2aa6e0::

    pass slew/func/SS: 0 pins over; worst load_slew218195/A 0.06057 ns (at most 0.07)

The new check (section 4) read that partition with sign-off's own netlist and extraction::

    Clock slew lf_engine: FAIL, func SS: 11 pins over 40 ps, slowest
    u_banks_g_bank_2_u_sram_u_port_u_clock_gate_u_icg_tap236628/A 48.45 ps; func TT: 4 pins
    over 40 ps, ... 42.27 ps; func FF: 1 pins over 40 ps, ... 40.60 ps; shift the same

The pins and their causes, from the flow's extraction of the rebuilt layouts:

- Partition: the SRAM port gates take the clock from the tree through one BUFx12f repeater
  halfway to the gate where the tap is over 60 um long. The repeater's input hung 62 to 72 um
  of wire on a tree net that the builder had sized without it, and read 46.6 to 49.4 ps; the
  other pins of those nets (``clkbuf_5_7_0_core_clk/A`` 46.1 ps) and a net with two gates hung
  straight on it (41.7 ps) followed.
- Top: two level-11 tree buffers (43.6 ps), the leaves behind two register clock gates and the
  gates' outputs (42.8 ps), and one tap repeater (41.2 ps). The builder sizes its buffers for
  the kit's limits, not for the SDC's.

Three forms were tried.

1. Faster flavours alone, on run 24's partition: the five drivers of the nets over the limit
   to LVT brought the worst pin to 44.9 ps and setup at SS from +0.36 to -27.7 ps, and to SLVT
   42.2 ps and -44.7 ps, since each moves a whole branch of the tree. Not kept.
2. In the tree stage, each tap's first repeater 10 um from its driver and the rest of the way
   split at 50 um, and every clock driver over the limit less 10% on the estimates one size up
   (buffers to BUFx16f, gates to ICGx5). The partition came out with no clock pin over 40 ps and
   setup +5.8 ps at SS in the flow, but the upsized tree buffers (``clkbuf_1_0_0_core_clk`` and
   five others) brought the registers' mean insertion from 419.9 to 404.1 ps. On those views
   the top read -287.1 ps after the tree and -72.1 ps after its routed repair (run 24: +5.07),
   on paths from the dispatcher into ``u_engine3``'s pixel inputs. Not kept. At a 5% margin one
   routed pin had stayed at 40.7 ps.
3. The same with the partition's gates alone upsized and its tree buffers kept (insertion
   419.8 ps), the top's buffers and gates both, and an ECO step at both levels: a driver whose
   routed net still comes within 3% of 40 ps takes the faster flavour of its footprint, kept only
   while setup and hold keep their floors. Kept.

In form 3 the partition's ECO swapped two gated-tree drivers (39.9 and 40.9 ps before) and the
top's two: ``clkbuf_11_6_0_core_clk`` (41.9 ps at ``clkbuf_12_8_0_core_clk/A``) and
``partition_clock_buffer102177``, the trunk buffer ahead of the partitions' clock pins (41.8
ps). The first build of form 3 swapped only the first: after the swap the ECO session read the
top's setup as -21.4 ps once the SDC was read again, where a fresh session on the same wires and
extraction read +4.35 ps (+7.80 ps without the swap), and an incremental update after a swap in a
fresh session read 8.7 ps better than a new reading of the SDC. The step now reads the
extraction and the SDC again before each judgement, and then took both swaps at +4.35 ps.
A sign-off run of that first build (slack, electrical and clocks only) passed slack (setup
+5.9 ps, hold +12.1 ps) and clocks, and failed electrical on one pin in both modes:
``scan_out[48]`` at 71.6 ps at SS against 70. The new check read two clock pins over 40 ps on
it, behind the partitions' trunk buffer (41.8 and 41.2 ps), which the second swap then took.
The port buffer of ``scan_out[48]`` was never offered to the via round, which looked the port up
as a pin and passed it by; the round now takes a port for the pin that drives it, and the buffer
went from LVT to SLVT.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit b36fd92 and rebuilt
both levels; every stage repeated the working build (the top's ECO took the same two swaps and
ended at +4.16 ps in the flow). The partition is signed off at the release bars. The top passed
28 checks and failed the mutant check alone, whose item stays open in ``signoff/pending``, so
the top is not signed off. ``lock`` had nothing to compare in the clean clone, which has no
copy of the locked limits beside it, and read N/A. The excerpts follow. ::

    SIGNOFF PASS lf_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      setup/func/SS  +0.557 ps (strip_east_in_data[67] to east_in_q[67])    hold/func/FF  +8.511 ps
      mutants 28 of 30, control 16 of 20; drop 0.50 %; placed_cells 113797, utilisation 55.3 %
      data slew 60.5 ps at SS; clocks: slew 22.2 ps at the registers at TT; record 17 of 17

    SIGNOFF FAIL broom_lf (not signed off): 28 passed; failed: mutants
      setup/func/SS  +5.912 ps    hold/func/SS  +34.393 ps
      setup/func/FF  +263.2 ps    hold/func/FF  +12.122 ps
      setup/shift/SS +338.6 ps    setup/shift/FF +592.4 ps
      mutants 25 of 30 (open), control 85 % (own bench)
      drop 0.922 %; placed_cells 116921, utilisation 61.1 %; power 230.7 mW
      clock skew 81.9 ps; clock slew 23.1 ps at TT (registers); data slew 65.2 ps at SS (scan_out[48])
      DRC 0; record 18 of 18

The partition's setup margin fell from +4.5 ps to +0.6 ps, on a port path from the east strip
input. ``runs/signoff.csv`` keeps run 24's figures, which the record check found within its
bounds at both levels.

4 Own checks
============

All 15 steps of ``make signoff`` ran; the top's sign-off is the one that failed.

==========================  =======  ==============================================
Check                       Verdict  Result
==========================  =======  ==============================================
clock_slew.sh lf_engine     PASS     0 clock pins over 40 ps in func and shift at
                                     SS, TT and FF; slowest 39.17 ps at SS
                                     (``clkbuf_2_2_0_core_clk/A``), 32.42 at TT,
                                     30.35 at FF
clock_slew.sh broom_lf      PASS     0 clock pins over 40 ps; slowest 38.39 ps at SS
                                     (``clkbuf_12_8_0_core_clk/A``), 32.85 at TT,
                                     31.15 at FF
flat_timing.sh broom_lf     PASS     register paths setup +8.5 ps, hold +23.6 ps at
                                     SS, hold +8.6 ps at FF; spread 91.0 ps at SS,
                                     47.0 ps at FF
scan_shift.sh lf_engine     PASS     36 chains of 565 to 587 flops
scan_shift.sh broom_lf      PASS     172 chains of 270 to 587 flops, 96,992 scan
                                     flops
reset_x.sh                  PASS     control outputs known in all 900 cycles
slvt_share.py               PASS     14.6% and 23.0%
trunk_share.py              PASS     99.3% on M5-M6, 98.5% on M6-M7
floorplan_sizes.py          PASS     55.4% utilization, channels 7.99 to 8.05 um
make handoff                PASS     17 views read back; top trunk report
                                     ``core_clk`` 96.2% of 15,667 um,
                                     ``entropy_clk`` 96.1% of 830 um on M6-M7
==========================  =======  ==============================================

On the rebuilt layouts of commit d2aa6e0 the clock slew check failed as shown in section 2. The
figures of an outside reading of those layouts came within 0.1 ps of the check's (48.54
against 48.45 ps at SS, 42.24 against 42.27 ps at TT). The ECO's gate-only leaf merge
merged none of the entropy leaves this time (three refused on slew), and the entropy trunk still
read 96.1%. ``tests/top_survivors.sh``, ``tests/survivor_assertions.sh`` and the test command
were not run for this record; the RTL and the benches did not change.

5 Not run
=========

The figures of ``runs/signoff.csv`` were not recorded again. The top's setup after its ECO is
thin (+5.9 ps at SS in sign-off) and was reached in the third form of the change; a change
before the ECO still moves it by tens of picoseconds.
