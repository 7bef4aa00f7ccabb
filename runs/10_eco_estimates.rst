The top's ECO: instance names, estimates and pin swaps
=======================================================

Dates are 2026-12-22 and, from midnight, 2026-12-23. Every ECO below ran at four threads on the routed
top of run A (``build/wadi_hist/6_2_route.odb`` of commit ``33d498c``, record 09), with the partition's
views of run A.

The electrical miss of runs A and B
-----------------------------------

Sign-off read ``u_update_pipeline.peak_count_in[26]`` (``sg13g2_sdfrbpq_1``) at 308.9 fF against 300 fF. The
flow's own slow SPEF gives its net the same wire capacitance as sign-off's (0.268587 pF before the 1.12
scale), so the flow saw the miss too. The ECO's sizing step logged ``no instance for the pin`` for it in
every round: the timer prints ``u_update_pipeline.peak_count_in[26]$_DFF_P_``, and the database keeps the
name as ``u_update_pipeline.peak_count_in\[26\]$_DFF_P_``. Record 09 put the miss down to the extraction;
that was wrong. Commit ``e43497c`` tries both spellings and stops the ECO on a name that still finds no
instance; in its ECO of 21:38 the sizing step took this flop and four ``bank_data`` flops to
``sg13g2_sdfrbpq_2``.

The setup step of the second round
----------------------------------

The ECO of ``e43497c`` (21:38 to 22:14 in the working checkout) ended at -0.0007 ns of setup on its own
extraction, and ``signoff run --only slack`` on its final top read -0.000563 ns at the slow corner in
``func`` (``host_track_index[3]`` to the clock gate of ``u_track_table.u_data_gate``), one endpoint. Its
rounds, and those of the trials that followed, each from the same routed top:

.. list-table::
   :header-rows: 1

   * - ECO
     - After round 1: setup / hold (ns), electrical
     - After round 2
     - After round 3
   * - ``e43497c``
     - +0.052 / +0.027, 4
     - -0.341 / +0.062, 1
     - -0.0007 / +0.061, 0
   * - trial: hold repair with ``-setup_margin``
     - +0.052 / +0.027, 4
     - -0.341 / +0.062, 1 (stopped)
     -
   * - trial: placement estimates
     - -0.060 / +0.025, 6
     - -0.048 / +0.061, 0
     - -0.060 / +0.061, 2
   * - trial: placement estimates, no pin swaps, hold repair with ``-setup_margin``
     - +0.125 / +0.025, 6
     - +0.125 / +0.061, 0
     -

A trial that wrote each round's worst paths found the cause of round 2's step. ``repair_design`` ran with
no source of estimates (``EST-0027``, wire-load models), so the nets that it made had no wires. To mend a
fanout miss on ``net19213`` it put ``fanout29635`` (``sg13g2_buf_2``) in front of 12 loads; extracted, that
net took 0.275 pF, a 0.874 ns edge and 0.893 ns of delay, and the path from ``host_track_index[3]`` fell to
-0.341 ns. A hold repair with a setup margin changed nothing while it, too, saw no wires.

``estimate_parasitics -placement`` followed by the SPEF keeps the extracted values (the worst slacks came
back to the figures of the SPEF alone), but the first repair then stopped with ``EST-0104`` (inconsistent
parasitics state). Setting the placement as the source (``est::set_parasitics_src placement``) without an
estimate let the repairs estimate only the nets that they change. In that trial a pin swap on the path
from ``u_register_file.waiting_channel[1]`` to ``channel_enable[1]`` was valued at +0.078 ns and read
-0.048 ns once extracted; round 3 swapped again and the path came back to -0.060 ns.

Commit ``17049bc`` takes the last trial's setting: placement estimates for changed nets, setup repair
without pin swaps (``unbuffer,sizeup`` at the top), hold repair with the setup margin, each round's worst
paths in ``reports/6_3_eco_roundN_setup.txt`` and ``..._hold.txt``, and up to two rounds more while an
extracted slack is below zero. The partition's ECO with placement estimates came out byte-identical to
before; it has no setup or hold repair to do (setup +0.797 ns, no hold violations), so the other changes
do not reach it.

Antennas across the partition edge
----------------------------------

The kit's antenna deck, made stricter so that a diode counts only on its own net (the change that the
sign-off command's guide gives for IHP), ran on run B's top GDS in 20 minutes: no violation in any of its
rules (Ant.a to Ant.i). This is a probe, not one of the project's checks; it was not run on a bad input.

Run C: ``make signoff`` from a clean checkout of ``17049bc``
-------------------------------------------------------------

A fresh clone with an empty ``build/``, 23:39 to 02:07, four threads. The partition came out as in run A
(the same figures throughout). The top's ECO took the two rounds of the last trial above (round 1 from
setup -0.012 / hold -0.023 ns with 13 electrical misses in the flow's count; after round 2 +0.125 /
+0.061 ns, none).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slow / typ / fast (ns, ``func``)
     - Hold slow / typ / fast (ns, ``func``)
     - ``shift`` setup / hold, slow / typ / fast (ns)
   * - ``hist_channel``
     - SIGNOFF PASS, 28 checks
     - +0.797 / +1.844 / +2.075
     - +0.158 / +0.114 / +0.063
     - +15.482 / +17.061 / +17.683; +0.158 / +0.114 / +0.063
   * - ``wadi_hist``
     - SIGNOFF PASS, 30 checks
     - +0.125 / +1.471 / +1.919
     - +0.132 / +0.098 / +0.061
     - +5.019 / +6.479 / +7.260; +0.132 / +0.098 / +0.042

TNS is 0 in every mode and corner at both levels. The top's ``drc`` found 0 violations in 4,538 s, ``lvs``
was clean, ``electrical`` and ``clocks`` passed, ``mutants`` reached 90% (control 85%), coverage 99.0% of
lines and 97.0% of branches, IR drop 0.162% (partition 0.116%), power 164.3 mW (partition 33.9 mW).
``--record`` wrote both levels' figures to ``runs/signoff.csv``.

Own checks: four-state, scan shift (13 chains), flat timing (six sessions; ``func`` setup +0.125 /
+1.425 / +1.881 ns, hold +0.149 / +0.114 / +0.057 ns; ``shift`` setup +5.019 / +6.479 / +7.260 ns, hold
+0.149 / +0.096 / +0.043 ns; TNS 0), the floorplan check and every bad-input run pass. ``targets`` failed
3 of 12 checks: partition utilization 50.44% against 52%, and ``u_channel3``'s registers took the clock
0.227 ns before the top's mean (its port registers 0.230 ns), against the 0.1 ns allowance; channels 0 to
2 were at -0.026, +0.079 and +0.049 ns. IR split 0.116% + 0.162% = 0.278%, within 3%.

The ECO had put one ``sg13g2_buf_8`` in front of ``u_channel3/clk`` (0.318 ns early before it) and judged
the pin 0.038 ns late after it. That judgement ran on estimated wires: the buffer's input net runs from
its clock-tree leaf about 970 um away (855 um across, 117 um up). The flow's own extraction of the final
top reads the pins at -0.000, -0.087, -0.060 and +0.201 ns early, close to the flat timing. In runs A and
B (``33d498c``, ``3589c53``), whose repairs had no estimates, the same step left all four channels +0.047
to +0.080 ns late. The pins were set in the ECO's first round only.

Pins set in every round (trial, 02:12 to 02:31)
-----------------------------------------------

Commit ``648292d`` reads the partitions' clock pins on each round's fresh extraction, buffers a pin still
more than 50 ps early, and counts such a pin as a reason for another round. Its ECO on run C's routed top
(``6_2_route.odb`` of 00:22) read ``u_channel3`` 0.201 ns early after round 1, put a second buffer in
front of it, and ended after round 2 with the pins at -0.000, -0.087, -0.060 and +0.012 ns early on the
flow's extraction, setup +0.122 ns, hold +0.061 ns and no electrical miss.

The same ECO then ran in the working checkout (``make final-wadi_hist`` on the same route, 02:31 to
02:52) and gave the same figures. On its final top:

- ``signoff run --only slack,electrical,clocks`` (own ``--out``): all three pass, setup +0.122 ns and hold
  +0.042 ns at worst. The other checks, ``drc`` and ``lvs`` among them, were not run on this layout.
- ``make flat-timing``: PASS in all six sessions; ``func`` setup +0.122 / +1.514 / +1.944 ns, hold +0.149 /
  +0.114 / +0.057 ns; ``shift`` setup +5.019 / +6.479 / +7.260 ns, hold +0.149 / +0.114 / +0.057 ns.
- ``make targets`` (IR figures from run C's reports): channels at -0.026, +0.079, +0.049 and -0.038 ns
  from the top's mean, all within 0.1 ns; it fails only on partition utilization (1 of 12 checks).
