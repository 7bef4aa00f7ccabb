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

The top at 5,460 x 2,184 um after the kit-update ECO of run R (`build/wadi_hist/7_kit.odb`), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO of run R, drawn by `make picture-kit-hist_channel`.
`runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the frozen databases of run R, and
`runs/hist_channel_run_c.png` is the partition of run C at the old outline.

## Targets and results

Partition figures come from run Q's sign-off of the partition and its kit ECO, whose databases run R
kept; top figures come from run R (record `runs/29_runs_p_q_r.rst`). Runs Q and R ran on a machine of
15 cores and 47 GB without swap, 2026-12-25 23:55 to 2026-12-26 03:55 (the top ECO's sign-off at landing as stated below).

| Target | Specification | Frozen design (runs Q and R) | Kit-update ECO (runs Q and R) | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.657 ns, top +0.055 ns | partition +0.606 ns, top -0.241 (not met) ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.643 / +1.926 ns, top +1.119 / +1.676 ns; `shift` partition +13.622 / +15.384 / +16.409 ns, top +5.396 / +6.663 / +7.390 ns | partition +1.649 / +2.132 ns, top +1.615 / +2.010 ns; `shift` partition +14.351 / +15.819 / +16.659 ns, top +5.337 / +6.627 / +7.369 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.046 / +0.050 / +0.041 ns, top +0.181 / +0.112 / +0.061 ns (`func` and `shift`) | partition +0.063 / +0.050 / +0.035 ns, top +0.178 / +0.107 / +0.061 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.055 / +1.115 / +1.678 ns, hold +0.047 / +0.047 / +0.018 ns (`func`); `shift` setup +5.396 / +6.662 / +7.390 ns | setup -0.241 (not met) / +1.584 / +1.994 ns, hold +0.063 / +0.048 / +0.030 ns (`func`); `shift` setup +5.337 / +6.627 / +7.369 ns | `make flat-timing`, `make flat-timing-eco` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.04% | 53.26% (given, not judged: the ECO keeps the frozen outline) | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean +0.082, +0.007, -0.067, -0.029 ns; port registers' mean +0.134 (not met), +0.058, -0.015, +0.023 ns | not run: it reads the top ECO's sign-off report, which was not written | `make targets`, `make targets-eco` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.136%, top 0.158%, together 0.294% | partition 0.136%, top not read (its sign-off did not finish) | `signoff` ir, `make targets`, `make targets-eco` |
| DRC, LVS | clean | partition clean (run Q); top not ended at landing | partition clean (run Q); top not checked: the sign-off did not reach `drc` and `lvs` | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.39 mW (its own bench's workload), top in the sign-off report (`power` passed) | partition 35.22 mW, top not read | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 5,958, top 10,337 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,187 of 17,187); top 99.73% (33,478 of 33,567) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | partition 18,058 logic cells after synthesis (sign-off), top 29,198 cells in the flow's synthesis report; 23,145 and 43,904 standard cells placed and routed | partition 25,744, top 46,217 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.7% / 99.5% by its own bench; top 99.0% / 97.1% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 26 of 30, control 19 of 20 by its own bench; top 28 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Release bars | `signoff run --release` passes | not run on the repaired design | not run | `make release` |
| Scan | every chain flushes | 2 partition chains, 11 top chains | 2 partition chains, 11 top chains, on the ECO netlists | `make scan-shift`, `make scan-shift-eco` |

## Status

The repairs at the ports of release 1.1 (review rows P1 to P7) are in commit `a283301` for the RTL and
`ff23100` for the `shift` constraints, and were laid out by a new frozen run and its kit-update ECO.
This README's figures come from run R, at commit `fa1e80c` (record `runs/29_runs_p_q_r.rst`): run Q,
`make signoff` of `a283301` from a clean checkout on run P's partition files, built the top to its
routed database, and run R took that routed top through the frozen ECO of `fa1e80c`, the top's kit ECO,
the top's sign-off runs and the own checks. The partition's databases of runs P, Q and R are the same
files, and its sign-off runs are run Q's. `hist_channel` and `hist_channel_eco` sign off, `wadi_hist`'s sign-off run in run R had passed every check that it reached (26, `slack`,
`electrical`, `crossings`, `mutants` and `gatesim` among them) and was still in `drc` at landing; `wadi_hist_eco`
misses setup by 0.241 ns at the slow corner and is not signed off (two sign-off runs of it passed
every other check that they reached, 23 in the first, and read that miss under `slack`; the kernel
ended the first for memory, and the second was stopped before `drc` to leave memory for the frozen
top's), so the repaired design is signed off at the frozen level only and its hand-off does not
meet the exit criteria. `signoff/pending` lists the
top ECO's setup miss and two own checks.

RTL freeze: the RTL of commit `a283301` is frozen (doc/spec.rst, section Verification). Frozen design:
commit `fa1e80c`, whose flow scripts are those of `bc2a11f` with the frozen ECO's buffer for a driver at
its largest drive (review row F25). Release 1.1 (commit `2bbdfc4`, tagged `v1.1`, run O's databases)
is the last release; it has the faults of rows P1 to P7. No release was made of the repaired design.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F25, K1 to K13, P1 to P7),
  integration notes; reference model and generated cases; RTL of both levels; the top's self-checking
  bench, and the partition's own bench at its pins, which is its sign-off bench.
- Repairs at the ports: each of P1 to P5 has a test that fails on the RTL of `2bbdfc4` and passes now
  (partition bench `+test=states`, top bench `+test=packets`, `+test=core_reset`, `+test=host_reset`);
  P6 is shown by no simulation (review row P6); P7 puts `scan_en` into the `shift` timing of both levels.
- Sign-off: `hist_channel` SIGNOFF PASS (29 checks) and `hist_channel_eco` SIGNOFF PASS (30) in run Q,
  `wadi_hist` in run R: every check reached passed (setup +0.055 ns at the slow corner, hold +0.061 ns
  at the fast one, no electrical miss); `drc`, `lvs`, `levels`, `goals` and `record` had not ended at landing.
- Kit-update ECO targets of both levels: no banned instance, outline, macros, pins and partition view
  unchanged, 100.00% and 99.73% of unbanned standard cells unchanged (`make eco-targets`).
- Function: coverage 99.7% of lines and 99.5% of branches in the partition by its own bench, 99.0% and
  97.1% in the top; mutants 26 of 30 and control 19 of 20 by the partition's bench, 28 of 30 and 17 of 20
  by the top's.
- Own checks of run R that pass, each with its bad-input run failing as it should: four-state, scan
  shift (2 and 11 chains, frozen and ECO netlists), flat timing of the frozen design (6 sessions, `func`
  slow setup +0.055 ns, hold +0.047 ns), floorplan check, kit update, kit groups, ECO targets.

Open:
- Top kit-update ECO: -0.241 ns of setup at the slow corner on the filter's stage 8 into
  `s8_rate_clamped` (review row K13; `wadi_hist_eco` `slack` and `make flat-timing-eco`). Its sign-off
  run did not reach `drc`, `lvs`, `levels`, `goals` and `record`, and `make targets-eco` and
  `make release` were not run. The fix at
  the cause, balancing the filter's gated clock branches in the tree stage or sharing the work of
  stages 8 and 9 differently, needs a new frozen run.
- `make targets` on run R's frozen top: `u_channel0`'s port registers' mean clock arrival is +0.134 ns
  from the top's, allowance 0.1 ns (the frozen ECO's last round left that clk pin 0.125 ns early);
  the other seven arrivals and utilization pass; the IR checks need the tops' sign-off reports, which
  were not written at landing.
- Weaknesses found by reasoning or by probes, not mended: the transmitter's start enable now takes an
  asynchronously cleared signal, so a core reset that asserts within a register's setup window of the
  `host_clk` edge at which a packet would start can leave the transmit reader's registers disagreeing
  (row P3); the condition that counts a report as delivered only while the link runs has no test of its
  own (row P5); the partition bench does not try an enable sampled at count 2 of a shot.
- Mutant survivors of the top's bench (28 of 30 and 17 of 20 caught, above the bars) have no new tests:
  `gate_table.sv:158`, `host_receiver.sv:114` (`used[0]`), `hist_ram.sv:96`, `peak_lane.sv:287` and
  `hist_channel.sv:296`.
- Bench time: the top's twelve runs take 40 to 47 s together on a loaded machine (sign-off notes 47 s),
  above the 40 s that sign-off asks for, since the dropped-track test of `+test=packets` needs 64 shots.
- Repeatability: the partition's global route (`6_1_groute.odb`) follows a race between threads in the
  steps before the antenna repair (record 28); the cure changes every later database and is not applied.
- Top clock tree: the tree stage leaves the top's gated branches unbalanced (the filter's registers
  take the clock 0.56 to 0.84 ns apart), and the ECOs' capture clock lag recovers only part of it.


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
(`THREADS ?= 8` in the Makefile), since its results depend on the thread count. At eight threads two
builds of one commit give the same databases, whatever the load and the environment, except the
partition's global route, whose antenna diodes' access point ids follow a race between threads (records
27 and 28).

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets, track record and filter arithmetic.
- `doc/constraints.rst`: constraints by mode and the partition's budgets.
- `doc/design_review.rst`: the review of the plan, with the fix and the covering test of each finding.
- `doc/integration.rst`: what the hand-off holds and how the block joins power, clocks, resets and test.
- `runs/`: the table of runs and a record of each run that decided something.
