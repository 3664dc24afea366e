======================
Broom-LF Integration
======================

.. |run| replace:: run 18

1 Block
=======

Broom-LF is the AV1 in-loop deblocking filter of one decoder core (Broom-LF Specification,
section 1). The chip takes its top, ``broom_lf``, as a hard block and places it eight times, once
in each decoder core. The block is closed on ASAP7 at 1.1 GHz under the long-life grade (SS,
0.63 V, 100 C, 5% OCV and a 4% late aging derate). Its four filter-engine partitions,
``u_engine0`` to ``u_engine3``, are placed inside it and are not seen by the chip.

Measured figures come from |run|, the last layout that both levels signed off (Runs, section 1).
Figures that rest on the typical-only SRAM views or on the partition's timing abstract are marked
as estimates.

1.1 Outline
-----------

The outline of the routed layout of |run| is given below. The die size is the DEF's
``DIEAREA``.

==================  ============================================================================
Item                Value
==================  ============================================================================
Die                 1152.414 x 374.220 um (431,256 um2)
Core                1150.254 x 372.060 um, 1.08 um inside the die edge
Routing             M2 to M7, so M8 and above are free for the chip
Partitions          four ``lf_engine`` of 277.56 x 185.76 um in a row along the north edge
Macros              13 line-buffer macros in facing pairs along the south edge, 4 at the west end
==================  ============================================================================

1.2 Pins
--------

The signal pins of the same DEF are listed below by side. West and east pins are on M4 at a
pitch of 0.288 um, south pins are on M5, and the north edge has none. The power pins are M7
straps over the whole block (section 7).

====================================================  =====  =====  =====  ======================
Pins                                                  Side   Layer  Count  Position (um)
====================================================  =====  =====  =====  ======================
pixel_in_* (data, start, frame, size, valid, ready)   west   M4     187    y = 99.804 to 153.372
mode_info_* (data, valid, ready)                      west   M4     66     y = 153.660 to 172.380
pixel_out_* (data, start, frame, valid, ready)        east   M4     167    y = 112.188 to 159.996
core_clk                                              south  M5     1      x = 576.204
core_rst_n, entropy_rst_n, scan_enable, test_mode     south  M5     4      x = 575.052 to 577.356
entropy_clk                                           south  M5     1      x = 78.252
scan_in, scan_out (172 each)                          south  M5     344    x = 80.412 to 1146.348
====================================================  =====  =====  =====  ======================

Pixels enter on the west and leave on the east. The functions of the ports are given in the
Broom-LF Interface, section 1.

2 Clocks
========

The block has the two clocks listed below. They are asynchronous to each other, and the only
paths between them are the mode-info FIFO and the reset synchronizers inside the block.

============  ========  ========  ======================================================
Clock         func      shift     Logic
============  ========  ========  ======================================================
core_clk      909 ps    10 ns     all but the mode-info write side, partitions included
entropy_clk   1,250 ps  10 ns     mode-info input register and the write side of the FIFO
============  ========  ========  ======================================================

The insertion delays of |run| are listed below in ps. The corner columns give the mean clock
arrival at the top's own registers from the run's sign-off report. The last column gives the
range over every register of the clock, the partitions' included, from the flat clock check of
the same run, which covers SS and FF only.

============  =====  =====  =====  ===================================
Clock         SS     TT     FF     All registers, SS and FF
============  =====  =====  =====  ===================================
core_clk      843.7  611.8  471.7  821.3 to 909.4, 454.5 to 506.1
entropy_clk   296.0  216.2  168.3  284.7 to 299.3, 161.4 to 170.9
============  =====  =====  =====  ===================================

In the same run the port registers stood within 19.8 ps of the mean for ``core_clk`` and
6.4 ps for ``entropy_clk`` at SS, and the worst clock transition at a register was 23.1 ps at TT
against the 40 ps limit. That limit holds on every clock pin, buffers and gates included, and
run 24's layouts had 11 clock pins of each level over it at SS, which sign-off does not judge.
From run 25 on the project's clock slew check holds both levels to it in both modes at SS, TT and
FF (Checks, section 3.1).

3 Port timing
=============

The block was closed against the fixed external budgets below (Broom-LF Specification, section
9.3). The SDC references each budget to the clock at the top's register nearest the mean arrival
of its clock, not to the clock pin. A chip register on one of these ports therefore gets the
budget as stated only when its clock arrives at the block's mean insertion delay of section 2.
The figures are in ps, and the last column is what the block keeps for itself after the 27 ps
of setup uncertainty.

====================================  ============  ======  =====  ======
Ports                                 Clock         Max     Min    Inside
====================================  ============  ======  =====  ======
pixel_in_* inputs, pixel_out_ready    core_clk      320     0      562
pixel_out_* outputs, pixel_in_ready   core_clk      360     0      522
mode_info_data, mode_info_valid       entropy_clk   560     0      663
mode_info_ready                       entropy_clk   560     0      663
scan_in, scan_out (shift)             both          2,500   0      7,473
scan_enable, test_mode (shift)        both          2,500   0      7,473
====================================  ============  ======  =====  ======

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to carry 10 fF.
Inside the block data transitions are held to 70 ps and clock transitions to 40 ps. In ``func``
mode ``scan_enable`` and ``test_mode`` are held at 0, and the scan ports are timed for hold only.
The reset pins carry no external delay because they are asynchronous. Their path inside the block
to the first synchronizer stage is held to 909 ps.

At SS in |run| the worst setup path of the whole top was a port path, from ``pixel_in_size[3]`` to
the dispatcher's input register, at +4.9 ps. The 320 ps input budget therefore has no margin
to spare. The outputs had +105.8 ps of setup slack (``pixel_out_data``) at SS and +93.3 ps of hold
slack (``mode_info_ready``) at FF.

4 Resets
========

Each clock domain has an active-low reset pin, ``core_rst_n`` and ``entropy_rst_n``, asynchronous
at the pin. All registers take a synchronous reset, so both clocks must run while a pin is low,
and a pin must stay low for at least eight cycles of the slower clock (10 ns in ``func`` mode).
At power-up both pins are held low together, which resets the whole block. Both edges of each
pin pass two-flop synchronizers, so a ready output changes only on a rising edge of its own clock.
The partitions leave reset together, two ``core_clk`` cycles after the top's core logic.

The ready outputs follow the pins with the latencies below, counted in edges of the port's clock
(Broom-LF Interface, section 6).

================  ==================================  ===============================
Ready output      Falls after its pin falls           Rises after its pin rises
================  ==================================  ===============================
pixel_in_ready    3rd core_clk edge                   4th core_clk edge or later
mode_info_ready   3rd entropy_clk edge                4th entropy_clk edge or later
                  (entropy_rst_n), 3rd entropy_clk    after the later of the two pins
                  edge after the 2nd core_clk edge    rises
                  (core_rst_n), the 6th at most at
                  the rated clocks
================  ==================================  ===============================

A reset of one domain alone has the effect given below (Broom-LF Specification, section 2.3).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The core logic and all four partitions are reset, and superblocks, output units and mode
       info in flight are lost. The FIFO write side is held in reset too, so
       ``mode_info_ready`` stays low until both pins are high. Engine numbering restarts at 0,
       and the first pixel beat after the reset must be a frame start. Later frames pair by
       number.
   * - ``entropy_rst_n`` alone
     - The FIFO and the mode-info assembly are flushed on both sides. The pixel stream keeps
       flowing and stays whole and in order, but superblocks of the frame in flight whose mode
       info is lost leave unfiltered. Filtering resumes with the next frame whose packet leads
       its start beat (Broom-LF Interface, section 6).

5 Source obligations
====================

The block filters a frame only when its pixels and its configuration packet pair by frame number
(Broom-LF Specification, section 5.3). The pixel source and the mode-info source of the decoder
core must keep the rules below, which the Broom-LF Interface states in sections 2.1, 3.1, 4.2 and
4.6.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Source
     - Obligation
   * - Both
     - Valid must not depend on ready. While valid is high and ready is low, the source holds
       valid and every data bit of the beat. Gaps between beats are allowed.
   * - Pixel
     - Superblocks come in raster order of the frame, also from a stream with several tile
       columns, each as 384 beats (luma, then Cb, then Cr). Frame sizes are multiples of 8 luma
       pixels, from 8 x 8 to 7680 x 4320.
   * - Pixel
     - ``pixel_in_start`` is high on beat 0 of a frame's first superblock only, with the frame's
       number on ``pixel_in_frame`` and its size on ``pixel_in_size``. The beat after a frame's
       last superblock is the start beat of the next frame.
   * - Both, frame numbers
     - Frames are numbered modulo 16, one up from the frame before. A frame's packet carries the
       number given on ``pixel_in_frame`` and the same width8 and height8 as
       ``pixel_in_size``. A frame without its packet passes unfiltered.
   * - Mode info
     - The stream for frame N is its packet P(N) of 11 beats, then every superblock of the frame
       in raster order as one header beat and 128 record beats, then P(N + 1). A superblock
       carries all 256 records, also where its blocks lie outside the picture.
   * - Mode info, closing packet
     - After the last frame of a stream the source sends a closing packet numbered N + 1
       (mod 16) with width8 and height8 at 0 and no superblocks after it. Without it, a last
       frame whose own packet was lost waits for a packet and stalls the pixel stream.
   * - Mode info, after a reset of one domain alone
     - Until a packet arrives, a frame is filtered for certain only if its packet's first beat
       is taken at least one entropy_clk cycle and one core_clk cycle before the frame's start
       beat. A frame that finds the stream empty passes unfiltered, and the rest of a packet
       that the reset cut is discarded with the records behind it (Broom-LF Interface,
       section 6).

6 Scan
======

All flops except the synchronizers are scan flops, stitched after the clock tree by clock leaf
(Broom-LF Specification, section 10.3). In ``shift`` mode ``scan_enable`` and ``test_mode`` are
both 1, both clocks run at 10 ns (100 MHz) and both reset pins are held high. Capture uses the
``func`` constraints. Clock gates take their test enable from ``test_mode``, and no chain ends on
a synchronizer's first stage.

The 172 chains of |run| are listed below, as the scan shift check traced and shifted them.

==========================  ===============  ===========  ======  ================
Chains                      scan_in bits     Clock        Count   Flops per chain
==========================  ===============  ===========  ======  ================
``u_engine<k>``, k = 0..3   36k to 36k + 35  core_clk     4 x 36  563 to 588
top                         144 to 167       core_clk     24      526 to 548
top                         168 to 171       entropy_clk  4       272 to 278
==========================  ===============  ===========  ======  ================

The chains hold 96,988 scan flops, and 90 of the 172 invert between ``scan_in`` and
``scan_out``.
A load takes 588 shift cycles, 5.88 us at 100 MHz. The scan ports keep a quarter of the 10 ns
period outside, as tabled in section 3.

7 Power
=======

The block has one supply domain with the rails ``VDD`` and ``VSS``. The grid layers are listed
below. Pitches are those of one net.

======  ==================================================  ===========  ==========
Layer   Use                                                 Width (um)   Pitch (um)
======  ==================================================  ===========  ==========
M1, M2  rails along the cell rows                           0.018        row
M5      straps, top and partitions                          0.120        5.4
M6      straps, top and partitions (the partitions' pins)   0.288        5.4
M7      straps of the top, the block's power pins           0.544        2.7
======  ==================================================  ===========  ==========

The power pins are 426 M7 straps of each rail running north over the whole height (y = 1.071 to
373.149 um), the first ``VDD`` strap at x = 3.784 um and the first ``VSS`` strap at x = 3.080 um.
Sign-off fed the grid at the points where chip straps every 40 um cross the M7 straps, at y =
27.11 um and every 40 um above it on every strap. That is nine points a strap and 3,834 a rail.
The drop below holds for that feed, so the chip's straps over the block must be no farther apart.

Static IR drop is limited to 2% per rail, shared as 1.0% for the partition and 1.0% for the top
(Broom-LF Specification, section 10.2). The drops of both levels add, and the chip's grid may use
only what the block leaves. The figures of |run| are estimates, because they rest on the
typical-only SRAM views and on macro power set by the specification. Percentages are of the 0.7 V
supply of the sign-off grid analysis.

==============================  ===================  ===================
Drop                            VDD                  VSS
==============================  ===================  ===================
top, with partitions as loads   0.962% (6.74 mV)     0.963% (6.74 mV)
partition                       0.529% (3.70 mV)     0.503% (3.52 mV)
block                           1.491% (10.44 mV)    1.466% (10.26 mV)
left to the chip                0.509% (3.56 mV)     0.534% (3.74 mV)
==============================  ===================  ===================

The block draws 238.3 mW at TT in the workload bench run of |run|, with each partition counted at
the 44.44 mW of its own run. This figure is an estimate for the same reasons, and it leaves out
glitch power, because the activity comes from a simulation without cell delays.

8 Macros
========

The block holds the 49 SRAM macros below, all of them the kit's fakeram views (Broom-LF
Specification, section 8).

====================  ======  =========  ================================================
Macro                 Count   Level      Use
====================  ======  =========  ================================================
fakeram_256x128       4 x 8   lf_engine  two superblock buffers in each partition
fakeram7_256x256      13      top        line buffer
fakeram7_256x32       2       top        mode-info RAM
fakeram_256x64        2       top        above-row context
====================  ======  =========  ================================================

These views have a typical Liberty model only and no layout. Sign-off times them at SS and FF
with 10% more derate than other cells, so every timing figure of a path that touches a macro is an
estimate, as are power and IR drop. The GDS holds each macro as an empty cell of its own name,
and DRC and LVS took them as their LEF pins, so the chip's GDS merge must supply their layouts.

9 Hand-off
==========

``make handoff`` builds both levels from the RTL through GDS and collects the views below in
``build/handoff``, with a manifest of the files.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - ``broom_lf`` with the partitions' layout merged and the macros as empty cells
   * - LEF
     - ``broom_lf`` abstract with the pins of section 1.2 and the M7 power pins
   * - Liberty
     - ``broom_lf`` at SS, TT and FF
   * - Netlist
     - ``broom_lf``, with and without power pins
   * - SPEF
     - parasitics of the top and of the partition
   * - SDC
     - the top's constraints in ``func`` and in ``shift`` mode
   * - Partition abstract
     - ``lf_engine`` LEF and Liberty at SS, TT and FF, with the clock-arrival file
       ``lf_engine_SS.clock``, ``_TT.clock`` and ``_FF.clock`` of each corner
   * - Scan chain list
     - the 172 chains of section 6 and the flops of each
   * - Trunk report
     - routed clock trunk length by layer at each level

Each line of a clock-arrival file reads ``registers N slew S mean M``. It gives the mean clock
arrival M in ps at the partition's N registers for a transition of S ps at its clock pin, for S
from 0 to 40 ps in steps of 10. The top balances its own registers against that mean, and the
figures are estimates because they come from the abstract. In |run| the routed centrelines of
the DEF put 98.6% of the partition's trunk on M5 and M6 and 98.5% of the top's on M6 and M7.
The trunk report measures the database's shapes, which include the vias' landings on M2 to M4,
and reads 95.0% and 96.2%. ``make handoff-check`` reads every view back once in a fresh session.

10 Known limits
===============

The limits below concern the chip.

* VP9 is not supported. Its filter order and its eight rows above in every plane do not fit the
  block's filters and line buffer (Broom-LF Specification, section 4.5).
* The sustained rate of one output unit every 850 cycles holds for frames at least four
  superblocks (256 pixels) wide. Frames two or three superblocks wide take at most 1,700 cycles
  a superblock, and frames one superblock wide at most 3,000 (Broom-LF Specification, section
  6.4), so in a stream of frames of W x H superblocks each frame takes at most 1,700 W H
  cycles, or 3,000 H when W is 1. A frame sent alone takes longer, because its first output
  unit leaves only after an engine has filtered its first superblock. The benches of |run| measured 787 cycles in sustained traffic and 1,428 cycles in a
  frame two superblocks wide.
* A mode-info stream that breaks the order of section 5 is not tested. The pixel stream still
  leaves whole and in order, and the filtering of that frame is not specified.
* The top's sign-off times the partitions through their Liberty views, so its figures for paths
  into the partitions are estimates. Register paths across both levels were checked flat in
  |run| and met setup and hold in both modes (+11.6 ps setup at SS, +8.3 ps hold at FF, in
  ``func``).
* Sign-off DRC of |run| ran on 882 of the die's 4,408 windows, and the kit has no antenna rules.
