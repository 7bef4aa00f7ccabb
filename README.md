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

The routed top and partition of run C (below), drawn by `make picture-wadi_hist` and
`make picture-hist_channel` into `runs/wadi_hist_final.png` and `runs/hist_channel_final.png`.

## Targets and results

Figures come from run C: one `make signoff` from a clean checkout of commit `17049bc` with an empty
`build/`, from 2026-12-22 23:39 to 2026-12-23 02:07 (records `runs/10_eco_estimates.rst` and
`runs/runs.rst`). It rebuilt both levels from synthesis to GDS, ran `signoff run` on each in both modes
at the slow, typical and fast corners, wrote the hand-off views and ran the project's own checks. The
RTL is that of the freeze, `ab1eaf2`. `runs/signoff.csv` holds the figures that run C recorded. The
flow has changed once since, in the top's ECO (`648292d`, below); that change has been tried only on run
C's routed top.

- `hist_channel`: SIGNOFF PASS, 28 checks.
- `wadi_hist`: SIGNOFF PASS, 30 checks, `drc` among them (0 violations in 4,538 s).
- Own checks: four-state, scan shift, flat timing, the floorplan check and every bad-input run pass;
  `targets` fails on partition utilization and on the clock arrival of one partition copy (both listed
  in `signoff/pending`).

| Target | Specification | Measured (run C) | Check |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.797 ns, top +0.125 ns (`func`) | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.844 / +2.075 ns, top +1.471 / +1.919 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.158 / +0.114 / +0.063 ns, top +0.132 / +0.098 / +0.061 ns (`func`); `shift` fast +0.063 and +0.042 ns; TNS 0 everywhere | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.125 / +1.425 / +1.881 ns, hold +0.149 / +0.114 / +0.057 ns (`func`), `shift` all positive, TNS 0 | `make flat-timing` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition utilization | 52% | 50.44% routed (1,320 x 1,552 um); outline goal 1,300 x 1,530 um | `make targets` (miss) |
| Partition clock against the top's | within 0.1 ns | channels 0 to 2 at -0.026, +0.079, +0.049 ns; channel 3 at -0.227 ns | `make targets` (miss) |
| Top outline | about 2.5:1 | 5,540 x 2,216 um; goal 5,460 x 2,184 um | `make targets` |
| Static IR drop | 1.5% per level (3% in all) | partition 0.116%, top 0.162%, 0.278% in all | `signoff` ir, `make targets` |
| DRC, LVS | clean | partition 0 and clean; top 0 and clean | `signoff` drc, lvs |
| Electrical | Liberty's limits | clean at both levels | `signoff` electrical |
| Power on the workload | | partition 33.9 mW, top 164.3 mW (135.8 mW in the memories) | `signoff` power |
| Size (estimate) | partition 14,000, top 15,000 cells | 18,365 and 26,762 logic cells after synthesis; 23,177 and 43,730 placed | `signoff` size |
| Coverage | 90% lines and branches | partition 99.4% / 98.2%, top 99.0% / 97.0% | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 86.7% (control 90%); top 90.0% (control 85%) | `signoff` mutants; in CI |
| Scan | every chain flushes | 2 partition chains, 11 top chains | `make scan-shift` |

## Status

RTL freeze: the RTL of commit `ab1eaf2` is frozen (doc/spec.rst, section Verification). The synthesis
change of `2a28fa9` and `d62ce8e` keeps every RTL register as written; the RTL itself did not change.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F5), integration notes; reference model
  and generated cases; RTL of both levels; the self-checking bench and the partition bench.
- The flow of both levels from synthesis to GDS: scan, clock trees, routing, antenna repair, fill, an ECO
  stage on the routed database in rounds, GDS, abstracts and hand-off views (`make handoff`).
- Both levels sign off from a clean checkout (run C): SIGNOFF PASS for `hist_channel` (28 checks) and
  `wadi_hist` (30 checks), recorded in `runs/signoff.csv`.
- Own checks of run C: four-state, scan shift (13 chains), flat timing (six sessions) and the floorplan
  check pass, and each bad-input run fails as it must.

Open:
- The design as a whole is not signed off: `targets` fails (row `own:targets` in `signoff/pending`).
  - Partition utilization 50.44% against 52%; the outline goal of doc/spec.rst (1,300 x 1,530 um) gives
    51.9% and is not yet applied.
  - `u_channel3`'s registers take the clock 0.227 ns before the top's registers (allowance 0.1 ns). The
    top's ECO of run C set the partitions' clock pins in its first round only, on estimated wires, and
    read that pin 0.038 ns late where its extraction reads it 0.201 ns early. Flat timing passes with it.
    Commit `648292d` sets the pins again in every round from the fresh extraction: a trial of it on run
    C's routed top left the pins -0.000, -0.087, -0.060 and +0.012 ns early on the flow's extraction,
    with setup +0.122 ns and hold +0.061 ns. On that trial's final top, `signoff run --only
    slack,electrical,clocks` passed (setup +0.122 ns, hold +0.042 ns), flat timing passed, and `make
    targets` put channel 3 at -0.038 ns, failing only on utilization. It has not yet been through a whole
    `make signoff`, so the miss stays listed (runs/10_eco_estimates.rst).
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
