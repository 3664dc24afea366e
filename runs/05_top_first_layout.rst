==================================
Run 05: first layout of the top
==================================

1 Result
========

The top (24,299 synthesized cells, 641 inferred clock gates, four partition abstracts) ran
through its clock tree. Global routing did not converge and was stopped.

.. list-table:: Top after the clock tree
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,048 um wide (plan 890), spine band 38 um tall
   * - Register clock latency (SS)
     - 751 ps, balanced to the partitions' insertion delay of 345 to 518 ps
   * - Setup after repair (SS)
     - -508 ps, 15,179 failing endpoints
   * - Global route overflow
     - from 518,000 to about 96,000 over 20 passes, still falling slowly

2 Causes
========

The worst setup paths ran from scan_enable into the entropy-domain SE pins, timed at the
functional period. The flow's constraints leave scan_enable and test_mode free so that shift
paths get hold repair, which also timed their setup at 909 ps. Sign-off holds them by case
analysis in func and times them at 10 ns in shift, so the flow's constraints now exclude only
their setup, in the flow's own mode.

A short diagnostic route put 70% of the overflow at x = 400 to 700 um, over and under the
line-buffer macros. The 13:1 select, the 240-bit crossbar to four partitions and the south scan
pins under the macro row all need horizontal tracks there, and the band between the macros and
the partitions was only 38 um tall because the partitions came out 169 um tall.

3 Next
======

The top floorplan is redesigned around the line-buffer data flow (macro spacing, pins off the
macro row, the select and crossbar between the macro pairs and the partitions) once the
partition's outline is final.
