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

The routed top of runs 17 and 18 is shown, with the four partitions along the north edge and
the thirteen line-buffer macros in facing pairs along the south edge. VP9 is not supported: its
16-wide filter reads eight rows above in every plane, which needs 5,160 line-buffer words
against the 3,328 of the thirteen macros (Broom-LF Specification, section 1).

## Release 1.0

Release 1.0 is commit 7cfc934. One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone
with an empty build folder (run 18, 2 hours 50 minutes, `runs/18_clean_signoff.rst`) built both levels from RTL to
GDS and hand-off views, ran the sign-off command at each level with the release bars, and ran
every own check. With the release bars only each design's own bench counts toward coverage and
mutants, and nothing may stand open, so these sign-off runs are also the release runs of both
levels. Every step passed, as listed below.

| Step | Verdict | Figure |
|---|---|---|
| `signoff run signoff/lf_engine.toml --release` | SIGNOFF PASS, 29 checks | setup +10.6 ps at SS, hold +8.2 ps at FF |
| `signoff run signoff/broom_lf.toml --release` | SIGNOFF PASS, 30 checks | setup +4.9 ps at SS, hold +13.3 ps at FF |
| `checks/flat_timing.sh broom_lf` | PASS | setup +11.6 ps, hold +8.3 ps; clock spread 88.2 ps |
| `checks/scan_shift.sh lf_engine` | PASS | 36 chains of 563 to 588 flops |
| `checks/scan_shift.sh broom_lf` | PASS | 172 chains of 272 to 588 flops, 96,988 scan flops |
| `checks/reset_x.sh` | PASS | control outputs known in all 900 cycles |
| `checks/slvt_share.py` | PASS at both levels | 13.5% and 22.7% |
| `checks/trunk_share.py` | PASS at both levels | 98.6% on M5-M6, 98.5% on M6-M7 |
| `checks/floorplan_sizes.py` | PASS at both levels | 56.1% utilization, channels 7.99 to 8.05 um |
| `make handoff`, `make handoff-check` | PASS | 27 views, 17 read back |

The layouts of run 18 are byte for byte those of run 17, and every figure repeats. CI passed at
the same commit (16 steps, 994 s on four cores per sign-off run, with an empty HOME), and again
on the same design on the tree of commit 8fb1775 (16 steps, 26 minutes beside other runs) and
at commit 9f27e7b, which adds the case `level_steps` to the second bench (16 steps, 17
minutes).

Run 21 repeated the clean run at commit fc955f9, which adds the survivors' assertions with one
arming module (`runs/21_clean_signoff_assertions.rst`). Synthesis drops them, so both netlists
are those of release 1.0. Both sign-off runs passed at the release bars with run 18's figures,
and every own check that ran passed. The top's scan shift, the run's last step, was stopped
while its simulation was being built, so its result is run 18's on the same netlist. CI passed at fc955f9 (17
steps, 26 minutes, empty HOME). The later commits change documents and the top-survivor watch
only.
From commit 855a064, whose files 8fb1775 restores, the partition's flow again gave setup +4.87
ps at SS and the top's global route -7.82 ps, the figures of run 17.

What is closed: both levels are signed off at the release bars, the planned sizes and the die
areas meet the limits set at RTL freeze, and the hand-off views, their read-back, the trunk
report and the integration notes (`doc/integration.rst`) are in place.

What is open:

- A partition defect found by the partition bench: a late, paced west strip and a returned
  strip reaching one buffer together overflow the return's arrival queue. It is listed as a
  known miss (`tests/known_misses.rst`). No top-level run has shown it, and a probe of every
  top-level run found the queue at 2 entries of 3 at most. Run 19 laid out a fix (the west
  strip steers round the returned strip's bank) with the removal of `pixel_out_last` and
  assertions on the surviving mutants as one revision. Both levels met timing, and the
  partition's sign-off failed only its record of the power figure, but the top's mutant check
  caught 25 of 30 where 26 are needed, on the new steering path that no top-level input
  reaches, and the flat clock skew came to 135.5 ps at SS against 100. The revision was taken
  out again and is kept in the history (`runs/19_partition_revision.rst`). A second round on the
  branch `partition-revision` (run 20) built the partition's tree by skew alone, guided its strip
  input registers to their pins and stopped a macro tap below the clock port. The partition's
  registers then spread 69 ps at SS and its sign-off slack and electrical checks passed, but the
  top's mutant check can't pass with the revision: its new logic and the four survivors of
  release 1.0 are all out of reach of the top's pins, which leaves 25 of 30 against 26
  (`runs/20_revision_second_round.rst`).
- The partitions' `pixel_out_last` output is left open by the top. Three trials of removing
  or using it moved the synthesized netlist and were not kept (Broom-LF Design Review,
  section 4).
- Two partition mutants survive the draw with written arguments, and an assertion in the RTL
  fails on each of them and on a third that the draw no longer takes (`tests/survivors.rst`).
  The top's four survivors and its control survivor 92 are proved or argued out of reach of the
  top's pins (`tests/top_survivors.rst`); its control survivors 94 and 97 are not argued. The
  top's reset sweep and the partition bench count outside a release only
  (`runs/18_clean_signoff.rst`, section 6).
- The thinnest margins are the top's setup at SS (+4.9 ps), the top's drop (0.96% of its 1%
  share) and the partition's hold at FF (+8.2 ps).
- Both levels are far above the requirements' cell estimates. The planned sizes were corrected
  from the first synthesis (Broom-LF Specification, section 11).

## Targets and results

The table holds every target of the specification against the last measured figure and the run
that measured it. Runs are described in `runs/`. Sign-off figures come from the whole runs of
run 18 at both levels, on the layouts that those runs signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles, worst-case superblock | at most 3,400 | 3,277 | bench, workload run |
| Cycles between output units, sustained | at most 850 | 787 (5.7 Gpixel/s of luma) | bench, workload run |
| Partition setup, SS / FF, func | no negative slack | +10.6 / +186.6 ps (shift +3,647 / +3,823 ps) | sign-off, run 18 |
| Partition hold, SS / FF | no negative slack | +22.6 / +8.2 ps in func and shift | sign-off, run 18 |
| Top setup, SS / FF, func | no negative slack | +4.9 / +260.4 ps (shift +317.5 / +593.8 ps), TNS 0 | sign-off, run 18 |
| Top hold, SS / FF | no negative slack | +32.4 / +13.3 ps in func and shift | sign-off, run 18 |
| Flat timing across both levels, register paths | no negative slack | func SS +11.6 / +22.8 ps (setup / hold), FF +322.0 / +8.3; shift SS +480.8 / +22.8, FF +712.9 / +8.3 | checks/flat_timing.sh, run 18 |
| Transition, data and clock | 70 ps, 40 ps | both levels pass (top data 67.9 ps, clock 23.1 ps at TT) | sign-off, run 18 |
| Clock skew at the registers | at most 100 ps | registers of one clock across both levels within 88.2 ps at SS and 51.6 ps at FF, port registers at the partition pins 88.1 and 43.2 ps (flat, SRAM clock pins led on purpose and left out); sign-off reads 54.5 ps for the partition and 85.1 ps for the top's own registers | checks/flat_timing.sh and sign-off, run 18 |
| Partition utilization | 56% | 56.0% routed | sign-off, run 18 |
| Die area | at most 51,700 and 432,000 um2 | 51,560 and 431,260 um2 | sign-off goals, run 18 |
| Top channels | at most 10 um | 7.99 to 8.05 um | checks/floorplan_sizes.py, run 18 |
| Trunk wire on trunk layers | at least 95% | partition 98.6% (M5-M6), top 98.5% (M6-M7) | checks/trunk_share.py, run 18 |
| SLVT share | at most 25% of cells | partition 13.5%, top 22.7% | checks/slvt_share.py, run 18 |
| Static IR drop per level | 1.0% | partition 0.53% (VDD), 0.50% (VSS); top 0.96% on each rail | sign-off, run 18 |
| Scan chains | at most about 600 flops | partition 36 of 563-588, top 172 of 272-588, each shifted through in simulation | checks/scan_shift.sh, run 18 |
| Line-buffer read to engine port | at most 5 cycles | 4 cycles | line-buffer unit bench |
| Strip hop | at most 4 cycles | 1 between neighbours, 4 on the closing link | top RTL |
| Coverage, lines and branches | 90% | partition 99.8%, 99.5%; top 98.8%, 98.9% (own bench alone) | sign-off, run 18 |
| Mutants, overall and control | 26 of 30, 14 of 20 | partition 28 and 17; top 26 and 17 (the draw moved with the assertions) | sign-off, run 21 |
| Synthesized cells, partition / top | estimate 26,000 / 17,000; planned 60,000 / 26,000 (size check at 1.5 times) | 59,214 / 25,735 | sign-off, run 18 |
| Placed cells, partition / top | estimate 26,000 / 17,000, about 121,000 for the block; no planned size | 117,264 / 119,641, 4 x 117,264 + 119,641 = 588,697 for the block; synthesized logic 57,642 / 25,183, logic rebuilt by repair 2,161 / 862, repair buffers and inverters 46,234 / 85,148, hold cells 7,343 / 6,068, clock tree 3,884 / 2,380 | sign-off and final DEF, runs 17 and 18 (Broom-LF Specification, section 11) |
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (29 checks); top PASS (30 checks), both at the release bars | run 18 |

## Use

The project needs the installed `signoff` command (the project's sign-off), the EDA tools listed
with their versions in `tools/README.rst`, Python 3 and Verilator. Everything that names a tool
lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, cases, unit benches, functional sign-off groups of both levels with coverage and mutants, the partition's flow through placement with its checks and equivalence proof, and early sign-off runs |
| `make handoff` | both levels from RTL to GDS and every hand-off view (GDS, netlists with and without supply pins, SPEF, SDC of each mode, LEF and Liberty at SS, TT and FF of both levels, the partition's clock-arrival files, scan chain lists, trunk reports) gathered in `build/handoff` with a manifest; 22 minutes from a clean checkout within run 18's `make signoff` |
| `make handoff-check` | reads every view of `build/handoff` once in a fresh session |
| `make trunk-report` | the clock trunk report of each level from its final database |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` at each level and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `bash tests/known_misses.sh` | shows that each known miss still fails as listed (part of `make ci`) |
| `bash tests/survivor_assertions.sh` | shows that each surviving partition mutant stops on its assertion (part of `make ci`) |
| `bash tests/top_survivors.sh` | proves that no input at the top's pins reaches three of the top's four surviving mutants, and watches the edge-word pool of the fourth and the return queues of control survivor 92 in every top-level run (`tests/top_survivors.rst`) |
| `make cases` | regenerates the bench cases from the reference model |

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the reference model (`model/`), test
cases and unit benches (`tests/`), constraints and layout scripts (`flow/`), the project's own
checks (`checks/`), sign-off configuration and open items (`signoff/`), documents (`doc/`:
specification, interface, design review, integration notes) and run records (`runs/`).
