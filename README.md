# Wadi-HIST

Wadi-HIST is the tracking-gate, adaptive-dwell histogram engine of a four-channel scanning lidar
receiver, in IHP SG13G2 at 117.5 MHz. Each receive channel is a hardened partition, `hist_channel`,
placed four times. It sorts one 16-bit timestamp a cycle into 24 range gates of 64 bins, accumulates each
gate's histogram in two-port SRAM over 4 to 64 shots, arms the front end only inside the gates, and finds
each closed dwell's peak, neighbours and noise floor. The top level, `wadi_hist`, holds the track table
(1,024 records in single-port SRAM), an alpha-beta range and rate filter that places each gate for its
next dwell, the dwell controller, and a 50 MHz host link that carries configuration in and track reports
out.

![Routed hist_channel](runs/hist_channel_final.png)

The routed partition at the outline of the specification, 1,300 x 1,530 um, drawn by
`make picture-hist_channel` into `runs/hist_channel_final.png` (run D; runs E and F built the same
database, md5 `4c88e92f`).

![Routed wadi_hist](runs/wadi_hist_final.png)

The routed top at 5,460 x 2,184 um from run F (frozen database), drawn by `flow/picture.tcl` as
`make picture-wadi_hist` runs it. `runs/hist_channel_run_c.png` is the partition of run C at the old
outline.

## Targets and results

Figures come from run F unless a row says otherwise: `make signoff THREADS=8` from a clean checkout of
`01a0e88` with an empty `build/`, started 2026-12-23 15:24. Its top's ECO ended on a round with an
electrical miss; run F was resumed in the same build on `65c2781` at 17:40 (`make final-wadi_hist`,
then the top's sign-off and the own checks one by one), and the partition rebuilt to the same database.
The frozen database is run F's, and `65c2781` builds it. The top's frozen figures come from
`signoff run signoff/wadi_hist.toml --release` on that database; the recorded run of the same database
passed every check that it ended, `slack` and `electrical` among them. The kit-update ECO ran on copies of run F's frozen
databases in a build of its own (record 17). `runs/signoff.csv` holds the partition's rows of run F and
the partition ECO's, and the top's rows of run F.

| Target | Specification | Frozen design (run F) | Kit-update ECO | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.342 ns, top +0.071 ns | partition +0.298 ns; top -0.015 ns on 2 endpoints (miss, trial of record 17) | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.657 / +1.928 ns, top +1.448 / +1.898 ns; `shift` top +4.78 / +6.31 / +7.19 ns | partition +1.746 / +2.136 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.059 / +0.070 / +0.045 ns, top +0.217 / +0.120 / +0.061 ns (`func`), `shift` down to +0.043 ns | partition +0.052 / +0.044 / +0.045 ns | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.071 / +1.372 / +1.835 ns, hold +0.057 / +0.065 / +0.061 ns (`func`); `shift` passes | not run | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.3% | 53.6% | `make targets` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.069, +0.015, -0.031, -0.058 ns; port registers' mean -0.191, -0.107, -0.153, -0.181 ns (miss) | not measured | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.10% VDD, 0.13% VSS; top 0.12% VDD, 0.18% VSS | partition 0.10% VDD, 0.14% VSS | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition clean; top clean | partition clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | partition clean | `signoff` electrical |
| Power on the workload | | partition 34.56 mW, top 166.6 mW | partition 35.41 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 6,087, top 9,836 | partition 0; top 0 | `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100% (17,531 of 17,531); top 99.83% (33,112 of 33,168) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,618 and 43,004 standard cells placed and routed | partition 26,428 | `signoff` size |
| Coverage | 90% lines and branches | partition 98.2% / 96.4% by the top's bench; top 99.0% / 97.0% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 24 of 30 (control 18 of 20) by the top's bench alone at release (miss); top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Scan | every chain flushes | 2 partition chains, 11 top chains | not run | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since. Frozen design: run F's databases, built by commit `65c2781` (doc/spec.rst, section
Verification); its scripts change from now on only for a cause that a report, a review or a failing test
shows.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F15, K1 to K6), integration notes;
  reference model and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins and fences the front end into the south band (runs/15_outline_placement.rst).
- Both frozen levels at the outline of the specification in run F: `hist_channel` SIGNOFF PASS (29
  checks) and `wadi_hist` passed every check in its release run (18:17 to 19:00; `levels` and `record` aside, see Open), and in the recorded run (18:17 to 20:50) every check, `drc` included, but `levels`, which read the partition's release report of 16:30 (failed on `mutants`) that lay in the same build. The top's clock nets over a fanout of 8 are split in the tree step,
  and its ECO ends on the round with the fewest electrical misses (runs/17_run_f.rst).
- Own checks on run F: four-state, scan shift (13 chains), flat timing (6 sessions), floorplan check pass,
  each with its bad-input run failing as it should.
- The kit-update ECO of the partition on run F's frozen database: no banned instance, 100% of unbanned
  cells unchanged, `signoff run signoff/hist_channel_eco.toml`: SIGNOFF PASS, 30 checks.
- `make signoff` now runs the four configurations (frozen and ECO of both levels) and the ECO's own
  checks, and `make handoff` takes its views from the ECO; neither has yet run whole.

Open:
- The frozen design is not signed off as a whole: the top's recorded sign-off run of run F failed
  `levels` alone, on the partition's release report, `make targets` fails (below), and the partition's
  release run fails `mutants`.
- `make targets` fails on the partitions' port registers: their mean clock arrival lies 0.107 to 0.191 ns
  before the top's registers' mean (allowance 0.1 ns), while each partition's register mean lies within
  0.069 ns. Inside the partition the port registers take the clock 0.122 ns before its mean, so no pin
  setting brings both means within 0.1 ns unless it aims at their midpoint; the top's ECO aims at the
  register mean. `own:targets` stays in `signoff/pending`. Not yet tried: aiming the clock pins at the
  midpoint (about 0.06 ns of margin each way on run F's arrivals).
- Release: `signoff run --release` of the partition on run F's build failed `mutants` alone (24 of 30 by
  the top's bench; six survivors change nothing at the top's ports, runs/14_release_mutants.rst). The
  top's release run passed every check but `levels`, which reads the partition's failed release run, and
  `record`, which compared with the top's rows of run C before run F's were recorded.
- The top's kit-update ECO on run F (a trial of rounds 2 and 3 outside make after round 2 stopped with
  GRT-0703, fixed in `ca348dc`; record 17): no banned instance, 99.83% of unbanned cells unchanged,
  electrical clean, hold +0.057 ns, setup -0.015 ns at the slow corner on 2 endpoints (XNOR2 groups at
  drive 1 in the filter's wide multiplier). `signoff run signoff/wadi_hist_eco.toml` on it failed `slack`
  (-0.015 ns) and `macros`: the top's ECO database keeps the frozen partition view's obstructions on
  Metal1 to Metal5, which differ from the ECO partition's view. Both stand in `signoff/pending`. Its drc
  and the remaining checks had not ended when these figures were taken.
- Release 1.0 has not been made: one `make signoff` of all four configurations from a clean checkout,
  the hand-off views from the ECO and the release runs of the ECO configurations are still to run.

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
