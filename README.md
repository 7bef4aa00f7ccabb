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

The top at 5,460 x 2,184 um after the kit-update ECO (`build/wadi_hist/7_kit.odb` of run J), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO (run J), drawn by `make picture-kit-hist_channel`.
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of run J, and
`runs/hist_channel_run_c.png` is the partition of run C at the old outline.

## Targets and results

Every figure comes from run J: `make signoff THREADS=8` from a clean checkout of commit `0298aed` with an
empty `build/`, 2026-12-24 14:35 to 18:20 (record `runs/21_run_j.rst`). It rebuilt both frozen levels
and both kit-update ECOs, ran `signoff run --record` on the four configurations (`runs/signoff.csv`),
built the hand-off and ran the own checks. The release runs named below ran on its build.

| Target | Specification | Frozen design (run J) | Kit-update ECO (run J) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.359 ns, top +0.093 ns | partition +0.350 ns, top +0.064 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.631 / +1.928 ns, top +1.553 / +1.950 ns; `shift` top +5.084 / +6.537 / +7.311 ns | partition +1.743 / +2.104 ns, top +1.695 / +2.062 ns; `shift` top +4.933 / +6.408 / +7.248 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.049 / +0.074 / +0.063 ns, top +0.187 / +0.111 / +0.061 ns (`func` and `shift`) | partition +0.048 / +0.052 / +0.045 ns, top +0.160 / +0.104 / +0.056 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.093 / +1.541 / +1.939 ns, hold +0.048 / +0.073 / +0.061 ns (`func`); `shift` setup +5.084 / +6.537 / +7.311 ns, the same hold | not run | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.35% | 53.62% | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean +0.035, +0.008, -0.019, -0.012 ns; port registers' mean -0.012, -0.039, -0.067, -0.059 ns | not measured | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.126%, top 0.180%, together 0.307% | partition 0.133%, top 0.177% | `signoff` ir, `make targets` |
| DRC, LVS | clean | both levels clean | both levels clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.57 mW, top 166.97 mW (four partitions included) | partition 35.41 mW, top 171.06 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,116, top 9,698 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,555 of 17,555); top 99.89% (33,169 of 33,206) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,671 and 42,904 standard cells placed and routed | partition 26,499, top 45,207 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 24 of 30 by the top's bench alone at release (miss; 26 of 30 with its own bench); top 28 of 30, control 17 of 20. Since then the partition's own bench is its sign-off bench, which a release counts: 26 of 30, control 19 of 20 | same RTL | `signoff` mutants; in CI |
| Release bars | `signoff run --release` passes | partition FAIL (`mutants` alone, 24 of 30); top FAIL (`levels` alone, on the partition's release) | partition ECO FAIL (`mutants` alone); top ECO PASS (32 checks) | `signoff run --release` on run J's build (record `runs/22_release_runs.rst`) |
| Scan | every chain flushes | 2 partition chains, 11 top chains | not run | `make scan-shift` |

## Status

Release 1.0, tagged `v1.0`, is the commit that brings this README. Its figures and pictures are those of
run J's kit-update ECO databases and the hand-off views built from them, which `make signoff` rebuilds
from this commit, within the repeatability noted under Open. It is signed off by `signoff run` on all four
configurations, but not at the release bars: the partition's release count of mutants stayed below its
bar (Open, below). That miss stood in `signoff/pending` as `release-mutants` until the partition's own
bench became its sign-off bench, which reaches the bar by itself (run record *The partition's own bench
at its pins*). No release run has been made since.

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: the scripts and constraints of commit `4020cc4` (doc/spec.rst, section
Verification), unchanged since; the frozen databases that ship are run J's. The kit-update ECO that ships
is that of `5c341de`, the last flow change, on run J's frozen databases. The figures above come from run
J on `0298aed`. Later commits change documents, records, pictures and `signoff/pending`, and then the
partition's testbench, the case writer and the partition's sign-off configurations; no RTL, constraint or
flow file.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F20, K1 to K11), integration notes;
  reference model and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Run J, one `make signoff` from a clean checkout: SIGNOFF PASS on all four configurations,
  `hist_channel` (29 checks), `wadi_hist` (30, `drc` and `levels` included), `hist_channel_eco` (30) and
  `wadi_hist_eco` (31, `drc`, `levels` and `frozen` included), on the kit update's extraction for the two
  ECOs. Every own check passes, each with its bad-input run failing as it should: four-state, scan shift
  (13 chains), flat timing (6 sessions), `make targets` (12 of 12), floorplan check, kit update, kit
  groups and ECO targets (no banned instance; outline, macros, pins and partition view unchanged; 100.00%
  and 99.89% of unbanned cells unchanged).
- Hand-off: `make handoff` built `build/handoff/` from run J's ECO databases (doc/integration.rst).
- Release runs on run J's build (runs/22_release_runs.rst): `wadi_hist_eco` SIGNOFF PASS with 32 checks.

Open:
- Release bars: `signoff run --release` on run J's build fails `mutants` alone on `hist_channel` and
  `hist_channel_eco` (24 of 30 by the top's bench alone, bar 26; 29 and 30 other checks pass), and
  `levels` alone on `wadi_hist`, which reads the partition's failed release run. `wadi_hist_eco` passes
  because its `levels` reads the partition ECO's sign-off report, which its configuration names (review
  row F20). The six survivors change nothing that the top's ports show (runs/14_release_mutants.rst).
  Four attempts were made: new bench cases that caught other survivors, the window-order case, a trial
  of reset pulses in test mode, and monitors of the partition's peak handshake and memory ports bound
  inside the top, which the sign-off refuses since a bench judges the design at its ports. The design
  and the draw stay as they are. The partition's own bench is now the bench of its design file, so a
  release counts it: 26 of 30 and control 19 of 20 by that bench alone. A release run on that commit
  has not been made.
- Repeatability: the tree stage's `optimize_mirroring` does not repeat. From one placement it mirrored
  10,348 or 10,347 instances, according to the threads' timing at eight threads and, at one thread, to
  the process's environment; one memory arena (`MALLOC_ARENA_MAX=1`) is no cure and slowed run K's
  routing a great deal (runs/23_mirroring_repeatability.rst, runs/24_run_k.rst). A rebuild can
  therefore give run I's or run J's outcome and figures a little off run J's. Run K, with run I's
  outcome, signed off the partition (SIGNOFF PASS, 29 checks, setup +0.329 ns) and was stopped before
  the top ended. Without the step the tree stage repeated in four runs at 1.5% more wirelength; that is
  not in the flow, since it changes every database after the placement and needs a whole run. Run J's
  figures are its own.
- Memory: in run I2 a top sign-off at six tools (`SIGNOFF_JOBS`, default 6) lost a `drc` deck to the
  out-of-memory killer on this 47 GB machine without swap. Run J ran both tops' sign-offs side by side
  with a 32 GB swap file on the machine and did not use it (at most 26.4 GB in use). A machine without
  swap may need a lower `SIGNOFF_JOBS`; that was not tried.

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
(`THREADS ?= 8` in the Makefile), since its results depend on the thread count. Even at eight threads
the tree stage's mirroring does not always repeat (Open, Repeatability).

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
