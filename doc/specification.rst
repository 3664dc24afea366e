=========================
Broom-LF Specification
=========================

1 Design
========

Broom-LF is the AV1 in-loop deblocking filter of one decoder core. It takes reconstructed
superblocks of 64 x 64 luma pixels (10-bit samples, 4:2:0) on one port and the mode info of
their 4x4 blocks on another, filters the edges that AV1 filters, and returns the pixels in
input order. The block is closed on ASAP7 at 1.1 GHz under the long-life grade: SS, 0.63 V, 100
C, 5% OCV and a 4% late aging derate on all cells and macros. It has 49 SRAM macros, and the
plan estimates about 121,000 placed cells.

The design has two levels. The top, ``broom_lf``, is the spine. It holds the mode-info path,
the edge-mask generator, the level unit, the dispatcher and collector, the line buffer with its
arbiter and crossbar, and the closing link of the strip ring. The partition, ``lf_engine``,
holds one filter engine with two superblock buffers. It is hardened once and placed four times,
as ``u_engine0`` to ``u_engine3`` from west to east.

1.1 Data flow
-------------

The data flow is drawn below. Mode info crosses from the entropy clock into the core clock,
becomes one header and 96 edge-parameter beats per superblock, and meets the superblock's
pixels in one engine.

::

     entropy_clk               core_clk
     mode_info --> input register ==> FIFO --> packet decoder --> mode-info RAM
                                   (16 entries,        |                 |
                                    Gray pointers)     v                 v
                                          configuration registers   edge-mask generator
                                                                         |
                                                                    level unit
                                                                         |  header and
                                                                         |  96 edge beats
     pixel_in --> port register --> dispatcher <-------------------------+
                                         |  superblock n to engine n mod 4
                +-------------+----------+--+-------------+
                v             v             v             v
           u_engine0 <--> u_engine1 <--> u_engine2 <--> u_engine3     strip ring
                ^                                         |
                +-------------- closing link -------------+

           line buffer (13 macros, arbiter, crossbar), read and written by all engines

           u_engine0..3 --> collector (superblock order) --> pixel_out

The units and their levels are listed below.

==========================  =========  ============================================================
Unit                        Level      Function
==========================  =========  ============================================================
Reset block                 top        reset synchronizers and one reset register per partition
Mode-info FIFO              top        input register and 16-entry crossing FIFO in flops
Packet decoder              top        configuration registers, frame pairing, record writes
Edge-mask generator         top        edges and filter lengths from records and contexts
Level unit                  top        edge levels, one 4x4 block a cycle
Dispatcher                  top        superblock pixels and edge stream to the engines
Line buffer                 top        13 macros, full/empty bits, arbiter, crossbar
Ring link                   top        closing link of the strip ring, three registers each way
Collector                   top        output units in superblock order to pixel_out
lf_engine                   partition  two superblock buffers, filters, transpose buffer
==========================  =========  ============================================================

Each pixel gets its vertical-edge filtering before any edge of the horizontal pass touches its
pixels. The filter of an edge reaches at most half the smaller transform beside it, so no two
edges of one direction share a pixel and their order within a pass is free. The engines use
that freedom for the strip ring (section 6.3).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. They are listed below.

============  ===========  ==================================================================
Clock         Period       Logic
============  ===========  ==================================================================
core_clk      909 ps       everything except the mode-info write side
entropy_clk   1,250 ps     mode-info input register and the write side of the mode-info FIFO
============  ===========  ==================================================================

The only crossing is the mode-info FIFO, whose pointers cross in Gray code through two-flop
synchronizers, and the reset signals of section 2.3.

2.2 Modes
---------

The block has two modes. In ``func`` mode ``scan_enable`` and ``test_mode`` are 0 and the
clocks run as above. In ``shift`` mode both are 1 and both clocks run at 10 ns. Capture uses
the functional constraints.

2.3 Resets
----------

Each domain has an active-low reset pin (``core_rst_n``, ``entropy_rst_n``), asynchronous at
the pin. A reset must be held at least eight cycles of the slower clock (10 ns in ``func``
mode) with both clocks running. Each pin feeds two-flop synchronizers of non-scan flops that
take up both its falling and its rising edge on a clock edge, so no register and no port sees
a reset change between clock edges. ASAP7's scan flops have no asynchronous reset, so all
registers take a synchronous reset. Only control registers are reset.

In each domain the synchronized reset is registered once more as the reset of the logic, and a
port enable register falls one cycle before that reset is asserted and rises one cycle after
it is released. Each ready output is the AND of its unit's ready register and the port enable
of its domain, so no port accepts a transfer at a clock edge where the logic behind it is in
reset, and every ready output changes only on a rising edge of its own clock. A ready output
falls at most six cycles of its clock after the pin (section 2.3 of the Broom-LF Interface
gives the cycle counts). Clock-gate enables are forced on during reset, so registers behind a
gate are reset too.

The synchronized core reset is registered once more under each partition, so all four engines
leave reset in the same cycle. The partition's ``core_rst_n`` is therefore a synchronous input,
which the engine registers once at its pin. The synchronized core reset also crosses into the
entropy domain through a two-flop synchronizer, so the FIFO write side is in reset while either
pin is low. A third synchronizer brings ``entropy_rst_n`` into the core domain, where it
flushes the FIFO read side and marks the frame's remaining mode info as lost.

The effect of one domain's reset alone is given below.

=============  ===================================================================================
Reset          Effect
=============  ===================================================================================
core alone     All core logic and the four partitions reset. Superblocks, output units and mode
               info in flight are dropped. The FIFO write side is held in reset as well, so
               ``mode_info_ready`` stays low until both sides are out of reset. Superblock
               numbering for the engines restarts at 0. Frames that follow pair by number.
entropy alone  The FIFO and the mode-info assembly are flushed on both sides. Superblocks of the
               frame in flight whose mode info is no longer complete leave unfiltered, and the
               pixel stream stays whole and in order. Filtering resumes with the next frame whose
               configuration packet arrives after the reset.
=============  ===================================================================================

The port-level detail of both cases is given in the Broom-LF Interface, section 6.

3 Interfaces
============

The top has three data ports, listed below. All are plain valid/ready ports. The full port
list, the beat encodings and the handshake rules are in the Broom-LF Interface.

=============  =========  ======  ===========  ==============================================
Port           Direction  Width   Clock        Content
=============  =========  ======  ===========  ==============================================
pixel_in_*     in         160     core_clk     superblocks, 16 pixels a beat, frame number
                                               and size on the first beat of a frame
pixel_out_*    out        160     core_clk     output units, frame number on every beat
mode_info_*    in         64      entropy_clk  configuration packets, superblock headers,
                                               mode-info records
=============  =========  ======  ===========  ==============================================

The partition's ports are grouped by prefix. Each partition port is registered at its pin on
both sides of the boundary. The superblock and strip links carry whole units, which a receiver
accepts only when it can take all their beats, and the output and line-buffer links stop beat
by beat under the top's grants (Broom-LF Interface, section 2.2). The spine ports
(``pixel_in``, ``edge_in``, ``pixel_out``, ``line_request``, ``line_data``, ``line_write``) are
on the south edge, the strip from and to the west neighbour on the west edge, and the strip to
and from the east neighbour on the east edge.

4 Filtering rules
=================

The block implements the loop filter process of the AV1 Bitstream & Decoding Process
Specification, section 7.14, for 10-bit samples (BitDepth 10): the edge loop (7.14.2), the
filter size (7.14.3), the adaptive filter strength (7.14.4), the adaptive filter strength
selection (7.14.5) and the sample filtering (7.14.6, with its filter mask, narrow filter and
wide filters). This section states how the block applies those rules within its fixed sizes.
The reference model follows the same rules and is the golden reference for the tests.

4.1 Edges
---------

Only the 64 x 64 superblock is used. Blocks and transforms are at most 64 pixels and aligned to
their size. The edge-mask generator looks at each 4x4 block of each plane and its left edge
(vertical pass) and top edge (horizontal pass), with these rules:

* The picture size used for onScreen is the frame size in multiples of 8 luma pixels. Blocks
  at or beyond the picture width or height give no edge. Pixels outside the picture are
  carried through and returned unchanged.
* There is no vertical edge at picture x = 0 and no horizontal edge at picture y = 0.
* An edge lies on a transform edge of the current block. Inside a block, a transform edge of
  a skipped inter block is not filtered. Block edges and all edges of an intra block are.
* Chroma edges of a 4:2:0 4x4 chroma block use the record of the luma 4x4 at
  (row | 1, column | 1), including its chroma transform size, skip, reference, and a chroma
  block size of max(4, luma size / 2).

4.2 Filter size and length
--------------------------

The filter size of an edge is the smaller of the transform sizes on its two sides in the
direction of filtering, at most 16 on luma and 8 on chroma. Luma sizes 4, 8 and 16 give 4, 8
and 14 taps. Chroma sizes 4 and 8 give 4 and 6 taps. The filter datapath supports 4, 6, 8 and
14 taps, and AV1's size rule selects 6 only on chroma.

4.3 Levels
----------

The level unit gives each 4x4 block a level for each direction and plane. Index 0 is luma
vertical edges, 1 luma horizontal edges, 2 Cb and 3 Cr. The steps are those of AV1, with AV1's
intermediate clamps to 0..63:

1. When the frame's packet sets ``delta_lf_present``, the superblock header's ``delta_lf`` is
   added to the frame level ``loop_filter_level[index]`` (``delta_lf[index]`` when
   ``delta_lf_multi`` is set, ``delta_lf[0]`` otherwise), and the sum is clamped.
2. When segmentation is enabled and the block's segment has feature
   ``SEG_LVL_ALT_LF_Y_V + index`` enabled, its value is added and the sum is clamped.
3. When ``loop_filter_delta_enabled`` is set, the reference delta of the block's reference
   frame is added, scaled by ``1 << (level >> 5)``, and for an inter block so is the mode delta
   of its mode type. The result is clamped.

An edge uses the level of its current block, or the level of the previous block (left or above)
where that is 0, and is off where both are 0. The previous block can lie in another superblock,
whose own ``delta_lf`` then applies, so the left and above contexts hold levels. A plane whose
frame levels are zero is not filtered (luma when ``loop_filter_level[0]`` and
``loop_filter_level[1]`` are both 0, Cb when ``loop_filter_level[2]`` is 0, Cr when
``loop_filter_level[3]`` is 0).

Clamping after each step matters. With a frame level of 60, a segment feature of +10 and a
reference delta of -4, AV1 clamps 70 to 63, scales the delta by 2 and gives 55, where a single
final clamp would give 54.

4.4 Sample filtering
--------------------

``loop_filter_sharpness`` and the level give the limit, blimit and threshold of AV1's strength
selection, each shifted left by 2 for 10-bit samples. The filter mask, the high edge variance
test and the flatness tests then choose between no change, the narrow filter and the wide
filter of the edge's length, as AV1 does. A level of 0 or a length of 0 leaves the pixels
unchanged.

4.5 VP9
-------

VP9 is not supported. VP9 filters superblock by superblock, so at a superblock's right edge its
horizontal edges come before the neighbour's vertical edge, the reverse of AV1. Its 16-wide
filter also reads eight pixels on each side in every plane, which needs eight rows above in
each plane (5,160 line-buffer words against the 3,328 of thirteen macros) and a 16-pixel
operand. The filter set, the line-buffer rows and the macro count are fixed by the
requirements, so the block filters AV1 only.

5 Frames and output units
=========================

5.1 Input
---------

Frame width and height are multiples of 8 luma pixels, from 8 x 8 up to 7680 x 4320. A frame of
``width8`` by ``height8`` (units of 8 pixels) has W = ceil(width8 / 8) superblock columns and H
= ceil(height8 / 8) rows, with W at most 120. Superblocks arrive in raster order of the frame,
also where the stream has several tile columns, and always as 384 beats: 64 luma rows of 4
beats, then 32 Cb rows of 2 beats, then 32 Cr rows of 2 beats.

5.2 Output window
-----------------

Each input superblock gives one output unit, in input order. Rows 57 to 63 of a superblock
(luma) and rows 29 to 31 (chroma) are final only after the superblock below has filtered its
top edge, because the 14-tap filter reads seven pixels above the edge and the 6-tap filter
three. A unit therefore covers the superblock's window moved up by 7 luma rows and 3 chroma
rows, except at the top and bottom of the frame. For superblock (sx, sy) the luma rows are Y0
to Y1, where Y0 is 0 in the first row and 64 sy - 7 elsewhere, and Y1 is 64 sy + 63 in the last
row and 64 sy + 56 elsewhere. Chroma rows run from 32 sy - 3 (0 in the first row) to 32 sy + 28
(32 sy + 31 in the last row), first Cb and then Cr. A unit covers all 64 luma columns (32
chroma) of its superblock column.

The row and beat counts follow from the rule as shown below. A luma row is 4 beats and a chroma
row 2 beats.

==================================  =========  ==============  ===============================
Superblock row                      Luma rows  Chroma rows     Beats
==================================  =========  ==============  ===============================
first (sy = 0)                      57         29 + 29         57 x 4 + 58 x 2 = 344
middle                              64         32 + 32         64 x 4 + 64 x 2 = 384
last (sy = H - 1)                   71         35 + 35         71 x 4 + 70 x 2 = 424
only row of a one-row frame         64         32 + 32         384
==================================  =========  ==============  ===============================

Over a frame of two or more rows the luma rows add up to 57 + 64 (H - 2) + 71 = 64 H, so a
frame leaves exactly as many beats as it entered (384 W H). A frame of 512 x 320, for example,
has 8 x 5 superblocks and 15,360 beats at each port.

5.3 Frame pairing
-----------------

Configuration packets and pixel frames carry a 4-bit frame number. At each frame start the
mode-info path waits for a packet at the head of the mode-info stream, discarding any header or
record beats ahead of it, and compares the packet's number M with the frame's number N. The
frame is filtered only with a packet of the same number and size. A packet of the same number
and another size is discarded with its records. A packet with (M - N) mod 16 in 1 to 7 belongs
to a later frame and stays, and one in 8 to 15 is stale and is discarded with its records while
the wait goes on. A frame without its packet passes unfiltered with the usual output window. A
packet is therefore used only by the frame of its number, from that frame's first superblock,
and never changes a frame in flight. The outcomes are tabled in the Broom-LF Interface, section
4.6.

A frame is decided only once a packet is at the head of the stream, so a packet that is still
crossing the FIFO when its frame starts pairs with it. A lost packet leaves its frame waiting
for the next one, which is the next frame's packet or the closing packet that the decoder sends
after the last frame (Broom-LF Interface, section 4.2), and that packet's number leaves the
frame unpaired.

Pairing by number keeps both resets safe. After a core reset alone the packet of the next frame
may be lost while its later records still arrive, and after an entropy reset alone the mode
info restarts while pixels run on. In both cases a frame either finds its packet or passes
unfiltered, and records of a passed frame are discarded.

6 Engine
========

6.1 Buffers
-----------

An engine has two superblock buffers, so it can receive one superblock while it filters the
other. Each buffer is four 256 x 128 macros with row r of the superblock in bank r mod 4. The
banks also hold the strip received from the west neighbour, the line-buffer rows and the edge
parameters. One buffer holds 4 x 256 x 128 = 131,072 bits, against 61,440 bits of pixels, 7,680
of strip, 6,480 of line-buffer rows and 6,144 of edge parameters (81,744 bits).

The vertical pass works in strips of ``TRANSPOSE_COLUMNS`` columns (8, and the RTL also builds
with 16). Its results go into the transpose buffer in flops, 64 rows by 8 columns of 10 bits
(5,120 flops), and the horizontal pass reads them out by columns and writes them back to the
banks. A strip enters the transpose buffer only after all vertical edges that can change it has
been filtered. The filter datapath takes one operand of 14 pixels a cycle (p6 to q6).

6.2 Processing order
--------------------

An engine handles a superblock in this order:

1. Filter the vertical edges of the right strip (luma x = 56 and 60, chroma x = 28) and send
   the strip east (96 beats).
2. Once the superblock is wholly in the buffer, take the west neighbour's strip, filter the
   shared vertical edge at x = 0 with the strip as the p side, and return the strip west.
3. Read the 27 line-buffer words of the rows above before the horizontal pass reaches row 0,
   unless the superblock is in the first row.
4. Filter the remaining vertical edges strip by strip, and run the horizontal pass on each
   strip from the transpose buffer.
5. Take the right strip last into the transpose buffer, after its return from the east
   neighbour, and finish the horizontal pass.
6. Write the 27 line-buffer words of its bottom rows, unless the superblock is in the last
   row, and send the output unit to the collector.

An engine filters an arriving strip's shared edge even while it still finishes its previous
superblock, so the ring can't deadlock. The edge-parameter header tells the engine whether a
strip arrives (not the first column) and whether one is sent (not the last column).

6.3 Strip ring
--------------

Superblock n goes to engine n mod 4, counting from 0 after a core reset and going on across
frames. Neighbours are joined port to port across their channel. The closing link from
``u_engine3`` back to ``u_engine0`` runs west along the spine with three register stages each way
and no buffer. A strip moves as one unit, so the longer path delays it but never has to hold
beats launched on a stale ready.

With the strip sent after the whole vertical pass (about 2,120 cycles into a superblock) the
engines would start about 2,250 cycles apart, which serializes them to 2.0 Gpixel/s. Sending
the right strip first, within about 150 cycles, leaves a gap of about 370 cycles between
neighbours, under the 850 needed (plan figures).

The strip hop is 1 cycle between neighbours, from one engine's output register to the other's
input register, and 4 cycles on the closing link, the most that the requirements allow. The
closing link has three stages because it crosses the whole die (about 1,130 um) from outputs
that leave the partition late: with two, the first routed top missed setup by up to 56 ps on it. Frame widths that are not a multiple of four
superblocks never stall the ring, because the last superblock of a row sends no strip and the
first expects none.

6.4 Throughput
--------------

The rate target is 8K at 120 fps. A 7680 x 4320 frame has 120 x 68 = 8,160 superblocks (4320 /
64 = 67.5 rounds up to 68 rows), so 120 frames a second need 979,200 superblocks a second, or
one every 1.1 GHz / 979,200 = 1,123 cycles. An engine takes at most 3,400 cycles (plan figure)
for a worst-case superblock (all transforms 4x4, all edges on) in sustained traffic, and four
engines give one unit every 3,400 / 4 = 850 cycles. That is 4,096 luma pixels every 850 x 0.909
ns = 773 ns, or about 5.3 Gpixel/s of luma, against 7680 x 4320 x 120 = 3.98 Gpixel/s needed.
The margin is 1,123 / 850 = 1.32.

The sustained rate holds for frames at least four superblocks (256 pixels) wide. In narrower
frames vertically adjacent superblocks run on different engines at once and wait for each other
in the line buffer, so the rate falls to about one superblock per 1,700 cycles (plan figure).
Partial superblocks skip columns and rows outside the picture and take fewer cycles.

The port loads at 850 cycles a superblock follow from the beat counts. The pixel ports carry
384 beats in 850 cycles (45%). The mode-info port carries 1 + 128 beats a superblock (plus 11 a
frame) in 850 x 0.909 / 1.25 = 618 entropy cycles (21%). The line buffer takes 27 reads and 27
writes a superblock, 54 of 850 access slots (6.4%).

With ``TRANSPOSE_COLUMNS`` at 4 the engine bound grows to 3,800 cycles, over the 3,400 allowed,
so the width is not set below 8.

7 Line buffer
=============

The line buffer keeps, for each superblock column, the rows above that the next superblock row
needs: luma rows 57 to 63 (7 x 64 pixels) and Cb and Cr rows 29 to 31 (3 x 32 pixels each), 448
+ 96 + 96 = 640 pixels. It is thirteen 256 x 256 macros with 240 bits (24 pixels) used in each
word. A column owns 27 consecutive words, ceil(640 / 24) = 27, the last holding 16 pixels. No
word is shared by two columns, so no write mask is needed and no engine can overwrite another
column's pixels. The 120 columns of an 8K frame use 120 x 27 = 3,240 of the 13 x 256 = 3,328
words, which leaves 88 words spare.

Each column has a full/empty bit in the top. A write waits while the column is full and its
word 26 sets the bit, a read waits while the column is empty and its word 26 clears it.
Besides the bit, accesses to a column are granted in superblock order. The top keeps the
headers of dispatched superblocks in a queue of 16, and an engine's read or write of column c is
granted only when its superblock is the oldest in the queue still owing column c an access.
This matters only in frames under four superblocks wide, where several superblocks of a column
are in flight at once. Superblocks of the first row only write, those of the last row only
read, and those of a frame one superblock high do neither and take no queue entry. All columns
are therefore empty at each frame boundary, and a frame that follows a narrow one can't
overwrite rows that the narrow frame has not read yet.

The arbiter serves the four engines' reads and writes round robin, one macro access a cycle,
which the 54 accesses of a superblock use lightly (section 6.4). A read passes four registers
after the macro takes its address: a group register beside each group of four neighbouring
macros (after a 4:1 select), the bank data register after the 4:1 select of the groups, the
crossbar output register of the requesting engine under its partition, and the engine's port
register. That is 4 cycles of the 5 allowed, a margin of 1 cycle. The plan's single 13:1 select
into one register could not be timed: the thirteen macros span about 500 um, and the first
routed top missed setup by 378 ps on that path (run 09). The register under each partition also
keeps the 240-bit read data from fanning out across the die in one cycle.

8 Memories
==========

All macros are the kit's fakeram views, each behind a wrapper with its pin-channel registers
and a clock gate of its own. The 49 macros are listed below.

===================  ================  ==========  ================================================
Macro                Count             Where       Use
===================  ================  ==========  ================================================
fakeram_256x128      8 per partition   lf_engine   two superblock buffers of four banks
fakeram7_256x256     13                top         line buffer
fakeram7_256x32      2                 top         mode-info RAM, ping-pong of one superblock each
fakeram_256x64       2                 top         above-row context, 16 bits per 4x4 column
===================  ================  ==========  ================================================

The count is 4 x 8 + 13 + 2 + 2 = 49. One 256 x 32 macro holds the 256 records of a superblock.
The context macros hold 2 x 256 x 64 / 16 = 2,048 columns of 4x4 blocks, enough for the 1,920
of an 8K frame.

Each macro input comes from a register in the macro's pin channel, and each output goes to a
register before any logic, except at the line buffer, where the group select comes first. A
read through a wrapper with its output register takes 3 cycles. The kit's simulation models OR
a write into the old word and the 256 x 256 one is an empty stub, so the project supplies
models in which a write replaces the word.

9 Floorplan
===========

The sizes of this section are plan figures. The first synthesis sets the final partition
outline, and the floorplan scripts size it from the synthesized area at 56% utilization.

9.1 Partition
-------------

The partition outline follows from its area. About 26,000 cells take about 5,200 um2 once
routed, and the eight 256 x 128 macros take 8 x 16.72 x 84.0 = 11,236 um2. At 56% utilization
the core needs (5,200 + 11,236) / 0.56 = 29,350 um2, which at 1.5 wide to 1 high is 209.8 x
139.9 um, so the partition is about 210 x 140 um.

About 7,900 of the partition's flops are fixed by the design: the transpose buffer (5,120), the
port registers (1,234, one for each port bit except the clock, scan and test pins) and the
macro registers (about 1,580). At 0.3645 um2 for a scan flop they take about 2,890 um2, more
than half the cell area, so the outline is set from the first synthesis and not from an
estimate.

The eight macros stand in a row along the north edge, 84 um high, in four pairs whose pins face
a shared channel (buffer 0 mirrored, MY, beside buffer 1, R0). Each pair is bank k of both
buffers, so one datapath slice serves both. The core is about 207.8 um wide, and the row takes
8 x 16.72 = 133.8 um of macros, two 4 um edge gaps and three 4 um gaps between pairs, which
leaves four pin channels of (207.8 - 133.8 - 8 - 12) / 4 = 13.5 um. The logic band along the
south edge holds the filters, the transpose buffer and the port registers under the spine pins.
It is about 53 um high, what the 137.8 um core leaves under the 84 um macros, their 1 um halo
and the row rounding. The clock pin is at the middle of the south edge.

The pins per edge follow from the port widths, as counted below.

=========================================================  ======  =====
Pins                                                       Edge    Count
=========================================================  ======  =====
pixel_in (160 + valid, ready)                              south   162
edge_in (64 + valid, ready)                                south   66
pixel_out (160 + start, last, 4 frame, valid, ready)       south   168
line_request (7 column + 5 word + valid, ready)            south   14
line_data (240 + valid)                                    south   241
line_write (7 column + 5 word + 240 + valid, ready)        south   254
core_clk, core_rst_n, scan_enable, test_mode               south   4
scan_in, scan_out (36 each)                                south   72
strip_west_in, strip_west_out (2 x (80 + valid, ready))    west    164
strip_east_out, strip_east_in (2 x (80 + valid, ready))    east    164
=========================================================  ======  =====

The 981 south pins share about 198 um between the 5 um corner keep-outs, one every 0.202 um,
alternating between M5 and M3, so each layer has a pin every 0.404 um. The 164 strip pins of
each side stand 0.24 um apart on M4, a span of 163 x 0.24 = 39.1 um centred in the logic band.
Each west pin is at the same height as its east partner, so the link between two neighbours
crosses the channel straight.

9.2 Top
-------

The top is about 890 x 295 um (3:1). The four partitions stand in a row along the north edge
with channels of at most 10 um between them and beside the outer two, so the width is 4 x 210 +
5 x 10 = 890 um. The spine below them is 295 - 140 = 155 um high. It holds the line-buffer
macros along the south edge (84 um high) and a logic band of about 70 um between the macro row
and the partitions.

The thirteen line-buffer macros are 13 x 33.25 = 432 um wide, more than the two middle
partitions and their channel (2 x 210 + 10 = 430 um). They stand in facing pairs centred on the
die, about 500 um with their pin channels. The mode-info and context macros (2 x 8.36 and 2 x
16.72 um wide, 42 um high) stand at the west end beside the edge-mask generator. The logic band
holds the dispatcher (west), the line-buffer arbiter and crossbar (centre), the collector
(east), the register stage under each partition and the closing link.

The top's outline is set by the partition row and the macro row, not by its cells. The die has
262,550 um2, of which the partitions take 4 x 29,400 = 117,600 um2 and the top's macros 36,309
+ 702 + 1,404 = 38,415 um2. The top's cells, 17,000 to 26,000 at about 0.2 um2 each once
routed, fill under 5% of the 106,500 um2 left, which leaves room for the spine's buses and
repeaters.

The top's pins per edge are listed below.

==========================================================  ======  =====
Pins                                                        Edge    Count
==========================================================  ======  =====
pixel_in (160 + start, 4 frame, 20 size, valid, ready)      west    187
mode_info (64 + valid, ready)                               west    66
pixel_out (160 + start, 4 frame, valid, ready)              east    167
clocks, resets, scan_enable, test_mode                      south   6
scan_in, scan_out (172 each)                                south   344
==========================================================  ======  =====

The west pins stand within the spine. Pixels enter on the west and leave on the east, as the
data flows through the dispatcher, the engines and the collector.

9.3 Port budgets
----------------

A path across a partition boundary runs from a register on one side to a register on the other.
Each side may use 40% of the 909 ps period (363.6 ps), which leaves 20% (181.8 ps) for the
channel wire of at most 10 um and the clock offset between the two registers. The partition's
constraints therefore give each port 0.6 x 909 = 545.4 ps outside.

The top's ports have fixed external delays. Inputs on ``pixel_in`` arrive 320 ps after the
clock, which leaves 909 - 320 - 27 = 562 ps to the port register after the setup uncertainty.
Outputs on ``pixel_out`` need 360 ps outside, which leaves 522 ps from the output register. The
mode-info port allows 560 ps each way on the 1,250 ps entropy clock, which leaves 663 ps.

10 Clock, power and scan
========================

The figures of this section are plan figures.

10.1 Clock tree
---------------

The partition's tree runs its trunk on M5 and M6 from the south-edge clock pin to leaf
clusters. The top's trunk runs from its south pin on M7 and then east and west on M6 along the
logic band, to the four partition clock pins and the spine's clusters, balanced to the
mean clock arrival at the partitions' registers, which the partition's hand-off gives with its
timing views. At least 95% of trunk wire length must lie
on the trunk layers. Skew stays within 100 ps, and the port registers at both ends of the 890
um spine must stay within 45 ps of the mean arrival. Transitions are at most 40 ps on clock
nets and 70 ps on data nets.

Each macro's clock comes from a clock gate beside its clock pin, enabled by the macro's chip
enable. One gate drives the 25 fF clock pin within the 40 ps limit, which one shared buffer
can't, and stops the macro's clock power when it is idle. The gates are tapped one level up the
register tree, so macros are clocked about 60 ps before the registers that drive them. The
macros need 50 ps of input hold plus 8 ps of hold uncertainty, 58 ps in all, and a scan flop at
FF gives about 33 ps. Without the early clock each macro input would need two hold buffers,
about 2,200 per partition (8 macros x 138 inputs x 2) and about 3,700 at the top. With it the
hold margin is 33 + 60 - 58 = 35 ps. The input side gives up those 60 ps of setup, which its
register in the pin channel can spare, and the read path gains them.

The macro read path is the tightest. A fakeram's clock-to-output is 218 ps typical and 259 ps
with the 1.19 late derate of a typical-only macro (1.09 for the grade plus 10%), which leaves
909 - 27 - 259 = 623 ps to the next register before its setup, about 590 ps after it.

10.2 Power
----------

The partition's grid ends in M6 straps, which are its power pins. The top's M7 straps cross
them and the spine's M6 straps. The top is fed at points that model the chip grid's straps
above it, not along the whole length of its M7 straps. Static IR drop is limited to 2% per rail
in all, because the drops of the two levels add, and is shared as 1.0% in the partition and
1.0% at the top.

Macro power is counted at 1.5 mW per 256 x 128, 2.5 mW per 256 x 256 and 0.6 mW per smaller
macro, on top of the power that the macros' Liberty views give, which overstates it. That is 8
x 1.5 = 12 mW in each partition and 13 x 2.5 + 4 x 0.6 = 34.9 mW at the top, or 4 x 12 + 34.9 =
82.9 mW for the block. SLVT cells are at most 25% of the cells at each level.

10.3 Scan
---------

All flops except the synchronizers are scan flops, inserted after synthesis. Chains are
stitched by location after the first placement and stitched again by clock leaf once the tree
stands, so that neighbours in a chain share a leaf and need no hold cells. A chain holds
fewer than 600 flops and one clock domain, and never ends on a synchronizer's first stage. Clock gates are ICG cells behind a wrapper, with their test
enable on ``test_mode``. The chains per level are listed below.

=====================  ======  ===============  ====================================
Chains                 Count   Top port bits    Capacity at 600 flops
=====================  ======  ===============  ====================================
each lf_engine         36      36k .. 36k + 35  21,600 (about 7,900 fixed flops)
top, core_clk          24      144 .. 167       14,400
top, entropy_clk       4       168 .. 171       2,400 (about 1,100 flops)
=====================  ======  ===============  ====================================

The partitions' chains come out to the top's ports directly, 4 x 36 + 24 + 4 = 172 chains. The
entropy domain holds the input register (65 flops), the FIFO's 16 x 64 = 1,024 storage flops
and its write pointer.

11 Cells and timing corner
==========================

The cell figures are estimates and plan figures. Four partitions of 26,000 and a top of 17,000
give 4 x 26,000 + 17,000 = 121,000 placed cells. With hold and repeater buffers the Broom-LF
Design Review projects about 28,000 per partition and 23,000 to 26,000 at the top, 135,000 to
138,000 in all, still within the ceilings of twice the estimates. The first synthesis corrects
the estimates at each level.

The timing corner is SS at 0.63 V and 100 C with cell derates of 0.95 early and 1.09 late (5%
OCV and 4% aging), 5% on nets, and 10% more on typical-only macros. Setup uncertainty is 27 ps
and hold uncertainty 8 ps. Hold is also checked fresh, without aging, at FF with a late derate
of 1.05.

12 Verification and sign-off
============================

A reference model of the filter and of the block at its ports is the golden reference. It
generates the case files that the self-checking top-level testbench reads, and the testbench is
written from this specification and the Broom-LF Interface. Its runs are listed in the Broom-LF
Interface, section 8, and the findings each covers in the Broom-LF Design Review. The workload
run measures the two rate figures against the locked goals: the most cycles an engine takes for
one superblock (at most 3,400) and the mean interval between output units in sustained
worst-case traffic (at most 850).

Sign-off covers both levels, ``lf_engine`` and ``broom_lf``, in the ``func`` and ``shift``
modes. The project's own scripts measure what the sign-off command does not: utilization, skew
and insertion delay across the hierarchy, flat timing, trunk layers, the SLVT share, a scan
shift simulation through each chain and a four-state check that no control output is unknown
after reset.

No bench, synthesis or layout result is quoted in this document. Each figure here is a plan
figure until the run that measures it is recorded in the project's run table.
