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

The top at 5,460 x 2,184 um after the kit-update ECO (`build/wadi_hist/7_kit.odb` of run I2), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO (run I), drawn by `make picture-kit-hist_channel`.
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of run I, and
`runs/hist_channel_run_c.png` is the partition of run C at the old outline.

## Targets and results

The frozen design's figures come from run I: `make signoff THREADS=8` from a clean checkout of `4020cc4`
with an empty `build/`, 2026-12-24 05:58 to 08:23 (record `runs/20_run_i.rst`). It rebuilt both frozen
levels and both kit-update ECOs and ran `signoff run --record` on the four configurations and the own
checks. The sign-off of its top kit ECO showed a hold miss at the front-end inputs and was stopped. The
kit ECO's script was changed for it (`5c341de`), and run I2 ran `make kit-eco` of that commit on a copy
of run I's build: the partition's ECO came out byte-identical to run I's, so its figures are run I's,
and the top's ECO figures are run I2's. `runs/signoff.csv` holds the rows of run I for `hist_channel`,
`wadi_hist` and `hist_channel_eco`, and of run I2 for `wadi_hist_eco`.

| Target | Specification | Frozen design (run I) | Kit-update ECO (partition run I, top run I2) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.329 ns, top +0.063 ns | partition +0.278 ns, top +0.010 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.651 / +1.922 ns, top +1.511 / +1.946 ns; `shift` top +5.051 / +6.479 / +7.280 ns | partition +1.759 / +2.132 ns, top +1.781 / +2.131 ns; `shift` top +4.768 / +6.319 / +7.190 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.049 / +0.049 / +0.052 ns, top +0.203 / +0.114 / +0.059 ns (`func` and `shift`) | partition +0.054 / +0.050 / +0.043 ns, top +0.186 / +0.115 / +0.058 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.063 / +1.414 / +1.867 ns, hold +0.048 / +0.048 / +0.050 ns (`func`); `shift` setup +5.051 / +6.479 / +7.280 ns, hold down to +0.048 ns | not run | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.37% | 53.65% | `make targets` |
| Partition clock against the top's | within 0.1 ns | registers' mean +0.044, +0.009, -0.009, +0.020 ns; port registers' mean -0.003, -0.038, -0.056, -0.026 ns | not measured | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.127%, top 0.219%, together 0.346% | partition 0.133%, top 0.217% (run I2) | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition clean; top clean | partition clean; top not decided in run I2 (`drc` stopped, `lvs` failed for want of the partition's own run on that GDS) | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.57 mW, top 167.51 mW | partition 35.42 mW; top 29.93 mW for its own cells, the partitions not counted (run I2, see Open) | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,140, top 9,710 | partition 0; top 0 | `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 99.99% (17,562 of 17,564); top 99.87% (33,153 of 33,196) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,704 and 42,906 standard cells placed and routed | partition 26,571, top 45,322 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 24 of 30 by the top's bench alone at release (miss; 26 of 30 with its own bench); top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Scan | every chain flushes | 2 partition chains, 11 top chains | not run | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: run I's databases, built by commit `4020cc4` (doc/spec.rst, section
Verification). Its scripts change from now on only for a cause that a report, a review or a failing test
shows. The kit-update ECO that ships is that of `5c341de` on run I's frozen databases. Later commits
change documents, records and pictures only.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F18, K1 to K10), integration notes;
  reference model and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Frozen design, run I from a clean checkout: `hist_channel` SIGNOFF PASS (29 checks) and `wadi_hist`
  SIGNOFF PASS (30 checks, `drc` and `levels` included). Every own check passes, each with its bad-input
  run failing as it should: four-state, scan shift (13 chains), flat timing (6 sessions), `make targets`
  (12 of 12, port registers' clock included), floorplan check, kit update, kit groups and ECO targets.
- Kit-update ECO: `hist_channel_eco` SIGNOFF PASS (30 checks, run I); `wadi_hist_eco` in run I2 passed 28 checks, timing, electrical, IR, mutants and ECO `frozen` among them, and is not signed off (see Open). `make
  eco-targets` passes on both levels of run I2: no banned instance, outline, macros, pins and partition
  view unchanged, 99.99% and 99.87% of unbanned cells unchanged.

Open:
- Release: `signoff run --release` on run I's build fails `mutants` on the partition and on its ECO
  (24 of 30 by the top's bench alone, bar 26; every other check passes), and the top's release run then
  fails `levels` alone, which reads the partition's release run (30 checks passed). The six survivors
  change nothing that the top's ports show (runs/14_release_mutants.rst). Three attempts were made: new
  bench cases that caught other survivors, the window-order case, and a trial of reset pulses in test
  mode, which matched the design without a mutant line for line. The design and the draw stay as they
  are. The release run of `wadi_hist_eco` was not made on run I2's build for want of time (its `drc` alone
  takes over an hour at the top).
- Release 1.0 has not been made and `v1.0` is not tagged, because the partition's release runs fail
  `mutants`.
- `wadi_hist_eco` is not signed off. Its run I2 sign-off ended SIGNOFF FAIL: `drc` had no verdict
  (the kernel's out-of-memory killer ended the klayout run of its first extra deck at 10:08, at
  14 GB, while the sign-off ran six tools at once; the machine has 47 GB and then had no swap), and `lvs` and `levels` failed on the partition, since run I2's build held no
  sign-off run of the partition ECO's GDS: `make kit-eco` wrote that GDS again, equal in length to run
  I's but differing in 936 bytes, so run I's report no longer named it. For the same reason the top's
  power counts its own cells alone. A clean `make signoff` of the present commit is the next run.
- The hand-off (`make handoff`) was not built from run I2's databases.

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
| `make kit-update`, `make kit-count` | the kit update's cell lists and RC in `build/kit_update/`, and its count on a frozen build |
| `make kit-eco` | the kit-update ECO of both levels on their frozen databases (`build/<level>/7_kit.*`) |
| `make eco-targets` | holds each level's kit-update ECO database to the ECO targets; `eco-targets-bad` must fail |
| `make scan-shift`, `make flat-timing`, `make targets`, `make fourstate` | the project's own checks; each has a `-bad` run |

`build/` is where every result goes; nothing in it is committed. The flow runs at eight threads
(`THREADS ?= 8` in the Makefile), since its results repeat exactly only at a fixed thread count.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
