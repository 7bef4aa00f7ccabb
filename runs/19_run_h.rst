Run H: port registers' clock closed, scan input hold missed at the top
=======================================================================

Run H ran on 2026-12-24 from 02:52 to about 05:50, ``make signoff THREADS=8`` from a clean checkout of
``5b15ed8`` with an empty ``build/``. Figures are ``signoff``'s unless a line names the flow or one of
our own scripts.

What changed after run G
------------------------

Run G's ``make targets`` found the port registers of three partition copies 0.105 to 0.186 ns before the
top's register mean (record 18). Inside the partition they took the clock 0.122 ns before the partition's
own mean, which left the top's pin aim no room on either side. ``5b15ed8`` adds a step to the partition's
tree stage: every port register more than ``cts_port_lag_ns`` (0.05 ns) before the register mean gets an
``sg13g2_buf_4`` in front of its clock pin, one buffer per clock net.

.. code-block:: text

   clock lag: registers 1.924 ns, port registers 1.849 ns before
   clock lag: 16 buffers, registers 1.929 ns, port registers 1.923 ns after

On the routed partition the views give, at an ideal edge, 1.596 ns for the registers and 1.548 ns for
the port registers (0.048 ns apart, against 0.122 ns in run G).

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - IR drop
     - Power
   * - ``hist_channel``
     - SIGNOFF PASS, 29 checks
     - +0.329 / +1.651 / +1.922
     - +0.049 / +0.049 / +0.052
     - 0.127%
     - 34.57 mW
   * - ``wadi_hist``
     - SIGNOFF FAIL, 29 passed, ``slack`` failed
     - +0.059 / +1.520 / +1.954 (func)
     - +0.202 / +0.113 / +0.061 (func), +0.066 / +0.013 / -0.011 (shift)
     - 0.219%
     - 167.50 mW
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks
     - +0.278 / +1.759 / +2.132
     - +0.054 / +0.050 / +0.043
     - 0.133%
     - 35.42 mW
   * - ``wadi_hist_eco``
     - no verdict, run stopped
     -
     -
     -
     -

The partition placed 23,704 cells at 52.37% utilization, and its ECO 26,571 at 53.65%. The top's flow
ECO took three rounds and read the partition clock pins early against their targets by -0.064, -0.002,
+0.002 and -0.042 ns (the column of record 18's ECO table), with setup +0.059 ns and hold +0.061 ns in the flow (42,945 cells, 78.7%).

Our own scripts passed: four-state, scan shift, flat timing (func slow setup +0.059 ns, hold +0.048 ns;
shift fast hold +0.009 ns), the floorplan check, and ``make targets`` with 12 of 12. The port registers'
clock, which run G missed, now has room in every copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - Port registers against the top's mean (ns)
     - Registers against the top's mean (ns)
   * - ``u_channel0``
     - +0.002
     - +0.049
   * - ``u_channel1``
     - -0.050
     - -0.002
   * - ``u_channel2``
     - -0.055
     - -0.009
   * - ``u_channel3``
     - -0.013
     - +0.034

The allowance is 0.1 ns. The IR drop of both levels adds up to 0.346%.

Scan input hold at the top
--------------------------

``wadi_hist`` failed on one endpoint of 12,329 in shift mode at the fast corner:

.. code-block:: text

   hold shift fast: -0.011 ns  scan_in[9] -> bank_data[0]$_DFF_P_/SCD

The top's ``flow.sdc`` cut every path from ``scan_in`` and to ``scan_out`` with a plain
``set_false_path``, which was meant to cut them at the functional period. It also removed their hold
check, so no hold repair of the flow ever saw a scan input path, and the flow, with all corners in one
session, timed this one about 0.07 ns better than sign-off. Our flat timing script, which reads the
modes' own files, gave +0.009 ns as the worst hold of the same mode and corner, so it did not flag
this path.

``4020cc4`` makes both cuts ``-setup`` only and lowers the scan inputs' minimum input delay in
``flow.sdc`` by ``scan_hold_extra`` (0.15 ns below the shift mode's 0.0), so that the flow repairs their
hold with room for that difference. The modes' own files are unchanged. This reruns the top from
synthesis on (run I, record 20).

Top kit ECO
-----------

The top's kit ECO of run H's script timed the frozen top at -0.409 ns on the updated RC, and its four
rounds reached -0.294, -0.121, -0.074 and -0.070 ns. The last rounds failed on the filter's
``wide_operand_high[23]`` and ``wide_operand_low[23]``, whose capture clock arrives at 3.80 ns against
4.60 ns at the launching register, while their own outputs keep more than 2 ns of setup slack. Sizing
and buffering the data path could not recover a 0.8 ns clock difference.

``e60116e`` adds a capture-clock step from round 2: every register still below the ECO's setup margin
whose Q and Q_N keep ``kit_lag_room`` (0.2 ns) of setup slack and whose D and SCD keep 0.2 ns of hold
slack gets an ``sg13g2_buf_4`` in front of its clock pin, one per clock net. A trial of ``e60116e`` on a
copy of run H's build gave -0.294, -0.002 ns (four buffers) and +0.034 ns (one more) in the kit ECO's
own timing. It was not signed off. The sign-off of run H's own kit ECO was stopped at -0.070 ns, so
``make handoff`` had no ``wadi_hist_eco`` report and failed.

``e54ca87`` then gave the kit ECO a copy of the top's constraints with the scan cuts limited to setup.
A trial of it was cut off when the machine stopped, with no result. ``4020cc4`` moved that change into
``flow.sdc`` itself, and the kit ECO reads ``flow.sdc`` again.

Release runs
------------

``signoff run --release`` on run H's build:

* ``hist_channel`` failed ``mutants`` alone (29 checks passed).
* ``hist_channel_eco`` failed ``mutants`` alone (30 checks passed).

Both caught 24 of 30 with the top's bench alone, with the survivors 2, 5, 7, 10, 13 and 24 of
record 14. The top's release runs were not made on run H's build, since its sign-off failed.
