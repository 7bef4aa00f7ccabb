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

The top at 5,460 x 2,184 um after the kit-update ECO of run O (`build/wadi_hist/7_kit.odb`), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO of run O, drawn by `make picture-kit-hist_channel`
(run O's partition databases equal run M's byte for byte, and so does the picture).
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of runs O and M, and
`runs/hist_channel_run_c.png` is the partition of run C at the old outline.

## Targets and results

Every figure comes from run O: `make signoff THREADS=8` from a clean checkout of commit `2bbdfc4`, the
release commit of 1.1, with an empty `build/`, 2026-12-25 10:19 to 13:31, on a machine of 15 cores and
47 GB without swap (record `runs/28_run_o.rst`). It rebuilt both frozen levels and both kit-update ECOs,
ran `signoff run --record` on the four configurations (`runs/signoff.csv`), built the hand-off and ran
the own checks. `make release` then ran on its build.

| Target | Specification | Frozen design (run O) | Kit-update ECO (run O) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.398 ns, top +0.063 ns | partition +0.363 ns, top +0.062 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.634 / +1.934 ns, top +1.448 / +1.896 ns; `shift` top +5.347 / +6.646 / +7.365 ns | partition +1.736 / +2.112 ns, top +1.702 / +2.068 ns; `shift` top +5.178 / +6.549 / +7.307 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.068 / +0.069 / +0.062 ns, top +0.203 / +0.119 / +0.062 ns (`func` and `shift`) | partition +0.041 / +0.042 / +0.032 ns, top +0.161 / +0.092 / +0.060 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.063 / +1.370 / +1.835 ns, hold +0.067 / +0.068 / +0.060 ns (`func`); `shift` setup +5.347 / +6.646 / +7.365 ns, the same hold | setup +0.062 / +1.671 / +2.048 ns, hold +0.041 / +0.041 / +0.030 ns (`func`); `shift` setup +5.178 / +6.549 / +7.307 ns, the same hold | `make flat-timing`, `make flat-timing-eco` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.37% | 53.63% (given, not judged: the ECO keeps the frozen outline) | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.014, +0.039, +0.046, -0.018 ns; port registers' mean -0.073, -0.019, -0.012, -0.076 ns | registers' mean +0.012, +0.056, +0.085, +0.033 ns; port registers' mean -0.051, -0.007, +0.022, -0.030 ns | `make targets`, `make targets-eco` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.130%, top 0.166%, together 0.296% | partition 0.140%, top 0.166%, together 0.306% | `signoff` ir, `make targets`, `make targets-eco` |
| DRC, LVS | clean | both levels clean | both levels clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.65 mW (its own bench's workload), top 166.1 mW (four partitions included) | partition 35.51 mW, top 170.2 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,143, top 9,561 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,557 of 17,557); top 99.86% (33,068 of 33,113) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,700 and 42,674 standard cells placed and routed | partition 26,517, top 45,053 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.7% / 99.5% by its own bench; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 26 of 30, control 19 of 20 by its own bench; top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Release bars | `signoff run --release` passes | partition PASS (30 checks), top PASS (31, `levels` on the partition's release run) | partition PASS (31), top PASS (32, `levels` on the partition ECO's release run) | `make release` on run O's build |
| Scan | every chain flushes | 2 partition chains, 11 top chains | 2 partition chains, 11 top chains, on the ECO netlists | `make scan-shift`, `make scan-shift-eco` |

## Status

Release 1.1 is commit `2bbdfc4`, tagged `v1.1`. Run O, one `make signoff` from a clean checkout of it with
an empty `build/`, signs off all four configurations (`hist_channel` 29 checks, `wadi_hist` 30,
`hist_channel_eco` 30, `wadi_hist_eco` 31) and passes every own check, and `make release` on its build
passes all four at the release bars (record `runs/28_run_o.rst`). `signoff/pending` holds no row. The
commits after `2bbdfc4` change documents and run records only; this README's figures come from run O.
Release 1.0 (commit `129e7bc`, run J's databases) is superseded.

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: the scripts and constraints of commit `bc2a11f`, the same as those of
`2bbdfc4` (doc/spec.rst, section Verification).

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F23, K1 to K12), integration notes;
  reference model and generated cases; RTL of both levels; the top's self-checking bench, and the
  partition's own bench at its pins, which is its sign-off bench (runs/25_partition_bench.rst).
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Sign-off of run O: SIGNOFF PASS on `hist_channel`, `wadi_hist`, `hist_channel_eco` and `wadi_hist_eco`
  (record 28). Mutants 26 of 30 and control 19 of 20 by the partition's own bench; 28 of 30 and 17 of
  20 by the top's.
- Release bars: `make release` on run O's build passes all four configurations: `hist_channel` (30
  checks) and `hist_channel_eco` (31) first, then `wadi_hist` (31) and `wadi_hist_eco` (32), each top's
  `levels` reading its partition's release run.
- Setup margin at the slow corner: every level keeps at least +0.062 ns (frozen top +0.063 ns, on
  `host_track_index[1]` into the enable of the track table's data clock gate; top ECO +0.062 ns, on the
  filter's `s7_hit` into `table_write_data[81]`). The capture clock lag of both ECOs, which judges a scan
  input by its setup slack since `bc2a11f` (review row K12), lifted the frozen top from run M's +0.003 ns
  and closed the top's kit ECO from run M's -0.115 ns.
- Own checks of run O, each with its bad-input run failing as it should: four-state, scan shift (13
  chains), flat timing (6 sessions), `make targets` (12 of 12), floorplan check, kit update, kit groups,
  ECO targets (no banned instance; outline, macros, pins and partition view unchanged; 100.00% and
  99.86% of unbanned cells unchanged), and on the ECO databases with the updated extraction flat timing
  (6 sessions), `make targets-eco` (11 of 11; utilization given, not judged) and scan shift (13 chains).
- Repeatability: run O and build OB, a second build of the same commit from a bare shell at a lower
  priority beside it, wrote the same 117 of 118 databases, netlists and SPEF files at both levels and
  both kit ECOs (`runs/28_stage_digests.tsv`). Run O's files also equal those of runs M and N wherever
  their scripts agree.
- Memory: run O's `make signoff`, at the default `SIGNOFF_JOBS` (6) on this 15-core, 47 GB machine
  without swap, reached 26.6 GB in its own processes at 12:31 (samples every 30 s, `runs/28_memory.tsv`),
  with 27.8 GB in use on the machine; `make release` after it reached 25.6 GB
  (`runs/28_release_memory.tsv`).

Open:
- Repeatability: the partition's global route (`6_1_groute.odb`) differs between builds (in run M, in
  the ids of the access points of the antenna diodes that `repair_antennas` inserts); the detailed route
  makes them again, and every later database is the same. The stage's steps before the antenna repair race between
  threads. In 33 runs of the stage alone on run O's `5_cts.odb`, four different databases came out while
  any of those steps ran at eight threads; with every one of them at one thread, four runs wrote one
  database (record 28). That cure changes the scripts and so every
  later database, and is not in release 1.1.
- Top clock tree: the tree stage leaves the top's gated branches unbalanced (in runs M and O, whose tree databases are the same, the filter's wide
  operand clock gate switched 0.86 ns ahead of its gain gate), and the ECOs' capture clock lag recovers
  the paths that it costs. Balancing the gated branches in the tree stage is the fix at the cause and is
  not done.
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
builds of one commit give the same databases, whatever the load and the environment, except the
partition's global route, whose antenna diodes' access point ids follow a race between threads (records
27 and 28).

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
