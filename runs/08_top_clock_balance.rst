=============================================
Run 08: top clock tree against the partitions
=============================================

Each partition's timing view gives its clock insertion as a clock-tree path
from its core_clk pin: 281 to 432 ps at SS and 163 to 240 ps at FF in the
views of this hand-off. The top's registers must be clocked together with
the partitions' own registers, not with their pins.

Cause
=====

The tree builder put the four partition pins on a macro tree of its own and
then delayed the whole register tree behind it. The earlier run had the
partition pins at 400 ps and the top's registers at 751 ps, with the delay
spread over the branches, where on-chip variation does not cancel.

Fix
===

The clock stage now holds the partitions' clock pins out of the tree, as it
already did with the macro clock gates, and builds the register tree alone.
A trunk of its own then feeds the partitions from the port: one buffer in
the middle of the band under the partitions, one between each pair and one
under each pin, all 8 um below the pins. The stage compares the partitions'
pin arrival plus the view's insertion (the mean of its shortest and longest
path, 357 ps at SS) with the registers' mean arrival, and puts delay cells
ahead of the register tree's root, where the delay is common to all
registers, or ahead of the trunk, until the two lie within 10 ps::

    Clock tree: balance 0 at SS, partitions at 402.8 ps plus 356.5 ps inside, registers at 727.9 ps
    Clock tree: balance 1 at SS, partitions at 399.4 ps plus 356.5 ps inside, registers at 765.8 ps

Results
=======

The table gives the mean arrivals at SS. The partitions' registers are
estimated as pin arrival plus the view's insertion.

===============================  ==============  ===============  ==============
Stage                            partition pins  their registers  top registers
===============================  ==============  ===============  ==============
Old tree, after the tree         400 ps          about 750 ps     751 ps
Tree, placement estimates        399 ps          756 ps           766 ps
Global route estimates           444 to 483 ps   800 to 840 ps    738 ps
Run 09, final                    389 to 408 ps   746 to 765 ps    726 ps
Run 10, final                    428 to 439 ps   785 to 796 ps    753 ps
===============================  ==============  ===============  ==============

Open points
===========

The register tree alone came out at 650 to 728 ps with fifteen levels of
about 45 ps, because it spans the 1152 um die from one root, so most of the
latency is the register tree's own. The balance is made on placement
estimates: at global route the partitions' registers read 60 to 100 ps
after the top's, and after the final extraction 20 to 40 ps (run 09) and
30 to 45 ps (run 10) after them. Balancing again on routed parasitics, and
a faster register trunk, are not done.
