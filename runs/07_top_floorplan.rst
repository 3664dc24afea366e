========================================
Run 07: top floorplan from the data flow
========================================

The top ``broom_lf`` had reached its clock tree on a die of 1048 x 295 um,
with a logic band of 38 um between the line-buffer macros and the
partitions, 8 um pin channels inside the facing pairs and 350 south pins
spread along the whole edge. Its global route did not converge.

Cause
=====

The band carries the 13:1 bank select, the crossbar to four partitions, the
write data to 13 wrapper registers, the dispatcher and collector buses and
the closing link. Across the middle of the die that is about 2,700
horizontal wires on M2, M4 and M6, where the 38 um band offered about 1,600
after the 25% adjustment. The macros block M1 to M4 only, so M6 over them
helps, but the pin channels were too narrow for the 1,040 macro pins of a
pair and their 500 wrapper registers. The last global route of that
floorplan::

    [INFO GRT-9038] Overflow: 90337 tracks on 71604 gcell edges, 4344 edges short of tracks.
    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
    up to 204% near (533.5, 21.7) um.

The partitions also grew to 277.6 x 185.8 um with the 56% outline, so the
old die height left no band at all.

Fix
===

The die height is now derived from a 100 um band, which gives 1152 x 374 um
(3.1:1). The line-buffer pin channels are 20 um wide, and the thirteen
banks stand in two groups either side of a 6 um clock gap at the middle of
the die. The gap is narrower than a row with its halos, so it gets no cells
and holds only core_clk, the resets and the scan controls. Global placement
caps the pin channels at 30% so that the select gates and their buffers
move up into the band. The outer partitions' scan pins and the top's own
chains lie beside the line buffer, and the middle partitions' chains go
straight up over the macros on M5.

The steps were judged by a short global route with congestion allowed
(ten passes) on the database after the tree.

=====================================================  ================  ====================
Floorplan                                              overflow, tracks  edges short / hot die
=====================================================  ================  ====================
Old die, 38 um band, 8 um channels                     90,337            4,344 / 7%
100 um band, 20 um channels, pins off the macros       34,741            972 / 1%
Empty 6 um gap, channel caps, middle chains under      1,146             0 / 0.1%
=====================================================  ================  ====================

With the second floorplan the placer had put the select's last stage in a
10 um gap, where 240 wires from every pin channel met (175% near
(581.4, 11.4) um), and the detour of the middle partitions' scan pins cost
307 ps on their scan-in paths.

Results
=======

The table compares the old floorplan's run with this one at global route.

=================================  ===============================  ==========================
Figure                             old floorplan                    this run
=================================  ===============================  ==========================
Die                                1048 x 295 um                    1152 x 374 um
Global route                       not converged, stopped           converged, 0 edges short
Tightest area                      204%                             113% at (609.9, 1.1) um
SS setup WNS after the tree        -508 ps                          -250 ps
SS setup WNS at global route       not reached                      -269 ps, TNS -75.5 ns
Hold WNS at global route, SS / FF  not reached                      +27.1 / +9.8 ps
Register latency SS                751 ps                           738 ps
=================================  ===============================  ==========================

Open points
===========

The worst setup paths run from the line-buffer macros through the bank
select to the bank data register, about 850 ps after the macro's own
259 ps, because the select spans 590 um of macros. The reset pins' paths to
the synchronizers need a chain of buffers to meet their 909 ps bound. The
probes ran ten passes at the SS corner only.
