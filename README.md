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
`make picture-hist_channel` into `runs/hist_channel_final.png`; run E's partition is the same database (md5 `4c88e92f`).

![Routed wadi_hist](runs/wadi_hist_final.png)

The routed top at 5,460 x 2,184 um from run E (`a4deb65`), drawn by `flow/picture.tcl` as
`make picture-wadi_hist` runs it. `runs/hist_channel_run_c.png` is the partition of run C at the old
outline.

## Targets and results

The design has the outlines of the specification: a partition of 1,300 x 1,530 um and a top of 5,460 x
2,184 um (commit `7a3d414`). Run E is `make signoff THREADS=8` from a clean checkout of `88d03ce` with an
empty `build/`, started 2026-12-23 08:56. Its partition was byte-identical to run D's and signed off
(SIGNOFF PASS, 29 checks). Its top's tree step read -0.954 ns, and we stopped it in detailed route
(runs/16_top_clock_tree.rst). Commit `a4deb65` bounds the scan enable in the flow's constraints to four
functional periods, buffers the top's clock trunks every 200 um, and lets the ECO end on its best round.
Run E was resumed on it in the same build at 11:59. The partition rebuilt to the same database and passed
sign-off again (SIGNOFF PASS, 29 checks, 12:40); its `--release` run failed `mutants` alone (24 of 30).
The top was built again and its ECO ended at +0.074 ns of setup and +0.060 ns of hold in two rounds.
Its sign-off in the same run (from 14:06) passed `slack` at every corner and mode and failed
`electrical`: five root buffers of gated clock trees drive 16 to 32 loads against Liberty's fanout of 8.
So the top is not signed off; the checks of that sign-off run that had not finished when these figures
were taken are named below.
The partition figures below are run E's; its database has run D's md5 (`4c88e92f`), and the sign-off
command now reads setup +0.342 ns where run D's record gave +0.321 ns. The top's figures are run E's
where the table names run E, and run C's at the old outline (clean checkout of `17049bc`, 2026-12-22
23:39 to 2026-12-23 02:07) where it names run C. In `runs/signoff.csv` the partition's rows are run E's
and the top's are still run C's, since the top's run E sign-off has not ended with a verdict.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.342 ns, top +0.074 ns (run E, `func`) | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.657 / +1.928 ns, top +1.505 / +1.922 ns (run E) | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.059 / +0.070 / +0.045 ns, top +0.226 / +0.124 / +0.060 ns (run E, `func`); `shift` partition +0.059 / +0.070 / +0.045, top +0.219 / +0.104 / +0.048 ns | `signoff` slack |
| Flat timing across both levels | >= 0 | run C: setup +0.125 / +1.425 / +1.881 ns, hold +0.149 / +0.114 / +0.057 ns; not run at the new outline | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 (run E) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.3% routed, in the flow's final summary (run E) | `signoff` placement, `make targets` |
| Partition clock against the top's | within 0.1 ns | the top's ECO set the pins -0.050, 0.003, 0.007 and 0.028 ns from their targets (run E, flow's timing); `make targets` not run at the new outline | `make targets` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2), about 2.5:1 | built and routed (run E); its sign-off not complete | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.10% VDD, 0.13% VSS; top 0.12% VDD, 0.19% VSS (run E) | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition clean (run E); top clean at run C's outline, not yet at the new one | `signoff` drc, lvs |
| Electrical | Liberty's limits | partition clean (run E); top: 5 clock-buffer pins over fanout 8 (run E, miss) | `signoff` electrical |
| Power on the workload | | partition 34.56 mW (run E), top 164.3 mW (run C) | `signoff` power |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,618 and 43,046 standard cells placed (run E) | `signoff` size |
| Coverage | 90% lines and branches | partition 98.2% / 96.4% by its own bench (run E), top 99.0% / 97.0% (run C) | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 80% by the top's bench alone (24 of 30, control 18 of 20) at release (run E); top 93.3% (run C) | `signoff` mutants; in CI |
| Scan | every chain flushes | run C: 2 partition chains, 11 top chains; not run at the new outline | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). No RTL has
changed since.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F14), integration notes; reference model
  and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS at the outline of the specification, with the settings
  giving only each die's width and height. The partition's placement holds the front-end port registers
  beside their pins (741 um to 16.8 um) and fences the front end into the south band and each memory's
  pin registers into its channel for global placement (runs/15_outline_placement.rst).
- `hist_channel` at 1,300 x 1,530 um: SIGNOFF PASS, 29 checks, in run E from a clean checkout, with the
  outline goal met and utilization at 52.3%.
- The top's timing at 5,460 x 2,184 um (run E, `a4deb65`): the flow's constraints bound `scan_en` and
  `test_mode` to four functional periods, the clock trunks take a buffer every 200 um, and the ECO ends on
  its best clean round (runs/16_top_clock_tree.rst). The top's ECO went from -0.496 ns to +0.074 ns in
  two rounds, and its sign-off passed `slack`, `clocks`, `ir`, `lvs` and the other checks named in record 16.
- Cell account of the top (runs/11_cell_account.rst) and the banned masters of the kit update at both
  levels in run C: 10,149 at the top and 5,766 in each partition.
- The kit update's inputs (`make kit-update`), its count on the frozen database of run C
  (runs/12_kit_count.rst), the ECO's sign-off configurations `signoff/hist_channel_eco.toml` and
  `signoff/wadi_hist_eco.toml`, and the ECO's own targets (`make eco-targets`, with `eco-targets-bad`).

Open:
- The design as a whole is not signed off at the new outline. The top's run E sign-off failed
  `electrical`: five clock buffers at the roots of gated trees (`u_request_handler.record_clk`, the
  `fill_clk` of report slots 1 to 3 and the filter's `gated_clk`) drive 16 to 32 loads against a fanout
  of 8. The flow's repairs leave clock nets alone; the tree step must split these nets. By 14:36 that run had passed lock, design, size, structure, bench, placement, equiv, crossings, antenna, grid, coverage, parasitics, slack, corners, exceptions, constrained, clocks, sdc, power, routing, macros, rtl, gatesim, ir and lvs; drc, mutants and levels had not ended, and the run ends with this session.
- Flat timing, scan shift and `make targets` have not run on the new top, and the frozen database from
  which the kit-update ECO starts is not yet named. `targets` stays listed in `signoff/pending`.
- Partition mutants by the top's bench alone: 24 of 30 (80%), below the release bar of 26. One new test
  in the `window` run kills a lane's `head` mutant (control 18 of 20). The six other survivors change
  nothing at the top's ports (runs/14_release_mutants.rst). `signoff run --release` of the partition on
  run E's build failed `mutants` alone (29 checks passed). The top's release run has not taken place.
- The kit update left run C's top 0.403 ns short of setup at the slow corner when timed flat with the
  raised capacitance; the partition meets it. Run E's top has +0.074 ns before the update. The ECO's
  repair must close it.
- The kit-update ECO (`make kit-eco`, runs/13_kit_eco_trial.rst) has only been tried on run C's frozen
  database at the old outline. There it left no banned instance at either level, kept 100% of the
  partition's and 99.91% of the top's unbanned cells unchanged, closed the partition (setup +0.790 ns,
  hold +0.045 ns on the updated RC) and left the top 0.140 ns short of setup at the slow corner on 8
  filter endpoints. `make signoff` does not yet run it, no hand-off views come from it yet, and release
  1.0 has not been made.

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
