==========================================
Run 03: mutants on the netlist as read
==========================================

1 Result
========

The first mutant run stopped before drawing a mutant. With no mutant on, every bench run failed
on the RTL as read for mutant analysis, while the same RTL passed in the simulator. The first
beat of the workload carried only pixel 0::

    pixel_out_data pixel 1 expected 13b got 000
    (beat expected 4e93b4f53a4e93b4ed3a4e93c4f13c4ed3c4ed3a
     got           000000000000000000000000000000000000013a)

2 Cause
=======

The partition was read alone and swapped into the top bench, which reproduced the failure.
Logging the SRAM writes of both simulations showed the first difference at the vertical pass's
write-back, where the merged row held only its first and last pixel. A write at a variable
offset (``flat[10*position +: 10] = ...``) is read as a mask and a shift by a negative amount,
and written back out as a part-select with a negative base, which the simulator evaluates
wrongly. Three such writes existed: the vertical pass's merge, the line writer's port register
and the edge generator's beat assembly.

3 Fix
=====

Each write became a loop over constant destinations with a compare on the index. An equivalence
proof of the old and new modules passed for all three.

.. list-table:: Mutant figures
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - Runs passing with no mutant
     - 0 of 12
     - 12 of 12
     - 12
   * - Mutants caught, overall
     - not drawn
     - 22 of 30
     - 26 of 30
   * - Mutants caught, control
     - not drawn
     - 19 of 20
     - 14 of 20

The overall score was still short. The survivors went to the bench as tests to improve.
