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

The routed partition at the outline of the specification, 1,300 x 1,530 um, from run D (below), drawn by
`make picture-hist_channel` into `runs/hist_channel_final.png`. `runs/wadi_hist_final.png` is still
the routed top of run C at the old outline of 5,540 x 2,216 um, and `runs/hist_channel_run_c.png` the
partition of run C.

## Targets and results

The design now has the outlines of the specification: a partition of 1,300 x 1,530 um and a top of
5,460 x 2,184 um (commit `7a3d414`). Run D is `make signoff THREADS=8` from a clean checkout of
`3155a7b` with an empty `build/`, started 2026-12-23 05:45. It rebuilt both levels and signed off the
partition (SIGNOFF PASS, 29 checks, at 06:20). The top's ECO then stopped (GRT-0703). Commit `c552bce`
changes only the ECO's setup repair, and run D was resumed on it in the same build at 06:58. The
partition's ECO ended at the same slack and passed sign-off again at 07:08. The top's ECO reached
-0.044 ns of setup in four rounds and stopped in its fifth (RSZ-0074), so the top has no final database
at the new outline (runs/15_outline_placement.rst). The partition figures below are run D's. The top's
are run C's at the old outline (clean checkout of `17049bc`, 2026-12-22 23:39 to 2026-12-23 02:07),
where marked. In `runs/signoff.csv` the partition's rows are run D's and the top's are run C's.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.321 ns (run D); top +0.125 ns (run C) (`func`) | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.636 / +1.925 ns (run D); top +1.471 / +1.919 ns (run C) | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.041 / +0.046 / +0.041 ns (run D, `func` and `shift`); top +0.132 / +0.098 / +0.061 ns (run C); TNS 0 | `signoff` slack |
| Flat timing across both levels | >= 0 | run C: setup +0.125 / +1.425 / +1.881 ns, hold +0.149 / +0.114 / +0.057 ns; not yet run at the new outline | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 (run D) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.32% routed (run D) | `signoff` placement, `make targets` |
| Partition clock against the top's | within 0.1 ns | run C: channel 3 at -0.227 ns (miss); not yet measured at the new outline | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2), about 2.5:1 | built by the flow; not yet signed off | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.129% (run D), top 0.162% (run C) | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition 0 and clean (run D); top 0 and clean (run C) | `signoff` drc, lvs |
| Electrical | Liberty's limits | partition clean (run D); top clean (run C) | `signoff` electrical |
| Power on the workload | | partition 34.5 mW (run D), top 164.3 mW (run C) | `signoff` power |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,638 placed (run D) and 43,730 (run C) | `signoff` size |
| Coverage | 90% lines and branches | partition 99.4% / 98.2% (run D), top 99.0% / 97.0% (run C) | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 86.7% (control 95%) with both benches, 80% by the top's bench alone; top 93.3% | `signoff` mutants; in CI |
| Scan | every chain flushes | run C: 2 partition chains, 11 top chains | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F11), integration notes; reference model
  and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins (741 um to 16.8 um) and fences the front end into the south band and each memory's
  pin registers into its channel for global placement (runs/15_outline_placement.rst).
- `hist_channel` at 1,300 x 1,530 um: SIGNOFF PASS, 29 checks, in run D from a clean checkout, with the
  outline goal met and utilization at 52.32%.
- Cell account of the top (runs/11_cell_account.rst) and the banned masters of the kit update at both
  levels in run C: 10,149 at the top and 5,766 in each partition.
- The kit update's inputs (`make kit-update`), its count on the frozen database of run C
  (runs/12_kit_count.rst), the ECO's sign-off configurations `signoff/hist_channel_eco.toml` and
  `signoff/wadi_hist_eco.toml`, and the ECO's own targets (`make eco-targets`, with `eco-targets-bad`).

Open:
- The design as a whole is not signed off at the new outline. The top `wadi_hist` at 5,460 x 2,184 um
  has no final database: its ECO in run D went from -0.318 ns to -0.044 ns of setup in four rounds,
  with hold +0.061 ns and the partitions' clock pins within 0.05 ns, and stopped in its fifth round with
  RSZ-0074. Its worst paths carry hold cells and take the capture clock 0.3 to 0.6 ns early. Flat
  timing, scan shift and `make targets` have not run on the new top, and the frozen database from which
  the kit-update ECO starts is not yet named.
- The own check `targets` stays listed in `signoff/pending` until it passes on the new top.
- Partition mutants by the top's bench alone: 24 of 30 (80%), below the release bar of 26. One new test
  in the `window` run kills a lane's `head` mutant (control 18 of 20). The six other survivors change
  nothing at the top's ports (runs/14_release_mutants.rst). `signoff run --release` of the partition on
  run D's build failed `mutants` alone (29 checks passed). The top's release run has not taken place.
- The kit update leaves the top 0.403 ns short of setup at the slow corner when timed flat with run C's
  routes and the raised capacitance; the partition meets it. The ECO's repair must close it.
- The kit-update ECO (`make kit-eco`, runs/13_kit_eco_trial.rst) has only been tried on run C's frozen
  database at the old outline. There it left no banned instance at either level, kept 100% of the
  partition's and 99.91% of the top's unbanned cells unchanged, closed the partition (setup +0.790 ns,
  hold +0.045 ns on the updated RC) and left the top 0.140 ns short of setup at the slow corner on 8
  filter endpoints. `make signoff` does not yet run it, and no hand-off views come from it yet.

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
| `make final`, `make handoff` | both levels to GDS, and the hand-off views in `build/handoff/` |
| `make signoff` | rebuilds both levels, runs `signoff run` on each and the project's own checks |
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
