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

The routed top of run 25 is shown, with the four partitions along the north edge and the
thirteen line-buffer macros in facing pairs along the south edge. VP9 is not supported: its
16-wide filter reads eight rows above in every plane, which needs 5,160 line-buffer words
against the 3,328 of the thirteen macros (Broom-LF Specification, section 1).

## Status

The current RTL carries these changes over release 1.0: the partition's west strip steers round
the returned strip's bank, chroma stays unfiltered when both luma frame levels are 0, and after
a reset of one domain alone the packet decoder discards the mode-info stream ahead of the first
packet and passes a frame unfiltered when the stream is empty and no packet is owed (Broom-LF
Interface, section 6). Run 25 relaid both levels so that every clock pin stays under the 40 ps
that the SDCs set on clock paths, at SS, TT and FF in both modes: run 24's layouts had 11 clock
pins of each level over it at SS (up to 48.5 ps in the partition, 43.4 ps at the top), which the
sign-off command's electrical check does not judge, so the project's own clock slew check
(`checks/clock_slew.sh`) now stands in for it after each level's sign-off run. Run 25 then ran
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit b36fd92
(`runs/25_clock_slew_signoff.rst`). The partition is signed off again; its setup margin at SS fell to +0.6 ps. The top is not: every check of its release run passed except the mutant check, which catches 25 of 30 mutants where 26 are needed (`signoff/pending`). Proofs show four of its five survivors out of reach of the top's pins, and the fifth rests on a timing argument (`tests/top_survivors.rst`). The steps of that run are listed below.

| Step | Verdict | Figure |
|---|---|---|
| `signoff run signoff/lf_engine.toml --release` | SIGNOFF PASS, 28 checks (`lock` N/A in the clean clone) | setup +0.6 ps at SS, hold +8.5 ps at FF |
| `signoff run signoff/broom_lf.toml --release` | SIGNOFF FAIL, 28 passed, mutants failed (open item) | setup +5.9 ps at SS, hold +12.1 ps at FF |
| `checks/clock_slew.sh` | PASS at both levels | no clock pin over 40 ps in func and shift at SS, TT, FF; slowest 39.2 ps (partition) and 38.4 ps (top) at SS |
| `checks/flat_timing.sh broom_lf` | PASS | setup +8.5 ps, hold +8.6 ps; clock spread 91.0 ps |
| `checks/scan_shift.sh lf_engine` | PASS | 36 chains of 565 to 587 flops |
| `checks/scan_shift.sh broom_lf` | PASS | 172 chains of 270 to 587 flops, 96,992 scan flops |
| `checks/reset_x.sh` | PASS | control outputs known in all 900 cycles |
| `checks/slvt_share.py` | PASS at both levels | 14.6% and 23.0% |
| `checks/trunk_share.py` | PASS at both levels | 99.3% on M5-M6, 98.5% on M6-M7 |
| `checks/floorplan_sizes.py` | PASS at both levels | 55.4% utilization, channels 7.99 to 8.05 um |
| `make handoff` | PASS | 17 views read back; top trunk report `core_clk` 96.2%, `entropy_clk` 96.1% on M6-M7 by routed shapes |
| `bash tests/top_survivors.sh` | PASS (run by hand at 831d81c) | proofs of mutants 1, 7, 9 and 18 with their controls; no steered west write in 28 top runs |
| `bash tests/survivor_assertions.sh` | PASS (run by hand at 6a99d69) | proof of the partition's control mutant 109 and its control; four mutants stopped by their assertions |

Release 1.0 is commit 7cfc934, before these changes. One `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone (run 18, `runs/18_clean_signoff.rst`) signed it off
at both levels with every own check passing, and run 21 repeated that at commit fc955f9.

What is closed: the partition is signed off at the release bars, the planned sizes and the die
areas meet the limits set at RTL freeze, both clocks' trunks keep 95% on the trunk layers by
routed shapes, `make handoff` gathers and reads back every view, and the integration notes
(`doc/integration.rst`) are in place.

What is open:

- The top's mutant check catches 25 of 30 where 26 are needed, so the top is not signed off.
  No input at the top's pins reaches any of the five survivors by the evidence of
  `tests/top_survivors.rst`: mutants 1, 7 and 9 are proved on the RTL, mutant 18 (bit 42 of the
  west arrivals' second entry in `u_engine2`) rests on three proofs of the engines' strip logic
  with `test_mode` low, joined by an argued link between the engines, and mutant 8 on a timing
  argument that a monitor in every top-level run bears out. No test at the top's pins is known
  that could catch them, and the draw and the design stay as they are. The top's control
  survivors 94 and 97 are not argued. Mutant 97, the write pointer of `u_engine1`'s west
  arrivals, shows only after two beats have gone into that queue's slots, which happens only
  while it holds two entries, and no run of the design's bench brings that about. A study of
  1,200 random-size runs saw two entries queued in 11 cycles, 2 of them outside `u_engine2`,
  so a case that catches it may exist, but none was built, and the design's bench is at its
  limit of 12 runs.
- The top closes setup with little margin and only at the layout tool's high effort
  (`flow/broom_lf/settings.tcl`): sign-off reads +5.9 ps at SS, and changes before the ECO
  move it by tens of picoseconds (run 25's second form of the clock slew change -72.1 ps after
  the routed repair).
- The sign-off command checks the 40 ps clock limit only at the registers' clock pins at TT
  (its clocks check) and slew elsewhere only against the 70 ps data limit (its electrical
  check), so buffers' and gates' clock pins at SS went unjudged up to run 24, when 11 of each
  level were over. `checks/clock_slew.sh` stands in after each level's run and passes both
  levels of run 25 (slowest 39.2 ps in the partition, 38.4 ps at the top, at SS); the known
  items `broom_lf:electrical:slew/func/SS`, `broom_lf:electrical:slew/shift/SS` and
  `lf_engine:electrical:slew/{func,shift}/{SS,TT,FF}` read 0 pins over by that check.
- The ECO's merge of the entropy tree's gate-only leaf buffers merged none in run 25 (three
  refused on slew); the entropy trunk reads 96.1% on the trunk layers and its register skew
  20.9 ps at SS (`runs/25_clock_slew_signoff.rst`).
- The partition's own bench leaves four survivors of its draw: 32 (`reset` stuck at 1 in the
  logic of `pixel_last`) and control mutants 105, 108 and 109 in the west ready register and
  the west arrivals. The pin bench catches the first three, and a proof shows 109 out of reach
  of the partition's pins, with its reset-cycle case argued (`tests/survivors.rst`). The
  partition meets both bars without them.
- The partitions' `pixel_out_last` output is left open by the top. Three trials of removing
  or using it moved the synthesized netlist and were not kept (Broom-LF Design Review,
  section 4).
- The top's reset sweep, the runs of a reset of one domain alone and the partition's pin bench
  count outside a release only, since the design's bench holds its limit of 12 runs.
- The thinnest margins are the partition's setup at SS (+0.6 ps, a port path from the east
  strip), the top's setup at SS (+5.9 ps), the partition's hold at FF (+8.5 ps), the slowest
  clock pins (39.2 and 38.4 ps against 40) and the top's drop (0.92% of its 1% share).
- Both levels are far above the requirements' cell estimates. The planned sizes were corrected
  from the first synthesis (Broom-LF Specification, section 11).

## Targets and results

The table holds every target of the specification against the last measured figure and the run
that measured it. Runs are described in `runs/`. Sign-off figures come from the release-bar runs
of run 25 at both levels (`make signoff` from a clean clone).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Engine cycles, worst-case superblock | at most 3,400 | 3,277 | bench, workload run |
| Cycles between output units, sustained | at most 850 | 787 (5.7 Gpixel/s of luma) | bench, workload run |
| Partition setup, SS / FF, func | no negative slack | +0.6 / +179.4 ps (shift +3,637 / +3,816 ps) | sign-off, run 25 |
| Partition hold, SS / FF | no negative slack | +23.1 / +8.5 ps in func and shift | sign-off, run 25 |
| Top setup, SS / FF, func | no negative slack | +5.9 / +263.2 ps (shift +338.6 / +592.4 ps), TNS 0 | sign-off, run 25 |
| Top hold, SS / FF | no negative slack | +34.4 / +12.1 ps in func and shift | sign-off, run 25 |
| Flat timing across both levels, register paths | no negative slack | func SS +8.5 / +23.6 ps (setup / hold), FF +385.8 / +8.6; shift SS +353.0 / +23.6, FF +633.5 / +8.6 | checks/flat_timing.sh, run 25 |
| Transition, data and clock | 70 ps, 40 ps | data: partition 60.5 ps, top 65.2 ps on `scan_out[48]`, at SS (sign-off); clock: no pin over 40 ps at SS, TT or FF in either mode, slowest 39.2 ps (partition) and 38.4 ps (top) at SS | sign-off and checks/clock_slew.sh, run 25 |
| Clock skew at the registers | at most 100 ps | registers of one clock across both levels within 91.0 ps at SS and 47.0 ps at FF, port registers at the partition pins 83.8 and 43.1 ps (flat, SRAM clock pins led on purpose and left out); sign-off reads 55.2 ps for the partition and 81.9 ps for the top's own registers | checks/flat_timing.sh and sign-off, run 25 |
| Partition utilization | 56% | 55.3% routed | sign-off, run 25 |
| Die area | at most 51,700 and 432,000 um2 | 51,560 and 431,256 um2 | sign-off goals, run 25 |
| Top channels | at most 10 um | 7.99 to 8.05 um | checks/floorplan_sizes.py, run 25 |
| Trunk wire on trunk layers | at least 95% | DEF centrelines: partition 99.3% (M5-M6), top 98.5% (M6-M7). Routed shapes with via landings (trunk report): partition 97.1%; top `core_clk` 96.2% and `entropy_clk` 96.1% | checks/trunk_share.py and the trunk report, run 25 |
| SLVT share | at most 25% of cells | partition 14.6%, top 23.0% | checks/slvt_share.py, run 25 |
| Static IR drop per level | 1.0% | partition 0.50% (VSS), 0.48% (VDD); top 0.92% | sign-off, run 25 |
| Scan chains | at most about 600 flops | partition 36 of 565-587, top 172 of 270-587, each shifted through in simulation | checks/scan_shift.sh, run 25 |
| Line-buffer read to engine port | at most 5 cycles | 4 cycles | line-buffer unit bench |
| Strip hop | at most 4 cycles | 1 between neighbours, 4 on the closing link | top RTL |
| Coverage, lines and branches | 90% | partition 99.8%, 99.2%; top 98.7%, 98.6% (own bench alone) | sign-off, run 25 |
| Mutants, overall and control | 26 of 30, 14 of 20 | partition 28 and 16; top 25 and 17, which misses the first bar (`signoff/pending`) | sign-off, run 25 |
| Synthesized cells, partition / top | estimate 26,000 / 17,000; planned 60,000 / 26,000 (size check at 1.5 times) | 59,852 / 25,721 | sign-off, run 25 |
| Placed cells, partition / top | estimate 26,000 / 17,000, about 121,000 for the block; no planned size | 113,797 / 116,921, 4 x 113,797 + 116,921 = 572,109 for the block | sign-off, run 25 (Broom-LF Specification, section 11) |
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (28 checks); top FAIL on its mutant check alone (28 checks passed), both at the release bars | run 25 |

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
| `bash tests/survivor_assertions.sh` | proves that no input at the partition's pins reaches control mutant 109, and shows that each surviving partition mutant stops on its assertion (part of `make ci`) |
| `bash tests/top_survivors.sh` | proves that no input at the top's pins reaches four of the top's surviving mutants (18 with `test_mode` low and an argued link between the engines); watches the edge-word pool of mutant 8, the return queues of control survivor 92 and the west steering of mutant 18 in every top-level run; and shows that the second-entry check stops mutant 18 in the partition bench (`tests/top_survivors.rst`) |
| `python3 tests/survivors/steer_search.py` | runs the top bench that `tests/top_survivors.sh` built on 3,000 random three-frame cases and sums its west steering figures |
| `make cases` | regenerates the bench cases from the reference model |

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the reference model (`model/`), test
cases and unit benches (`tests/`), constraints and layout scripts (`flow/`), the project's own
checks (`checks/`), sign-off configuration and open items (`signoff/`), documents (`doc/`:
specification, interface, design review, integration notes) and run records (`runs/`).
