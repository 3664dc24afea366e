=====================================
Run 02: first top-level bench runs
=====================================

1 Result
========

The first runs of the top-level bench with the real partition failed all twelve runs.

* Nine runs stopped on the partition's own FIFO overflow assertion, because the top already
  used the whole-unit links while the partition still expected the four-beat stop rule.
* The workload failed at its fourth output beat (superblock 0, luma row 0, x = 62 and 63:
  expected 0x136, got 0x133). Engine 1 returned the strip exactly as it had received it.

2 Cause and fix
===============

The partition moved to the whole-unit links. The unfiltered strip came from the shared-edge
filter reading edge bytes that the loader had not yet written, which only happens in the first
superblock row, where the strip arrives before the edge stream ends. The whole west strip is now
parked in the banks, and the shared edge runs once both the superblock and the strip are in.

.. list-table:: Bench figures before and after
   :header-rows: 1

   * - Figure
     - First passing build
     - After rate work
     - Limit
   * - Runs passing
     - 12 of 12
     - 12 of 12
     - 12
   * - engine_cycles
     - 3,591
     - 3,267
     - 3,400
   * - superblock_cycles
     - 872
     - 787
     - 850
   * - narrow_superblock_cycles (two superblocks wide)
     - not measured
     - 1,421
     - none

3 Checked and not checked
=========================

The line-buffer ordering hole that the plan left open (two engines reading or writing one column
in frames under four superblocks wide) was closed in the top by granting a column's accesses in
superblock order. The narrow_then_wide and narrow_rate runs cover it. Gate-level simulation was
not run at this point.
