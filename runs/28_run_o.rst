Run O: release 1.1
==================

Run O was ``make signoff THREADS=8`` from a clean checkout of ``2bbdfc4`` with an empty ``build/``,
started on 2026-12-25 at 10:19 on the machine of 15 cores and 47 GB with no swap in use. The scripts and
constraints of ``2bbdfc4`` are those of ``bc2a11f`` (the later commits change documents and records
only), so run O is the first whole ``make signoff`` of the capture clock lag that judges scan inputs by
their setup slack (review row K12). Build OB ran ``make final kit-update kit-eco THREADS=8`` beside it
from a second clean checkout of the same commit, in a bare environment (``env -i`` with ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``) at ``nice -n 10``, as builds LB and MB
had. ``make signoff`` ended at 13:31 with every configuration passing and every own check passing, and
``make release`` ran on its build from 13:31.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hist_channel``
     - ``wadi_hist``
     - ``hist_channel_eco``
     - ``wadi_hist_eco``
   * - ``func`` setup, slow / typical / fast (ns)
     - +0.398 / +1.634 / +1.934
     - +0.063 / +1.448 / +1.896
     - +0.363 / +1.736 / +2.112
     - +0.062 / +1.702 / +2.068
   * - ``func`` hold, slow / typical / fast (ns)
     - +0.068 / +0.069 / +0.062
     - +0.203 / +0.119 / +0.062
     - +0.041 / +0.042 / +0.032
     - +0.161 / +0.092 / +0.060
   * - ``shift`` setup, slow / typical / fast (ns)
     - +16.217 / +17.370 / +17.683
     - +5.347 / +6.646 / +7.365
     - +16.695 / +17.290 / +17.628
     - +5.178 / +6.549 / +7.307
   * - Power on the bench's workload (mW)
     - 34.65
     - 166.1
     - 35.51
     - 170.2
   * - Static IR drop
     - 0.130%
     - 0.166%
     - 0.140%
     - 0.166%
   * - Standard cells, utilization
     - 23,700, 52.37%
     - 42,674, 78.69%
     - 26,517, 53.63%
     - 45,053, 78.86%
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 checks (10:44)
     - SIGNOFF PASS, 30 checks (12:45)
     - SIGNOFF PASS, 30 checks (11:16)
     - SIGNOFF PASS, 31 checks (13:24)

Each figure is the sign-off report's (``build/signoff/CONFIGURATION/report.json``), and
``runs/signoff.csv`` holds run O's recorded rows. Every partition database, from synthesis to the kit
ECO, equals run M's byte for byte, and so do the top's up to the detailed route; from the frozen ECO on,
the top's databases are those of run N, which built ``bc2a11f`` incrementally from run M's (all 118
files the same).

The top's frozen ECO lagged 3 and then 5 clock nets and ended at round 3 (-0.117, -0.030, +0.063 ns).
The worst setup path of ``wadi_hist`` at the slow corner now runs from ``host_track_index[1]`` into the
enable of the track table's data clock gate (+0.063 ns); the filter's operand paths of run M's +0.003 ns
have left the top of the list. The top's kit ECO started from -0.379 ns on the updated RC, lagged 7
clock nets in round 2 and kept round 4 of 4 (-0.190, +0.046, +0.062, +0.062 ns), with 9,561 banned
instances replaced, 18,238 nets rerouted in its four rounds (sign-off's figure ``nets_rerouted``
reads 18,454) and no electrical miss. The worst setup path of
``wadi_hist_eco`` runs from the filter's ``s7_hit`` into ``table_write_data[81]`` (+0.062 ns).

Own checks
----------

Every own check passed, each bad-input run failing as it should: four-state, scan shift (2 and 11
chains) and flat timing on the frozen databases, ``make targets`` (12 of 12), the floorplan check, kit
update, kit groups and ECO targets (no banned instance; 100.00% and 99.86% of unbanned cells unchanged),
and on the ECO databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FLAT TIMING PASS, 6 sessions: ``func`` setup +0.063 / +1.370 / +1.835 ns, hold +0.067 / +0.068 /
       +0.060 ns; ``shift`` setup +5.347 / +6.646 / +7.365 ns
   * - ``make flat-timing-eco``
     - FLAT TIMING PASS, 6 sessions: ``func`` setup +0.062 / +1.671 / +2.048 ns, hold +0.041 / +0.041 /
       +0.030 ns; ``shift`` setup +5.178 / +6.549 / +7.307 ns
   * - ``make targets-eco``
     - TARGETS PASS, 11 checks: partition registers' mean +0.012, +0.056, +0.085, +0.033 ns from the
       top's, port registers' mean -0.051, -0.007, +0.022, -0.030 ns; IR 0.166% + 0.140% = 0.306%
   * - ``make scan-shift-eco``
     - SCAN SHIFT PASS, 2 partition chains and 11 top chains on the ECO netlists

Release runs
------------

``make release`` ran on run O's build from 13:31 to 13:55, in run O's checkout, whose
``runs/signoff.csv`` held run O's recorded rows. It ran the two partition configurations at the release
bars first, each into the folder that its top's ``levels`` reads, and then the two tops:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release``
   * - ``hist_channel``
     - SIGNOFF PASS, 30 checks (13:37)
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 31 checks (13:38)
   * - ``wadi_hist``
     - SIGNOFF PASS, 31 checks (13:54), ``levels`` on the partition's release run, ``drc`` in 739 s
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 32 checks (13:55), ``levels`` on the partition ECO's release run, ``drc`` in 761 s

Each run's ``record`` compared its figures with run O's rows and passed. ``signoff/pending`` holds no
row, so release 1.1 is commit ``2bbdfc4`` with run O's databases.

Two builds of one commit
------------------------

Run O and build OB wrote the same files at every stage of both levels and both kit ECOs, 117 of 118
databases, netlists and SPEF files (``runs/28_stage_digests.tsv``, written by
``scripts/stage_digests.py``). The one that differs is again the partition's global route,
``6_1_groute.odb``; the detailed route and every later file are the same. In run M the difference lay in
the ids of the access points of the antenna diodes (record 27); run O's pair was compared by digest only.

Its cause was looked for on run O's ``5_cts.odb``, by running ``flow/global_route.tcl`` alone in two
scratch checkouts, under the load of run O's sign-off, one at a time and two side by side, some from a
bare shell at ``nice -n 10``, and comparing the database's digest. Four different databases came out:

.. list-table::
   :header-rows: 1

   * - Steps at one thread (the rest at eight)
     - Runs
     - Different databases
   * - none (the stage as committed)
     - 4, and run O and build OB
     - 3
   * - ``repair_antennas``
     - 3
     - 3
   * - ``pin_access``
     - 3
     - 2
   * - ``pin_access`` and ``repair_antennas``
     - 4
     - 2
   * - the first ``global_route``
     - 4
     - 3
   * - the repair on global routes (``repair_design``, ``repair_timing``, incremental routes, placement)
     - 4
     - 2
   * - ``pin_access`` and the repair on global routes
     - 4
     - 3
   * - every step before the antenna repair
     - 4
     - 1
   * - every step (``THREADS=1``)
     - 3
     - 1

The environment and the checkout's path are not the cause: the first two runs, side by side, one from a
bare shell and one from a full one, in checkouts whose paths differ in length, wrote the same database,
while runs of one checkout from one shell, one after the other, wrote different ones. The stage's
result follows a race between threads in more than one of the steps before the antenna repair: only
with all of them at one thread did it repeat. The antenna diodes are the only objects whose numbering
shows it, and the detailed route computes their access points again. The cure, one thread for the
stage up to the antenna repair, changes the flow's scripts and therefore every later database of both
levels, so it is not in release 1.1, whose databases are run O's. The README lists it as open.

Memory
------

``scripts/memory_log.sh`` sampled the machine and run O's processes every 30 s (``runs/28_memory.tsv``,
384 samples). Run O's own processes peaked at 26.6 GB at 12:31, while both tops' sign-offs ran
side by side (the frozen top's in ``drc``), at the default ``SIGNOFF_JOBS`` of 6; the machine
then had 27.8 GB of its 47 GB in use, with the global-route trials above beside it.
No swap was on at any sample. ``make release`` after it peaked at 25.6 GB in its own processes
at 13:49, when both tops' release runs ran side by side, with 25.5 GB in use on the machine (50 samples,
``runs/28_release_memory.tsv``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 10:19
     - ``make signoff`` starts; build OB starts beside it
   * - 10:32
     - partition frozen database; ``hist_channel`` SIGNOFF PASS at 10:44
   * - 10:59
     - partition kit ECO; ``hist_channel_eco`` SIGNOFF PASS at 11:16
   * - 11:24
     - top frozen database; ``wadi_hist`` SIGNOFF PASS at 12:45
   * - 12:08
     - top kit ECO; ``wadi_hist_eco`` SIGNOFF PASS at 13:24
   * - 13:31
     - hand-off and own checks end; ``make signoff`` passes; ``make release`` starts
   * - 13:38
     - both partition configurations pass at the release bars
   * - 13:55
     - both tops pass at the release bars; ``make release`` passes
