==============================
Run 01: first synthesis
==============================

1 Result
========

The first synthesis of both levels at the slow corner (909 ps, RVT, LVT and SLVT, registers kept)
came out far above the plan. The partition was placed once to see its timing and congestion.

.. list-table:: First synthesis against the plan
   :header-rows: 1

   * - Level
     - Plan cells
     - Cells
     - Flops
     - Placed WNS (SS, ideal clocks)
     - Placed TNS
   * - lf_engine
     - 26,000
     - 87,344
     - 21,710
     - -199 ps
     - -27.4 ns
   * - broom_lf (partitions boxed)
     - 17,000
     - 52,820
     - 16,245
     - not placed
     - not placed

The partition's worst path ran from the edge-parameter FIFO's read pointer through the
twelve-requester bank select into a macro's write-data register. Trial global routing used 23%
of the tracks with no overflow. The outline at 56% came out 267 x 179 um against the planned
210 x 140 um, and the 24 scan chains held 904 to 905 flops each against the 600-flop limit.

2 Cause
=======

Flops were counted by register name in the netlist. About 3,100 of the partition's flops and
about 3,700 of the top's were FIFOs that existed only for the first version of the partition
handshake, in which every receiver took four more beats after dropping ready. The top also
registered the line buffer's 240-bit write data in each of thirteen pin channels, with 16
constant bits each, and the partition had three instances of the 14-tap filter.

3 Fix
=====

The partition links were split into whole-unit links (a superblock, a strip, a returned strip),
which need no receive FIFO, and stop links that the top grants to one engine at a time. The
shared edge moved onto the horizontal filter's idle cycles. Synthesis now infers clock gates,
the SRAM wrappers register only the bits a macro uses, and the pin-channel registers hold the
complement so that the macro pins take the flops' QN output directly.

.. list-table:: Before and after
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Flops after
   * - lf_engine (8 columns)
     - 87,344
     - 59,949
     - 20,755
   * - lf_engine (16 columns)
     - not built
     - 74,250
     - 28,245
   * - broom_lf (partitions boxed)
     - 52,820
     - 27,404
     - 12,828

TRANSPOSE_COLUMNS stays at 8: both 8 and 16 meet the 3,400-cycle bound in the partition's unit
bench (3,283 and 3,288 cycles between units n and n+4 with stalls), and 8 lies nearer the
26,000-cell estimate. The scan chains were raised to 36 per partition and 24 + 4 at the top,
which brings every chain under 600 flops.

4 Not met
=========

The partition stays 2.3 times the plan's estimate. It passes sign-off's size bar (1.5 times the
locked 52,000 cells), but it widens the outline and the top. The cuts that remain are
structural (narrower writeback and output queues, a transpose read that returns only the
14-row window, 80-bit bank words) and are listed as open in signoff/pending.
