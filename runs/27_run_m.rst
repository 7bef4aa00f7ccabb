Run M: the partition's bench at a release, and the top's capture clocks
========================================================================

Run M was ``make signoff THREADS=8`` from a clean checkout of ``1a996d6`` with an empty ``build/``,
started on 2026-12-25 at 05:53 on the machine of 15 cores and 47 GB with no swap in use. That commit
holds every change since release 1.0: the tree stage without mirroring, the partition's own bench as
its sign-off bench (record 25), the frozen ECO's capture clock lag (review row F23), the own checks on
the ECO databases and ``make release``. Build MB ran ``make final kit-update kit-eco THREADS=8`` beside
it from a second clean checkout of the same commit, in a bare environment at ``nice -n 10``, as build LB
had in run L.

Partition
---------

Every partition database equals run L's, from synthesis to the kit ECO, except the global route's
(below), so the figures are run L's. The partition's configurations now count its own bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hist_channel``
     - ``hist_channel_eco``
   * - Setup, slow / typical / fast (ns)
     - +0.398 / +1.634 / +1.934
     - +0.363 / +1.736 / +2.112
   * - Hold, slow / typical / fast (ns)
     - +0.068 / +0.069 / +0.062
     - +0.041 / +0.042 / +0.032
   * - ``shift`` setup, slow / typical / fast (ns)
     - +16.22 / +17.37 / +17.68
     - +16.69 / +17.29 / +17.63
   * - Power on the partition bench's workload (mW)
     - 34.65
     - 35.51
   * - Static IR drop
     - 0.130%
     - 0.140%
   * - Standard cells, utilization
     - 23,700, 52.37%
     - 26,517, 53.63%
   * - Coverage, lines / branches
     - 99.7% / 99.5%
     - 99.7% / 99.5%
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - ``signoff run`` (06:24, 06:55)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

The release runs ran on run M's build from a second checkout of ``1a996d6``, whose ``build/`` links run
M's level folders and holds a sign-off folder of its own, with run M's ``runs/signoff.csv`` copied in
before each run. That is what ``make release`` does after ``make signoff``, run early and beside it.

Frozen top
----------

The top's ECO stage lagged the clocks of the filter's operand registers from round 2 (review row F23),
and closed at round 4::

   ECO round 1 after: setup -0.11734613612955593 hold 0.059738549131644586 electrical 5, ...
   clock nets given a lag buffer for their registers below the margin: 3, setup 0.033
   ECO round 2 after: setup -0.03031708303546974 hold 0.061811113532630954 electrical 1, ...
   clock nets given a lag buffer for their registers below the margin: 4, setup -0.024
   ECO round 3 after: setup -0.013348433847192673 hold 0.06170175656161255 electrical 0, ...
   ECO round 4 after: setup 0.0026645353344585815 hold 0.06170175656161255 electrical 0, ...

``wadi_hist`` then signed off (SIGNOFF PASS, 30 checks, ``drc`` and ``levels`` included) at +0.003 ns of
setup at the slow corner, and passed its release run (31 checks) with ``levels`` reading the partition's
release run. That margin is below the +0.05 ns that we hold as enough. The worst path runs from
``u_update_pipeline.u_filter.gain[0]`` into ``wide_operand_high[20]`` through 37 levels of logic. The
launch clock arrives at 4.182 ns, through 20 ``delaybuf_*_clk`` buffers of drive 16 and the
``u_gain_gate`` clock gate (output at 3.908 ns), and the capture clock at 3.599 ns, through the
``u_wide_gate`` clock gate (output at 3.051 ns), a fanout split and the ECO's lag buffer. The tree stage
leaves the two gates' outputs 0.86 ns apart, and the lag buffers recover only part of it.

Top kit ECO
-----------

The top's kit ECO started from -0.379 ns on the updated RC and kept round 4 of 4 at -0.115 ns
(rounds -0.220, -0.144, -0.158, -0.115), with no banned instance, no electrical miss and hold +0.061 ns
at the fast corner. ``wadi_hist_eco`` failed ``slack`` alone (30 checks passed), so it was not run at
the release bars. Its worst paths are those of the frozen top, from the ``gain`` registers (launch
clock 4.300 ns on the updated RC) into the wide operand registers (capture clock 3.687 ns). After five
clock nets in round 2, the lag refused the capture registers in rounds 3 and 4. A session on the kit
ECO's database read why::

   wide_operand_high[23] D max -0.115151 min 0.409501  SCD max 7.404397 min 0.178334
   wide_operand_high[20] D max -0.041601 min 0.411943  SCD max 7.277779 min 0.199724
   wide_operand_low[24]  D max  0.031020 min 0.422982  SCD max 7.533290 min 0.149726

The lag asks 0.2 ns of hold slack at every input, and the scan inputs had 0.15 to 0.20 ns, while their
setup slack is over 7 ns. A later clock at such a register costs the scan path hold that the hold repair
after the lag restores with a buffer on the scan path, so asking hold room there is wrong. Commit
``bc2a11f`` asks hold room of the data input alone and setup room of the scan input (review row K12).

A trial ran the kit ECO with that rule on a copy of run M's frozen top, with run M's partition and kit
update, from a scratch checkout of ``1a996d6`` carrying the changed procedure:

.. list-table::
   :header-rows: 1

   * - Kit ECO on run M's frozen top
     - Run M
     - Trial
   * - Clock nets lagged in rounds 2, 3, 4
     - 5, 0, 0
     - 9, 3, 0
   * - Setup after rounds 1 to 4, slow (ns)
     - -0.220, -0.144, -0.158, -0.115
     - -0.220, -0.026, +0.056, +0.056
   * - Hold at the fast corner, round kept (ns)
     - +0.061
     - +0.060
   * - Banned instances, electrical misses
     - 0, 0
     - 0, 0
   * - Standard cells
     - 45,046
     - 45,050

``signoff run signoff/wadi_hist_eco.toml -j 3`` on the trial's database (its GDS streamed by the
recipe's steps, ``levels`` reading run M's partition ECO release run) ended in SIGNOFF FAIL with 31
checks passed, ``slack``, ``drc`` and ``levels`` among them, and ``record`` failed. The trial's checkout
held run J's ``runs/signoff.csv``, so ``record`` compared the trial's figures with run J's.
The frozen ECO calls the same procedure, so ``bc2a11f`` changes the frozen top as well, and neither
level's database of that commit has been built.

Two builds of one commit
------------------------

Run M and build MB wrote the same files at every stage of both levels and both kit ECOs, 117 of 118
databases, netlists and SPEF files (``runs/27_stage_digests.tsv``, written by
``scripts/stage_digests.py``). Run M ran under ``make signoff`` beside its own sign-off runs and two
release runs, and build MB from a bare shell at a lower priority, so the machine's load and the
process's environment changed nothing.

The one file that differs is the partition's ``6_1_groute.odb``, as in run L. Of its 128,485 instance
pins, the 82 pins of the ``sg13g2_antennanp`` diodes that ``repair_antennas`` inserts hold the same
access points under other ids (6,021 against 6,029 for ``ANTENNA_1``). Their numbering most likely
follows the order in which the router's threads find them, which was not traced in the tool. The
detailed route computes the access points again, and its database, SPEF and every later file are the
same in both builds. The top's global route repeated.

Frozen ECO with the scan-input rule
-----------------------------------

``bc2a11f`` changes the frozen ECO too. From 09:11, run N ran ``make -j 2 final-wadi_hist kit-eco
THREADS=8`` in a checkout of ``bc2a11f`` on a copy of run M's build, so only the stages that read the
changed procedure ran again. The partition's ECO and kit ECO wrote run M's databases byte for byte. The
top's frozen ECO lagged 5 clock nets in round 3 where run M's lagged 4, and ended at round 3::

   ECO round 2 after: setup -0.03031708303546974 hold 0.061811113532630954 electrical 1, ...
   clock nets given a lag buffer for their registers below the margin: 5, setup 0.063
   ECO round 3 after: setup 0.06331824133118409 hold 0.06169565033480442 electrical 0, ...

That is +0.063 ns of setup at the slow corner in the ECO's own timing, against +0.003 ns in run M. No
sign-off has judged it.

The top's kit ECO on that frozen top lagged 7 clock nets in round 2 and kept round 4 of 4 at 10:05:

.. list-table::
   :header-rows: 1

   * - Top kit ECO
     - Run M (``1a996d6``)
     - Run N (``bc2a11f``)
   * - Setup after rounds 1 to 4, slow (ns)
     - -0.220, -0.144, -0.158, -0.115
     - -0.190, +0.046, +0.062, +0.062
   * - Hold, slow / fast (ns)
     - +0.159 / +0.061
     - +0.161 / +0.060
   * - Banned instances, electrical misses
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 18,234
     - 18,238

Both of run N's top databases thus close in the flow's own timing, but no sign-off run has judged them.

Own checks
----------

Every own check of the frozen databases passed, each with its bad-input run failing as it should:
four-state, scan shift (2 and 11 chains), flat timing (6 sessions, ``func`` setup +0.003 / +1.370 /
+1.835 ns), ``make targets`` (12 of 12), the floorplan check, kit update, kit groups and ECO targets
(100.00% and 99.85% of unbanned cells unchanged). The own checks of the ECO databases ran for the first
time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-eco``
     - SCAN SHIFT PASS, 2 partition chains and 11 top chains on the ECO netlists
   * - ``make targets-eco``
     - TARGETS PASS, 11 checks: partition registers' mean +0.020, +0.056, +0.094, +0.033 ns from the
       top's; IR 0.166% + 0.140% = 0.306%; utilization 53.63% given, not judged
   * - ``make flat-timing-eco``
     - FLAT TIMING FAIL, 1 of 6 sessions: ``func`` at the slow corner, -0.115 ns on
       ``gain[4]`` to ``wide_operand_high[23]``, the top ECO's miss; hold +0.041 / +0.041 / +0.030 ns

``u_channel2``'s registers keep 6 ps of the 0.1 ns allowance on the ECO databases.

Memory
------

``scripts/memory_log.sh`` sampled the machine and run M's processes every 30 s
(``runs/27_memory.tsv``). Run M's own processes peaked at 27.0 GB at 08:19, while both tops' sign-offs
(``drc`` included) and the top's kit ECO ran, at the default ``SIGNOFF_JOBS`` of 6. The machine then had
32.5 GB of its 47 GB in use, with build MB, two release runs and the trial beside run M. No swap was on.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 05:53
     - ``make signoff`` starts
   * - 06:13
     - partition frozen database; ``hist_channel`` SIGNOFF PASS at 06:24
   * - 06:42
     - partition kit ECO; ``hist_channel_eco`` SIGNOFF PASS at 06:55
   * - 07:08
     - top frozen database; ``wadi_hist`` SIGNOFF PASS at 08:27
   * - 07:57
     - top kit ECO; ``wadi_hist_eco`` SIGNOFF FAIL (``slack``) at 09:05
   * - 09:08
     - hand-off and own checks end; ``make signoff`` fails on ``wadi_hist_eco`` and ``flat-timing-eco``

Not run
-------

- ``wadi_hist_eco`` at the release bars, since its ordinary run failed.
- A ``make signoff`` of ``bc2a11f``, which changes both ECOs' lag. Release 1.1 waits for it.
