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

The top at 5,460 x 2,184 um after the kit-update ECO of run U (`build/wadi_hist/7_kit.odb`), drawn by
`make picture-kit-wadi_hist`. The four partition copies sit in one row; the track table, the filter, the
dwell controller and the host link lie in the band above them.

![hist_channel after the kit-update ECO](runs/hist_channel_kit_eco.png)

The partition at 1,300 x 1,530 um after the kit-update ECO of run U, drawn by
`make picture-kit-hist_channel`. `runs/wadi_hist_final.png` and `runs/hist_channel_final.png` are the
frozen top and partition of run U, and `runs/hist_channel_run_c.png` the partition of run C at the old
outline.

## Targets and results

Every figure comes from run U (record `runs/32_run_u.rst`): `make signoff` of commit `768878c` at
eight threads, 2026-12-27 02:26 to 04:16, in a checkout laid from `7ab4a77` at 00:22 with an empty
`build/` and moved to `527e193`, `82a0c9b` and `768878c` on the way (the record gives the starts), on a
machine of 15 cores and 47 GB without swap. The commits after `768878c` change documents and figures
only. `make release` then ran on its build from 04:19 to 04:53.

| Target | Specification | Frozen design | Kit-update ECO | Check |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns (117.5 MHz) | setup slack partition +0.659 ns, top +0.060 ns | partition +0.409 ns, top +0.064 ns | `signoff` slack |
| Setup, typical / fast | >= 0 | partition +1.651 / +1.923 ns, top +1.277 / +1.787 ns; `shift` partition +13.569 / +15.344 / +16.375 ns, top +5.426 / +6.678 / +7.399 ns | partition +1.624 / +2.115 ns, top +1.695 / +2.064 ns; `shift` partition +14.320 / +15.804 / +16.657 ns, top +5.215 / +6.555 / +7.329 ns | `signoff` slack |
| Hold, slow / typical / fast | >= 0 | partition +0.055 / +0.072 / +0.052 ns, top +0.229 / +0.129 / +0.061 ns (`func` and `shift`) | partition +0.046 / +0.046 / +0.042 ns, top +0.150 / +0.106 / +0.061 ns (`func` and `shift`) | `signoff` slack |
| Flat timing across both levels | >= 0 | setup +0.060 / +1.301 / +1.809 ns, hold +0.052 / +0.066 / +0.047 ns (`func`); `shift` setup +5.426 / +6.678 / +7.399 ns | setup +0.064 / +1.711 / +2.081 ns, hold +0.042 / +0.040 / +0.039 ns (`func`); `shift` setup +5.215 / +6.555 / +7.329 ns | `make flat-timing`, `make flat-timing-eco` |
| Uncertainty, budgets | 0.26 / 0.6 ns setup, 50 ps hold; `fe_*` 5.5 ns, host 9 ns | in the SDCs of both levels | same SDCs | `signoff` sdc |
| Throughput | 4 timestamps a cycle | 4.0 | same RTL | bench, `+test=workload` |
| Dwell loop | at most 64 cycles | 59 cycles | same RTL | bench, `+test=latency` |
| Partition outline | 1,300 x 1,530 um (goal 1,990,000 um2) | 1,989,000 um2 | unchanged (`frozen`, `make eco-targets`) | `signoff` goals |
| Partition utilization | 52% +- 1 | 52.19% | 53.36% (given, not judged: the ECO keeps the frozen outline) | `make targets`, `signoff` |
| Partition clock against the top's | within 0.1 ns | registers' mean -0.051, -0.082, -0.039, -0.034 ns; port registers' mean -0.006, -0.037, +0.006, +0.011 ns | registers' mean -0.070, -0.046, +0.004, -0.006 ns; port registers' mean -0.016, +0.009, +0.059, +0.048 ns | `make targets`, `make targets-eco` |
| Top outline | 5,460 x 2,184 um (goal 11,930,000 um2) | 11,924,640 um2 | unchanged | `signoff` goals |
| Static IR drop | 1.5% per level (3% in all) | partition 0.136%, top 0.140%, together 0.276% | partition 0.136%, top 0.141%, together 0.277% | `signoff` ir, `make targets`, `make targets-eco` |
| DRC, LVS | clean | clean at both levels; the top's DRC without the kit's extra rules | clean at both levels; the top's DRC without the kit's extra rules | `signoff` drc, lvs |
| Antennas | the kit's rule | `check_antennas` clean at both levels; the top's GDS with the partitions and memories: no fault, 3 gates of the partition at 200.3 to 202.1 (up to 220 stands) | `check_antennas` clean; the top's GDS: no fault, 2 gates at 202.1 | `signoff` antenna, `make antenna`, `make antenna-eco` |
| Electrical | Liberty's limits | both levels clean | both levels clean | `signoff` electrical |
| Power on the workload | | partition 34.34 mW (its own bench's workload), top 165.31 mW | partition 35.14 mW, top 169.14 mW | `signoff` power |
| Banned masters of the kit update | none after the ECO | partition 5,943, top 10,282 | partition 0, top 0 | kit ECO log, `make eco-targets` |
| Unchanged cells | at least 85% of unbanned standard cells | | partition 100.00% (17,791 of 17,791); top 99.85% (34,299 of 34,351) | `make eco-targets` |
| Size (estimate) | partition 14,000, top 15,000 cells | partition 18,058 logic cells after synthesis (sign-off), top 27,154 in the top's synthesis; 23,734 and 44,633 standard cells placed and routed | partition 26,185, top 46,484 | `signoff` size |
| Coverage | 90% lines and branches | partition 99.7% / 99.6% by its own bench; top 99.0% / 97.1% | same RTL | `signoff` coverage; in CI |
| Mutants | 26 of 30, 14 of 20 | partition 26 of 30, control 20 of 20 by its own bench; top 29 of 30, control 17 of 20 | same RTL | `signoff` mutants; in CI |
| Planted faults | caught | partition 2 of 2 (`+test=gates`, `+test=reset`), top 1 of 1 (`+test=core_reset`) | same RTL | `signoff` faults; in CI |
| Release bars | `signoff run --release` passes | partition SIGNOFF PASS (31 checks), top SIGNOFF PASS (32) | partition SIGNOFF PASS (31), top SIGNOFF PASS (32) | `make release` |
| Scan | every chain flushes | 2 partition chains, 11 top chains | 2 partition chains, 11 top chains, on the ECO netlists | `make scan-shift`, `make scan-shift-eco` |

## Status

The design is signed off. In run U `make signoff` of `768878c` gave SIGNOFF PASS on all four
configurations (`hist_channel` 30 checks, `wadi_hist` 31, `hist_channel_eco` 30, `wadi_hist_eco` 31),
each partition before its top, and every own check passed with its bad-input run. Every run read an
empty `signoff/pending`; its row for the antenna check below came after them and names no
configuration's check. Release 1.2 (run T's build of `47de44b`) breaks the kit's antenna rule on three
nets into the partitions when the rule is read with the metal and gates inside the partition
(design review, row F27). `make release` then passed the release bars on all four configurations,
partitions first, so release 1.3 is run U's build of `768878c` (no git tag was made).

Sign-off's `antenna` check runs `check_antennas` on each level's database, which sees the partition
and the memories only through their LEFs, and the partition's abstract has no antenna values. That
item stays open in `signoff/pending` as a fault of the command, and `make antenna` and
`make antenna-eco`, a stricter copy of the kit's antenna deck on both tops' GDS, stand in for it
(*Wadi-HIST specification*, section Antennas in the GDS). Both pass on run U, and `make antenna-bad`
fails on its bad layout as it must.

The repairs at the ports of release 1.1 (review rows P1 to P7) are in commit `a283301` for the RTL and
`ff23100` for the `shift` constraints. Commit `47de44b` lets both ECOs set a partition clk pin that is
late as well as one that is early (rows F26 and K14). Commit `7ab4a77` places the antenna diodes, and
`82a0c9b` and `768878c` let the frozen ECO go past RSZ-0074 and lag a capture register with 0.15 ns
of room, after the first starts of run U kept -0.050 ns at the top (row F28). The tops' sign-off runs
leave out the kit's extra DRC rules (`[decks] extra_rules = false`, which `signoff` allows above
10,000 cells and which its release run also does). With them, the frozen top's first run of run S
held 36 GB in the extra decks and had not ended them after 30 minutes, which leaves no room for the
other runs on this machine. The partitions' runs of `make signoff` include the extra rules.

RTL freeze: the RTL of commit `a283301` is frozen (doc/spec.rst, section Verification), and is the RTL
of run U. Frozen design and kit-update ECO: commit `768878c`, whose databases are run U's. Release 1.1
(commit `2bbdfc4`, run O's databases) has the faults of rows P1 to P7, and release 1.2 (commit
`47de44b`, run T's) the antenna faults of row F27. No script or patch of an earlier ECO is left unused
by this layout.

Closed:
- Specification, interface, review table (R1 to R10, S1 to S5, F1 to F28, K1 to K14, P1 to P8),
  integration notes; reference model and generated cases; RTL of both levels; the top's self-checking
  bench, and the partition's own bench at its pins, which is its sign-off bench.
- Repairs at the ports: each of P1 to P5 has a test that fails on the RTL of `2bbdfc4` and passes now
  (partition bench `+test=states`, top bench `+test=packets`, `+test=core_reset`, `+test=host_reset`);
  P6 is shown by no simulation (review row P6); P7 puts `scan_en` into the `shift` timing of both levels.
- Interface note, section Channel states: the end of a drain with a timestamp in flight or a held
  report (review row P8), checked at the edge by the partition bench's `+test=clear`; section Reports
  and back pressure: what the host link takes while `host_tx_ready` is held low, checked by the top
  bench's `+test=packets`.
- Antennas across the partition's edge and into the memories (row F27): a diode beside every input
  port, every gate that an input port drives, every partition input, every gate that a partition
  output drives and every memory input that logic drives; `make antenna` and `make antenna-eco` pass
  on run U's GDS.
- Planted faults: the partition's sign-off plants a waiting dwell that closes late at a gate cut to
  cycle 1,023, caught by its bench's `+test=gates`, and both levels plant a pending dwell kept through
  a core reset, caught by the partition bench's `+test=reset` and the top bench's `+test=core_reset`
  (*Wadi-HIST specification*, section Verification). Each is caught in run U's sign-off and in CI.
- Sign-off of run U: the four configurations above, with the top ECO at +0.064 ns of setup at the
  slow corner and +0.061 ns of hold at the fast one.
- Function: coverage 99.7% of lines and 99.6% of branches in the partition by its own bench, 99.0% and
  97.1% in the top; mutants 26 of 30 and control 20 of 20 by the partition's bench, 29 of 30 and 17 of 20
  by the top's.
- Own checks of run U, each with its bad-input run failing as it should: four-state, scan shift (2 and
  11 chains, frozen and ECO netlists), flat timing of the frozen design and of the ECO (6 sessions
  each, `func` slow setup +0.060 and +0.064 ns), targets of the frozen design and of the ECO,
  floorplan check, kit update, kit groups, ECO targets, GDS antennas of both tops.

Open:
- Sign-off's antenna check can't see behind the partition's abstract or the memories' LEFs (above);
  `make antenna` stands in. In its report three gates of the partition stand at a cumulative ratio of
  200.3 to 202.1 against the kit's 200, within the 220 that the sign-off command's guide lets stand
  for this copy of the deck: two inside a histogram memory and one `sg13g2_a21oi_1`. In the routed
  partition 34 of the 344 memory inputs given a diode are now driven by a hold buffer that a later
  repair put in, whose net has no diode of its own, and the memories' clock pins have none.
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
- Bench time: the top's twelve runs took 48 s together in run U's top sign-off, above the 40 s that
  sign-off asks for, since the dropped-track test of `+test=packets` needs 64 shots. The pending-dwell
  reset of `+test=core_reset` adds 3,965 of the runs' 464,228 cycles.
- Repeatability: the partition's global route (`6_1_groute.odb`) follows a race between threads in the
  steps before the antenna repair (record 28); the cure changes every later database and is not
  applied. In run U the partition's frozen ECO wrote the same database in all three starts.
- Top clock tree: the tree divides at its root and balances the top's registers against the partitions
  with chains of delay buffers below that split, so a path between the two halves, such as the filter's
  stage 9, shares only about 0.5 ns of its 4 ns of clock latency (the common path pessimism gave back 0.044 ns
  on the worst path of run U's first frozen top), and the filter's capture registers need the frozen
  ECO's clock lag to meet setup. The kit ECO's clock steps make up for it on the
  filter's stages 8 and 9 only.
- Partition clk pins on the ECO: the kit ECO left `u_channel2`'s pin 0.067 ns late against its aim,
  beyond its 0.06 ns allowance, in all four rounds. That copy's port registers took the clock 0.059 ns after the top's
  register mean (`make targets-eco`), inside the 0.1 ns allowance. Nearest the allowance on the frozen
  top, `u_channel1`'s registers took it 0.082 ns before the top's mean.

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
| `make antenna`, `make antenna-eco` | a stricter copy of the kit's antenna deck on the frozen and the ECO top's GDS, partitions and memories included; `antenna-bad` must fail |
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
