Run L: the flow without the tree stage's mirroring
===================================================

Run L was ``make signoff THREADS=8`` from a clean checkout of ``158650b``, started on 2026-12-25 at
04:36 on the machine of 15 cores and 47 GB with its swap file switched off. Commit ``158650b`` takes
``optimize_mirroring`` out of the tree stage (design review, row F19) and changes nothing else that a
stage reads. Beside it, build LB ran ``make final kit-update kit-eco THREADS=8`` from a second clean
checkout of the same commit, in a bare environment (``env -i`` with ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``) at ``nice -n 10``. Both were stopped at 05:52, in
the top's ECO stage, for the reason below.

Partition
---------

The tree stage wrote the ``5_cts.odb`` that the trial without the step had written from run K's
placement (record 24, MD5 ``91df10d3``). The partition then closed with more setup slack than run
J's, on the same routed wire length, so the 1.5% of placement wirelength that the step saved in record
24 does not show after routing. The figures are those that each run's sign-off recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
   * - Sign-off setup / hold (ns)
     - +0.359 / +0.049
     - +0.398 / +0.062
   * - Routed wire length (um)
     - 1,684,310
     - 1,683,500
   * - Power on the workload (mW)
     - 34.57
     - 34.56
   * - Kit ECO sign-off setup / hold (ns)
     - +0.350 / +0.045
     - +0.363 / +0.032
   * - ``hist_channel`` / ``hist_channel_eco``
     - SIGNOFF PASS, 29 / 30 checks
     - SIGNOFF PASS, 29 / 30 checks

The partition's kit ECO ended on round 2 of 3, with 12,704 nets rerouted, no banned instance and 26,517
standard cells (53.6%).

Top
---

The top's ECO stage started at setup -0.265 ns and stalled short of zero, where run J's had ended at
+0.093 ns::

   ECO round 1 after: setup -0.11734613612955593 hold 0.059738549131644586 electrical 5, ...
   ECO round 2 after: setup -0.10026735281412123 hold 0.061997519983737454 electrical 2, ...
   ECO round 3 after: setup -0.09075851438388338 hold 0.061679552100492065 electrical 0, ...
   ECO round 4 after: setup -0.06303846512106594 hold 0.061679552100492065 electrical 0, ...

Every worst path ran from ``u_update_pipeline.u_filter.gain[4]`` into the filter's ``wide_operand_*``
registers through 37 levels of logic, with the launch clock at 4.189 ns and the capture clock at
3.475 ns. The capture registers' outputs and inputs keep ample slack, so the 0.71 ns of early capture
clock is the cause. The kit ECO already treats this case (review row K9), and the frozen ECO did not.
A fifth round, the stage's last, could not have closed 0.06 ns at the rate of the rounds before, and
the top's sign-off would then have failed ``slack``. We stopped both builds and moved the kit ECO's
procedure to ``flow/capture_lag.tcl``, which the frozen ECO now also calls from its second round
(``1a996d6``, review row F23). A scratch session on run L's routed top ran the procedure to check the
script: it gave 5 clock nets a lag buffer and stopped on no error. It did not judge the timing that
follows.

Two builds of one commit
------------------------

``scripts/stage_digests.py`` compares every stage's database, netlist and SPEF of two build folders
(a SPEF without its ``*DATE`` line).

.. list-table::
   :header-rows: 1

   * - Level
     - Files compared
     - Same
     - Different
   * - ``hist_channel``, synthesis to ``6_final``
     - 16
     - 15
     - ``6_1_groute.odb``
   * - ``wadi_hist``, synthesis to ``6_2_route``
     - 14 with the SPEF
     - 14
     - none

The two global-route databases of the partition are the same size and differ in 646 bytes. A compare of
both in OpenDB found the same instances (master, place, orientation), the same scalar attributes of
every net, the same route guides in the same order with the same ids, and the same preferred access
points. Run M's global route differs from both in the same way, and there the cause showed (record 27):
the access points of the antenna diodes' pins carry other ids. The detailed route that reads them wrote
byte-identical databases and SPEF, so the difference reaches no later stage. The partition's kit ECO and
the top's ECO were not compared, since build LB was stopped before them.

Partition bench on run L's build
--------------------------------

On run L's partition, from a checkout of ``3c52e15`` with the partition's own bench (record 25),
``signoff run signoff/hist_channel.toml --record`` gave SIGNOFF PASS with 29 checks and power 34.65 mW,
and ``make release-level-hist_channel`` then gave SIGNOFF PASS with 30 checks, ``record`` included.
That release used run L's partition with a later commit's bench and configuration, so it is a trial of
the release bars, not a release.

Memory
------

``scripts/memory_log.sh`` sampled the machine every 30 s. Run L's own processes reached 14.7 GB, and the
machine 26.8 GB in use, with build LB and the partition's sign-off runs beside it. No swap was in use.

Not run
-------

The top's sign-off, the top's kit ECO and its sign-off, the own checks and the hand-off.
