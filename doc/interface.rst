======================
Broom-LF Interface
======================

1 Top ports
===========

The top, ``broom_lf``, has the ports listed below. Pixel i of a 160-bit pixel field is at bits
[10i+9:10i], with pixel 0 leftmost. All data ports are valid/ready ports as described in
section 2.1.

===============  ===  =====  ===========  =========================================================
Port             Dir  Width  Clock        Description
===============  ===  =====  ===========  =========================================================
core_clk         in   1                   909 ps
core_rst_n       in   1                   active low, asynchronous at the pin
entropy_clk      in   1                   1,250 ps, asynchronous to core_clk
entropy_rst_n    in   1                   active low, asynchronous at the pin
pixel_in_data    in   160    core_clk     16 pixels of one row
pixel_in_start   in   1      core_clk     first beat of a frame
pixel_in_frame   in   4      core_clk     frame number, read on the start beat only
pixel_in_size    in   20     core_clk     {height8[9:0], width8[9:0]}, units of 8 luma pixels, read
                                          on the start beat only
pixel_in_valid   in   1      core_clk
pixel_in_ready   out  1      core_clk
pixel_out_data   out  160    core_clk     16 pixels of one row
pixel_out_start  out  1      core_clk     first beat of the first output unit of a frame
pixel_out_frame  out  4      core_clk     frame number, valid on all beats
pixel_out_valid  out  1      core_clk
pixel_out_ready  in   1      core_clk
mode_info_data   in   64     entropy_clk  mode-info beat (section 4)
mode_info_valid  in   1      entropy_clk
mode_info_ready  out  1      entropy_clk
scan_enable      in   1      static       0 in func mode, 1 in shift mode
test_mode        in   1      static       0 in func mode, 1 in shift mode
scan_in          in   172    shift        chains, bits [36k+35:36k] of u_engine<k>, [167:144] top
                                          core_clk chains, [171:168] top entropy_clk chains
scan_out         out  172    shift        as scan_in
===============  ===  =====  ===========  =========================================================

The scan chains are stitched after synthesis. In the RTL the scan inputs are unused, the
partition chains pass straight through to the engines, and the top's chain outputs are 0.

2 Handshakes
============

2.1 Top ports
-------------

A beat moves at a rising edge of the port's clock at which valid and ready are both high. Valid
must not depend on ready. While valid is high and ready is low, the sender holds valid and all
data bits of the beat, and the block keeps the same rule on ``pixel_out``. The block may hold
ready low for any number of cycles, for example while a frame waits for its configuration
packet or an engine has no free buffer, and the source may leave gaps between beats. How many
beats of a waiting frame the block takes before ready falls is free. When the block is idle,
``pixel_in_ready`` is high.

A ready output is low while the logic behind it is in reset (section 6), and it changes only
at a rising edge of its own clock, also when a reset pin falls between edges. A beat offered in
the first cycle after a reset ends is taken at the first edge at which ready is high.

2.2 Partition ports
-------------------

Each partition input goes straight into a flop and each output comes straight from a flop,
ready included, on both sides of the boundary. A beat is transferred in each cycle in which
valid is high at the receiver's input register, and the receiver does not qualify it with its
ready. The partition's links are of the kinds listed below.

==================================  ====  ============  ==========================================
Link                                Kind  Sender        Unit
==================================  ====  ============  ==========================================
pixel_in with edge_in               unit  top           one superblock, 384 pixel beats and 97
                                                        edge beats
strip_east_out to strip_west_in     unit  engine k      one strip to engine k + 1, 96 beats
strip_west_out to strip_east_in     unit  engine k + 1  the returned strip, 96 beats
pixel_out                           stop  engine        one beat
line_request                        stop  engine        one word request
line_write                          stop  engine        one word
line_data                           none  top           one word
==================================  ====  ============  ==========================================

On a unit link the receiver holds ready high only while it can take a whole unit at one beat a
cycle with no back-pressure at all. The sender starts a unit only in a cycle in which its
registered copy of ready is high, and then sends every beat of the unit. Valid marks each beat,
gaps are allowed, and no beat is refused. Ready means nothing from the first beat of a unit to
its last, and the sender looks at it again only for its next unit. The engine drops ready soon
after the first beat of a unit. ``pixel_in_ready`` and ``edge_in_ready`` are low from the second
edge after the edge that registers the unit's first beat. A superblock's ``pixel_in`` and
``edge_in`` units start together on ``pixel_in_ready``, which ``edge_in_ready`` always equals,
and their beats may interleave in any way. The engine resolves its own bank conflicts with
small buffers of a few entries, never with ready.

On a stop link the sender launches a beat only in a cycle in which its registered copy of ready
is high, so each cycle of ready lets one beat go. The top's receiver counts the beats in flight
and grants one engine at a time for a known number of beats, so it needs no queue for each
partition (section 7). The engine drives ``pixel_out_last`` on the last beat of each unit,
although the collector ends a unit by its beat count.

``line_data`` has no ready. The engine requests a line-buffer word only when it has room for
it, and words return in request order, at most 5 cycles after the macro takes the address. At
the partition's pins a word arrives on ``line_data`` 7 cycles after its ``line_request`` beat.

Neighbours are joined port to port, so a beat takes one cycle from one engine's output register
to the other's input register. The closing link from ``u_engine3`` to ``u_engine0`` adds three
register stages each way and holds no buffer, because ready is looked at only before a unit
starts.

3 Pixel stream
==============

3.1 Superblocks
---------------

A frame of ``width8`` x ``height8`` has W = ceil(width8 / 8) superblock columns and H =
ceil(height8 / 8) rows, with width8 in 1..960, height8 in 1..540 and W at most 120. Superblocks
enter in raster order, each as 384 beats in the order given below. Beat b of a row holds the 16
pixels at x = 16b to 16b + 15 of the superblock, in superblock coordinates. Pixels outside the
picture are carried in the beats and returned unchanged.

========  =====  =====================  =============  ========
Beats     Plane  Row of beat k          Beats per row  Pixels x
========  =====  =====================  =============  ========
0..255    Y      k / 4 (0..63)          4              0..63
256..319  Cb     (k - 256) / 2 (0..31)  2              0..31
320..383  Cr     (k - 320) / 2 (0..31)  2              0..31
========  =====  =====================  =============  ========

``pixel_in_start`` is high on beat 0 of a frame's first superblock and low on all other beats.
``pixel_in_frame`` and ``pixel_in_size`` are read on that beat only. The beat after a frame's
last superblock (W x H superblocks) must be the start beat of the next frame.

3.2 Output units
----------------

Each superblock gives one output unit, in input order, frame after frame. The rows of the unit
of superblock (sx, sy) are given by the window rule of the Broom-LF Specification, section 5.2.
A unit sends its luma rows from Y0 to Y1, then its Cb rows from C0 to C1, then its Cr rows from
C0 to C1, each luma row as 4 beats and each chroma row as 2 beats in the column order of
section 3.1. The beat counts per unit are given below.

=============================  =====  =======================
Unit                           Beats  Luma rows
=============================  =====  =======================
first superblock row (sy = 0)  344    0..56
middle row                     384    64 sy - 7 .. 64 sy + 56
last row (sy = H - 1)          424    64 sy - 7 .. 64 sy + 63
frame one superblock high      384    0..63
=============================  =====  =======================

``pixel_out_start`` is high on the first beat of a frame's first unit only. ``pixel_out_frame``
carries the frame's number on all beats, the number read from ``pixel_in_frame``. A frame
leaves whole and in order, whether it is filtered or not.

4 Mode-info stream
==================

4.1 Beat kinds
--------------

The kind of a mode-info beat is in bits [63:62], as listed below.

====  ====================  =================================================
Kind  Beat                  Handling
====  ====================  =================================================
01    record pair           two 32-bit records of a superblock (section 4.5)
10    configuration packet  one of the 11 beats of a packet (section 4.3)
11    superblock header     frame number, position and delta_lf (section 4.4)
00    ignored               discarded wherever it appears, payload arbitrary
====  ====================  =================================================

4.2 Stream order
----------------

The stream for frame N is its packet P(N), 11 beats with indices 0 to 10 in order, followed by
each superblock of the frame in raster order as one header beat and 128 record beats. Then P(N
+ 1) follows, and so on. Ignored beats may appear anywhere, also between the beats of a packet.

After the last frame of a stream the decoder must send a closing packet, numbered N + 1 (mod 16)
with width8 and height8 at 0 and no superblocks after it. It pairs with no frame. Because a
frame start waits for a packet at the head of the stream (section 4.6), the closing packet lets
a last frame whose own packet was lost pass unfiltered instead of waiting. A later frame of the
closing packet's number passes over it and waits on for its own packet.
A superblock carries all 256 records, also where its blocks lie outside the picture (those
records are not used).

4.3 Configuration registers
---------------------------

A packet loads the configuration registers below when it pairs with its frame (section 4.6),
before that frame's first superblock. Each packet beat has 2'b10 in [63:62] and its beat index
in [61:58]. Unused bits are 0. Signed fields are 7-bit two's complement in -63..63. The
registers are not reset. An unpaired frame doesn't use them.

===========================  ====  =========  ======  =======================================
Register                     Beat  Bits       Values  Use
===========================  ====  =========  ======  =======================================
frame number                 0     [3:0]      0..15   pairing
width8                       0     [13:4]     0..960  pairing, must equal the frame's width8
                                                      (0 only in a closing packet)
height8                      0     [23:14]    0..540  pairing, must equal the frame's height8
                                                      (0 only in a closing packet)
loop_filter_level[0]         0     [29:24]    0..63   luma, vertical edges
loop_filter_level[1]         0     [35:30]    0..63   luma, horizontal edges
loop_filter_level[2]         0     [41:36]    0..63   Cb
loop_filter_level[3]         0     [47:42]    0..63   Cr
loop_filter_sharpness        0     [50:48]    0..7
loop_filter_delta_enabled    0     [51]       0, 1    reference and mode deltas
delta_lf_present             0     [52]       0, 1    header delta_lf used
delta_lf_multi               0     [53]       0, 1    delta_lf per index, else delta_lf[0]
segmentation_enabled         0     [54]       0, 1
loop_filter_ref_deltas[k]    1     [7k+6:7k]  signed  k = 0 INTRA_FRAME, 1..7 LAST..ALTREF
loop_filter_mode_deltas[0]   2     [6:0]      signed
loop_filter_mode_deltas[1]   2     [13:7]     signed
segment s, feature f enable  3+s   [8f+7]     0, 1    f = 0..3: SEG_LVL_ALT_LF_Y_V + f
segment s, feature f value   3+s   [8f+6:8f]  signed  s = 0..7
===========================  ====  =========  ======  =======================================

4.4 Superblock header
---------------------

The header beat (kind 2'b11) carries the fields below. ``delta_lf`` is used only when the
frame's packet sets ``delta_lf_present``.

=======  ============  =========================
Bits     Field         Values
=======  ============  =========================
[3:0]    frame number  0..15
[10:4]   delta_lf[0]   signed, -63..63
[17:11]  delta_lf[1]   signed
[24:18]  delta_lf[2]   signed
[31:25]  delta_lf[3]   signed
[38:32]  sx            superblock column, 0..W-1
[45:39]  sy            superblock row, 0..H-1
[61:46]  0
=======  ============  =========================

4.5 Records
-----------

Record beat k (k = 0..127) of a superblock holds record 2k in [31:0] and record 2k+1 in
[63:32]. Record i describes the 4x4 luma block at row i / 16 and column i mod 16 of the
superblock. Its fields are given below. Sizes are coded as log2(size) - 2.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
[2:0]    tx_w        luma transform width, 0..4 for 4..64
[5:3]    tx_h        luma transform height, 0..4
[7:6]    uv_tx_w     chroma transform width in chroma pixels, 0..3 for 4..32
[9:8]    uv_tx_h     chroma transform height, 0..3
[12:10]  block_w     block width, 0..4 for 4..64
[15:13]  block_h     block height, 0..4
[16]     skip        1 when the block has no residual
[19:17]  ref_frame   reference frame 0 (INTRA_FRAME) to 7
[20]     mode_type   1 for an inter mode other than GLOBALMV and GLOBAL_GLOBALMV
[23:21]  segment_id  0..7
[29:24]  0
[31:30]  2'b01
=======  ==========  ===========================================================

Chroma edges use the record of the luma 4x4 at (row | 1, column | 1), as the Broom-LF
Specification, section 4.1, states.

4.6 Frame pairing
-----------------

At each pixel frame start (number N, size S) the block waits until a packet is at the head of
the mode-info stream, discarding any record or header beats ahead of it, and compares the
packet's number M and size with the frame. The outcomes are listed below.

==============  ===========  ===============  =================================
(M - N) mod 16  Packet size  Frame            Packet and its records
==============  ===========  ===============  =================================
0               equals S     filtered         used for the frame
0               0 x 0        not decided yet  closing packet, discarded, the wait
                                              goes on with the next packet
0               differs      unpaired         discarded
1..7            any          unpaired         kept for a later frame
8..15           any          not decided yet  discarded as stale, the wait goes
                                              on with the next packet
==============  ===========  ===============  =================================

An unpaired frame passes unfiltered (every edge off) with the usual output window. In a paired
frame a header whose frame number or position does not match the superblock due next is
discarded with its records, and the block looks on for the right header. A frame is decided only
when a packet is at the head of the stream, so a late packet still pairs with its frame. A lost
packet is followed by the next frame's packet or the closing packet (section 4.2), whose number
leaves the frame unpaired. A frame with no packet at all behind it waits, and its pixels stall
the pixel stream. After a reset of one domain alone a frame that finds the stream empty
passes without waiting (section 6). A stream that breaks the order of section 4.2 (a packet while a
paired frame still expects headers, fewer than 128 record beats before a header, a missing
header) is not tested. The pixel stream still leaves whole and in order, and the filtering of
that frame is not specified.

5 Partition
===========

5.1 Ports
---------

The partition ``lf_engine`` (parameter ``TRANSPOSE_COLUMNS``, 8 by default) has the ports
below, grouped by prefix. ``core_rst_n`` is a synchronous active-low input, which the engine
registers once at its pin and uses as its reset.

==========================  ===  =====  =====  ==================================================
Port                        Dir  Width  Side   Description
==========================  ===  =====  =====  ==================================================
core_clk                    in   1      south  at the middle of the edge
core_rst_n                  in   1      south  synchronous, active low
scan_enable, test_mode      in   1      south
scan_in, scan_out           i/o  36     south  36 chains
pixel_in_data               in   160    south  superblock beats in input order (section 3.1)
pixel_in_valid, _ready      i/o  1      south
edge_in_data                in   64     south  header beat, then 96 edge beats (section 5.2)
edge_in_valid, _ready       i/o  1      south
pixel_out_data              out  160    south  output unit beats (section 3.2)
pixel_out_start             out  1      south  first beat of a frame
pixel_out_last              out  1      south  last beat of the unit
pixel_out_frame             out  4      south  frame number
pixel_out_valid, _ready     o/i  1      south
line_request_column         out  7      south  superblock column 0..119
line_request_word           out  5      south  word 0..26
line_request_valid, _ready  o/i  1      south
line_data_data              in   240    south  line-buffer word (section 5.4)
line_data_valid             in   1      south  no ready
line_write_column           out  7      south
line_write_word             out  5      south
line_write_data             out  240    south
line_write_valid, _ready    o/i  1      south
strip_west_in_*             in   80     west   strip from the west neighbour, valid in, ready out
strip_west_out_*            out  80     west   that strip returned, shared edge filtered
strip_east_out_*            out  80     east   right strip to the east neighbour
strip_east_in_*             in   80     east   that strip returned, ready out
==========================  ===  =====  =====  ==================================================

Each port with a ready follows section 2.2. Each west strip pin is at the same height as its
east partner.

5.2 Edge parameters
-------------------

A superblock's edge stream is one header beat and 96 edge beats. The header carries all the
frame state that an engine needs, as listed below.

=======  ============  ===============================================================
Bits     Field         Meaning
=======  ============  ===============================================================
[6:0]    sx            superblock column
[13:7]   sy            superblock row
[17:14]  width         valid width within the superblock, units of 8 luma pixels, 1..8
[21:18]  height        valid height, units of 8, 1..8
[22]     first_row     sy = 0, no line-buffer read
[23]     last_row      sy = H - 1, no line-buffer write
[24]     first_column  sx = 0, no strip arrives from the west
[25]     last_column   sx = W - 1, no strip is sent east
[26]     frame_start   first superblock of its frame
[30:27]  frame         the pixel frame's number, also in an unpaired frame
[33:31]  sharpness     loop_filter_sharpness, 0 in an unpaired frame
[63:34]  0
=======  ============  ===============================================================

Each edge beat holds 8 edge bytes, byte j at [8j+7:8j]. A byte is {length[1:0], level[5:0]} for
the left edge (vertical) or top edge (horizontal) of one 4x4 block of its plane. The whole byte
is 0 when the edge is not filtered, and all bytes are 0 in an unfiltered superblock. The length
codes are listed below.

======  ================================
Length  Filter
======  ================================
0       none
1       4 taps
2       6 taps on chroma, 8 taps on luma
3       14 taps, luma only
======  ================================

The bytes come in the order below, each group in raster order of its blocks, so byte i of a
group is at beat (first beat + i / 8), lane i mod 8.

======  =====  ==========  ===================  ===========================
Beats   Plane  Direction   Blocks               Byte i is the block at
======  =====  ==========  ===================  ===========================
0..31   Y      vertical    16 x 16 (256 bytes)  row i / 16, column i mod 16
32..63  Y      horizontal  16 x 16              row i / 16, column i mod 16
64..71  Cb     vertical    8 x 8 (64 bytes)     row i / 8, column i mod 8
72..79  Cb     horizontal  8 x 8                row i / 8, column i mod 8
80..87  Cr     vertical    8 x 8                row i / 8, column i mod 8
88..95  Cr     horizontal  8 x 8                row i / 8, column i mod 8
======  =====  ==========  ===================  ===========================

Bytes in column 0 belong to the shared vertical edge, which this engine filters with the west
neighbour's strip as the p side. Bytes in row 0 belong to the edge against the line-buffer rows
above. The generator has already applied onScreen, the picture edges, the skip rule, the filter
size, the level fallback and the plane enables.

5.3 Strips
----------

Unless ``last_column`` is set, an engine sends its right strip east as the 96 beats below,
after filtering its vertical edges at luma x = 56 and 60 and chroma x = 28 and before the edge
at x = 64. The right strip is sent only after the superblock's line-buffer words have arrived,
so line grants must not wait for it. The east neighbour filters the shared edge with the strip
as the p side and returns the 96 beats in the same order. Unless ``first_column`` is set, an
engine expects a strip from the west.

======  =====  =============  =================================================
Beats   Plane  Rows           Bits
======  =====  =============  =================================================
0..63   Y      row k          pixel i (x = 56 + i, i = 0..7) at [10i+9:10i]
64..79  Cb     rows 2k, 2k+1  row 2k at [39:0], row 2k+1 at [79:40], x = 28..31
80..95  Cr     rows 2k, 2k+1  as Cb
======  =====  =============  =================================================

Here k counts beats from the first beat of the plane. Chroma pixel i of a row (x = 28 + i) is
at [10i+9:10i] of its 40-bit half.

5.4 Line-buffer words
---------------------

Column c of the line buffer owns words 27c to 27c + 26. The 27 words hold 640 pixels of the
superblock above, 24 pixels a word, in this sequence: luma rows 57 to 63 (7 x 64, sequence
0..447), then Cb rows 29 to 31 (3 x 32, 448..543), then Cr rows 29 to 31 (3 x 32, 544..639),
each row from x = 0. Pixel j of word w is pixel 24w + j of the sequence, at [10j+9:10j]. Word
26 carries pixels 624 to 639 in [159:0], and its bits [239:160] carry no pixels and are not
specified.

An engine with ``last_row`` clear writes all 27 words of its column after its horizontal pass,
and one with ``first_row`` clear reads all 27 words before it filters its row 0 edges. Each
issues words 0 to 26 in order.

6 Resets
========

The behaviour at the ports during and after a reset of one domain is given below. Both pins are
asynchronous and must stay low at least eight cycles of the slower clock with both clocks
running. Both edges of a pin pass through two-flop synchronizers. The port enable of a domain
falls at the same clock edge at which the reset register of its logic rises, so ready is low
before the first edge at which that logic is reset. It rises one cycle after the reset register
falls. The latencies are given below, counted in edges of the port's clock after the pin
changes.

=================  ==================================  ======================================
Ready output       Falls after the pin falls           Rises after the pin rises
=================  ==================================  ======================================
pixel_in_ready     3rd core_clk edge                   4th core_clk edge, or later
mode_info_ready    3rd entropy_clk edge                4th entropy_clk edge, or later,
                   (entropy_rst_n), 3rd entropy_clk    after the later of the two pins
                   edge after the 2nd core_clk edge    rises
                   (core_rst_n), the 6th at most at
                   the rated clocks
=================  ==================================  ======================================

The table of each domain's reset alone follows.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - core_rst_n low alone
     - entropy_rst_n low alone
   * - pixel_in
     - ``pixel_in_ready`` low. After release it rises once the synchronized reset has
       cleared, as tabled above. The first beat after the reset must be a frame
       start.
     - Not affected. Pixels keep flowing.
   * - pixel_out
     - ``pixel_out_valid`` low from the fourth core_clk edge after the pin falls. Output already sent
       is a prefix of the expected output. A unit cut off is not resumed.
     - Not affected. Each frame whose start beat was taken before the pin fell and whose mode
       info is not complete leaves with superblocks 0 to K-1 filtered and K to S-1
       unfiltered, for one K in 0..S of its own (S its superblock count).
   * - mode_info
     - ``mode_info_ready`` low, because the FIFO write side is also held in reset. It rises
       only when both sides are out of reset.
     - ``mode_info_ready`` low. It rises after the entropy-side synchronizer releases.
   * - lost
     - Superblocks, output units and accepted mode info in flight. Engine numbering restarts
       at 0.
     - The FIFO contents and the mode info of the frame in flight.
   * - afterwards
     - The mode-info source goes on with its stream. The rest of a packet that the reset cut
       is discarded with the headers and records behind it, and frames pair as below.
     - The mode-info source restarts its stream, and frames pair as below. Filtering
       resumes with the next frame whose packet leads its start beat (below).

After a reset of one domain alone no source owes the block another packet. Until the first
beat of a configuration packet reaches the head of the mode-info stream, the block discards
every other beat as it arrives, whether a frame is in flight or not. In that time a frame
passes unfiltered whenever the stream is empty, when the block turns to it or later while it
waits, unless a header or record beat has been discarded since the reset. The source must
follow such beats with a packet, so the frame then waits for the next packet and pairs by
section 4.6. Once a packet has reached the head, frames wait for their packets as section 4.6
states. The frames that pass unfiltered are listed below.

===================  ===========================================================================
Reset                Frames that pass unfiltered, wholly or from superblock K
===================  ===========================================================================
core_rst_n alone     A frame whose packet the reset cut or flushed from the FIFO, and a frame
                     that finds the stream empty as above.
entropy_rst_n alone  A frame whose mode info is not complete when the pin falls (from its own
                     K), a frame whose packet the reset flushed from the FIFO, a frame that
                     waits for its packet at the flush, and a frame that finds the stream empty
                     as above.
===================  ===========================================================================

Until a packet has reached the head, a frame is paired when its packet's first beat is taken
at least one entropy_clk cycle and one core_clk cycle before the frame's start beat. The packet's beat is written into the FIFO
one entropy_clk cycle after it is taken, and the core_clk cycle covers a pointer synchronizer
that resolves one cycle late. The run ``reset_lead`` (section 8) checks leads of 3 to 4 core_clk
cycles.

Both pins low together reset the whole block, and frames then wait for their packets as after
power-up, also when ``core_rst_n`` rises first and a frame starts before ``entropy_rst_n``
rises. Because of the synchronizers, a pin that falls within three core_clk cycles after the
other rises may count as low together with it. Inside the block the entropy-side reset is held
while either pin is low. The partitions leave reset together, two cycles after the top's core
logic, because the reset passes one register under each partition and one at the engine's pin.

7 Shared resources and ordering
===============================

The places where requests can meet on one address or resource are listed below with their
outcome, or with the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Where
     - Outcome
   * - Line-buffer column
     - Reads and writes of a column are ordered by its full/empty bit and by superblock
       order, as the Broom-LF Specification, section 7, states. A read therefore always
       returns the rows written by the superblock directly above, also in frames under four
       superblocks wide, where several superblocks of one column are in flight on different
       engines. The rate then falls (Broom-LF Specification, section 6.4) but the result is
       exact.
   * - Line-buffer column, across frames
     - First-row superblocks only write, last-row ones only read, and one-row frames do
       neither, so all columns are empty at a frame boundary. A new frame's first write to a
       column waits for the last read of the previous frame.
   * - Line-buffer arbiter
     - The four engines' reads and writes are eight requesters sharing one macro access a
       cycle. One requester is granted a cycle, round robin among those whose column is
       open, and a grant is one cycle of ready on that engine's ``line_request`` or
       ``line_write`` port, for one word. Words granted, under way and arrived never exceed
       the column's 27. Reads are not preferred over writes. Order between engines and
       between columns is free. Each engine's read words return in request order.
   * - SRAM read and write of one word
     - The macros are single-port and takes one access a cycle, so a read and a write never
       reach one macro in the same cycle. In a write cycle the macro's read output carries
       the old word, which the design never uses. A read in any later cycle returns the new
       word, because the macro models replace the word on a write.
   * - Strip at a busy engine
     - The engine raises ``strip_west_in_ready`` once its superblock is wholly in its buffer and
       it has returned the previous west strip, even while it still finishes its previous
       superblock. It takes the strip as one unit (section 2.2), filters the shared edge and
       returns the 96 beats in the order received.
       The sender takes its right strip into the transpose buffer only after the return, so
       the ring cannot deadlock.
   * - Strip ring at row ends
     - A ``last_column`` superblock sends no strip and a ``first_column`` one waits for none,
       whatever engine they are on.
   * - Dispatcher
     - Superblock n goes to engine n mod 4, n counting from 0 after a core reset and going on
       across frames. The dispatcher opens the superblock once its registered copy of that
       engine's ready is high, and no sooner than 8 cycles after the last beat it sent to that
       engine, so that the copy reflects that beat. It then streams the pixel and edge beats
       without looking at ready, each at up to one beat a cycle. A header beat also waits for
       room in the 16-entry superblock queues of the line buffer and the collector, which only
       leaves a gap in the edge unit. While the next engine is not ready the dispatcher holds
       the beat in its input register and ``pixel_in_ready`` falls. No superblock overtakes
       another.
   * - Collector
     - Units leave in superblock order, whatever order the engines finish in. The collector
       grants only the engine of the oldest unit, for exactly that unit's beats (344, 384 or
       424, section 3.2), and each cycle of ready lets one beat go. It raises ready only while
       its five-entry output queue has a slot for every beat under way, so a stall on
       ``pixel_out_ready`` reaches the engine through ready. It turns to the next engine once
       the last beat of the unit has arrived.
   * - Packet against a frame in flight
     - A packet is read only when a frame start looks for it. One that arrives during a frame
       waits in the stream behind that frame's mode info, and the frame in flight keeps the
       values loaded at its start. The packet takes effect at the start of the frame of its number.
   * - Two frame starts
     - A second frame start waits until the first has been paired or passed.
   * - Mode-info FIFO full
     - ``mode_info_ready`` is registered and falls before the 16 entries are full, with room
       left for the beats already under way, so it does not depend on ``mode_info_valid``.
       Beats are held by the source and none is lost.
   * - Mode-info FIFO empty
     - The core side waits. A paired superblock waits for its header and 128 records, so the
       pixel stream can stall behind missing mode info. No beat is duplicated.

8 Testbench runs
================

The self-checking testbench selects a run with ``+test=NAME`` and reads the case files of
``tests/cases/NAME``, whose formats are described in the Broom-LF test case files, section 2.
Each run compares each output beat (data, start and frame) with the reference model's and
checks the beat counts. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - One 512 x 320 frame (40 superblocks), all 4x4 blocks and transforms, no skip, nonzero
       levels. Prints ``FIGURE engine_cycles N`` (most cycles an engine spends on one
       superblock, at most 3,400) and ``FIGURE superblock_cycles N`` (mean cycles between
       output units, at most 850).
   * - random_sizes
     - Three frames of random sizes, multiples of 8 and not of 64, up to 5 x 4 superblocks.
   * - narrow_then_wide
     - A frame one superblock wide (64 x 192), a wide frame (320 x 128), then a frame two
       superblocks high.
   * - single_row
     - Frames one superblock high (448 x 64, then 200 x 24).
   * - levels
     - delta_lf with and without delta_lf_multi, segment features, reference and mode
       deltas, levels at 0 and 63, a plane switched off, sharpness 7.
   * - core_reset
     - Core reset alone in mid-traffic, two phases (below).
   * - entropy_reset
     - Entropy reset alone in mid-traffic, output variants (below).
   * - backpressure
     - Random ``pixel_out_ready`` with long stalls, gaps in ``pixel_in_valid`` and
       ``mode_info_valid``, ignored mode-info beats.
   * - rewrite
     - Two 192 x 128 frames with different content in each superblock column, so all
       buffers and line-buffer words are rewritten with other data.
   * - narrow_rate
     - A worst-case frame two superblocks wide and four high. Prints
       ``FIGURE narrow_superblock_cycles N``.
   * - unpaired
     - A frame without a packet, a stale packet, a packet of another size, orphan records and
       headers, and frame numbers that wrap from 15 to 0.
   * - random_modes
     - All transform and block sizes, skip, reference and segment mix.

Five further runs take up cases of the second design review (Broom-LF Design Review, section
3), and ``level_steps`` and the runs of resets follow them. Sign-off runs them as a second
bench of the same top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - column_order
     - A frame three superblocks wide whose superblock 6 reaches its engine before superblock
       0's output unit ends, so superblocks 3 and 6 wait for column 0 together. Superblock 3
       must read superblock 0's rows and superblock 6 those of superblock 3.
   * - late_packet
     - A frame whose pixels are all taken before its packet is sent (filtered), a last frame
       whose packet is lost, followed by the closing packet (unfiltered, no stall), then a
       frame of the closing packet's number with its own packet (filtered).
   * - skip_edges
     - Skipped inter blocks of 64 x 32 and 32 x 64 with 32 x 32 transforms beside pairs of
       32 x 32 blocks, so a transform edge is filtered only where it is also a block edge.
   * - reset_lost_packet
     - A core reset and an entropy reset that each lose the packet of the next frame, whose
       size differs from the frame before. Each such frame leaves whole and unfiltered with
       its own output window, and the frames after it are filtered.
   * - reset_timing
     - Both reset pins falling a quarter period after a clock edge with valid held high.
       Checks the latencies of section 6 and a beat offered in the first cycle after each
       release. Two frames have started when the entropy reset falls, and each leaves with
       a cut of its own.
   * - level_steps
     - Two 192 x 64 frames of 4x4 checks at levels with bit 1 set, whose steps each level
       filters and the same level without bit 1 does not, so bit 1 of each edge level decides
       the output.
   * - core_reset_drained
     - A core reset after every mode-info beat and the closing packet are taken, cutting the
       second frame's output. That frame is sent again with no mode info and leaves
       unfiltered.
   * - entropy_reset_closing
     - An entropy reset that flushes the closing packet of a frame whose packet was lost.
       That frame, sent 20 cycles after the release with no mode info, leaves unfiltered.
   * - entropy_reset_at_start
     - ``entropy_rst_n`` falling in the core cycle that takes a frame's start beat while its
       packet waits at the head of the stream. The frame leaves with a cut of its own.
   * - core_reset_cut_packet
     - A core reset that cuts a packet after 5 beats while no frame is in flight. The source
       goes on with the rest of the packet, its frame's mode info and two more frames, whose
       pixels follow 3,000 cycles after the release. Both frames are filtered, and every
       mode-info beat is taken.
   * - core_reset_cut_closing
     - A core reset that cuts the closing packet after 7 beats. The last frame, sent again,
       leaves unfiltered. A new stream follows, and its frame, sent 3,000 cycles later, is
       filtered.
   * - reset_both_apart
     - Both pins falling together, with ``entropy_rst_n`` rising 50, 260 or 600 core cycles
       after ``core_rst_n``. A 104 x 80 frame starts before ``entropy_rst_n`` rises, waits
       for its packet and is filtered.
   * - core_reset_ignored
     - A core reset after all mode info is taken, followed by ignored beats only. The last
       frame, sent again, leaves unfiltered without a stall.
   * - entropy_reset_ignored
     - An entropy reset after a closing packet that tells of a lost packet, followed by
       ignored beats only. The next frame leaves unfiltered without a stall.
   * - reset_lead
     - Core resets and entropy resets alone, each followed by a frame whose start beat is
       taken 3 to 4 core cycles after its packet's first beat. Each frame is filtered, and
       each lead is printed and must be at least one entropy_clk and one core_clk period
       (section 6).

Every run checks that ``pixel_in_ready`` changes only at a rising edge of ``core_clk`` and
``mode_info_ready`` only at a rising edge of ``entropy_clk``.

In ``core_reset`` the bench sends phase-1 pixels up to the given count, waits until all phase-1
mode info is accepted, and holds ``core_rst_n`` low for at least eight entropy cycles while the
entropy source keeps its state. It checks that the output seen so far is a prefix of the
phase-1 output, then sends phase-2 pixels from the first cycle after release and continues the
same mode-info stream, and checks the phase-2 output exactly. In ``entropy_reset`` the bench
pulses ``entropy_rst_n`` once phase-1 mode info is accepted and the given number of pixel beats
is in, presents phase-2 mode info in the first entropy cycle after release, and requires the
first frame's output to equal one of its variants and the rest to equal the expected output.
Both reset runs check that no beat is taken on a port once the latency of section 6 has passed
after its reset pin falls.

