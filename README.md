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

The top at 5,460 x 2,184 um after the kit-update ECO (`build/wadi_hist/7_kit.odb` of run G), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO (run G), drawn by `make picture-kit-hist_channel`.
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of run G (the
partition's is byte-identical to runs D to F, md5 `4c88e92f`), and `runs/hist_channel_run_c.png` is the
partition of run C at the old outline.

## Targets and results

Figures come from run G unless a row says otherwise: `make signoff THREADS=8` from a clean checkout of
`e1474d4` with an empty `build/`, started 2026-12-23 21:38 (record `runs/18_run_g.rst`). It rebuilt both
frozen levels and both kit-update ECOs and ran `signoff run --record` on the four configurations and the
own checks. The first sign-off of the top's ECO failed only on two rows of `signoff/pending` that it no
longer needed (its `slack` and `macros` passed); it was stopped, the rows were removed (`2fd9cdf`), and
the same command ran again on the same build (from 00:35). `runs/signoff.csv` holds run G's rows of all
four configurations.

| Target | Specification | Frozen design (run G) | Kit-update ECO (run G) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.342 ns, top +0.067 ns | partition +0.298 ns, top +0.058 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.657 / +1.928 ns, top +1.418 / +1.872 ns; `shift` top +4.78 / +6.31 / +7.19 ns | partition +1.746 / +2.136 ns, top +1.838 / +2.145 ns; `shift` top +4.97 / +6.46 / +7.28 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.059 / +0.070 / +0.045 ns, top +0.217 / +0.121 / +0.061 ns (`func`), `shift` down to +0.043 ns | partition +0.052 / +0.044 / +0.042 ns, top +0.207 / +0.091 / +0.040 ns (`func`), `shift` down to +0.014 ns | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.067 / +1.343 / +1.809 ns, hold +0.057 / +0.065 / +0.061 ns (`func`); `shift` setup +4.78 / +6.31 / +7.19 ns, hold down to +0.053 ns | not run | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.31% | 53.6% | `make targets` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.012, +0.018, +0.087, -0.064 ns; port registers' mean -0.134, -0.105, -0.035, -0.186 ns (miss on three copies) | not measured | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.126%, top 0.182%, together 0.308% | partition 0.136%, top 0.187%, together 0.323% | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition clean; top clean | partition clean; top clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | partition clean; top clean | `signoff` electrical |
| Power on the workload | | partition 34.56 mW, top 166.51 mW | partition 35.41 mW, top 170.40 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,087, top 9,835 | partition 0; top 0 | `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100% (17,531 of 17,531); top 99.86% (33,105 of 33,152) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,618 and 42,987 standard cells placed and routed | partition 26,428, top 44,998 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 24 of 30 by the top's bench alone at release (miss; 26 of 30 with its own bench); top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Scan | every chain flushes | 2 partition chains, 11 top chains | not run | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: run G's databases, built by commit `e1474d4` (doc/spec.rst, section
Verification); the partition's database is byte-identical to run F's. Its scripts change from now on
only for a cause that a report, a review or a failing test shows. Figures in this README come from run G
on `e1474d4`; later commits change documents, `signoff/pending`, a picture target and the view of the
placed partition that CI builds (`c721199`), and hold two trials that were each committed and reverted
(`e638154`, `773325d`); none of this changes run G's databases.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F16, K1 to K8), integration notes;
  reference model and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Run G, one `make signoff` from a clean checkout: `hist_channel` SIGNOFF PASS (29 checks), `wadi_hist`
  SIGNOFF PASS (30 checks, `drc` and `levels` included), `hist_channel_eco` SIGNOFF PASS (30 checks),
  and `wadi_hist_eco` SIGNOFF PASS (31 checks, `drc` and `levels` included; its second run, see above).
  All four configurations of the kit update and the frozen design are signed off by the command.
- Own checks of run G: four-state, scan shift (13 chains), flat timing (6 sessions), floorplan check,
  kit update, kit groups and ECO targets pass, each with its bad-input run failing as it should.
- The kit-update ECO of both levels in make: no banned instance, 100% and 99.86% of unbanned cells
  unchanged, the partition's ECO view taken by the top's ECO before it routes.

Open:
- `make targets` fails on the partitions' port registers (`own:targets` in `signoff/pending`): their mean
  clock arrival lies 0.105 to 0.186 ns before the top's registers' mean on three copies (allowance 0.1 ns),
  while every copy's register mean lies within 0.087 ns. Inside the partition the port registers take the
  clock 0.122 ns before its mean, so both means meet 0.1 ns only with the pin within about 0.04 ns of the
  midpoint. Tried: pins set from each round's extraction (`648292d`), aimed at the midpoint (`e1474d4`, run
  G), and, as a trial on run G's route, finer changes judged by their difference on estimates; the clock
  pin's estimate after a change differed from the next extraction by 0.05 to 0.2 ns, more than the room
  (record 18). A trial that buffers the partition's early port registers in its tree step brought them
  to 0.047 ns before its mean (0.122 ns in run G), which doubles the room; it has not yet run through the
  top and its sign-off, and was reverted so that the frozen design stays run G's. The frozen design is
  therefore not signed off as a whole.
- Release: `signoff run --release` fails `mutants` on the partition and its ECO (24 of 30 by the top's bench
  alone; six survivors change nothing at the top's ports, runs/14_release_mutants.rst). The top's release run on run G's build passed 30 checks, `drc` and `record` included, and failed `levels` alone, which reads the partition's failed release run. The release run of `wadi_hist_eco` on run G's build (01:47 to 02:18) gave SIGNOFF PASS with 32 checks; its `levels` reads the partition ECO's sign-off run of `make signoff` (the `report` of its `[[macro]]`), which passed, and not the partition ECO's release run, which failed `mutants`.
- Release 1.0 has not been made and `v1.0` is not tagged: the frozen design misses `make targets` and the
  partition's release runs fail `mutants`.
- The hand-off views: `make handoff` built them from run G's ECO databases with the four sign-off reports (02:13, in run G's build; doc/integration.rst); they are not released while release 1.0 is open.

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
