======================================
Run 16: clock trim of the top's leaves
======================================

1 Cause
=======

The flat clock check failed on run 15's layout with 197.4 ps at SS against 100. A listing of
every clock pin's arrival in the flat session (SS, both levels' netlists and parasitics) showed
that the figure was not the registers' spread:

==========================  ===========  ===================  ======================
Group (core_clk, SS)        Pins         Arrival (ps)         Note
==========================  ===========  ===================  ======================
SRAM clock pins, top        17           710.5 to 856.5       led on purpose
SRAM clock pins, partition  4 x 8        775.5 to 833.1       led on purpose
Top registers               12,880       798.3 to 907.8       mean 828.5
Partition registers         4 x 20,755   837.1 to 905.4       means 860.2 to 871.4
==========================  ===========  ===================  ======================

The check meant to leave macros out, as its README states, but it read only the timer's macro
flag, which the SRAMs' Liberty does not set (it marks them as memories). With both flags read,
run 15's layout reads 109.5 ps at SS and 70.5 ps at FF for the registers, and port registers
103.8 and 49.0 ps, as before. Run 15's record said that a partition's own registers span 125 ps;
that span held the partition's SRAMs, and its registers alone span 57 ps.

The spread at SS is then set by the top's earliest registers: 0.5% of them come before 806 ps,
while every partition register comes after 837 ps, and the latest registers of both levels end
at 905 to 908 ps (the partitions' last leaves and the collector's delayed inputs, which the tree
clocks two delay cells late on purpose for the paths that cross the band).

2 Clock trim
============

The top's ECO stage now ends with a clock trim, on the parasitics with the vias' resistance.
The top's registers of ``core_clk`` are grouped by the cell that drives their clock pins (a
leaf buffer or a clock gate). Each group whose earliest register comes more than a window ahead
of the top's mean arrival gets a ``BUFx4`` ahead of its driver's clock input, unless its
registers launch paths with under 40 ps of setup slack or its latest register would end over
40 ps after the mean. The buffers are legalized alone, with every other cell locked, the nets
they cut are routed again incrementally, and the hold misses that the later clocks leave are
repaired on extracted wires by the layout tool's routed repair with no setup margin. Trials of
the stage on run 15's filled database, with the stage's own arrivals at SS (about 6 ps later
than the flat session's):

==  ======  ==================================  ==================================
Tr  Window  Treatment of hold                   Result
==  ======  ==================================  ==================================
a   12 ps   leaves with under 25 ps of hold     172 of 248 leaves kept, earliest
            slack kept                          register unchanged (804.3 ps)
b   18 ps   leaves kept under 8 ps; buffers     28 of 87 buffers taken back,
            taken back where hold fell under    earliest 807.2 ps, hold 5.6 ps
            6 ps
c   18 ps   all buffers kept, hold repaired     87 buffers, 686 hold cells,
            after routing                       earliest 816.0 ps, hold 11.6 ps
d   14 ps   as c                                172 buffers, 906 hold cells,
                                                earliest 818.3 ps, setup 1.26 ps,
                                                hold 11.58 ps
==  ======  ==================================  ==================================

Trial d was adopted (window 14 ps). Keeping hold-limited leaves in place (a, b) left the
earliest registers where they were: most of the earliest leaves had under 25 ps of hold slack.
The flow rebuilt at the commit that adds the trim gave the same ECO result as trial d, and the
stage now takes about 9 minutes.

The rebuild ran the partition's flow again too, since the hold round sits in the extraction
hook that both levels read. Every file that the partition's sign-off run of run 15 hashed came
out the same, byte for byte, but for the GDS, whose records differ only in the dates of the
library and its structures (compared record by record with the dates left out). The signed-off
GDS file was put back in the build, so that the top's run reads the partition GDS that the
partition's run judged, and the top's GDS was merged again with it.

3 Own checks
============

On the rebuilt top (130,257 cells, fillers and taps aside):

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Flat clock skew                 PASS: registers of core_clk within 95.9 ps at SS (811.9 to
                                907.8) and 63.5 ps at FF; port registers on both sides of
                                the partition pins within 93.1 ps at SS and 43.2 ps at FF
Flat timing (both levels)       PASS: func SS +1.0 / +21.2 ps (setup / hold), FF +363.6 /
                                +8.6; shift SS +489.9 / +21.2, FF +717.0 / +8.6
SLVT share                      PASS: 22.6% of 130,257 cells (LVT 18.9%)
Trunk on M6-M7                  PASS: 98.6% of 18,142 um
Channels                        PASS: 7.99 to 8.05 um
Scan shift                      PASS: 172 chains of 275 to 577 flops, 96,988 scan flops,
                                each shifted through and seen at scan_out (47 minutes)
==============================  ==========================================================

The flat SS setup slack fell from +5.2 to +1.0 ps.

4 Top sign-off
==============

The first whole run (16a) was stopped in its DRC check. The partition GDS had been put back
with its old file date, older than the stamp of its merge, so the make that merged the top's
GDS again merged the partition's GDS again too, with new dates. The top's run then found no
partition run on the same GDS: its power check counted the partitions only by their Liberty
views, and the drop read 0.45%, as in the run of the power checks alone in run 15. The signed-off
GDS was copied in again with a new file date, the top's GDS merged again, and every file that
the partition's run hashed compared equal before the second run.

The second whole run (16b) ran from a clean checkout of the commit that drops the flat clock
skew's pending row, with the partition's run of run 15 in place, in 79 minutes on 14 cores::

    SIGNOFF PASS broom_lf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========  ===============  ===============  =====
Mode        Setup SS / FF    Hold SS / FF     TNS
==========  ===============  ===============  =====
func        +1.2 / +264.6    +34.3 / +12.4    0
shift       +327.8 / +626.4  +34.3 / +12.4    0
==========  ===============  ===============  =====

The worst setup path at SS is still the line buffer's arbiter history to ``u_engine3``, 1.2 ps
inside the limit. The drop is 0.968% on each rail (6.77 mV), each partition counting with its
own run's 44.68 mW. The worst data slew is 68.5 ps against 70. DRC finds nothing beyond the
stock markers (882 windows), LVS and the routing trace are clean, gate-level runs pass in 24 of
24 items, coverage is 98.8% of lines and 99.0% of branches, mutants 26 of 30 and 18 of 20
control. Utilization is 61.3% and 130,257 cells are placed; the design draws 239.7 mW. Global
routing is unchanged from run 15 (1,240 tracks over the adjusted capacity on 1,237 edges, none
over the real tracks), since the trim comes after it.

The command's own clock figures for the top's registers are now 94.8 ps of skew at 839 ps of
latency (108.8 ps at 836 ps in run 15), and 23.3 ps of port skew against 45.5 ps.

5 Not run
=========

The partition's own checks and its sign-off run were not run again, since its layout and RTL
are those of run 15. The four-state reset simulation was not run again, since the RTL it reads
did not change.
