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
requirements estimate about 121,000 placed cells (section 11 gives the counts of the layout).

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

Each clock may run at any frequency up to its rated one, in any ratio to the other. The rates
of section 6.4 hold at the rated clocks.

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
reset, and every ready output changes only on a rising edge of its own clock. The Broom-LF
Interface, section 6, gives the edges after which each ready output falls. Clock-gate enables
are forced on during reset, so registers behind a gate are reset too.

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
               packet leads its start beat (Broom-LF Interface, section 6).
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
whose own ``delta_lf`` then applies, so the left and above contexts hold levels. No plane is
filtered when ``loop_filter_level[0]`` and ``loop_filter_level[1]`` are both 0. Otherwise Cb is
not filtered when ``loop_filter_level[2]`` is 0, and Cr when ``loop_filter_level[3]`` is 0.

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
info restarts while pixels run on. After a reset of one domain alone no source owes the block
another packet. Until the first beat of a packet reaches the head of the stream, every other
beat is discarded as it arrives, so the rest of a packet that the reset cut goes with the
headers and records behind it. In that time a frame passes unfiltered whenever the stream is
empty, unless a header or record beat has been discarded since the reset, which the source
must follow with a packet (Broom-LF Interface, section 6, which also gives the lead that makes
a frame's pairing certain). A reset of both domains together is a fresh start, as at
power-up, and frames wait for their packets, also when the two pins rise apart. In every case
a frame either finds its packet or passes unfiltered, and records of a passed frame are
discarded.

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
with 16). Its results go into the transpose buffer in flops, 71 rows by 8 columns of 10 bits
(5,680 flops), which hold the 7 luma rows above the superblock and its own 64. The horizontal
pass reads them out by columns and writes them back to the banks. A strip enters the transpose
buffer only after all vertical edges that can change it has been filtered. The filter datapath
takes one operand of 14 pixels a cycle (p6 to q6).

6.2 Processing order
--------------------

An engine handles a superblock in this order:

1. Once the superblock is wholly in the buffer, request the 27 line-buffer words of the rows
   above, unless the superblock is in the first row.
2. Once those words have arrived and the previous superblock is done, filter the vertical
   edges of the right strip (luma x = 56 and 60, chroma x = 28) and send the strip east (96
   beats).
3. Filter the remaining vertical edges strip by strip, and run the horizontal pass on each
   strip from the transpose buffer.
4. Take the right strip last into the transpose buffer, after its return from the east
   neighbour, and finish the horizontal pass.
5. Write the 27 line-buffer words of its bottom rows, unless the superblock is in the last
   row, and send the output unit to the collector.

Beside these steps, once the superblock is wholly in the buffer and the previous west strip has
been returned, the engine takes the west neighbour's strip, filters the shared vertical edge at
x = 0 with the strip as the p side, and returns the strip west. It does so even while it still
finishes its previous superblock, so the ring can't deadlock. The edge-parameter header tells
the engine whether a strip arrives (not the first column) and whether one is sent (not the last
column).

6.3 Strip ring
--------------

Superblock n goes to engine n mod 4, counting from 0 after a core reset and going on across
frames. Neighbours are joined port to port across their channel. The closing link from
``u_engine3`` back to ``u_engine0`` runs west along the spine with three register stages each way
and no buffer. A strip moves as one unit, so the longer path delays it but never has to hold
beats launched on a stale ready.

With the strip sent after the whole vertical pass (about 2,120 cycles into a superblock) the
engines would start about 2,250 cycles apart, which serializes them to 2.0 Gpixel/s (plan
figure). The right strip is sent ahead of the rest of the vertical pass instead, 300 to 800
cycles after the superblock is wholly in the buffer, once its line-buffer words have arrived
and the previous superblock is done.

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
in the line buffer. Frames two or three superblocks wide take at most 1,700 cycles a
superblock. In a frame one superblock wide each superblock waits for the rows that the
superblock above writes after its horizontal pass, so it takes at most 3,000 cycles a
superblock.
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

The partition's outline was derived from the synthesized cell area at RTL freeze and is held
since, and the top's outline follows the partition's. The figures of this section are those of
run 17, read from its floorplan stage and its routed DEF.

9.1 Partition
-------------

The core is sized for 56% utilization after routing. The floorplan stage counts the
synthesized cell area with every flop as its scan twin, which the scan swap puts in later, and
multiplies it by 1.43, the growth from synthesized to routed cell area measured in run 04. Run
17's netlist gave 11,749 um2 of cells, or 16,801 um2 grown. With about 9,520 taps (278 um2) and
the 11,236 um2 of the eight macros (8 x 16.72 x 84.0), the core needs (16,801 + 278 + 11,236) /
0.56 = 50,562 um2. At 1.5 wide to 1 high, rounded up to the site and row grid, that is 275.4 x
183.6 um. A margin of 1.08 um (4 rows) on each side gives a die of 277.56 x 185.76 um, or
51,559.5 um2 against the goal of at most 51,700 um2. The routed partition of run 17 reached
56.0% utilization.

The floorplan stage still derives the core from each new netlist and reports it, but it
places the core held in the settings (``frozen_core``). A later synthesis moves the cell area by
a fraction of a percent, and an outline that followed it would move the top's floorplan and
every pin with it. A netlist with 2,010 more cells (61,224, from an RTL trial) derived a core of
276.48 x 184.41 um, or a die of 51,986 um2, over the goal.

The partition's floorplan figures are listed below.

==================  ============================  ===============================================
Figure              Run 17                        Set by
==================  ============================  ===============================================
Die                 277.56 x 185.76 um            core and a 1.08 um margin
Core                275.4 x 183.6 um              grown cell area, taps and macros at 56%, 1.5:1
Macro row           84.0 um high, y = 100.46 um   macro height, top one M4 track under the core
Logic band          99.4 um (368 rows)            core height less the macro row
Pin channels        4 x 30.41 um                  core width less the macros and gaps
Edge and back gaps  4 um                          settings
Macro halo          1 um                          settings
==================  ============================  ===============================================

The eight macros stand in a row along the north edge in four pairs whose pins face a shared
channel (buffer 0 mirrored, MY, beside buffer 1, R0). Each pair is bank k of both buffers, so
one datapath slice serves both. The row takes 8 x 16.72 = 133.76 um of macros, two 4 um edge
gaps and three 4 um gaps between the backs of pairs, which leaves four pin channels of (275.4 -
133.76 - 8 - 12) / 4 = 30.41 um. The pairs start every 67.85 um, at x = 5.08, 72.93, 140.78 and
208.63 um. The wrapper registers stand in the pin channels, where the 534 pins of a pair come
out on M4. Global placement may fill only 60% of a pin channel, to leave room for those wires.

The logic band below the macros holds the filters, the transpose buffer, the queues and the
port registers under the spine pins. Its height is what the core leaves under the macro row.
The macros' top row boundary lies at least one M4 track under the core edge, because the
placer moves a macro onto the M4 tracks of its pins.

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

The pins of each edge are placed as listed below.

=====  =====  ========  ========  ========================
Edge   Pins   Layers    Pitch     Span (run 17)
=====  =====  ========  ========  ========================
south  981    M5, M3    0.271 um  6.08 to 271.48 um
west   164    M4        0.24 um   30.7 to 69.8 um
east   164    M4        0.24 um   30.7 to 69.8 um
=====  =====  ========  ========  ========================

The south pins share the 265.4 um between the 5 um corner keep-outs and take M5 and M3 in turn,
so each layer has a pin every 0.542 um. From west to east they carry pixel_in, edge_in,
line_request and line_data, the reset and scan controls, then line_write and pixel_out, under
the spine units that serve them. Each chain's scan pins stand over its stripe, and core_clk is
at the middle of the edge. The tracks move the pins to between 0.23 and 0.31 um apart.

The strip pins stand five M4 tracks apart, a span of 163 x 0.24 = 39.12 um centred in the
logic band. Each west pin is at the same height as its east partner, so the link between two
neighbours crosses the channel straight.

9.2 Top
-------

The top's outline is set by the partition row, the line-buffer row and the logic band between
them, not by its cells. The width holds four partitions and five channels of 8 um, one between
each two partitions and one beside each outer partition, which gives 4 x 277.56 + 5 x 8 =
1,150.24 um, or 1,150.254 um on the site grid. The height stacks the line buffer (84 um), its 1
um halo, the logic band (100 um), the partitions' 1 um halo, the partition (185.76 um) and one
M4 track. That is 371.81 um, which the row grid makes 372.06 um. With the 1.08 um margins the
die is 1,152.41 x 374.22 um (3.1:1), or 431,256 um2 against the goal of at most 432,000 um2.

The logic band sets the height. The first top layout had a band of 38 um in a die of 1,048 x
295 um, because the partitions had come out 169 um tall, and its global route did not converge
(run 05). The band carries the 13:1 bank select, the crossbar to the four partitions, the line
buffer's write data, the dispatcher and collector buses and the closing link, about 2,700
horizontal wires on M2, M4 and M6 across the middle of the die. The 38 um band offered about
1,600 tracks there after the 25% routing adjustment, and 70% of the overflow lay over and under
the line-buffer macros (runs 05 and 07). At that track density the wires need about 64 um. The
band was set to 100 um, which together with the wider line-buffer pin channels and the capped
clock gap brought global routing to convergence with no edge short of tracks (run 07). In run 17
the line-buffer macros end at y = 85.10 um and the partitions begin at 187.15 um, 102.05 um
apart, or 100.05 um between the halos.

The top's floorplan figures are listed below.

====================  ===============================  ============================================
Figure                Run 17                           Set by
====================  ===============================  ============================================
Die                   1,152.41 x 374.22 um             core and a 1.08 um margin
Core width            1,150.25 um                      four partitions and five 8 um channels
Core height           372.06 um                        line buffer, logic band, partition, halos
Logic band            100.05 um between the halos      overflow of the 38 um band (runs 05 and 07)
Partition channels    7.99 to 8.05 um                  8 um setting, under the 10 um of section 9.3
Line-buffer channels  20 um                            1,040 pins, 500 registers a pair (run 07)
Clock gap             10 um, centred at x = 576.21 um  control pins and first clock buffers
Back gaps             2 um                             settings
West macro channels   8 um                             settings
====================  ===============================  ============================================

The four partitions stand along the north edge, all R0, at x = 9.07, 294.62, 580.18 and 865.73
um and y = 187.15 um, so each east strip pin meets its neighbour's west pin at the same height.
The floorplan check of run 17 measured the channels between them and beside the outer two at
7.99 to 8.05 um.

The thirteen line-buffer macros stand along the south edge from x = 307.69 to 897.94 um (590.25
um), wider than the two middle partitions (294.62 to 857.74 um). They form six facing pairs
with 20 um pin channels and 2 um between the backs of neighbouring pairs, with a 10 um clock gap
at the middle of the die between the third and the fourth pair. Bank 12 stands alone at the east
end, with a channel of its own on its west side. The gap holds the spine's control pins and the
first clock buffers. Global placement may fill only 10% of the gap, because the placer had put
the select's last stage there, where 240 wires from every pin channel met (run 07), and only
30% of each line-buffer pin channel, so that the select gates and their buffers move up into
the band. The mode-info macros (2 x 8.36 um wide, 42 um high) and the context macros (2 x 16.72
um wide) stand at the west end from x = 5.08 to 73.24 um as two facing pairs with 8 um
channels, beside the edge-mask generator. The logic band holds the dispatcher (west), the
line-buffer arbiter and crossbar (centre), the collector (east), the register stage under each
partition and the closing link.

The partitions take 4 x 51,559.5 = 206,238 um2 of the 427,964 um2 core, and the top's macros
13 x 33.25 x 84 + 2 x 8.36 x 42 + 2 x 16.72 x 42 = 38,416 um2. The top's 16,226 um2 of routed
cells fill 8.9% of the 183,310 um2 left, which leaves room for the band's buses and repeaters
(sign-off, run 17).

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

The pins of each edge are placed as listed below.

=====  =====  =====  ================  ==========================
Edge   Pins   Layer  Pitch             Span (run 17)
=====  =====  =====  ================  ==========================
west   253    M4     0.288 um          99.80 to 172.38 um
east   167    M4     0.288 um          112.19 to 160.00 um
south  350    M5     0.576 to 3.77 um  78.25 to 1,146.35 um
=====  =====  =====  ================  ==========================

The side pins stand six M4 tracks apart, centred in the logic band. Pixels enter on the west and
leave on the east, as the data flows through the dispatcher, the engines and the collector. The
south pins form four groups and keep 5 um clear of the macro rows except where chains pass over
the line buffer:

* 105 pins west of the line buffer, from 78.25 to 302.70 um, about 2.16 um apart: entropy_clk,
  the four entropy chains, the chains of ``u_engine0`` and the first 12 of the top's core
  chains.
* The chains of ``u_engine1`` and ``u_engine2`` (72 pins each) straight below their partitions
  and over the line-buffer macros, about 3.58 and 3.77 um apart. Their wires cross the macros on
  M5, which the macros leave free, because a detour to either side cost the scan-in paths about
  300 ps (run 07).
* core_clk, core_rst_n, entropy_rst_n, scan_enable and test_mode 0.576 um apart in the clock
  gap, because each of them reaches the whole die.
* 96 pins east of the line buffer, from 902.94 to 1,146.35 um, about 2.56 um apart: the other 12
  core chains and the chains of ``u_engine3``.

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
on the trunk layers. Skew stays within 100 ps, and the port registers at both ends of the 1,150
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
each lf_engine         36      36k .. 36k + 35  21,600 (20,755 flops, run 17)
top, core_clk          24      144 .. 167       14,400
top, entropy_clk       4       168 .. 171       2,400 (about 1,100 flops)
=====================  ======  ===============  ====================================

The partitions' chains come out to the top's ports directly, 4 x 36 + 24 + 4 = 172 chains. The
entropy domain holds the input register (65 flops), the FIFO's 16 x 64 = 1,024 storage flops
and its write pointer.

11 Cells and timing corner
==========================

The requirements estimated 26,000 cells for each partition and 17,000 for the top, or 4 x
26,000 + 17,000 = 121,000 placed cells for the block. Those counts are estimates. The planned
sizes come from the first synthesis at ``TRANSPOSE_COLUMNS`` = 8, the smallest width that meets
3,400 cycles a superblock (section 6.4). Run 01 gave 59,949 partition cells after its rework,
which were rounded up to a planned size of 60,000 cells. The top's planned size is 26,000 cells.
Sign-off's size check passes while the synthesized cells of a level are at most 1.5 times its
planned size, which is 90,000 cells for the partition and 39,000 for the top. No size is planned
for placed cells.

11.1 Cell counts
----------------

The estimates, the planned sizes and the counts of run 17 are compared below. Placed cells
leave out fillers, decaps, taps, macros and the partitions.

=========================  ========  =======  =======
Cells                      Estimate  Planned  Run 17
=========================  ========  =======  =======
lf_engine, synthesized     26,000    60,000   59,214
broom_lf, synthesized      17,000    26,000   25,735
lf_engine, placed          26,000    none     117,264
broom_lf, placed           17,000    none     119,641
Block, placed              121,000   none     588,697
=========================  ========  =======  =======

The block's count is 4 x 117,264 + 119,641 = 588,697. Placed cells are 1.98 times the
synthesized cells in the partition and 4.65 times at the top.

11.2 Synthesized cells
----------------------

Run 17's partition netlist holds 59,214 cells besides its eight macros. By kind they are 20,755
flops, 482 clock gates, 17,597 AND-OR and OR-AND gates, 11,296 inverters, 4,970 simple gates,
3,536 adder cells (full adders, majority and XOR gates), 576 buffers and 2 tie cells. Flops are
counted by the unit in their names, from the register list of synthesis, and each clock gate
goes with the flops that it clocks. The netlist is flat, so each logic cell is given to the unit
whose flops, clock-gate enables or macro inputs it reaches through logic alone, and a cell that
reaches more than one unit is counted as shared. The cells of each unit are listed below.

==================================  ======  ===========  ======  ======
Unit                                Flops   Clock gates  Logic   Cells
==================================  ======  ===========  ======  ======
Transpose buffer                    6,390   72           3,126   9,588
Queues (12 FIFOs)                   4,429   35           5,040   9,504
Horizontal filter datapath          1,056   0            8,098   9,154
Bank wrappers and bank select       2,209   80           5,966   8,255
Vertical filter datapath            1,152   0            4,979   6,131
Horizontal pass, other              1,675   112          2,164   3,951
Vertical pass, other                1,026   51           2,101   3,178
Loader, line and strip units        1,549   102          1,333   2,984
Output unit                         560     25           898     1,483
Input port registers                634     0            10      644
Control                             75      5            210     290
Output ports                        0       0            73      73
Shared by several units             0       0            3,979   3,979
Total                               20,755  482          37,977  59,214
==================================  ======  ===========  ======  ======

The transpose buffer is 71 rows of 8 columns of 10 bits (5,680 flops) with one clock gate a
row, and a 710-bit column register that the horizontal pass reads. The two 14-tap filter
datapaths take 2,208 flops and 13,077 logic cells between them, 15,285 cells in all. The
largest of the twelve queues are the vertical pass's writebacks (1,090 flops) and the two output
streams (484 flops each). The bank wrappers hold the macros' pin-channel registers (1,024
write-data and 1,024 read-data flops) and the select among the bank requesters.

The top's 25,735 synthesized cells of run 17 are 13,996 flops, 770 clock gates, 6,121 AND-OR
and OR-AND gates, 2,543 inverters, 2,139 simple gates, 136 adder cells, 28 buffers and 2 tie
cells, besides its 17 macros and the four partitions.

11.3 Placed cells
-----------------

The layout adds cells at every stage after synthesis and names each inserted cell by the step
that made it. The placed cells of run 17 are split below by instance name in the final DEF of
each level. Cell type alone can't separate them, because timing repair also uses HB1 and HB2
delay cells as small buffers.

================================  ========================================  =========  ========
Cells                             Instance names                            lf_engine  broom_lf
================================  ========================================  =========  ========
Synthesized logic and flops       names of the synthesized netlist          57,642     25,183
Logic rebuilt by timing repair    ``remap``                                 2,161      862
Timing-repair buffers, inverters  ``rebuffer``, ``load_slew``,              46,234     85,148
                                  ``max_length``, ``wire``,
                                  ``port_buffer``, ``slow_net_buffer``
Hold cells                        ``hold``                                  7,343      6,068
Clock tree                        ``clkbuf`` and the flow's clock cells     3,884      2,380
Total                                                                       117,264    119,641
================================  ========================================  =========  ========

Of the partition's 59,214 synthesized cells 57,642 keep their names. Timing repair took out
1,602 of them, 153 buffers among them, and put in 2,161 cells of rebuilt logic. The layout also
added 30 copies of the tie cells near their loads. At the top the repair took out 769
synthesized cells and put in 862, and the layout added 217 tie copies.

The partition's repair cells are 24,661 ``rebuffer`` and 21,568 ``load_slew`` cells and 5
others, of which 25,065 are buffers, 12,576 HB1 and HB2 cells and 8,593 inverters. The partition
is placed without buffering in global placement, so they come from the repair stages after it
(run 17 counted 80,930 cells after placement and 113,057 after the clock tree). The top's are
62,615 ``rebuffer``, 20,726 ``load_slew``, 1,623 ``max_length`` and 184 other cells, of which
76,044 are buffers and 9,104 HB1 and HB2 cells. The top keeps the buffers of global placement,
which its long buses between the line buffer and the partitions need (run 17). The hold cells
are HB1 to HB4 delay cells except 32 buffers in the partition and 19 at the top.

The partition's clock tree is 3,870 tree buffers, 8 macro clock buffers and 6 repeaters on the
macros' gate taps. The top's is 2,162 tree buffers, 28 repeaters and buffers on the partitions'
clock trunk, 17 macro clock buffers, 8 gate-tap repeaters, 6 balance cells, 52 trim cells, the
clock port buffer and 106 delay cells ahead of the collector inputs.

11.4 Timing corner
------------------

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

Sections 9 and 11 quote the synthesized netlists and layouts of run 17, and every measured
figure names its run. Other figures of this document are plan figures until the run that
measures them is recorded in the project's run table.
