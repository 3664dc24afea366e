=============================================================
Run 17: scan chains by clock leaf and fewer placement buffers
=============================================================

1 Cause
=======

Both levels place far more cells than the plan's estimates (128,341 in each partition and
130,257 at the top on the layouts of runs 15 and 16, fillers, taps and decaps aside). The cell
kinds of the partition's final netlist showed where they come from:

=======================================  ==========  =========================================
Kind (partition, run 15 layout)          Cells       Origin
=======================================  ==========  =========================================
Synthesized logic and flops              about 59k   netlist of synthesis
Buffers and inverters of timing repair   about 46k   global placement (+26% area) and the
                                                     repair after the tree (11,078 buffers
                                                     removed, 19,849 put in)
Hold cells                               16,628      12,138 of them on scan inputs
Clock tree and slew buffers              about 6k
=======================================  ==========  =========================================

The chains were stitched by location after the first placement, before the tree. Along them,
13,555 of the partition's 20,755 scan steps changed clock leaf, and a step between leaves whose
skew exceeds the flop's clock-to-output time needs hold cells at FF. Before hold repair at the tree stage, 5,500 scan
inputs had under 5 ps of hold slack. At the top 6,326 of its 11,237 hold cells were on scan
inputs.

2 Trials
========

Each trial ran the flow from the stage that it changed. Cells are counted in the databases,
fillers, taps and decaps aside; setup is the flow's own at SS.

.. list-table:: Partition
   :header-rows: 1

   * - Trial
     - Placement
     - Tree
     - Global route
     - Final
     - Setup
   * - run 15 layout
     - 98,446
     - 122,017
     - 125,372
     - 128,341
     - +8.3 ps at ECO
   * - a, no buffering in global placement
     - 80,930
     - 116,218
     - 119,644
     - 122,554
     - +6.7 ps at ECO
   * - b1, chains by leaf, a leaf's flops by height
     - 98,446
     - 117,711
     - 120,899
     - not run
     - -2.8 ps at global route
   * - b2, chains by leaf, a leaf's flops nearest first
     - 98,446
     - 116,549
     - 119,645
     - not run
     - +0.7 ps at global route
   * - c, a with b2 (adopted)
     - 80,930
     - 113,057
     - 116,408
     - 117,264
     - +4.9 ps at ECO

.. list-table:: Top
   :header-rows: 1

   * - Trial
     - Placement
     - Tree
     - Global route
     - Final
     - Setup
   * - run 16 layout
     - 124,098
     - 119,780
     - 126,814
     - 130,257
     - -35.4 ps at the tree
   * - no buffering in global placement (run 16 partition views)
     - 86,266
     - 99,986
     - stopped
     - not run
     - -223.5 ps at the tree, TNS -20.9 ns
   * - chains by leaf (run 16 partition views)
     - 124,098
     - 115,396
     - 120,758
     - not run
     - +9.1 ps at the tree
   * - chains by leaf, new partition, balance by the view
     - 120,486
     - 113,927
     - 119,739
     - 120,649
     - -0.8 ps at ECO
   * - chains by leaf, new partition, balance by register mean (adopted)
     - 120,486
     - 114,354
     - 118,819
     - 119,641
     - +3.1 ps at ECO

Without placement buffers the top's long buses between the line buffer and the partitions
started the tree stage 224 ps short at SS, and global routing read -593.6 ps with 6,937 tracks
over capacity before the trial was stopped. The top keeps them. The partition needs them less: the repair after the
tree put most of them back where they served, for 5,800 fewer cells at the end.

The tree step now takes each clock's chains apart once the tree stands and stitches them again
by leaf: whole leaves in chains from west to east, cut at leaf boundaries to even lengths under
the chain limit, each chain running north on its west half and back south, and a leaf's flops
nearest first. Leaf changes along the chains fell from 13,360 to 2,099 in the partition and
from 9,963 to 1,350 at the top. Hold cells on scan inputs fell from 12,138 to 2,267 in the
partition and from 6,326 to 903 at the top. Ordering a leaf's flops by height alone (b1) left
1,254 more cells at global route than nearest first (b2), and 3.6 ps less setup.

3 Clock balance
===============

With the new partition, the top first came out with its registers at 760.8 to 846.0 ps at SS
in flat timing, against 823.9 to 901.8 ps for the partitions' registers, and the flat clock
check failed with 141.0 ps. The top's register tree waited at its root for the partition
view's insertion, midway between its shortest and longest clock path. The new view's shortest
path fell 38 ps (282.7 to 244.1 ps) while the partitions' registers stayed within 14 ps of where
they were, and that path ends ahead of every register (the registers span 343.6 to 401.6 ps
inside the partition). The abstract step now writes the mean clock arrival at the partition's
registers for each corner (366.7 ps at SS), and the top balances against it: six delay cells
at the root in place of four. At the ECO stage the worst setup path moved from the line
buffer's crossbar (-0.8 ps) to the dispatcher's pixel input registers (+3.1 ps).

4 Slew at the top
=================

The first sign-off of the slack and electrical checks on the rebuilt top failed on one pin:

::

    fail slew/func/SS: 1 pins over; worst slow_net_buffer18/A 0.07379 ns (at most 0.07)

The ECO stage had put that buffer halfway along a net that was over the limit, and the net's
first half, from a ``BUFx16f`` driver, still read 73.8 ps in the stage's own extraction with the
vias. The slow-net round now repeats on the nets that are still over the limit (up to three
rounds). On the rebuilt top the second round put in 4 buffers and no net was left for a third,
and the electrical check passed.

5 Sign-off
==========

Both whole runs ran at the commit that adds the second slow-net round, the partition first
(47 minutes on seven cores) and then the top (91 minutes on twelve). Excerpts of the reports:

::

    SIGNOFF PASS lf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS  0.010604 ns    hold/func/SS  0.022626 ns
      setup/func/FF  0.18664 ns     hold/func/FF  0.008231 ns
      drop/VDD 0.529 %, drop/VSS 0.503 %; placed_cells 117264, utilisation 56.0 %
    SIGNOFF PASS broom_lf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      setup/func/SS  0.004854 ns    hold/func/SS  0.032395 ns
      setup/func/FF  0.26043 ns     hold/func/FF  0.013312 ns
      slew/func/SS 0 pins over; worst load_slew105451/A 0.06788 ns (at most 0.07)
      drop/VDD 0.96229 %, drop/VSS 0.96271 %; placed_cells 119641, utilisation 61.1 %

The partition's sign-off run took the place of run 15's, whose layout it replaces, and the top's
run the place of run 16's.

6 Results
=========

Own checks on the adopted layouts:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Flat timing, both levels        PASS: func SS setup +11.6 ps, hold +22.8 ps; FF +322.0 /
                                +8.3; shift SS +480.8 / +22.8, FF +712.9 / +8.3
Flat clock spread               PASS: registers within 88.2 ps at SS and 51.6 ps at FF,
                                port registers 88.1 and 43.2 ps
Scan shift, partition           PASS: 36 chains of 563 to 588 flops, 20,755 scan flops
Scan shift, top                 PASS: 172 chains of 272 to 588 flops, 96,988 scan flops
Trunk share                     partition 98.6% on M5-M6, top 98.5% on M6-M7
SLVT share                      partition 13.5%, top 22.7%
Utilization and channels        partition 56.1%, top channels 7.99 to 8.05 um
Placed cells                    partition 117,264 (was 128,341), top 119,641 (was 130,257)
==============================  ==========================================================

The chain tracer of the scan shift check first failed on the new partition: timing repair had
put a clock inverter (CKINVDC) between a flop and the next scan input, which the tracer did not
pass. It now passes the kit's clock inverters as inverters.

The GDS merge now writes no dates, so a rebuild from the same DEF gives the same file; the
partition's GDS was merged twice from one DEF and came out the same byte for byte.
