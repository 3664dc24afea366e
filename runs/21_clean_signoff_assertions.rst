==============================================================
Run 21: one clean sign-off with the survivors' assertions
==============================================================

1 Changes before the run
========================

Run 21 is one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build
folder, at commit fc955f9. The commits since run 18 add the survivors' assertions with one
arming module (run 20, section 1), the level_steps case of the second bench, and documents.
Synthesis drops the assertions, so both levels' netlists are those of release 1.0, and no
layout setting changed. The commits after fc955f9 change only documents and the top-survivor
watch (``tests/top_survivors.sh``), which no step of the run reads.

2 The run
=========

The clone and its empty build folder were made at 18:33, and the run started at once on 15
cores, beside CI for its first 26 minutes. Both levels were built from synthesis to GDS and
their hand-off views gathered within the first hour. The partition's sign-off took 4,449 s
(run 18: 3,012 s, without CI beside it). The steps are listed below with their times.

==========================  =======  ========  ==============================================
Step                        Verdict  Time (s)  Result
==========================  =======  ========  ==============================================
signoff_lf_engine           PASS     4,449     SIGNOFF PASS, 29 checks, release bars
signoff_broom_lf            PASS     7,285     SIGNOFF PASS, 30 checks, release bars
flat_broom_lf               PASS     80        flat timing and clock skew, both modes, SS, FF
scan_lf_engine              PASS     404       36 chains of 563 to 588 flops
scan_broom_lf               stopped            stopped at 22:06 while its bench was built
reset_x                     PASS     5         control outputs known in all 900 cycles
slvt_lf_engine              PASS     3         13.5% of 117,264 cells
slvt_broom_lf               PASS     4         22.7%
trunk_lf_engine             PASS     40        98.6% of 8,137 um on M5-M6
trunk_broom_lf              PASS     37        98.5% of 17,218 um on M6-M7
sizes_lf_engine             PASS     7         56.1% of the routed core
sizes_broom_lf              PASS     11        channels 7.99 to 8.05 um
handoff                     PASS     113       27 views gathered, 17 read back
==========================  =======  ========  ==============================================

The top's sign-off took 7,285 s (run 18: 4,618 s), most of it in its rule deck. Its scan shift
runs last, for about 40 minutes, and was stopped while its simulation was being built, so run
21 has no scan result of its own at the top. Run 18's (172 chains of 272 to 588 flops, each shifted through)
was made on the same netlist.

The report excerpts of both sign-off runs follow.

::

    SIGNOFF PASS lf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      release: true
      setup/func/SS  0.010604 ns    hold/func/SS  0.022626 ns
      setup/func/FF  0.186644 ns    hold/func/FF  0.008231 ns
      mutants 93.3 % of 30, control 85.0 % of 20 (own bench)
      drop 0.529 %; placed_cells 117264, utilisation 56.0 %
    SIGNOFF PASS broom_lf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      release: true
      setup/func/SS  0.004854 ns    hold/func/SS  0.032395 ns
      setup/func/FF  0.26043 ns     hold/func/FF  0.013312 ns
      mutants 86.7 % of 30, control 85.0 % of 20 (own bench)
      drop 0.963 %; placed_cells 119641, utilisation 61.1 %; record 18 of 18

3 Against run 18
================

The partition's final DEF is byte for byte that of the build from commit 855a064, whose
layouts run 18 rebuilt, and every figure of the partition's report repeats run 18's. The
control draw moved with the named slot enable (run 20, section 4), so the partition's control
figure reads 17 of 20 in place of 16.

The top's figures repeat run 18's exactly: setup +4.854 ps at SS and +260.4 ps at FF, hold
+32.4 ps at SS and +13.3 ps at FF, shift setup +317.5 and +593.8 ps, drop 0.963%, power
238.34 mW, 119,641 placed cells and the die of 431,256 um2, and its record check passed on all
18 figures. Flat timing and the clock spread repeat as well (88.2 ps at SS, 51.6 ps at FF). The
top's control draw moved like the partition's and reads 17 of 20 (run 18: 18), with the new
survivor 92 argued out of reach (Top Survivors, section 6).
