Partition mutants by the top's bench alone
==========================================

A release counts no ``[[extra_bench]]``, so the partition's mutants are then judged by the top's bench
alone (``wadi_hist_tb``, with the partition standing as ``u_channel0`` to ``u_channel3``). The sign-off
run of 06:04 on 2026-12-22 gave 80% by that bench against the bar of 85%. Dates below are 2026-12-23.

``signoff`` refuses ``--release`` together with ``--only`` (``a release runs every check: drop
--only``), so we ran ``--only mutants`` on a copy of ``signoff/hist_channel.toml`` without its
``[[extra_bench]]`` table, written to ``build/release_cfg/hist_channel.toml``. The draw is the same,
since it follows the RTL. The committed configuration prints the same figure as a note (``all: 80.0% by
the design's own bench alone, which is what binds at a release``).

Baseline
--------

Run of 03:31 to 03:34 on commit ``4965f23``: ``fail all: 80 % (at least 85), 24 of 30 caught``, control
17 of 20 (85%). The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Change
   * - 2 (all)
     - ``gate_table``
     - ``!open`` inverted in the removal of gate 2's pending dwell
   * - 93 (control)
     - ``gate_table``
     - removal of gate 18's pending dwell stuck at 0
   * - 5 (all)
     - ``match_unit``
     - ``event_buffer`` loses its reset
   * - 7 (all)
     - ``channel_frontend``
     - ``group_wait_count`` loses its reset
   * - 24 (all)
     - ``peak_lane`` (lane 1)
     - ``tag3_valid`` loses its reset
   * - 10 (all)
     - ``hist_ram`` (memory 0)
     - ``pin_read`` stuck at 1, so port A reads every cycle
   * - 13 (all)
     - ``peak_finder``
     - clock of the peak output register's clock gate inverted
   * - 104 (control)
     - ``peak_lane`` (lane 0)
     - ``head[12]`` set instead of cleared when gate 4 waits and closed first
   * - 109 (control)
     - ``accumulator``
     - ``busy`` without the increment stage

Test added
----------

Mutant 104 makes gate 12 a second head of lane 0 whenever gate 4 and gate 12 both wait with gate 4 older,
and no gate from 5 to 11 waits. The lane then scans gate 12, the OR of both numbers, and drops gate 4 from
its queue, so gate 4's report never leaves. No run queued such a pair with gates 5 to 11 idle. The
``window`` run now also tracks gates 4 and 12 of channel 1 at cycles 505 and 510, which close one after the
other while gate 3 (cycle 500) is scanned. The same run tracks gates 22, 21 and 16 of channel 0 at cycles
400, 405 and 410, so that in lane 1 the higher gate closes first. That pair reaches the top's survivor 10
(``!older`` stuck at 0 in lane 1 of ``u_channel0``), which let gate 16 head the lane beside gate 21, the
gate that closed first. The expected reports come from the reference model as for every other case. The
order of each lane follows the interface, section Peak finder.

With mutant 104 the ``window`` run fails with ``track report of track 02c came before the report of
track 024 of the same lane`` and 13 more errors. With the top's mutant 10 it fails on ``fe_win_en[0]``
in 17 cycles.

The run grew from 21,970 to 22,210 cycles and from 48 to 56 track reports. It takes 1.7 to 1.8 s, as
before. The twelve runs of the top's bench, one after the other on an idle machine from the same build,
took 33.6 s with the old cases and 30.4 s with the new (the spread between repeats is about 3 s).

Results
-------

The runs after the change ran from 03:53 to 04:02 on the tree of commit ``f904153``. In the column before
it, the figures with both benches and those of the top come from the sign-off of run C (commit ``17049bc``,
whose RTL, benches, cases and configurations equal those of ``4965f23``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``4965f23``)
     - After (``f904153``)
   * - Partition, all modules, top's bench alone
     - 24 of 30 (80.0%)
     - 24 of 30 (80.0%)
   * - Partition, control logic, top's bench alone
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - Partition, both benches (not at a release)
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - Partition coverage, top's bench alone (lines / branches)
     - 98.2% / 96.4%
     - 98.2% / 96.4%
   * - Top, all modules / control logic
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Top coverage (lines / branches)
     - 99.0% / 97.0%
     - 99.0% / 97.0%

``signoff run signoff/hist_channel.toml --only lock,design,bench,coverage,mutants`` and the same for
``signoff/wadi_hist.toml`` pass, as CI runs them.

Survivors that remain
---------------------

No specified behaviour at the top's ports reaches the survivors below, so the top's bench cannot catch
them. The partition's bench catches 2, 13 and 93 at the partition's pins.

- 2 and 93: the top ties ``gate_enable`` to 1 on every partition, so no gate write from the top removes a
  pending dwell. The removal is reached only at the partition's pins.
- 5, 7 and 24: each register loads at every edge a value that is itself reset (the buffer bit of the hit
  registers, the copied wait count, ``tag2_valid``), and in functional mode the partition's reset lasts at
  least three edges behind the top's synchronizer and reset copy, so the register holds its reset value when
  reset ends. ``event_buffer`` is also read only with ``event_valid``, and the wait count only by a gate
  that waits to close. The tool's bounded proof stopped at 8 frames (``Reached limit on the number of
  timeframes (8)``), so they count as survivors.
- 10: the accumulator and lane 0 use the capture register of memory 0 only three edges after a read of
  their own, or take the forwarded word when the read was dropped, and a read has no side effect in the
  memory model. The proof cuts the memory out, so the changed pins count as outputs (``asserted in frame
  0``), and the set-aside rule did not take it.
- 13: the peak output register loads at the falling edge before the handshake edge, so the partition's
  ``peak_*`` pins show the next report half a cycle early. The top has already taken the report in the
  cycle before its ``peak_ready`` pulse and skips the channel for three cycles after a take, so its input
  registers hold the early data only in a cycle in which nothing reads them.
- 109: a drain ends one cycle early when its last event in flight is alone in the increment stage. The
  clear then starts a cycle sooner and still covers every word, so only the cycle at which ``BUSY`` falls
  moves. The interface does not give that cycle, and the model keeps the end of a drain as a window in
  which no check may fall.

Open
----

- The partition's count over all modules stays at 24 of 30 by the top's bench, below the 26 that a
  release needs, so ``signoff run signoff/hist_channel.toml --release`` still fails ``mutants``. Six of
  the 30 drawn mutants are equivalent at the top's ports, so no test at the top can reach 26 on this draw.
- Not run here: a whole ``--release`` run (it needs the routed partition), and ``gatesim``, which needs
  the netlists. No row was added to the runs table, which lists runs of the flow.

Test-mode reset trial
---------------------

We tried whether a core reset in test mode reaches survivors 5, 7 and 24. In test mode the ``rst_n`` pin
drives the partitions' resets and every reset copy of the top directly (*Wadi-HIST specification*,
sections Levels, clocks and modes and Top units). A pulse between two clock edges therefore resets the
block with no edge under it, and a register that has lost its reset keeps its old value until the next
edge. Runs below are of 2026-12-24 on commit ``4020cc4``.

The release count, taken as before with ``--only mutants`` on the copy without ``[[extra_bench]]`` (06:03
to 06:08), gave ``fail all: 80 % (at least 85), 24 of 30 caught`` and control 18 of 20 (90%). The
survivors of the draw over all modules are 2, 5, 7, 10, 13 and 24, and those of control logic 93 and 109.

In the RTL the old value of each of the three registers reaches no output:

- ``event_buffer`` enters the accumulator's word, whose every use is qualified by ``event_valid`` or the
  valid bits behind it, apart from the pins of an idle memory.
- ``group_wait_count`` is taken only by a gate whose dwell waits to close, and the reset leaves no gate
  waiting.
- ``tag3_valid`` of lane 1 raises ``word_valid`` once, which loads the lane's running peak, neighbours
  and sum. The lane is idle, so no report follows, and its next scan ignores those registers at word 0.

To check this we built the mutated design of the release count with a bench copy kept out of the tree.
It set ``test_mode`` at a falling edge, held ``rst_n`` low for 1 ns before the next rising edge, and
printed the top's outputs and the ``close_*``, ``peak_*`` and ``cfg_r*`` pins of ``u_channel0`` and
``u_channel1`` for the 6,000 cycles after the pulse. The pulse came where lane 1 of ``u_channel0`` had
``tag3_valid`` high and a wait count other than zero: cycles 9,418, 14,490 and 22,562 of ``all_gates``
and 6,540, 14,780, 23,020 and 31,260 of ``workload``. ``event_buffer`` was high too at all but 9,418
and 22,562.

- Mutants 5, 7 and 24 printed the same lines as the design without a mutant after every pulse.
- Mutants 2, 10 and 13, tried after the pulse at cycle 14,490 of ``all_gates``, did not differ either.
- Mutant 3 (``|window`` stuck at 1 in ``u_window.fe_win_en``) differed in 5,486 of the 6,000 lines after
  the same pulse, so the comparison sees a change at these pins.

We added no run. A test-mode run would catch none of the six, and the interface gives ``test_mode`` no
function beyond being low in functional use. The bench and its cases are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the top's bench does not see it
   * - 2
     - ``!open`` inverted in the removal of gate 2's pending dwell
     - ``gate_enable`` is tied to 1, so no removal is ever made
   * - 5
     - ``event_buffer`` loses its reset
     - read only with ``event_valid``, also after a pulse in test mode
   * - 7
     - ``group_wait_count`` loses its reset
     - read only by a waiting gate, also after a pulse in test mode
   * - 10
     - ``pin_read`` of memory 0 stuck at 1
     - a read has no side effect, and each capture is used at the third edge after its own read
   * - 13
     - clock of the peak output register's clock gate inverted
     - the top skips the channel for three cycles after a take
   * - 24
     - ``tag3_valid`` of lane 1 loses its reset
     - its one stale cycle loads only registers that the next scan ignores

``signoff run signoff/wadi_hist.toml --only design,bench,coverage,mutants`` passes (06:12 to 06:22):
28 of 30 and control 17 of 20, coverage 99.0% of lines and 97.0% of branches. The twelve runs of the
top's bench, one after the other from that build, took 35.1 s while another sign-off run loaded the
machine (30.4 s idle, above). The bench did not change, so the time is the same before and after. The
partition's count by the top's bench stays at 24 of 30, two short of a release.

Monitor trial
-------------

Run of 2026-12-24 on a scratch copy of commit ``f39cb22``. Survivors 10 and 13 each break a stated rule
at pins inside the top: with 13 the partition's offered peak report changes at the falling edge before
the edge that takes it, against the valid and ready rule (*Interface of wadi_hist*, sections Ports of
wadi_hist and Ports of hist_channel), and with 10 port A of memory 0 reads at every edge, also the word
that port B writes at that edge, against the rule of *Wadi-HIST specification*, section Partition units,
Accumulator. The RTL asserts the second rule in ``hist_ram``, but a mutant run reads the RTL as Yosys
does, without assertions, so that assertion never sees a mutant.

We appended two monitors to the top's bench and bound them with ``bind`` to every ``hist_channel`` (the
peak handshake) and to every ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (the port conflict), so that they would
hold in the partition's RTL and in the flattened form that a mutant run simulates.
``signoff run signoff/wadi_hist.toml --only design,bench`` then gave:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/wadi_hist_tb.sv:598 bind hist_channel, tb/wadi_hist_tb.sv:612 bind RM_IHPSG13_2P_512x32_c2_bm_bist
   PASS  bench        16 of 16 items passed, 36 s

The twelve runs passed with both monitors on the design without a mutant, so the design keeps both
rules in them; the mutant count was not run, since the bench is refused. The sign-off judges a bench by
the design's ports alone, and at the top's ports neither survivor shows (above). The bench is unchanged
and the count stays at 24 of 30.
