# Broom-LF

Broom-LF is the AV1 in-loop deblocking filter of one decoder core of a transcoding ASIC. It takes
reconstructed 10-bit 4:2:0 superblocks of 64 x 64 luma pixels on a 160-bit port and the mode info of
their 4x4 blocks on a 64-bit port from the entropy decoder's clock, filters every edge that AV1
filters (4, 8 or 14 taps on luma, 4 or 6 on chroma), and returns the pixels in input order. It is
closed on ASAP7 at 1.1 GHz under a long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% late aging
derate). The block has two levels: the top `broom_lf` (mode-info path, edge-mask generator, level
unit, dispatcher, collector and a 13-macro line buffer) and the partition `lf_engine` (one filter
engine with two superblock buffers in eight SRAM macros), hardened once and placed four times.

![Routed top broom_lf with its four partitions](runs/broom_lf_routed.png)

The routed top of run 14 is shown, with the four partitions along the north edge and the
thirteen line-buffer macros in facing pairs along the south edge. VP9 is not supported: its
16-wide filter reads eight rows above in every plane, which needs 5,160 line-buffer words against
the 3,328 of the thirteen macros (Broom-LF Specification, section 1).

## Targets and results

The table holds every target of the specification against the last measured figure and the run
that measured it. Runs are described in `runs/`. Sign-off figures come from the whole runs of
run 14 (both levels); the layouts are the ones that run 14 signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles, worst-case superblock | at most 3,400 | 3,277 | bench, workload run |
| Cycles between output units, sustained | at most 850 | 787 (5.7 Gpixel/s of luma) | bench, workload run |
| Partition setup, SS / FF, func | no negative slack | +11.4 / +184.1 ps (shift +3,647.8 / +3,820.5 ps) | sign-off, run 14 |
| Partition hold, SS / FF | no negative slack | +21.1 / +8.5 ps in func and shift | sign-off, run 14 |
| Top setup, SS / FF, func | no negative slack | +5.0 / +277.5 ps (shift +326.2 / +623.5 ps), TNS 0 | sign-off, run 14 |
| Top hold, SS / FF | no negative slack | +34.4 / +12.0 ps in func and shift | sign-off, run 14 |
| Flat timing across both levels, register paths | no negative slack | func SS +14.9 / +21.2 ps (setup / hold), FF +358.5 / +8.6; shift SS +380.9 / +21.2, FF +669.4 / +8.6 | checks/flat_timing.sh, run 14 |
| Transition, data and clock | 70 ps, 40 ps | both levels pass | sign-off, run 14 |
| Clock skew at the registers | at most 100 ps | partition alone 53.9 ps (sign-off); flat across both levels 180.6 ps at SS, port registers 90.6 ps | run 14, checks/flat_timing.sh |
| Partition utilization | 56% | 57.3% routed | sign-off, run 14 |
| Top channels | at most 10 um | 7.99 to 8.05 um | checks/floorplan_sizes.py, run 14 |
| Trunk wire on trunk layers | at least 95% | partition 98.9% (M5-M6), top 98.4% (M6-M7) | checks/trunk_share.py, run 14 |
| SLVT share | at most 25% of cells | partition 16.0%, top 22.9% | checks/slvt_share.py, run 14 |
| Static IR drop per level | 1.0% | partition 0.40%; top 1.45% on each rail | sign-off, run 14 |
| Scan chains | at most about 600 flops | partition 36 of 576-577, top 172 of 275-577, each shifted through in simulation | checks/scan_shift.sh, run 14 |
| Line-buffer read to engine port | at most 5 cycles | 4 cycles | line-buffer unit bench |
| Strip hop | at most 4 cycles | 1 between neighbours, 4 on the closing link | top RTL |
| Coverage, lines and branches | 90% | partition 99.8%, 99.5%; top 98.8%, 98.9% | sign-off, run 14 |
| Mutants, overall and control | 26 of 30, 14 of 20 | partition 28 and 16; top 26 and 18 | sign-off, run 14 |
| Cells (estimates) | 26,000 and 17,000 | 59,214 and about 25,500 synthesized | sign-off, run 14; top synthesis |
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (28 checks); top FAIL on gate-level runs, IR open, DRC unfinished (routing passes) | run 14 |

## Status

The design is **not signed off**. In run 14 the partition `lf_engine` passes its whole sign-off
run (SIGNOFF PASS, 28 checks), and the top meets setup, hold and every slew, capacitance and
fanout limit at sign-off in both modes. The top's whole run fails on one check: from the third
random start, its final-netlist gate-level runs stopped on a partition assertion after a short
reset pulse that the random state passed down the reset pipeline. The partition's assertions
now wait for eight cycles of reset (a change after run 14, listed in the design review), and
all 48 final-netlist runs of that sign-off's harness pass with it, but both levels' whole runs
are due again on this RTL. The top's static drop is 1.45% on each rail against its 1% share,
the flat clock skew is 181 ps against 100, and the top's DRC, which checks 882 windows, had not
finished when run 14 was recorded. Both levels are well above the plan's cell estimates. The
open items, each with its figure and cause, stand in `signoff/pending`.

The RTL is frozen (Broom-LF Design Review, section 4): a later change needs a reason from a
report, a review finding or a failing test.

## Use

The project needs the installed `signoff` command (the project's sign-off), the EDA tools listed
with their versions in `tools/README.rst`, Python 3 and Verilator. Everything that names a tool
lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, cases, unit benches, functional sign-off groups of both levels with coverage and mutants, the partition's flow through placement with its checks and equivalence proof, and early sign-off runs |
| `make handoff` | both levels from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC under `build/` |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` at each level and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the reference model (`model/`), test
cases and unit benches (`tests/`), constraints and layout scripts (`flow/`), the project's own
checks (`checks/`), sign-off configuration and open items (`signoff/`), documents (`doc/`:
specification, interface, design review) and run records (`runs/`).
