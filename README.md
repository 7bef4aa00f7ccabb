# Wadi-HIST

Wadi-HIST is the tracking-gate, adaptive-dwell histogram engine of a four-channel scanning lidar
receiver, in IHP SG13G2 at 117.5 MHz. Each receive channel is a hardened partition, `hist_channel`,
placed four times. It sorts one 16-bit timestamp a cycle into 24 range gates of 64 bins, accumulates each
gate's histogram in two-port SRAM over 4 to 64 shots, arms the front end only inside the gates, and finds
each closed dwell's peak, neighbours and noise floor. The top level, `wadi_hist`, holds the track table
(1,024 records in single-port SRAM), an alpha-beta range and rate filter that places each gate for its
next dwell, the dwell controller, and a 50 MHz host link that carries configuration in and track reports
out.

![Placement of wadi_hist](runs/wadi_hist_place.png)

## Targets and results

Figures come from the commits of 2026-12-22 up to `c02f8f1` and the runs named, which are listed in
`runs/runs.rst`. Flow figures are the flow's own (OpenSTA at the slow corner with 5% derates and the
sign-off uncertainty); "sign-off" marks a figure from the `signoff` command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | partition routed: WNS +0.400 ns, hold +0.056 ns; top placed: WNS -0.417 ns, TNS -5.41 ns | flow 03:36 (partition final), 03:24 (top placement) |
| Partition timing by sign-off | slack >= 0 | setup +0.398 ns, hold +0.056 ns, both modes, three corners | sign-off 03:59 on the 03:36 route |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels; early sign-off passes on both | CI |
| Throughput | 4 timestamps a cycle | 4.0 | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | bench, `+test=latency` |
| Partition utilization | 52% | 50.4% routed (1,320 x 1,552 um) | flow 03:36 |
| Top outline | about 2.5:1 | 5,540 x 2,216 um | flow 03:24 |
| Static IR drop | 1.5% per level | partition 0.10% (1.2 mV) at 33.9 mW on the workload | sign-off 03:59 |
| Size (estimate) | partition 14,000, top 15,000 cells | partition 18,455, top 27,204 cells after synthesis, without buffers and ties (`GATES` = 24) | synthesis of 03:24 and 03:26 |
| DRC, LVS (partition) | clean | clean | sign-off 03:59 |
| Mutants | 26 of 30, 14 of 20 | top 27 and 17; partition passes with its bench at its own ports (24 of 30 by the top's bench alone) | CI run of commit `5e6d0bd` |
| Coverage (partition) | 90% lines and branches | 98.1% lines, 96.3% branches | coverage run of 03:05 |

## Status

Closed:
- Specification, interface and review table; reference model and generated cases; RTL of both levels at
  full size; the self-checking bench (twelve runs) and a partition bench at its own ports; constraints
  by level and mode; the flow through placement of both levels on the designed floorplan, with both within
  the 0.43 ns placement target; CI.
- The partition routes with no router or antenna violation and meets setup and hold in the flow.

Open:
- The partition's second sign-off run (03:59, on the 03:36 route) passed 26 checks, among them drc, lvs,
  routing, antenna, electrical, slack, clocks, ir, power, equiv, rtl, crossings, bench, coverage and
  mutants, and failed `structure` (ten unread `cfg_wdata` bits and scan inputs, not yet listed), `gatesim`
  (an RTL assertion of the top fired at the first clock edge from a random power-up state; the assertions
  now check only out of reset and the bench asserts both resets before the first edge, which a random
  start can still defeat where a reset copy powers up released) and `record`.
- Neither level has passed a whole sign-off run. The top was routed once on views of the routed
  partition, before the last filter commit: 0 router violations, 2 antenna nets (ratios 204.6 and 212.5
  against 200), WNS -0.043 ns and hold -0.050 ns at the sign-off corner spread, 78.5% utilization. Its
  partial sign-off run also found track-memory `A_DOUT` loads of 75 and 69 fF against 64 fF, one clock
  pin at 193.5 ps slew, unlisted scan crossings into the partitions, unread `fe_azimuth[8:0]`, and power
  sources that miss the TopMetal2 straps (the `[power]` rows and the strap offsets disagree).
- Both levels are larger than the plan's estimates (see `runs/01_sizing.rst`).
- Partition mutants pass only with the partition's own bench, which a release does not count (24 of 30
  by the top's bench alone).
- No ECO yet, and no hand-off views.

## Build and test

The test command is `make ci`. It needs the `signoff` command, Yosys with read_slang, OpenROAD, Verilator,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform data in `$FLOW_HOME`. CI runs it
through `.ci/run` on a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | lock, design, bench and mutants of both levels, the partition placed, both levels' early sign-off, the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model (`model/make_cases.py`) |
| `make place` | synthesis, floorplan, power grid and placement of both levels into `build/` |
| `make check-floorplan` | holds both placed levels to the floorplan and scan settings |

`build/` is where every result goes; nothing in it is committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `runs/`: the table of runs and a record of each run that decided something.
