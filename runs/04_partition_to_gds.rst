==================================
Run 04: partition through GDS
==================================

1 Result
========

The partition (59,222 synthesized cells, 36 scan chains, 367 inferred clock gates) ran from
synthesis to GDS, LEF and per-corner Liberty in about ten minutes on eight threads, with a peak
of 3.0 GB in detailed routing.

.. list-table:: Partition stages
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Clock tree and repair
     - 156 s
     - 3,888 tree buffers, SS setup +1.5 ps, hold +18.8 ps (SS) and +6.1 ps (FF), 10,397 hold cells
   * - Global route
     - 95 s
     - 34.8% of tracks used, no edge short of tracks
   * - Detailed route
     - 193 s
     - 0 router violations, 0 antenna violations, 543 more hold cells after extraction
   * - Final
     - 23 s
     - SS setup +32 ps, FF setup +192 ps

The sign-off timing groups on the routed partition gave these lines::

    PASS  placement
    PASS  slack        setup +13.0 ps, hold +6.8 ps
    PASS  routing
    FAIL  electrical   port_buffers: line_write_ready has no buffer at its pin

2 Causes and fixes
==================

An earlier run of this stage failed electrical on four pins at 73 to 75 ps against the 70 ps
slew limit. Repair now keeps 10% of every slew limit in hand, and those items pass.

The tree first put only 76% of the trunk on M5 and M6, because the layer range for clock nets
treats a clock gate's input as a leaf. A net rule on every trunk net brought it to 96.4%.

The macros are clocked 33 to 76 ps ahead of their drivers at SS by taps five to eight levels
above the nearest register leaf. Each macro gate also needed a strong buffer after it, because
no gate cell drives the 25 fF macro clock pin within 40 ps at SS.

The routed repair of the tool reported hold met, but a fresh extraction of its saved database
read 35 ps worse at the port registers. It was replaced by plain repair on extracted wires with
incremental routing.

3 Not met
=========

Utilization came out at 63.7% placed and 69.9% routed against 56%, because the outline was
sized from the synthesized area. The outline is now sized from that area times 1.43, the growth
measured on this run. The missing port buffer and about 10,000 hold cells on scan paths between
gated branches remain for the next run.
