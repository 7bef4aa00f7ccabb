The partition's own bench at its pins
=====================================

A release counts no ``[[extra_bench]]``, so the partition's mutants were judged at a release by the
top's bench alone, which reached 24 of 30 against a bar of 26 (run records *Partition mutants by the
top's bench alone* and *Release runs on run J's build*). A hardened partition is verified at its own
pins, so we made the partition's testbench the bench of its design file, with no instance, and removed
the ``[[extra_bench]]`` tables from both partition configurations. An ordinary run now counts exactly
what a release counts. The top's bench and design file are unchanged and still run the four copies
where they stand. The RTL and the draw are unchanged.

What the bench checks
---------------------

The bench judges every output in every cycle. ``fe_win_en``, ``close_*``, the peak report and
``cfg_r*`` are compared with the bench's own model of the interface, or in the workload run with the
reference model's case. Outputs that hold between transfers are checked too. We added these guarantees
to *Interface of wadi_hist*, section Ports of hist_channel:

- every output changes only at a rising edge of ``clk`` (or when ``rst_n`` falls), which the bench
  checks by sampling all outputs at the falling edge and again before the next rising edge;
- the peak fields keep the last report taken while ``peak_valid`` is low, and zero after a reset;
- ``close_gate`` is zero without ``close_valid``, apart from three cycles after a disable;
- ``cfg_rdata`` is zero without ``cfg_rvalid``.

Closes are now expected lowest gate first among all that wait, as the interface states, and no longer
in the order in which they closed.

The workload run
----------------

``model/make_cases.py`` now writes ``tests/cases/workload/pins0.hex``, channel 0's share of the top's
workload at the partition's pins: the partition's reset, the strobes on its ``shot`` pin, every gate
write and register access as the top makes it, with the answer of each access, and every close with its
peak report. The model places each gate write and access at the latest edge that the interface allows,
where it has shown that every allowed edge has the same outcome. The other files of every case are
unchanged by the new writer. The bench replays ``pins0.hex`` with the timestamps of ``fe0.hex``, and
compares ``fe_win_en`` with ``win0.hex``, the closes, peak reports and answers with the model's, and
the hold rules above. It holds ``peak_ready`` high. The run takes 65,917 timestamps in 71,002 cycles
and checks 64 closes and 64 reports.

Focused runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Cycles
   * - ``remove``
     - gate removal through ``gate_enable``, refused writes, writes in time and late
     - 11,575
   * - ``reset``
     - resets while both lanes scan, with a report held, in the clear, while disabled and in a drain, each
       with an access and a gate write in the first cycle after it
     - 24,629
   * - ``ready``
     - ``peak_ready`` high, in the first cycle only, random, every other cycle, low, and low through a drain
     - 27,446
   * - ``states``
     - clear, enable, drain in mid-traffic, settings refused while enabled or busy
     - 17,138
   * - ``forward``
     - one event a cycle into one bin, one word and words at distances one to four, a lane scanning the
       memory that the accumulator takes, and bins that saturate at 65,535 in both halves
     - 189,788
   * - ``order``
     - the search window in every order of ``SEARCH_LO`` and ``SEARCH_HI`` in both lanes, with closes queued
       lower gate first in lane 0 and higher gate first in lane 1
     - 40,041
   * - ``clear``
     - timestamps at every cycle of the clear after a reset and of two drains, with the enable and gates
       written during the clear
     - 21,543
   * - ``registers``
     - every offset read one a cycle, walking ones through every setting, writes to every read-only and
       unmapped offset, ``UNMATCHED`` saturated
     - 71,754
   * - ``gates``
     - all 24 gates at the first and last counts of their dwells, with every start bit both 0 and 1
     - 20,390

Results
-------

The figures after the change come from ``signoff run signoff/hist_channel.toml --only
design,bench,coverage,mutants,gatesim -j 6 --out build/signoff/pb_final`` and ``signoff run
signoff/hist_channel.toml --only power --out build/signoff/power``, both on commit ``f9d3c93`` with run
K's routed partition (``0ff109c``, record 24) in ``build/hist_channel``. The same runs on ``46b6264``,
whose bench left two free windows and two counters without a start value, gave the same figures. The
figures before are the top's bench alone: coverage from *Partition mutants by the top's bench alone*
(commit ``f904153``), mutants from its test-mode reset trial (commit ``4020cc4``), gatesim and power
from run J, and the run time is ``rtl_simulation_s`` of ``signoff run signoff/hist_channel.toml --only
design,bench`` on commit ``129e7bc``, the parent of this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, top's bench alone
     - After, partition bench alone
   * - Coverage, lines / branches
     - 98.2% / 96.4%
     - 99.7% / 99.5%
   * - Mutants, all modules
     - 24 of 30
     - 26 of 30
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20
   * - Bench runs, all together
     - 25.8 s (twelve runs of the top)
     - 1.9 s (ten runs)
   * - Gatesim, both netlists
     - passed (run J)
     - passed, 10 runs on each
   * - Power on the workload
     - 34.57 mW (run J, top's workload by the top's bench)
     - 34.67 mW (``test=workload`` of the partition bench)

Run one after another from a local build with the sign-off's flags, on a machine loaded by another
build, the ten runs took 3.9 s. The one point that coverage misses is the ``default`` item of the peak
lane's state ``case``, a state code that no input reaches. The power run notes that the activity comes
from a run without cell delays, so glitch power is left out, as before.

Survivors
---------

Mutant numbers are those of the draw in *Partition mutants by the top's bench alone*, which follows the
RTL and has not moved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 2
     - ``!open`` inverted in the removal of gate 2's pending dwell
     - caught by ``remove``
   * - 5
     - ``event_buffer`` loses its reset
     - survives, read only with ``event_valid``, which is reset
   * - 7
     - ``group_wait_count`` loses its reset
     - survives, read only by a gate that waits to close, and a reset leaves none waiting
   * - 10
     - ``pin_read`` of memory 0 stuck at 1
     - survives, a read has no side effect and each capture is used only at the third edge after its own read
   * - 13
     - clock of the peak output register's clock gate inverted
     - caught by ``remove``, since the peak fields change half a cycle before the take
   * - 24
     - ``tag3_valid`` of lane 1 loses its reset
     - survives, its one stale cycle loads only registers that the lane's next scan ignores at word 0
   * - 93
     - removal of gate 18's pending dwell stuck at 0
     - caught by ``remove``
   * - 109
     - ``busy`` of the accumulator without the increment stage
     - survives, see below

Mutants 5, 7 and 24 load at every edge a value that is itself reset, so after any reset, whether it
spans an edge or not, the stale value meets only logic that ignores it. Their reasons are those of the
earlier record, whose pulse trials in test mode printed the same pins as the design. The partition
bench resets the partition at its own pin in every channel state and catches none of them. Mutant 10 reads memory 0 at every edge,
and no output of the partition depends on a read that nobody asked for.

Mutant 109 ends a drain one cycle early when the last event in flight is alone in the increment stage.
The clear still covers every word, so only the edge at which ``BUSY`` falls, and at which a channel
enabled during the drain starts to count, moves by one. A test at the pins sees that only against an
exact cycle of the drain's end, which the interface does not fix, because it follows the depth of the
accumulator's pipeline. Probing ``STATUS`` at every cycle, we read the drain plus clear as 519 to 522
cycles from the disable, according to how close the last timestamp came. The bench and the model leave
the last cycles of a clear unchecked, and we did not add that cycle count to the interface for one
control mutant when the count stands at 19 of 20.

Two mutants of the new draw over all modules needed new stimulus. Mutant 0 (``start[10]`` of gate 13
stuck at 1 in the range compare) is caught by ``gates`` once every start bit of every gate is 0 in one
round and 1 in the other. Mutant 9 (lane 1's view of the accumulator's writes to its memory offset by
one memory) is caught by ``forward``, where lane 1 scans a gate in the memory that another gate takes
every fourth cycle, and the lost clear shows in the report two dwells later.

Not run or not met
------------------

- ``signoff run --release`` was not run with this record. A later trial on run L's partition passed
  (record *Run L: the flow without the tree stage's mirroring*).
- Power was measured on ``signoff/hist_channel.toml`` alone. The kit-update configuration names the same
  workload and was not measured. Its ``--only design,bench`` stops at once, since that build folder held
  no kit-update extraction rules (``there is no file build/kit_update/rcx_patterns_slow.rules``), so
  that configuration was only read by ``signoff validate``.
- Of the top's configuration only ``--only design,bench`` was run, which passes with its twelve runs
  (the case writer left the top's case files as they were).
- Mutants 5, 7, 10, 24 and 109 survive with the reasons above.
