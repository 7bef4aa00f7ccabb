Sign-off of both levels from a clean checkout
==============================================

Run A: ``make signoff`` in a fresh clone of commit ``33d498c`` with an empty ``build/``, from 18:04 to
20:38. It built both levels to GDS, signed off the partition while the top was built, then the top, the
hand-off views and the project's own checks. ``--record`` wrote both levels' figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slow / typ / fast (ns, ``func``)
     - Hold slow / typ / fast (ns, ``func``)
     - ``shift`` hold, fast (ns)
     - Failed
   * - ``hist_channel``
     - SIGNOFF PASS, 28 checks
     - +0.797 / +1.844 / +2.075
     - +0.158 / +0.114 / +0.063
     - +0.063
     - none
   * - ``wadi_hist``
     - SIGNOFF FAIL, 26 passed
     - +0.029 / +1.529 / +1.972
     - +0.134 / +0.100 / +0.060
     - +0.042
     - ``electrical``, ``clocks``, and ``rtl`` and ``slack`` through pending rows that no longer had a miss

TNS is 0 in every mode and corner at both levels. The top's ``drc`` found 0 violations in 72 minutes,
``lvs`` was clean, ``mutants`` reached 90% (control 85%), IR drop 0.162% (partition 0.116%).

- ``electrical``: ``u_update_pipeline.peak_count_in[26]`` (``sg13g2_sdfrbpq_1``) drives 308.9 fF against
  300 fF at the slow corner, on a net to two loads about 900 um east.
- ``clocks``: the clock pin of ``u_update_pipeline.peak_count_in[13]`` read a 181 ps edge against 150 ps at
  the typical corner. The tree step had given that register a clock buffer of its own beside its clock
  net's driver, 775 um away.

Own checks of run A: four-state, scan shift, flat timing (func slow setup +0.029 ns, fast hold +0.056 ns,
all six sessions PASS), floorplan check and every bad-input run pass; ``targets`` fails on partition
utilization (50.44% against 52%), and the partitions' registers took the clock +0.047 to +0.078 ns after
the top's mean, within the 0.1 ns allowance.

Run B: the flow of commit ``3589c53`` (ECO with a buffer beside each such register and a closing sizing
round), rerun from each level's ECO stage on run A's databases. The partition came out as in run A. The
ECO put 8 registers' buffers beside them; the top's sign-off from 20:08 passed ``clocks``, ``slack``
(setup +0.050 / +1.529 / +1.972 ns, hold +0.131 / +0.098 / +0.060 ns), ``rtl``, ``lvs`` and ``ir``,
and failed ``electrical`` on the same pin at 308.9 fF. The sizing step did not take it: it found no
instance under the name that the timer prints (record 10; this record first put the miss down to the
extraction, which was wrong).
