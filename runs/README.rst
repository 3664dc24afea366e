====
Runs
====

1 Table of runs
===============

Each run that decided something has a record in this folder. The table lists the stage each run
reached and its main figures: setup WNS and TNS and the worst hold slack at SS (FF where noted),
global-route overflow, router DRC count and area. Timing is the flow's own, extracted with wires
where the run was routed; sign-off runs give sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - lf_engine
     - placement
     - -199
     - -27.4
     - -9.6
     - 0 (trial route)
     - not routed
     - 87,344 cells
   * - 04 partition through GDS
     - lf_engine
     - GDS
     - +32 (sign-off +13.0)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 59,222 cells synthesized
   * - 05 first top layout
     - broom_lf
     - clock tree
     - -508
     - not read
     - not read
     - not converged
     - not routed
     - 24,299 cells synthesized
   * - 06 partition at 56%
     - lf_engine
     - hand-off
     - +10.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 17,775 um2 cells, 57.5%
   * - 07 top floorplan
     - broom_lf
     - global route
     - -269
     - -75.5
     - +9.8 (FF)
     - 0
     - not routed
     - 17,109 um2 cells
   * - 08 top clock balance
     - broom_lf
     - clock tree
     - -250
     - -68.4
     - +6.1 (FF)
     - not routed
     - not routed
     - not read
   * - 09 top first route
     - broom_lf
     - GDS
     - -378
     - -42.5
     - +11.4 (FF)
     - 0
     - 0
     - 17,357 um2 cells
   * - 10 top trunk repeaters
     - broom_lf
     - GDS
     - -58
     - -1.96
     - +9.9 (FF)
     - 0
     - 0
     - 17,322 um2 cells
   * - 11 partition sign-off
     - lf_engine
     - sign-off
     - +11.7
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 128,856 placed cells
   * - 12 partition sign-off pass
     - lf_engine
     - sign-off
     - +11.4
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 128,341 placed cells
   * - 13 top closure
     - broom_lf
     - sign-off
     - -19.3 (flow +0.9)
     - -0.03
     - +10.6 (FF, flow)
     - 0
     - 0
     - 125,761 placed cells
   * - 14 top sign-off closure
     - broom_lf
     - sign-off
     - +5.0 (flow +7.0)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 128,859 placed cells
   * - 15 top grid and sign-off
     - broom_lf
     - sign-off
     - +1.2 (flow +5.3)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 129,179 placed cells
   * - 16 clock trim
     - broom_lf
     - sign-off
     - +1.2 (flow +1.0)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 130,257 placed cells
   * - 17 chains by leaf
     - lf_engine
     - sign-off
     - +10.6 (flow +4.9)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 117,264 placed cells
   * - 17 chains by leaf
     - broom_lf
     - sign-off
     - +4.9 (flow +3.1)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 119,641 placed cells
   * - 18 clean sign-off at release
     - lf_engine
     - sign-off, release bars
     - +10.6 (flow +4.9)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 117,264 placed cells
   * - 18 clean sign-off at release
     - broom_lf
     - sign-off, release bars
     - +4.9 (flow +3.1)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 119,641 placed cells

   * - 19 trial of a partition revision
     - lf_engine
     - sign-off, release bars (trial, not kept)
     - +3.7 (flow +3.9)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 114,790 placed cells
   * - 19 trial of a partition revision
     - broom_lf
     - ECO (trial, not kept)
     - flow +0.7
     - 0
     - +12.9 (FF, flow)
     - 0
     - 0
     - 117,762 placed cells
   * - 20 second round of the partition revision
     - lf_engine
     - GDS (trial, not kept)
     - flow +1.65 (sign-off slack passed)
     - 0
     - +8.6 (FF, flow)
     - 0 edges short
     - 0
     - 56% utilization
   * - 21 clean sign-off with the survivors' assertions
     - lf_engine
     - sign-off, release bars
     - +10.6
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 117,264 placed cells
   * - 21 clean sign-off with the survivors' assertions
     - broom_lf
     - sign-off, release bars
     - +4.9
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 119,641 placed cells
   * - 22 revision with three defect fixes
     - lf_engine
     - sign-off, release bars
     - +4.5
     - 0
     - +8.9 (FF)
     - 0 edges short
     - 0
     - 114,271 placed cells
   * - 22 revision with three defect fixes
     - broom_lf
     - sign-off, release bars (mutants open)
     - +8.7
     - 0
     - +11.9 (FF)
     - 0 edges short
     - 0
     - 116,908 placed cells

   * - 23 first build, run 22's settings
     - broom_lf
     - ECO
     - -43.8
     - -0.38
     - +11.1 (FF)
     - not read
     - not read
     - 25,742 synthesized cells
   * - 23 stage registers at the engines' pins
     - broom_lf
     - fill (stopped)
     - -119.1
     - -18.8
     - not read
     - not read
     - not read
     - 25,742 synthesized cells
   * - 23 repair price 20, room for late nets
     - broom_lf
     - ECO
     - -37.2
     - -0.87
     - +10.8 (FF)
     - not read
     - not read
     - 25,742 synthesized cells
   * - 23 packet decoder's reset rule
     - lf_engine
     - sign-off, release bars, layout of run 22
     - +4.5
     - 0
     - +8.9 (FF)
     - 0 edges short
     - 0
     - 114,271 placed cells
   * - 23 packet decoder's reset rule
     - broom_lf
     - sign-off, release bars (mutants open)
     - +2.7
     - 0
     - +13.1 (FF)
     - 0 edges short
     - 0
     - 117,693 placed cells
   * - 24 entropy gate-only leaves out, tree stage
     - broom_lf
     - ECO
     - -59.5
     - -1.14
     - +7.2 (FF)
     - not read
     - not read
     - 25,721 synthesized cells
   * - 24 entropy gate-only leaves out, ECO
     - broom_lf
     - ECO
     - +2.9
     - 0
     - +12.7 (FF)
     - not read
     - not read
     - 25,721 synthesized cells
   * - 24 entropy trunk share
     - lf_engine
     - sign-off, release bars, layout of run 22
     - +4.5
     - 0
     - +8.9 (FF)
     - 0 edges short
     - 0
     - 114,271 placed cells
   * - 24 entropy trunk share
     - broom_lf
     - sign-off, release bars (mutants open)
     - +2.7
     - 0
     - +12.0 (FF)
     - 0 edges short
     - 0
     - 117,682 placed cells
   * - 25 clock slew
     - lf_engine
     - sign-off, release bars
     - +0.6
     - 0
     - +8.5 (FF)
     - 0 edges short
     - 0
     - 113,797 placed cells
   * - 25 clock slew
     - broom_lf
     - sign-off, release bars (mutants open)
     - +5.9
     - 0
     - +12.1 (FF)
     - 0 edges short
     - 0
     - 116,921 placed cells

Runs 02 and 03 were bench and mutant runs with no layout. The layout pictures
``lf_engine_routed.png`` and ``broom_lf_routed.png`` are drawn from run 25's final DEFs. The
trials of run 18 on the unused last-beat flag reached global route and detailed route and are
described in its record. Run 19's and run 20's layouts belong to a revision that run 22 took up
again with new top-level settings.
