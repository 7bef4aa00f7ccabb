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

## Targets and results

Figures come from commit `0fa76bf` (RTL of `ab1eaf2` for the top, `ce38c45` for the partition) and the
runs named, listed in `runs/runs.rst`. "Sign-off" marks a figure of the `signoff` command; the top's
sign-off run of 07:10 left out `drc` and `mutants`. A clean rebuild of both levels from commit `0fa76bf`
in a fresh checkout gave the same databases as these runs (partition and top final figures equal, the
partition database byte for byte).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | partition setup +0.740 ns; top setup -0.0012 ns on 1 of 12,471 endpoints | sign-off 06:04 (partition), 07:10 (top) |
| Hold, all corners and modes | >= 0 | partition +0.063 ns, top +0.012 ns (fast) | sign-off 06:04, 07:10 |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | sign-off `sdc` of both levels |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition utilization | 52% | 50.4% routed (1,320 x 1,552 um); outline goal 1,300 x 1,530 um | sign-off 06:04 |
| Top outline | about 2.5:1 | 5,540 x 2,216 um; goal 5,460 x 2,184 um | flow 07:09 |
| Static IR drop | 1.5% per level (3% in all) | partition 0.13%, top 0.12% | sign-off 06:04, 07:10 |
| DRC, LVS | clean | partition 0 and clean; top LVS clean, DRC not run | sign-off 06:04, 07:10 |
| Power on the workload | | partition 33.9 mW, top 161.6 mW (135 mW in the memories) | sign-off 06:04, 07:10 |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,212 and 27,066 logic cells after synthesis; 23,073 and 43,291 placed | sign-off 06:04, 07:10 |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%, top 99.0% / 97.0% | sign-off 06:04, 07:10 |
| Mutants | 26 of 30, 14 of 20 | partition 86.7% (80.0% by the top's bench alone) | sign-off 06:04 |
| Scan | every chain flushes | 2 partition chains of 1,553, 11 top chains | `make scan-shift`, 07:10 |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification).

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F5), integration notes; reference model
  and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS: scan, clock trees, routing, antenna repair, fill, an ECO
  stage on the routed database, GDS, abstracts and hand-off views (`make handoff`).
- The partition signs off: SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` (run of 06:04).
- Own checks: four-state simulation, scan shift simulation, flat timing, targets, floorplan check, each with
  a bad input that must fail.

Open (rows in `signoff/pending`):
- Top setup misses by 1.2 ps on one filter path; the ECO's sizing did not close it.
- Top `rtl` check fails: 1,713 registers are not paired between the netlist and the RTL, so most next
  states and resets are not proved. `equiv` (final against synthesized netlist) and `gatesim` on both
  netlists pass. The cause is not found yet.
- Top `drc` and `mutants` were not run on this layout, and no whole `make signoff` has finished: the clean
  rebuild reached GDS and hand-off views, and its sign-off runs were stopped.
- Partition utilization 50.4% against 52%; the placer leaves the south band of the partition to fill.
- Partition mutants reach 80% by the top's bench alone, which a release counts.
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
