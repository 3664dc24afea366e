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

The routed top of run 17 is shown, with the four partitions along the north edge and the
thirteen line-buffer macros in facing pairs along the south edge. VP9 is not supported: its
16-wide filter reads eight rows above in every plane, which needs 5,160 line-buffer words against
the 3,328 of the thirteen macros (Broom-LF Specification, section 1).

## Targets and results

The table holds every target of the specification against the last measured figure and the run
that measured it. Runs are described in `runs/`. Sign-off figures come from the whole runs of
run 17 at both levels; the layouts are the ones that those runs signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles, worst-case superblock | at most 3,400 | 3,277 | bench, workload run |
| Cycles between output units, sustained | at most 850 | 787 (5.7 Gpixel/s of luma) | bench, workload run |
| Partition setup, SS / FF, func | no negative slack | +10.6 / +186.6 ps (shift +3,647 / +3,823 ps) | sign-off, run 17 |
| Partition hold, SS / FF | no negative slack | +22.6 / +8.2 ps in func and shift | sign-off, run 17 |
| Top setup, SS / FF, func | no negative slack | +4.9 / +260.4 ps (shift +317.5 / +593.8 ps), TNS 0 | sign-off, run 17 |
| Top hold, SS / FF | no negative slack | +32.4 / +13.3 ps in func and shift | sign-off, run 17 |
| Flat timing across both levels, register paths | no negative slack | func SS +11.6 / +22.8 ps (setup / hold), FF +322.0 / +8.3; shift SS +480.8 / +22.8, FF +712.9 / +8.3 | checks/flat_timing.sh, run 17 |
| Transition, data and clock | 70 ps, 40 ps | both levels pass (top data 67.9 ps, clock 23.1 ps at TT) | sign-off, run 17 |
| Clock skew at the registers | at most 100 ps | registers of one clock across both levels within 88.2 ps at SS and 51.6 ps at FF, port registers at the partition pins 88.1 and 43.2 ps (flat, SRAM clock pins led on purpose and left out); sign-off reads 54.5 ps for the partition and 85.1 ps for the top's own registers | checks/flat_timing.sh and sign-off, run 17 |
| Partition utilization | 56% | 56.0% routed | sign-off, run 17 |
| Top channels | at most 10 um | 7.99 to 8.05 um | checks/floorplan_sizes.py, run 17 |
| Trunk wire on trunk layers | at least 95% | partition 98.6% (M5-M6), top 98.5% (M6-M7) | checks/trunk_share.py, run 17 |
| SLVT share | at most 25% of cells | partition 13.5%, top 22.7% | checks/slvt_share.py, run 17 |
| Static IR drop per level | 1.0% | partition 0.53% (VDD), 0.50% (VSS); top 0.96% on each rail | sign-off, run 17 |
| Scan chains | at most about 600 flops | partition 36 of 563-588, top 172 of 272-588, each shifted through in simulation | checks/scan_shift.sh, run 17 |
| Line-buffer read to engine port | at most 5 cycles | 4 cycles | line-buffer unit bench |
| Strip hop | at most 4 cycles | 1 between neighbours, 4 on the closing link | top RTL |
| Coverage, lines and branches | 90% | partition 99.8%, 99.5%; top 98.8%, 99.0% | sign-off, run 17 |
| Mutants, overall and control | 26 of 30, 14 of 20 | partition 28 and 16; top 26 and 18 | sign-off, run 17 |
| Synthesized cells, partition / top | estimate 26,000 / 17,000; planned 60,000 / 26,000 (size check at 1.5 times) | 59,214 / 25,735 | sign-off, run 17 |
| Placed cells, partition / top | estimate 26,000 / 17,000, about 121,000 for the block; no planned size | 117,264 / 119,641, 4 x 117,264 + 119,641 = 588,697 for the block; synthesized logic 57,642 / 25,183, logic rebuilt by repair 2,161 / 862, repair buffers and inverters 46,234 / 85,148, hold cells 7,343 / 6,068, clock tree 3,884 / 2,380 | sign-off and final DEF, run 17 (Broom-LF Specification, section 11) |
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (28 checks); top PASS (29 checks) | run 17 |

## Status

Both levels pass their whole sign-off runs of run 17: the partition `lf_engine` with SIGNOFF
PASS on 28 checks and the top `broom_lf` with SIGNOFF PASS on 29, including DRC, LVS, static IR
drop and the gate-level runs. The project's own checks pass on the signed-off layouts, the flat
clock spread across both levels among them (88.2 ps at SS against 100). Run 17 stitched the
scan chains again by clock leaf after the tree and left the partition's buffering to the repair
after placement, which took 11,077 cells out of each partition and 10,616 out of the top. The
top's drop (0.96% against its 1% share) and setup slack at SS (+4.9 ps) are the thinnest
margins. Both levels stay far above the plan's cell estimates after three attempts; those
items, each with its figure and cause, stand in `signoff/pending`.

The RTL is frozen (Broom-LF Design Review, section 4): a later change needs a reason from a
report, a review finding or a failing test.

## Use

The project needs the installed `signoff` command (the project's sign-off), the EDA tools listed
with their versions in `tools/README.rst`, Python 3 and Verilator. Everything that names a tool
lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, cases, unit benches, functional sign-off groups of both levels with coverage and mutants, the partition's flow through placement with its checks and equivalence proof, and early sign-off runs |
| `make handoff` | both levels from RTL to GDS, LEF, Liberty (SS, TT, FF) with the partition's mean register clock arrival at each corner, netlist, SPEF and SDC under `build/` |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` at each level and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the reference model (`model/`), test
cases and unit benches (`tests/`), constraints and layout scripts (`flow/`), the project's own
checks (`checks/`), sign-off configuration and open items (`signoff/`), documents (`doc/`:
specification, interface, design review) and run records (`runs/`).
