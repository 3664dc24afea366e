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

The routed top of run 10 is shown, with the four partitions along the north edge and the thirteen
line-buffer macros in facing pairs along the south edge. VP9 is not supported: its 16-wide filter reads eight rows
above in every plane, which needs 5,160 line-buffer words against the 3,328 of the thirteen macros
(Broom-LF Specification, section 1).

## Targets and results

The table holds every target of the specification against the last measured figure and the run
that measured it. Runs are described in `runs/`; figures come from the commit that adds this table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles, worst-case superblock | at most 3,400 | 3,267 | bench, workload run |
| Cycles between output units, sustained | at most 850 | 787 (5.7 Gpixel/s of luma) | bench, workload run |
| Partition setup and hold at SS and FF, func and shift | no negative slack | slack passes 36 of 36 items | partition sign-off, run 11 |
| Top setup at SS | no negative slack | -58 ps, TNS -1.96 ns (flow timing, not signed off) | run 10 |
| Top hold at SS and fresh at FF | no negative slack | +26.5 ps SS, +9.9 ps FF (flow timing) | run 10 |
| Transition, data and clock | 70 ps, 40 ps | partition: 2 macro clock-gate pins at 83 ps; top: 22 pins, worst clock 57 ps | run 11, run 10 |
| Clock skew at the registers | at most 100 ps | partition 99.2 ps at SS (flat timing); top not measured | checks/flat_timing.sh |
| Partition utilization | 56% | 57.5% routed (52.5% placed) | run 06 |
| Top channels | at most 10 um | 8 um | run 10 |
| Trunk wire on trunk layers | at least 95% | partition 95.7% (M5-M6), top 94.9% (M6-M7) | runs 06, 10 |
| SLVT share | at most 25% of cells | partition 15.2%, top 20.1% | checks/slvt_share.py, run 10 |
| Static IR drop per level | 1.0% | partition ir passes; top not run | run 11 |
| Scan chains | at most about 600 flops | partition 36 of 576-577, top 28 of 275-529 | flow floorplan checks |
| Line-buffer read to engine port | at most 5 cycles | 4 cycles | line-buffer unit bench |
| Strip hop | at most 4 cycles | 1 between neighbours, 3 on the closing link | top RTL |
| Coverage, lines and branches | 90% | 98.8%, 98.9% | sign-off coverage |
| Mutants, overall and control | 26 of 30, 14 of 20 | top 26 and 19; partition 27 and 17 | sign-off mutants |
| Cells (estimates) | 26,000 and 17,000 | 59,222 and 26,841 synthesized | runs 01, 10 |
| Sign-off verdict | SIGNOFF PASS at both levels | partition fails electrical only (27 checks pass); top not run | run 11 |

## Status

The design is **not signed off**. The partition's whole sign-off run passes 27 checks and fails electrical (two
macro clock-gate pins over the slew limit), run 11. The top is routed to GDS
but misses setup by 58 ps at SS in the flow's timing, and its whole sign-off run has not been
made. Both levels are well above the plan's cell estimates. The open items, each with its figure
and cause, stand in `signoff/pending`.

## Use

The project needs the installed `signoff` command (the project's sign-off), the EDA tools listed
with their versions in `tools/README.rst`, Python 3 and Verilator. Everything that names a tool
lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, cases, unit benches, functional sign-off groups of both levels with mutants, the partition's flow through placement with its checks and equivalence proof, and early sign-off runs |
| `make handoff` | both levels from RTL to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC under `build/` |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` at each level and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the reference model (`model/`), test
cases and unit benches (`tests/`), constraints and layout scripts (`flow/`), the project's own
checks (`checks/`), sign-off configuration and open items (`signoff/`), documents (`doc/`:
specification, interface, design review) and run records (`runs/`).
