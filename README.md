# Wadi-HIST

Wadi-HIST is the tracking-gate, adaptive-dwell histogram engine of a four-channel scanning lidar
receiver, in IHP SG13G2 at 117.5 MHz. Each receive channel is a hardened partition, `hist_channel`,
placed four times. It sorts one 16-bit timestamp a cycle into 24 range gates of 64 bins, accumulates each
gate's histogram in two-port SRAM over 4 to 64 shots, arms the front end only inside the gates, and finds
each closed dwell's peak, neighbours and noise floor. The top level, `wadi_hist`, holds the track table
(1,024 records in single-port SRAM), an alpha-beta range and rate filter that places each gate for its
next dwell, the dwell controller, and a 50 MHz host link that carries configuration in and track reports
out.

![Routed wadi_hist](runs/wadi_hist_final.png)

The routed top and partition of run B (below), drawn by `make picture-wadi_hist` and
`make picture-hist_channel` into `runs/wadi_hist_final.png` and `runs/hist_channel_final.png`.

## Targets and results

Figures come from two runs of `make signoff` on 2026-12-22, listed in `runs/runs.rst` (records 07 and 08);
the RTL is that of the freeze, `ab1eaf2`, in both.

- Run A, commit `33d498c`, from a clean checkout with an empty `build/` (started 18:04): both levels from
  synthesis to GDS and both sign-offs. The partition signed off (SIGNOFF PASS, 28 checks, 18:19 layout).
  The top's sign-off (19:18 layout) failed `electrical` and `clocks` (one pin each) and two pending rows
  that no longer had a miss (`rtl` and setup now pass); its `drc` passed with 0 violations (72 minutes),
  and `mutants` passed.
- Run B, flow of commit `3589c53` (ECO with sink buffers and a closing sizing round), in a checkout that
  took run A's databases and reran each level from its ECO stage: the partition came out the same, and
  the top's sign-off (20:08 to 21:24) failed only `electrical`, on one pin: 29 checks passed, `drc`
  (0 violations) and `mutants` among them. Top figures below are run B's; `signoff run --only` on its layout gave
  the timing, power and IR figures (`build/signoff/top_figures`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.797 ns, top +0.050 ns (`func`) | sign-off A (partition), B (top) |
| Setup, typical / fast | >= 0 | partition +1.844 / +2.075 ns, top +1.529 / +1.972 ns | sign-off A, B |
| Hold, slow / typical / fast | >= 0 | partition +0.158 / +0.114 / +0.063 ns, top +0.131 / +0.098 / +0.060 ns (`func`); `shift` fast +0.063 and +0.041 ns | sign-off A, B |
| Flat timing across both levels | >= 0 | setup +0.031 / +1.491 / +1.939 ns, hold +0.148 / +0.113 / +0.056 ns (`func`), `shift` all positive, TNS 0 | `make flat-timing`, run B (20:09) |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | sign-off `sdc` of both levels |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition utilization | 52% | 50.44% routed (1,320 x 1,552 um); outline goal 1,300 x 1,530 um | sign-off A |
| Partition clock against the top's | within 0.1 ns | registers +0.048 to +0.080 ns after the top's mean | `make targets`, run B |
| Top outline | about 2.5:1 | 5,540 x 2,216 um; goal 5,460 x 2,184 um | run B |
| Static IR drop | 1.5% per level (3% in all) | partition 0.116%, top 0.162% | sign-off A, B |
| DRC, LVS | clean | partition 0 and clean; top 0 and clean | sign-off A (DRC), A and B (LVS) |
| Electrical | Liberty's limits | partition clean; top one register output at 308.9 fF against 300 fF | sign-off A, B |
| Power on the workload | | partition 33.9 mW, top 164.3 mW (135.8 mW in the memories) | sign-off A, B |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,177 and 43,717 placed | sign-off A, B |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%, top 99.0% / 97.0% | sign-off A (partition), CI run of `33d498c` (top) |
| Mutants | 26 of 30, 14 of 20 | partition 86.7% (control 90%); top 90.0% (control 85%) | sign-off A (partition), CI run of `33d498c` (top); the top's `mutants` also passed in sign-off A |
| Scan | every chain flushes | 2 partition chains, 11 top chains | `make scan-shift`, run B |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). The synthesis
change of `2a28fa9` and `d62ce8e` keeps every RTL register as written; the RTL itself did not change.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F5), integration notes; reference model
  and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS: scan, clock trees, routing, antenna repair, fill, an ECO
  stage on the routed database in rounds, GDS, abstracts and hand-off views (`make handoff`).
- The partition signs off from a clean checkout: SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv`.
- Top: `rtl` passes (every register paired, runs/07_rtl_pairing.rst), setup and hold pass at every corner
  in both modes, `clocks`, `lvs`, `ir`, `power`, `routing`, `antenna`, `crossings`, `equiv`, `gatesim`,
  `coverage` pass (run B).
- Own checks: in run A's `make signoff`, four-state, scan shift (13 chains), flat timing (six sessions,
  func slow setup +0.029 ns, fast hold +0.056 ns) and the floorplan check pass, `targets` fails only on
  utilization (listed), and each bad-input run fails as it must; on run B's top, flat timing, scan shift
  and four-state pass as well.

Open (rows in `signoff/pending`):
- Top `electrical`: `u_update_pipeline.peak_count_in[26]` drives 308.9 fF against 300 fF at the slow
  corner. The ECO sizes drivers that its own extraction puts over a limit, and read this one below it.
- The top is not signed off: run A failed `electrical` and `clocks`, and run B, which mends `clocks`,
  fails only `electrical`, on one pin (29 checks passed, `drc` among them). `runs/signoff.csv` holds the figures that run A recorded for both levels.
- Partition utilization 50.44% against 52% (`own:targets`); the placer leaves the south band of the
  partition to fill.
- Partition mutants reach 80% by the top's bench alone (run of 06:04), which a release counts.
- The kit update ECO is not done.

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
| `make scan-shift`, `make flat-timing`, `make targets`, `make fourstate` | the project's own checks; each has a `-bad` run |

`build/` is where every result goes; nothing in it is committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
