=========================================================================
Run 20: survivors' assertions, top survivors, and a second revision round
=========================================================================

1 Survivors' assertions
=======================

The three partition survivors (Survivors, section 2) now have their assertions in the RTL of
release 1.0. The arming counter that four units repeated is one module, ``lf_assertion_arm``,
which the shared edge and the strip return use as well. Synthesis drops the assertions and the
module, and both levels' synthesized netlists are byte for byte those of release 1.0 (``cmp``
against the netlists of the build from commit 855a064), so the layouts and sign-off figures of
run 18 stand.

``tests/survivor_assertions.sh`` printed the lines below and exited with 0. With the
assertion in ``lf_return.sv`` taken out of a copy, the script printed ``Survivor assertion
read_count: FAIL, the mutant was not stopped by its assertion: no failure`` and exited with 1.

::

    Survivor assertion baseline: PASS, the sources as written pass +test=stream
    Survivor assertion beat_count: PASS, lf_shared_edge.sv:387: Assertion failed in
      lf_engine_pins_tb.dut.u_shared_edge
    Survivor assertion slot_enable: PASS, lf_fifo.sv:97: Assertion failed in
      lf_engine_pins_tb.dut.u_vertical.u_writebacks.g_slot[1]
    Survivor assertion read_count: PASS, lf_return.sv:187: Assertion failed in
      lf_engine_pins_tb.dut.u_return

The known miss ``return_collision`` still stops on the FIFO's overflow assertion, now at
``lf_fifo.sv:121``, at cycle 13627 (``tests/known_misses.sh``: reproduced).

2 Top survivors
===============

The top's own bench catches 26 of the 30 mutants drawn over all modules and 18 of the 20 in
control logic, and the second bench catches none more (function groups at ``-j 2`` and
``-j 4``, identical figures). None of the four survivors can be reached from the top's pins
(Top Survivors, sections 2 to 5). Mutants 1 and 7 are proved unreachable as properties of the
RTL, mutant 9 by an equivalence check of its module against the mutant copy, and mutant 8 rests
on a timing argument that a monitor in every top-level run bears out (10,744 edge words with
levels, all in slot 0 of the pool). ``tests/top_survivors.sh`` runs the proofs, their controls
and the monitor in about 3.5 minutes. It failed, as it must, on a mutated text that was not found,
on a broken packet decoder and on a loader that fills its highest free slot. No bench case
was changed, because no stimulus can catch these four.

3 Second round of the partition revision
========================================

3.1 Changes
-----------

The revision of run 19 (the west strip steers round the returned strip's bank, ``pixel_out_last``
removed) was laid out again on a branch of its own, ``partition-revision``, against the bars it
had missed. Each trial below was built with one change from the one before, on eight threads.
Partition sign-off figures are from ``signoff run signoff/lf_engine.toml --only
slack,electrical,clocks`` on four threads: slack and electrical took about 19 minutes, and the
clock checks had not ended after 40 more and were stopped, so they are not judged here.

=====  ==================================================  ==========================================
Trial  Change                                              Result
=====  ==================================================  ==========================================
a      Run 19's layout settings                            Registers at SS from 420 to 520 ps after
                                                           the tree (run 18: 379 to 433). The late
                                                           ones sit behind the SRAM ports' read
                                                           registers (486 to 496 ps) and the gated
                                                           write registers (527 ps).
b      The partition's tree is built without regard to     Registers from 377 to 428 ps after
       the data paths (``-no_timing`` beside the limit     routing (mean 403.8), setup +1.16 ps at
       on skew); ``u_engine3``'s clock pin back on the     SS, hold +8.54 ps at FF. Sign-off: setup
       trunk                                               -2.2 ps at SS on three east strip inputs,
                                                           electrical passed.
c      Routed repair aims 10 ps above zero                 No change: the repair's first round gained
                                                           too little and was undone.
d      Strip input registers start in a band along their   The east registers had stood up to 160 um
       edge, level with the pins                           from their pins (x 118 to 256 um, pins at
                                                           277; release 1.0 at 274). Sign-off slack
                                                           passed (36 of 36); electrical failed: bank
                                                           0's macro gate climbed onto the clock
                                                           port's net, 214 ps of clock slew at the
                                                           gate and 136 ps at the root buffer.
e      A macro gate's tap stops at the root buffer's       Electrical passed (13 of 13) and slack
       output                                              passed (36 of 36). Flow: setup +1.65 ps at
                                                           SS, hold +8.60 ps at FF, registers from
                                                           365 to 434 ps (mean 400.4).
=====  ==================================================  ==========================================

3.2 The top
-----------

The top was built against the partitions of trials d and e with the layout settings of run 19
(without ``u_engine3``'s late clock pin).

==========  ================================================  ===========================================
Partition   Top flow                                          ECO
==========  ================================================  ===========================================
trial d     global route -42.0 ps, route -26.0 ps (ports      final +4.66 ps at SS, but -2.71 ps on the
            ``pixel_in_size`` into the dispatcher)            parasitics with the cut layers, with 17
                                                              slew misses against the ECO's margin
trial e     global route +1.03 ps, route +3.49 ps             stopped in its clock trim: setup 5.1 ps
                                                              after 116 trim buffers, under the trim's
                                                              own floor of 6 ps
==========  ================================================  ===========================================

Neither top reached its final report with the parasitics that include the cut layers, so no
top sign-off and no flat clock check were run in this round.

3.3 What holds the revision
---------------------------

The top's mutant check can't pass with the revision. Its draw puts mutant 18 on the west
arrivals' second entry, which no top-level input reaches (run 19, section 4.1), and the four
survivors of release 1.0 can't be reached either (section 2). The top's own bench then catches
25 of 30 at most, under the bar of 26, and no bench case can make that up. The revision is kept
on its branch and stays out of the main line. Its layout settings (the tree by skew alone, the
pin guides and the tap's stop) answer the partition's clock spread, which is what flat timing
needs.

4 Function groups with the assertions
=====================================

CI on commit fc955f9 passed all 17 steps in 26 minutes (six cores for each sign-off run, beside
a layout run, with an empty HOME). Its function groups ran both benches of each level with the
assertions in place. Naming the slot enable of ``lf_fifo`` for its assertion added a point to
the draw, so the control draws of both levels moved (Survivors, section 2). The figures are
listed below.

==========  ===============================  ===============================  ======================
Level       All modules, own bench           Control, own bench               Survivors, both benches
==========  ===============================  ===============================  ======================
lf_engine   28 of 30 (run 18: 28)            17 of 20 (run 18: 16)            0, 101
broom_lf    26 of 30 (run 18: 26)            17 of 20 (run 18: 18)            1, 7, 8, 9; 92, 94, 97
==========  ===============================  ===============================  ======================

The top's new control survivor 92 is slot 0 of ``u_engine1``'s shared-edge return queue with its
enable stuck at 0 (Top Survivors). Survivors 94 and 97 are release 1.0's control survivors 93 and
96 under new numbers. The bars are 26 of 30 and 14 of 20 at each level.
