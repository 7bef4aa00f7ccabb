# Wadi-HIST

Wadi-HIST is the tracking-gate, adaptive-dwell histogram engine of a four-channel scanning lidar
receiver, in IHP SG13G2 at 117.5 MHz. Each receive channel is a hardened partition, `hist_channel`,
placed four times. It sorts one 16-bit timestamp a cycle into 24 range gates of 64 bins, accumulates each
gate's histogram in two-port SRAM over 4 to 64 shots, arms the front end only inside the gates, and finds
each closed dwell's peak, neighbours and noise floor. The top level, `wadi_hist`, holds the track table
(1,024 records in single-port SRAM), an alpha-beta range and rate filter that places each gate for its
next dwell, the dwell controller, and a 50 MHz host link that carries configuration in and track reports
out.

![wadi_hist after the kit-update ECO](runs/wadi_hist_kit_eco.png)

The top at 5,460 x 2,184 um after the kit-update ECO of run M (`build/wadi_hist/7_kit.odb`), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO of run M, drawn by `make picture-kit-hist_channel`.
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of run M, and
`runs/hist_channel_run_c.png` is the partition of run C at the old outline.

## Targets and results

Every figure comes from run M: `make signoff THREADS=8` from a clean checkout of commit `1a996d6` with an
empty `build/`, 2026-12-25 05:53 to 09:08, on a machine without swap (record `runs/27_run_m.rst`). It
rebuilt both frozen levels and both kit-update ECOs, ran `signoff run --record` on the four
configurations (`runs/signoff.csv`), built the hand-off and ran the own checks. The release runs ran on
its build from a second checkout of the same commit.

| Target | Specification | Frozen design (run M) | Kit-update ECO (run M) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.398 ns, top +0.003 ns | partition +0.363 ns, top -0.115 ns (miss) | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.634 / +1.934 ns, top +1.448 / +1.896 ns; `shift` top +5.347 / +6.646 / +7.365 ns | partition +1.736 / +2.112 ns, top +1.706 / +2.070 ns; `shift` top +5.177 / +6.549 / +7.307 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.068 / +0.069 / +0.062 ns, top +0.203 / +0.119 / +0.062 ns (`func` and `shift`) | partition +0.041 / +0.042 / +0.032 ns, top +0.159 / +0.090 / +0.061 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.003 / +1.370 / +1.835 ns, hold +0.067 / +0.068 / +0.060 ns (`func`); `shift` setup +5.347 / +6.646 / +7.365 ns, the same hold | setup -0.115 (miss) / +1.672 / +2.048 ns, hold +0.041 / +0.041 / +0.030 ns (`func`); `shift` setup +5.177 / +6.549 / +7.307 ns, the same hold | `make flat-timing`, `make flat-timing-eco` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.37% | 53.63% (given, not judged: the ECO keeps the frozen outline) | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.014, +0.039, +0.046, -0.018 ns; port registers' mean -0.073, -0.019, -0.012, -0.076 ns | registers' mean +0.020, +0.056, +0.094, +0.033 ns; port registers' mean -0.043, -0.007, +0.031, -0.030 ns | `make targets`, `make targets-eco` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.130%, top 0.166%, together 0.296% | partition 0.140%, top 0.166%, together 0.306% | `signoff` ir, `make targets`, `make targets-eco` |
| DRC, LVS | clean | both levels clean | both levels clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.65 mW (its own bench's workload), top 166.1 mW (four partitions included) | partition 35.51 mW, top 170.2 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,143, top 9,560 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,557 of 17,557); top 99.85% (33,063 of 33,113) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,700 and 42,673 standard cells placed and routed | partition 26,517, top 45,046 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.7% / 99.5% by its own bench; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 26 of 30, control 19 of 20 by its own bench; top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Release bars | `signoff run --release` passes | partition PASS (30 checks), top PASS (31, `levels` on the partition's release run) | partition ECO PASS (31); top ECO not run, its ordinary run fails `slack` | `make release` steps on run M's build |
| Scan | every chain flushes | 2 partition chains, 11 top chains | 2 partition chains, 11 top chains, on the ECO netlists | `make scan-shift`, `make scan-shift-eco` |

## Status

Release 1.0, tagged `v1.0` at commit `129e7bc`, is still the last release, with run J's databases (record
`runs/21_run_j.rst`). This commit is not a release. It holds the work towards release 1.1: the
partition's own bench at its pins as its sign-off bench, `make release`, the own checks on the ECO
databases, a flow whose databases rebuild exactly (one global route aside), and two fixes of the top's
capture clocks in the ECOs.

Run M, from `1a996d6`, signs off three of the four configurations, `hist_channel` (29 checks),
`hist_channel_eco` (30) and `wadi_hist` (30), and all three pass their release runs. The top's kit ECO
ended at -0.115 ns of setup, so `wadi_hist_eco` fails `slack` and was not run at the release bars. Its
capture clock lag refused the operand registers for their scan inputs' hold, and `bc2a11f` judges a scan
input by its setup slack instead (review row K12). On run M's frozen top a trial of the kit ECO with that
rule ended at +0.056 ns of setup and +0.060 ns of hold, and its `wadi_hist_eco` sign-off passed 31 checks
and failed `record` alone, since the trial's checkout compared its figures with run J's
`runs/signoff.csv`. The rule also changes the frozen ECO: run N, built from run M's databases with
`bc2a11f`, ended the frozen top at +0.063 ns and its kit ECO on that top at +0.062 ns of setup and +0.060
ns of hold, with no banned instance and no electrical miss, in the flow's own timing. No sign-off has
judged run N's databases, and no whole `make signoff` of `bc2a11f` has run.

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: the scripts and constraints of commit `bc2a11f` (doc/spec.rst, section
Verification). Later commits change documents and records only.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F23, K1 to K12), integration notes;
  reference model and generated cases; RTL of both levels; the top's self-checking bench, and the
  partition's own bench at its pins, which is its sign-off bench (runs/25_partition_bench.rst).
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Partition: in run M, SIGNOFF PASS on `hist_channel` and `hist_channel_eco`, and SIGNOFF PASS at the
  release bars, 30 and 31 checks; mutants 26 of 30 and control 19 of 20 by the partition's own bench.
- Frozen top: SIGNOFF PASS on `wadi_hist` in run M (30 checks) and at the release bars (31 checks,
  `levels` reading the partition's release run).
- Repeatability: run M and a second build of the same commit from a bare shell at a lower priority wrote
  the same 117 of 118 databases, netlists and SPEF files at both levels and both kit ECOs
  (`runs/27_stage_digests.tsv`).
- Own checks of run M: four-state, scan shift (13 chains), flat timing (6 sessions), `make targets`
  (12 of 12), floorplan check, kit update, kit groups and ECO targets (no banned instance; outline,
  macros, pins and partition view unchanged; 100.00% and 99.85% of unbanned cells unchanged) pass, each
  with its bad-input run failing as it should. On the ECO databases, scan shift (13 chains) and
  `make targets-eco` (11 of 11; utilization given, not judged) pass, and `make flat-timing-eco` fails
  in `func` at the slow corner alone, on the top ECO's miss below.
- Release steps: `make release` runs the partition configurations at the release bars first, each into
  the folder that its top's `levels` reads, then the tops. Its steps ran one by one on run M's build for
  three configurations (record 27); the whole target has not run.

Open:
- Release 1.1: not made. It needs the top's kit ECO closed (below), then one clean `make signoff` of
  the release commit, `make release` on that build with all four configurations passing, and the tag.
- Top kit ECO setup: run M's `wadi_hist_eco` fails `slack` at -0.115 ns at the slow corner, on paths
  from the filter's `gain` registers into its `wide_operand_*` registers. Their capture clock comes
  about 0.6 ns before the launch clock, and the ECO's capture clock lag refused them because their scan
  inputs had 0.18 to 0.20 ns of hold slack. `bc2a11f` changes that rule. It closed a trial of the kit
  ECO on run M's frozen top, and on the frozen top that `bc2a11f` itself builds (run N) the kit ECO
  ended at +0.062 ns (record 27). Neither is signed off.
- Top setup margin: run M's frozen top keeps +0.003 ns at the slow corner, below +0.05 ns, on the path
  from `u_update_pipeline.u_filter.gain[0]` to `u_filter.wide_operand_high[20]` (37 levels of logic).
  The launch clock reaches the `gain` registers at 4.182 ns through 20 `delaybuf_*_clk` buffers and
  the `u_gain_gate` clock gate, and the capture clock reaches `wide_operand_high[20]` at 3.599 ns
  through the `u_wide_gate` clock gate and a lag buffer of the frozen ECO. The tree stage leaves the wide
  operand gate's output 0.86 ns ahead of the gain gate's. Balancing the top's gated clock branches in
  the tree stage is the fix at the cause, and is not done. With `bc2a11f` the frozen ECO lags one more
  clock net and ends at +0.063 ns in its own timing (run N, an incremental build from run M's
  databases, record 27); no sign-off has judged that database.
- Repeatability: the partition's global route (`6_1_groute.odb`) differs between builds in the ids of
  the access points of 82 antenna diode pins that `repair_antennas` inserts; the detailed route makes
  them again, and every later database is the same (record 27).
- Memory: run M's `make signoff`, at the default `SIGNOFF_JOBS` (6) on this 15-core, 47 GB
  machine without swap, reached 27.0 GB in its own processes at 08:19 (samples every 30 s,
  `runs/27_memory.tsv`), when both tops' sign-offs and the top's kit ECO ran side by side; the machine
  then had 32.5 GB in use with the release runs and a trial beside it. The release run of 1.1 has not
  been sampled, since it has not been made.
## Build and test

The test command is `make ci`. It needs the `signoff` command, Yosys with read_slang, OpenROAD, Verilator,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform data in `$FLOW_HOME`. CI runs it
through `.ci/run` on a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutants of both levels, the partition placed, both levels' early sign-off, the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model (`model/make_cases.py`) |
| `make place` | synthesis, floorplan, power grid and placement of both levels into `build/` |
| `make check-floorplan` | holds both placed levels to the floorplan and scan settings |
| `make final`, `make handoff` | both frozen levels to GDS, and the hand-off views of the kit-update ECO in `build/handoff/` |
| `make picture-<level>`, `make picture-kit-<level>` | layout pictures of a level's frozen database and of its kit-update ECO in `build/<level>/reports/` |
| `make signoff` | rebuilds both frozen levels and both ECOs, runs `signoff run` on the four configurations, the hand-off and the project's own checks |
| `make release` | after `make signoff`, `signoff run --release` on the two partition configurations and then on the two tops, each into the folder that the level above reads |
| `make kit-update`, `make kit-count` | the kit update's cell lists and RC in `build/kit_update/`, and its count on a frozen build |
| `make kit-eco` | the kit-update ECO of both levels on their frozen databases (`build/<level>/7_kit.*`) |
| `make eco-targets` | holds each level's kit-update ECO database to the ECO targets; `eco-targets-bad` must fail |
| `make scan-shift`, `make flat-timing`, `make targets`, `make fourstate` | the project's own checks on the frozen databases; each has a `-bad` run |
| `make scan-shift-eco`, `make flat-timing-eco`, `make targets-eco` | the same checks on the ECO databases of both levels, with the updated kit's extraction |

`build/` is where every result goes; nothing in it is committed. The flow runs at eight threads
(`THREADS ?= 8` in the Makefile), since its results depend on the thread count. At eight threads two
builds of one commit give the same databases, whatever the load and the environment (record 27).

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
