===================================================
Run 10: partition clock trunk repeated and balanced
===================================================

Run 09 left the trunk to the partitions far over the 40 ps clock
slew limit, and core_clk itself at 152 ps, because each trunk buffer drove
up to 285 um of wire and the port drove 179 um up to the first one. The
clock gap had no rows, so no buffer could stand by the clock pin.

Fix
===

Every trunk wire now has repeaters (BUFx12f) at most 60 um apart, placed
on the line from the buffer above, and the wire from the port counts too.
The clock gap is 10 um wide again, with rows for the first clock buffers,
and global placement may fill only a tenth of it, so the select logic stays
out. The balance loop also stops once the late side changes, since a delay
cell is a step of about 32 ps against a 10 ps window.

Two runs failed on the way and were stopped at their tree:

* The sixth top run: a loop variable in the trunk builder overwrote the node's x, so
  the west branch was measured from the east end (11 repeaters over
  714 um) and the partitions' pins came out at 729 ps.
* The seventh: with the repeaters right, the loop alternated between the two
  sides for all 24 steps, 32 ps at a time, and put the registers at over
  1,000 ps.

The eighth, recorded here, balanced in five steps::

    Clock tree: balance 0 at SS, partitions at 440.3 ps plus 356.5 ps inside, registers at 649.8 ps
    Clock tree: balance 5 at SS, partitions at 436.3 ps plus 356.5 ps inside, registers at 812.0 ps

Between runs 09 and 10 the line buffer's RTL gained a register stage after a
select of four neighbouring banks, which the top's synthesis picked up
(26,841 cells and 13,809 registers, against 24,301 and 12,842). The setup
gain on the read path comes from that change, not from the layout.

Results
=======

The table compares the final extraction (with wires) of runs 09 and 10.

===============================  ====================  ======================
Figure                           run 09                run 10
===============================  ====================  ======================
Global route, tightest area      113%                  103%, 0.0% over 100%
Router violations                0                     0
Antenna violations               0                     0
SS setup WNS (core_clk)          -378 ps               -58 ps
Setup TNS                        -42.5 ns              -1.96 ns
Hold                             met, FF +11.4 ps      met, FF +9.9 ps
Worst clock slew                 278 ps                57 ps
Pins over slew limits            about 260             22
Partition pins, SS               389 to 408 ps         428 to 439 ps
Top registers, SS mean           726 ps                753 ps
Trunk on M6-M7                   96.6%, 474 nets       94.9%, 1,175 nets
SLVT share                       24.4%                 20.1%
Top cells without partitions     17,357 um2            17,322 um2
===============================  ====================  ======================

Failed or open
==============

Setup still misses at SS on the scan inputs of u_engine1 (-58 ps, delay
cells of hold repair on an input with no minimum delay) and on the closing
link out of u_engine3 (-56 ps). Twenty-two pins break their slew limit, the
worst a macro clock gate's CLK at 57 ps and the first trunk repeater at
51 ps. The trunk share is 94.9%, under the 95% target: 814 um of the
15,895 um of trunk wire lie on M2 to M5, and why the trunk counts 1,175
nets against 474 in run 09 was not traced. Sign-off was not run at the top.
