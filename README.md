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

The top at 5,460 x 2,184 um after the kit-update ECO of run T (`build/wadi_hist/7_kit.odb`), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO (the same database in runs R, S and T), drawn
by `make picture-kit-hist_channel`. `runs/wadi_hist_final.png` is the frozen top of run T,
`runs/hist_channel_final.png` the frozen partition (the same database in runs R and T), and
`runs/hist_channel_run_c.png` the partition of run C at the old outline.

## Targets and results

Every figure comes from run T (record `runs/31_run_t.rst`): `make signoff` of commit `47de44b` from a
clean checkout at eight threads, 2026-12-26 09:29 to 12:13, and `make release` on its build from 12:13
to 12:45, on a machine of 15 cores and 47 GB without swap. The commits after `47de44b` change
documents, the two benches, the top's `core_reset` case and sign-off's planted faults, not the RTL or
the flow.

| Target | Specification | Frozen design | Kit-update ECO | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.657 ns, top +0.055 ns | partition +0.606 ns, top +0.032 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.643 / +1.926 ns, top +1.119 / +1.676 ns; `shift` partition +13.622 / +15.384 / +16.409 ns, top +5.396 / +6.662 / +7.390 ns | partition +1.649 / +2.132 ns, top +1.613 / +2.008 ns; `shift` partition +14.351 / +15.819 / +16.659 ns, top +5.350 / +6.635 / +7.373 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.046 / +0.050 / +0.041 ns, top +0.181 / +0.112 / +0.061 ns (`func` and `shift`) | partition +0.063 / +0.050 / +0.035 ns, top +0.172 / +0.106 / +0.054 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.055 / +1.130 / +1.686 ns, hold +0.047 / +0.047 / +0.037 ns (`func`); `shift` setup +5.396 / +6.662 / +7.390 ns | setup +0.032 / +1.624 / +2.013 ns, hold +0.063 / +0.048 / +0.015 ns (`func`); `shift` setup +5.350 / +6.635 / +7.373 ns | `make flat-timing`, `make flat-timing-eco` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.04% | 53.26% (given, not judged: the ECO keeps the frozen outline) | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.063, +0.007, -0.067, -0.029 ns; port registers' mean -0.012, +0.058, -0.015, +0.023 ns | registers' mean -0.036, -0.083, +0.002, -0.079 ns; port registers' mean +0.021, -0.025, +0.062, -0.020 ns | `make targets`, `make targets-eco` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.136%, top 0.159%, together 0.294% | partition 0.136%, top 0.161%, together 0.297% | `signoff` ir, `make targets`, `make targets-eco` |
| DRC, LVS | clean | clean at both levels; the top's DRC without the kit's extra rules | clean at both levels; the top's DRC without the kit's extra rules | `signoff` drc, lvs |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.39 mW (its own bench's workload), top 165.93 mW | partition 35.22 mW, top 170.03 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 5,958, top 10,333 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,187 of 17,187); top 99.79% (33,495 of 33,567) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | partition 18,058 logic cells after synthesis (sign-off), top 29,190 in the top's synthesis; 23,145 and 43,900 standard cells placed and routed | partition 25,744, top 46,404 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.7% / 99.6% by its own bench; top 99.0% / 97.1% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 26 of 30, control 20 of 20 by its own bench; top 29 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Release bars | `signoff run --release` passes | partition SIGNOFF PASS (30 checks), top SIGNOFF PASS (31) | partition SIGNOFF PASS (31), top SIGNOFF PASS (32) | `make release` |
| Scan | every chain flushes | 2 partition chains, 11 top chains | 2 partition chains, 11 top chains, on the ECO netlists | `make scan-shift`, `make scan-shift-eco` |

## Status

The design is signed off. In run T one `make signoff` from a clean checkout of `47de44b` gave SIGNOFF
PASS on all four configurations (`hist_channel` 29 checks, `wadi_hist` 30, `hist_channel_eco` 30,
`wadi_hist_eco` 31), each partition before its top, and every own check passed with its bad-input
run, with `signoff/pending` empty. `make release` then passed the release bars on all four
configurations, partitions first, so release 1.2 is run T's build of `47de44b`.

The repairs at the ports of release 1.1 (review rows P1 to P7) are in commit `a283301` for the RTL and
`ff23100` for the `shift` constraints. Commit `47de44b` lets both ECOs set a partition clk pin that is
late as well as one that is early (review rows F26 and K14), which mends the clock arrival misses of
runs R and S. The tops' sign-off runs leave out the kit's extra DRC rules (`[decks] extra_rules =
false`, which `signoff` allows above 10,000 cells and which its release run also does). With them, the
frozen top's first run of run S held 36 GB in the extra decks and had not ended them after 30 minutes,
which leaves no room for the other runs on this machine. The partitions' runs of `make signoff` include
the extra rules, and every release run leaves them out.

RTL freeze: the RTL of commit `a283301` is frozen (doc/spec.rst, section Verification). Frozen design
and kit-update ECO: commit `47de44b`, whose databases are run T's. Release 1.1 (commit `2bbdfc4`, run
O's databases) has the faults of rows P1 to P7, which release 1.2 repairs. No script or patch of an
earlier ECO is left unused by this layout.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F26, K1 to K14, P1 to P8),
  integration notes; reference model and generated cases; RTL of both levels; the top's self-checking
  bench, and the partition's own bench at its pins, which is its sign-off bench.
- Repairs at the ports: each of P1 to P5 has a test that fails on the RTL of `2bbdfc4` and passes now
  (partition bench `+test=states`, top bench `+test=packets`, `+test=core_reset`, `+test=host_reset`);
  P6 is shown by no simulation (review row P6); P7 puts `scan_en` into the `shift` timing of both levels.
- Interface note, section Channel states: the end of a drain with a timestamp in flight or a held
  report (review row P8), checked at the edge by the partition bench's `+test=clear`; section Reports
  and back pressure: what the host link takes while `host_tx_ready` is held low, checked by the top
  bench's `+test=packets`.
- Sign-off of run T: the four configurations above, with the top ECO at +0.032 ns of setup at the
  slow corner and +0.054 ns of hold at the fast one.
- Partition clock arrival within 0.1 ns of the top's register mean at every copy, for the registers
  and for the port registers, on the frozen design and on the ECO (`make targets`, `make targets-eco`).
- Kit-update ECO targets of both levels: no banned instance, outline, macros, pins and partition view
  unchanged, 100.00% and 99.79% of unbanned standard cells unchanged (`make eco-targets`).
- Function: coverage 99.7% of lines and 99.6% of branches in the partition by its own bench, 99.0% and
  97.1% in the top; mutants 26 of 30 and control 20 of 20 by the partition's bench, 29 of 30 and 17 of 20
  by the top's.
- Planted faults: the partition's sign-off plants a waiting dwell that closes late at a gate cut to
  cycle 1,023, caught by its bench's `+test=gates`, and both levels plant a pending dwell kept through
  a core reset, caught by the partition bench's `+test=reset` and the top bench's `+test=core_reset`
  (*Wadi-HIST specification*, section Verification).
- Own checks of run T, each with its bad-input run failing as it should: four-state, scan shift (2 and
  11 chains, frozen and ECO netlists), flat timing of the frozen design and of the ECO (6 sessions
  each, `func` slow setup +0.055 and +0.032 ns), targets of the frozen design and of the ECO,
  floorplan check, kit update, kit groups, ECO targets.

Open:
- The tops' DRC without the kit's extra rules (above).
- Weaknesses found by reasoning or by probes, not mended: the transmitter's start enable now takes an
  asynchronously cleared signal, so a core reset that asserts within a register's setup window of the
  `host_clk` edge at which a packet would start can leave the transmit reader's registers disagreeing
  (row P3); the condition that counts a report as delivered only while the link runs has no test of its
  own (row P5); the partition bench does not try an enable sampled at count 2 of a shot.
- Mutant survivors without a new test, each read against the RTL. Seven change nothing at the ports, by
  that reading, though no proof decided them: at the top `gate_table.sv:158` (every partition's
  `gate_enable` is tied high there, so a slot's remove never rises), `hist_ram.sv:96` and
  `peak_lane.sv:287`; in the partition `match_unit.sv:91`, `channel_frontend.sv:163` and
  `peak_lane.sv:213` (lost resets whose registers take their reset value at the first edge in reset and
  whose users are qualified by reset registers), and `hist_ram.sv:29` (reads that nothing uses). One,
  `hist_channel.sv:296` at the top, ends a drain up to 6 cycles early, which the top's bench can't judge
  through the asynchronous host link.
- Bench time: the top's twelve runs took 47 s together in each top sign-off run of run T, above the
  40 s that sign-off asks for, since the dropped-track test of `+test=packets` needs 64 shots. The
  pending-dwell reset of `+test=core_reset` adds 3,965 of the runs' 464,228 cycles. In four bench runs
  each on this shared machine the twelve runs took 36.5 to 42.1 s before it and 35.5 to 46.0 s with
  it, so the load's spread hides the change.
- Planted faults: they came after run T, so no `make signoff` has run them yet. Each run of the faults
  check alone caught them all, the partition's two in 64 s and the top's one in 72 s at four jobs.
  `make ci` now runs them, and at four jobs its function steps took 191 s and 678 s with them, against
  160 s and 583 s for bench, coverage and mutants alone on the same commit.
- Repeatability: the partition's global route (`6_1_groute.odb`) follows a race between threads in the
  steps before the antenna repair (record 28); the cure changes every later database and is not
  applied. In run T it wrote the same file as in runs R and S.
- Top clock tree: the tree divides at its root and balances the top's registers against the partitions
  with chains of delay buffers below that split, so a path between the two halves, such as the filter's
  stage 9, shares only about 0.5 ns of its 4 ns of clock latency and the common path pessimism gives
  back 0.047 ns; the gated branches of the filter arrive 0.56 to 0.84 ns apart. The kit ECO's clock
  steps make up for it on the filter's stages 8 and 9 only.
- Clock arrival margin on the ECO: `u_channel1`'s and `u_channel3`'s register means are 0.083 and
  0.079 ns before the top's, inside the 0.1 ns allowance by 17 and 21 ps, and the flat timing's fast
  hold across the boundary is +0.015 ns on the ECO.

## Build and test

The test command is `make ci`. It needs the `signoff` command, Yosys with read_slang, OpenROAD, Verilator,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform data in `$FLOW_HOME`. CI runs it
through `.ci/run` on a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | lock, design, bench, coverage, mutants and planted faults of both levels, the partition placed, both levels' early sign-off, the floorplan check |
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
