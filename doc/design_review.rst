==========================
Broom-LF Design Review
==========================

1 Review
========

Before any design work the plan of Broom-LF was reviewed by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it step by
step: area and pin counts against the floorplan, timing budgets across the partition boundary
and the corners, the clock and power plans, and the design's hazards. They recomputed its
budgets and reported only faults that they could show with a failing case. The plan was then
corrected for each finding except where the table gives a reason, and the Broom-LF
Specification describes the corrected design. A later change to the architecture gets the same
review.

2 Findings
==========

The findings are listed below. A serious finding would have broken a target or the function.
The last column names the bench runs of the Broom-LF Interface, section 8, or the physical runs
that cover the finding. A run marked planned has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 9 37 33 21

   * - Finding
     - Failing case
     - Fix or reason
     - Covered by
   * - R1, serious
     - Packing 24 pixels a word puts x 48..63 of column 0 and x 64..71 of column 1 in one
       word. With no write mask the later write restores stale pixels of the other column.
     - Each superblock column owns 27 words (640 pixels), 3,240 of 3,328 words.
     - workload, rewrite (planned)
   * - R2, serious
     - A strip sent after the whole vertical pass starts the engines about 2,250 cycles
       apart, 2.0 Gpixel/s against 3.98 needed for 8K at 120 fps.
     - The right strip is filtered and sent first, within about 150 cycles, and its shared
       edge is filtered on arrival.
     - workload, superblock_cycles at most 850 and engine_cycles at most 3,400 (planned)
   * - R3, serious
     - VP9 filters horizontal edges before the neighbour's vertical edge and needs eight
       rows above in each plane (5,160 words against 3,328) and a 16-pixel operand.
     - None within the fixed filter set, line-buffer rows and macro count. The block filters
       AV1 and VP9 is stated as not supported.
     - none, limitation stated (Broom-LF Specification, section 4.5)
   * - R4, serious
     - A core reset drops P(F+1) while the entropy side goes on, so P(F+2) is applied to
       F+1 and every later frame stays one off.
     - Packets and frames carry a 4-bit frame number and pair by it. A frame without its
       packet passes unfiltered and its records are discarded.
     - core_reset, entropy_reset, unpaired (planned)
   * - R5, serious
     - After a frame one superblock wide, a wide frame's first superblock writes column 0
       before the old frame's last superblock has read it.
     - A full/empty bit per column, with a write waiting for empty and a read for full, and
       accesses to one column granted in superblock order.
     - narrow_then_wide, narrow_rate (planned)
   * - R6, serious
     - About 7,900 fixed scan flops take 2,891 um2 of a 3,900 um2 cell budget, leaving
       0.056 um2 for each of the other 18,000 cells.
     - The partition grows to about 210 x 140 um and the top to about 890 x 295 um. The first
       synthesis sets the outline.
     - first synthesis cell count, placed utilization, routed utilization (planned)
   * - R7, serious
     - Macro inputs need 58 ps of hold and a scan flop at FF gives 33 ps, so about 3,700
       hold buffers at the top and 2,200 per partition.
     - Each macro is clocked by a clock gate of its own tapped one level up the tree, about
       60 ps early. Estimates are corrected at the first synthesis.
     - hold at FF after the clock tree with its buffer count, first synthesis cell count
       (planned)
   * - R8, lesser
     - Ready could accept a beat at the first edge of a synchronous reset.
     - Ready is forced low from the synchronized reset.
     - core_reset, entropy_reset (planned)
   * - R9, lesser
     - A synchronous reset needs a running clock.
     - Resets are held eight cycles of the slower clock with both clocks running.
     - core_reset, entropy_reset (planned)
   * - R10, lesser
     - The kit's SRAM models OR a write into the old word, and the 256 x 256 one is a stub.
     - The project's simulation models, in which a write replaces the word.
     - rewrite (planned)
   * - R11, lesser
     - A frame one superblock high is both the first and the last row.
     - The window rule gives 64 luma and 32 chroma rows (384 beats).
     - single_row (planned)
   * - R12, lesser
     - Frames under four superblocks wide serialize on the line buffer, at most 1,700 cycles a
       superblock two or three superblocks wide and 3,000 one superblock wide.
     - The sustained rate is stated for frames at least 256 pixels wide.
     - narrow_rate, narrow_superblock_cycles figure (planned)
   * - R13, lesser
     - Tiled AV1 at 8K arrives in tile order.
     - Raster order at both inputs is required of the decoder core.
     - none, requirement on the source
   * - R14, lesser
     - delta_lf was missing, so a delta of -10 on level 32 gave 32 where AV1 gives 22.
     - delta_lf_present and delta_lf_multi in the packet, four deltas in each header.
     - levels (planned)
   * - R15, lesser
     - 8K has 68 superblock rows, one superblock every 1,123 cycles, not 1,132.
     - Corrected.
     - arithmetic only
   * - R16, lesser
     - Typical-only macros carry 1.19 late (259 ps), not 1.14.
     - Corrected in the budgets and constraints.
     - setup at SS after routing (planned)
   * - R17, lesser
     - One shared buffer can't drive a 25 fF fakeram clock pin within 40 ps.
     - A clock gate beside each macro clock pin.
     - electrical check of clock transitions (planned)
   * - R18, lesser
     - Ungated fakeram clocks cost about 3 mW each in Liberty.
     - The same clock gates. The locked macro power is added to Liberty's and overstates it.
     - static IR drop at each level (planned)
   * - R19, lesser
     - A flow constraint holding test_mode at 1 leaves gated registers untimed in shift.
     - The flow leaves scan_enable and test_mode free, and the sign-off modes hold them.
     - shift-mode timing at sign-off (planned)
   * - R20, lesser
     - Line-buffer traffic is 54 accesses a superblock, not 216 every 850 cycles.
     - Corrected.
     - workload (planned)
   * - R21, lesser
     - Thirteen line-buffer macros (432 um) don't fit under the two middle partitions.
     - They are centred on the die, about 500 um with their channels.
     - top floorplan and placed-design check (planned)
   * - R22, lesser
     - Choosing TRANSPOSE_COLUMNS nearest the cell estimate could read as sizing logic to a
       count.
     - Not changed. The requirements name this parameter as the size control, only widths
       that meet 3,400 cycles are chosen from, and no logic is added to reach a size.
     - first synthesis cell count, workload engine_cycles (planned)
   * - R23, lesser
     - Base 60, segment +10 and reference -4 give 55 in AV1 and 54 with one final clamp.
     - The level unit follows AV1's steps and clamps.
     - levels (planned)
   * - R24, lesser
     - Registers behind a clock gate whose enable is low in a synchronous reset are never
       reset.
     - Clock-gate enables are forced on while reset is asserted.
     - four-state reset check (planned)


3 Second review
===============

A second review of the plan against the requirements worked five further cases through it. Each
case that held for the plan is listed below with the change it led to and the run that shows
it. The runs are listed in the Broom-LF Interface, section 8.

.. list-table::
   :header-rows: 1
   :widths: 9 37 33 21

   * - Case
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - With a full/empty bit alone, two superblocks of a frame three superblocks wide can
       wait for one column together, and the arbiter may serve the later one first, which
       then reads the earlier one's upper rows.
     - Already in the specification (section 7): accesses to a column are granted in
       superblock order. The run passes, and fails with that order switched off.
     - column_order
   * - S2
     - A frame whose packet is late could be decided unpaired at once, and a last frame whose
       packet is lost waits for a packet that never comes.
     - A frame is decided only when a packet is at the head of the stream. The decoder sends
       a closing packet of size 0 after the last frame, which pairs with no frame and which
       a frame of its own number passes over (RTL change in the packet decoder).
     - late_packet
   * - S3
     - A record without the coding block's size can't tell two 32 x 32 skipped inter blocks
       from one 64 x 32 block with two 32 x 32 transforms.
     - Already in the specification: each record carries block_w and block_h, and blocks are
       at most 64 pixels because only 64 x 64 superblocks are used.
     - skip_edges, model self-test
   * - S4
     - A frame whose packet was lost has no known size, so its output window and line-buffer
       use can't be derived.
     - Already in the specification: ``pixel_in_size`` gives the size with the frame start,
       and the window follows from it whether or not a packet pairs.
     - reset_lost_packet
   * - S5
     - A reset pin falling between clock edges lowered a ready output at once through the
       asynchronously asserted synchronizer, so the neighbour could sample it on either side.
     - Both edges of each reset pin are synchronized. A port enable register drops ready at
       the edge where the logic's reset register rises and raises it one cycle after release
       (RTL change in the reset block, dispatcher and FIFO).
     - reset_timing, and the ready check in every run

4 RTL freeze
============

The RTL is frozen from the commit that drops the reset terms from the readies facing the
partitions. A later change to the RTL needs a reason from a sign-off report, a review finding or
a failing test, which its commit names. From the freeze on, CI runs the coverage check with the
bench and mutants.

The table lists the changes made after the freeze, each with the report that called for it.

=====================================  ===========================================================
Change                                 Reason
=====================================  ===========================================================
Partition assertions wait for a reset  The top's gate-level sign-off runs start the partitions'
                                       RTL from random register values, and the registered reset
                                       reaches them a few cycles after the first edge, so the
                                       first FIFO assertion fired at time zero (gatesim, top's
                                       whole run 13). Each assertion now waits for a flag that
                                       starts clear and is set by the reset. Synthesis drops the
                                       flag with the assertions, and the netlist is unchanged.
Partition assertions wait for eight    From the third random start of the top's final netlist, the
cycles of reset                        reset pipeline passed a short pulse before the real reset,
                                       which set the flag and left the loader half reset, and its
                                       first assertion fired at 2 ns (gatesim, top's whole run
                                       14). The flag now needs eight consecutive cycles of reset,
                                       which the interface requires of every reset. The netlist
                                       is unchanged.
=====================================  ===========================================================

The project review after run 17 found that each partition drives ``pixel_out_last`` while the
top leaves it open, so its register and pin serve no function. Three fixes were laid out from a
clean build, and none of the removals is in the RTL. The trials are listed below.

=================================  ===============================================================
Trial                              Result
=================================  ===============================================================
Port and register removed from     The partition synthesized to 61,224 cells in place of 59,222,
the partition                      and the outline derived from them (51,986 um2) exceeded the
                                   area goal. With the core held at its size, the partition's
                                   clock tree came out 28 ps longer, its flow closed setup at SS
                                   by 0.3 ps (run 17: 4.9 ps), and the top missed setup by 47 ps
                                   at global route (run 17: 8 ps).
Collector ends each unit on the    The top synthesized to 25,731 cells in place of 25,756, its
flag                               global route overflowed more (188,805 tracks in the first
                                   routes against 142,090), and it missed setup by 142 ps at
                                   global route and 42 ps after detailed-route repair (run 17:
                                   8 and 0 ps).
Port and register removed, with    The partition synthesized to 60,183 cells. After a closure
the fix of the return-collision    round of six layouts both levels met timing (flow setup +3.9
defect, as one revision            and +0.7 ps at SS), and the partition's sign-off failed only
                                   its record of the power figure (42.85 against 44.44 mW). The
                                   top's mutant check caught 25 of 30 where 26 are needed: the
                                   draw took in the new steering path of the west arrivals,
                                   which the top's inputs never reach. The flat clock skew at SS
                                   came to 135.5 ps against 100 (run 19).
The same revision, second round    The partition's tree built by skew alone, its strip input
                                   registers guided to their pins and its macro taps stopped
                                   below the clock port: registers within 69 ps at SS, and the
                                   partition's sign-off slack and electrical checks passed. The
                                   top's mutant check still can't pass, since the four survivors
                                   of release 1.0 are out of reach of the top's pins as well
                                   (run 20).
=================================  ===============================================================

A one-bit change moves the whole synthesized netlist of the level that holds it, and each
level closes with a few picoseconds to spare, so each fix needs a closure round of its own.
``pixel_out_last`` stays in the RTL. The fix of the return-collision defect is in the RTL, laid
out with the second round's partition settings (run 22). The top's mutant check catches 25 of
30 with it, where 26 are needed: the four survivors of release 1.0 are out of reach of the
top's pins, and the new survivor in the west arrivals' second entry was reached by no
top-level run or case (Top Survivors, sections 1 and 7).
