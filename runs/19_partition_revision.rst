=============================================
Run 19: trial of a partition revision
=============================================

1 Changes
=========

Run 19 laid out a revision of the partition's RTL through a closure round and one clean
``make signoff SIGNOFF_FLAGS=--release``. The revision made two changes to the partition's
function and added assertions that synthesis drops. It missed two bars and failed the
partition's record check (section 4), and the design on the main branch went back to that of
release 1.0 (commit 8fb1775 reverts the four commits of the trial, 7d55a24 to 77599a3). The
revision was:

* The west strip's arrival queue wrote the entry behind its head, one bank on, where its head
  would collide with the returned strip, which always kept its bank. This fixed the
  return-collision defect that the partition bench's ``return_collision`` run found, which
  passed at seeds 1 to 40 and was one of the bench's sign-off runs.
* ``pixel_out_last`` was removed, with its register, port and pin.
* Each of the three surviving partition mutants had an assertion that failed on it. A script
  wrote each mutant into a copy of the sources and showed that the partition bench's ``stream``
  run stopped on that assertion, while the sources as written passed.

The partition synthesized to 60,183 cells (run 17: 59,222), with or without the assertions
(the netlists are byte for byte equal), and 20,754 registers. The top's netlist lost only the
open output's connections and synthesized to 25,710 cells (25,756).

2 Closure round
===============

Each layout below was built from the one before with one change, on eight threads. The
partition's flow is about 6 minutes and the top's about 20. Flow figures are at SS unless
marked; "grt" is the top's global-route stage after its repair, "route" the detailed-route
stage after its repair, and "final" the ECO's last report.

=====  ================================================  ==============================================
Trial  Change                                            Result
=====  ================================================  ==============================================
a      Revised RTL, flow of run 18                       Partition: setup +1.90 ps, hold +8.60 ps at
                                                         FF; its tree came out 15 levels deep where
                                                         run 17's had 13, and the mean register clock
                                                         422 ps where it was 367 (ideal edge). The top
                                                         set 7 balance cells in place of 6 and missed
                                                         setup into ``u_engine3``'s pixel pins: -108 ps
                                                         at grt, -25.8 after route, -21.6 final.
b      ``u_engine3``'s clock pin one delay cell late     The capture moved 33 ps later, but the
                                                         repair buffered the same pixel path 120 ps
                                                         slower (25 buffers): -184 ps at grt, -89.5
                                                         after route; stopped before its ECO.
c      Placement guides: the dispatcher's pixel input    The two hops into ``u_engine3`` went from -49
       register beside its pins, ``u_engine3``'s pixel   and -183 ps at grt to the layout's worst,
       stage under ``u_engine2``'s pixel pins            -71 ps elsewhere; +3.9 ps after route, +1.13
                                                         final. Sign-off's slack (36 items) and
                                                         electrical checks passed on this top. The
                                                         partition's sign-off failed electrical: four
                                                         macro clock-tap repeaters took 80 ps of slew
                                                         against 70.
d      Partition's macro clock taps get a repeater       Partition: taps at 46.5 ps at most, setup
       every 50 um                                       +3.87 ps, hold +8.28 ps at FF. Top: -58 ps at
                                                         grt, +0.17 after route, -6.87 final: after
                                                         the clock trim, 461 hold cells left the port
                                                         path into ``u_dispatcher.input_size[16]``
                                                         short.
e      After the trim's hold repair, late paths take     The ECO's own figure read +5.2 ps, the final
       faster flavours                                   report still -6.87 ps: the ECO kept timing
                                                         against the constraints read before the trim,
                                                         which moves the mean that port budgets count
                                                         from.
f      The ECO reads the constraints again once the      Setup +0.73 ps at SS, hold +12.85 ps at FF,
       trim is routed                                    TNS 0: the layout of the clean run
                                                         (section 3).
=====  ================================================  ==============================================

Trials a to e were built in the working build folder and are not kept. The partition's deeper
tree came with the new netlist; no setting of the tree was changed, and the top balances to it
with one more delay cell (32 ps).

3 The clean run
===============

The clone and its empty build folder were made at 13:06 on commit 77599a3, and ``make signoff
SIGNOFF_FLAGS=--release`` started at once on 15 cores. Both levels were built from synthesis
to GDS and their hand-off views gathered in 39 minutes; the partition's layout repeated trial
d byte for byte (same final DEF). The steps that had ended when the design went back to
release 1.0 are listed below.

==========================  =======  ========  ==============================================
Step                        Verdict  Time (s)  Result
==========================  =======  ========  ==============================================
signoff_lf_engine           FAIL     6,222     27 passed; failed: record (power 42.85 mW,
                                               recorded 44.44 mW within 0.89)
scan_lf_engine              PASS     440       36 chains of 565 to 590 flops
reset_x                     PASS     2         control outputs known in all 900 cycles
slvt_lf_engine              PASS     1         15.4% of 114,790 cells
slvt_broom_lf               PASS     3         22.8% of 117,762 cells
trunk_lf_engine             PASS     31        99.2% of 8,546 um on M5-M6
trunk_broom_lf              PASS     39        98.4% of 16,689 um on M6-M7
sizes_lf_engine             PASS     5         55.6% of the routed core
sizes_broom_lf              PASS     11        channels 7.99 to 8.05 um
handoff                     PASS     147       27 views gathered, 17 read back
==========================  =======  ========  ==============================================

The flat timing check, run by hand on the same build folder after the top's layout, passed its
timing and failed its clock skew (section 4.2). The top's sign-off had started when the run was
stopped at 14:57, so its verdict is not known; it could not have passed its mutant check
(section 4.1).

The clone's folder had no locked limits beside it when the partition's run started, so that run
reports its lock check as not applicable. ``signoff run signoff/lf_engine.toml --only lock`` on
the same clone, once the limits were beside it, passed (2 of 2 items).

The partition's report excerpt follows.

::

    SIGNOFF FAIL lf_engine (not signed off): 27 passed; failed: record; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults
      fail power_mw: 42.854, recorded as 44.44 (within 0.889)
      setup/func/SS  0.003662 ns    hold/func/SS  0.022546 ns
      setup/func/FF  0.181699 ns    hold/func/FF  0.008094 ns
      clock_skew 94.5 ps, port_skew 26.4 ps; ir_drop 0.419 %
      synth_cells 60175; placed_cells 114790, utilisation 55.6 %

4 Bars missed
=============

4.1 Top mutants
---------------

The top's mutant check in CI's function groups on commit 77599a3 caught 25 of the 30 mutants
drawn over all modules, where the bar is 26, and 17 of the 20 in control logic (bar 14). The
draw is the same in the top's sign-off run, which counts only the design's own bench at the
release bars, so that run cannot pass it either. The five survivors are listed
below.

======  =========================================================================
Number  Mutant
======  =========================================================================
1       ``lf_vertical.sv:575``: ``u_engine1.u_vertical.merge[65]`` stuck at 1
7       ``packet_decoder.sv:353``: ``head_valid`` stuck at 1 in the logic of
        ``delta_lf_bank0``
8       ``lf_loader.sv:204``: bit 25 of ``u_engine1.u_loader.slot_data`` stuck at 0
9       ``line_column_state.sv:157``: bit 1 of ``update_index`` inverted at its hold
        input
18      ``lf_fifo.sv:123``: bit 42 of ``u_engine2.u_west_arrivals.second`` stuck at 0
======  =========================================================================

Mutant 18 is new. The west arrivals take the second entry only while the west queue holds two,
and at the top every west strip comes at one beat every 7 to 9 cycles (the top-level probe of
Known Misses, section 1.5), so no top-level input reaches it. The partition bench reaches it
in ``return_collision``, but a release counts only the design's own bench. The other four are
release 1.0's survivors: the same check on release 1.0's design (the tree of commit 8fb1775,
with both benches) caught 26 of 30, missing mutants 1, 7, 8 and 9, and 18 of 20. Bit 25 of
mutant 8 is bit 1 of a level byte. The case ``level_steps``, added after the trial as a second
bench run, has steps that each level filters and the same level without bit 1 does not, and it
fails when that bit is cleared in every slot of ``u_engine1``'s loader, but the top's mutant
check still counts mutant 8 as a survivor with it in place (26 of 30 with both benches).

4.2 Clock skew across the hierarchy
-----------------------------------

The flat clock check failed at SS on the clean run's layouts. Registers of ``core_clk`` at both
levels arrived within 135.5 ps of each other, and the port registers at the partitions' pins
within 123.2 ps, against at most 100 ps (run 18: 88.2 and 88.1 ps). At FF they stood within
72.6 and 58.0 ps and passed. Flat timing itself passed in both modes and corners (setup +5.9
ps and hold +22.8 ps at SS, setup +369.6 and hold +8.3 ps at FF, in ``func``).

The arrivals at SS are listed below (ps, midway between early and late).

==============  =========  ===============  =====
Registers       Count      Range            Mean
==============  =========  ===============  =====
top             12,880     893.5 to 995.4   920.6
``u_engine0``   20,754     871.8 to 969.0   899.2
``u_engine1``   20,754     873.4 to 970.5   900.7
``u_engine2``   20,754     879.5 to 976.7   906.9
``u_engine3``   20,754     910.2 to 1007.3  937.5
==============  =========  ===============  =====

Two causes add up. The revised partition's registers spread over 97 ps at SS (run 18: 58 ps)
with its tree two levels deeper, and ``u_engine3``'s clock pin was one delay cell (about 30 ps)
late by the change of trial b. Without that cell the spread would still be about 124 ps.

4.3 Partition record
--------------------

The partition's run failed only its record check: the power read 42.85 mW at TT, where the
figures recorded for release 1.0 in ``runs/signoff.csv`` hold 44.44 mW, within 0.89 mW. The
revision changed the netlist, so its figures were due to be recorded anew once its layouts were
kept.

5 Next round
============

The revision is commits 7d55a24 (function), 391c03d (assertions), 5bd04a7 and 77599a3 (layout
settings), which 8fb1775 reverts. Its next round needs a top-level case that catches one more
of the top's mutants, a partition clock tree whose registers spread no more
than in run 18, and the top's clock balance and ``u_engine3`` delay set again against it; then
a clean run.
