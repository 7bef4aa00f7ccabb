Run F: clock fanout, the ECO's kept round, and the kit ECO on the frozen database
==================================================================================

Dates are 2026-12-23. Figures are the flow's own timing (``flow.sdc``, 5% derates) unless a line names
``signoff``.

Clock roots over a fanout of 8
------------------------------

Run E's top failed sign-off ``electrical`` on five clock pins (record 16)::

    clkbuf_0_u_request_handler.record_clk/X                       8     32    -24 (VIOLATED)
    clkbuf_0_u_report_queue.g_slot[1].fill_clk/X                  8     16     -8 (VIOLATED)
    clkbuf_0_u_update_pipeline.u_filter.u_wide_gate.gated_clk/X   8     16     -8 (VIOLATED)

A script that is not part of the project listed every clock net of run E's ``5_cts.odb`` with more than
eight loads. Each of the five is the net behind a clock gate's root buffer (``sg13g2_buf_16``), and its
loads are all leaf-cluster buffers (``sg13g2_buf_16``) inside a box of 188 to 277 um by 71 to 132 um.
With the trunks buffered every 200 um, the sinks of each gated clock lie within one buffer distance of
each other, so the tree builder makes no level between the root and its leaves. The flow's repairs skip
clock nets, so nothing later splits them.

The tree step now halves the loads of any clock net over a fanout of 8 by location, across the longer
side of their box, until each group holds eight or fewer, and puts a buffer of the driver's master at
each group's centre (``01a0e88``). On run E's placed top, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Tree step on run E's ``4_place.odb``
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Clock buffers
     - Fanout misses
   * - run E (``a4deb65``)
     - -0.079
     - -0.255
     - +0.050
     - 2,169
     - 5
   * - split (``01a0e88``)
     - -0.043
     - -0.153
     - +0.050
     - 2,181
     - 0

Five nets were split behind 12 buffers. The slew and capacitance misses that the tree step reports
(scan enable pins, three memory clock pins) are the same as run E's, and the route and ECO repair them.

Run F
-----

``make signoff THREADS=8`` from a clean checkout of ``01a0e88`` with an empty ``build/``, from 15:24.

Partition. ``6_final.odb`` was byte-identical to runs D and E (md5 ``4c88e92f``): the partition has no
clock net over eight loads, so the split changes nothing there. Sign-off at 16:30: SIGNOFF PASS, 29
checks, setup +0.342 ns and hold +0.045 ns (the figures of record 16). ``signoff run
signoff/hist_channel.toml --release`` on this build (16:30 to 16:49) failed ``mutants`` alone, 24 of 30
caught by the top's bench, survivors 2, 5, 7, 10, 13 and 24 as in record 14, with 29 checks passed.

Top, from the same placement as run E (the tree step read the same figures as the scratch copy above):

.. list-table::
   :header-rows: 1

   * - Stage (run F)
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement
     - -0.010
     - -0.020
     -
     - 38,273 cells, 77.7%
   * - tree step
     - -0.043
     - -0.153
     - +0.050
     - 2,181 clock buffers
   * - global route
     - -0.786
     - -18.291
     - -0.087
     - overflow 0
   * - detailed route, extracted
     - -0.499
     - -17.324
     - +0.017
     - 0 router and 0 antenna violations
   * - ECO round 1
     - +0.071
     - 0
     - +0.061
     - 771 nets rerouted; 5 electrical misses
   * - ECO round 2
     - +0.071
     -
     - +0.061
     - 58 nets rerouted; repair_design buffered four fanout misses
   * - stage result
     - +0.071
     - 0
     - +0.061
     - ended on round 1; 42,989 cells, 78.7%

The stage kept round 1, since round 2 had the same worst slack and the rule was the strictly better
slack. Sign-off of that database (17:24, stopped at 17:40 once the cause was read) passed ``slack``,
``clocks``, ``corners``, ``exceptions``, ``constrained`` and eleven more checks, and failed
``electrical`` on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst bank_data[160]$_DFF_P_/Q 319 fF (at most 300)

The ECO now keeps the clean round with the fewest electrical misses first and the best worst slack
second, and logs each round's extracted figures (``65c2781``). Run F was resumed on that commit in the
same build at 17:42 with ``make final-wadi_hist``.

The resumed ECO reran the partition's stage first, since its script changed; it wrote the same
database (md5 ``4c88e92f``), so the partition's sign-off of 16:30 stands for it. The top's ECO then
read, after each round's extraction::

    ECO round 1 after: setup 0.07134382175857333 hold 0.0606578138220328 electrical 5, router violations 0, antenna violations 0
    ECO round 2 after: setup 0.07104361744422434 hold 0.06063494322707869 electrical 0, router violations 0, antenna violations 0

and ended on round 2 (18:16): setup +0.071 ns, hold +0.061 ns, no electrical miss, partition clock pins
0.042, -0.018, 0.003 and 0.031 ns early against their targets.

Kit ECO on run F's frozen partition
-----------------------------------

``make kit-eco-hist_channel kit-abstract THREADS=4`` (``4715697``) on a copy of run F's partition
(16:31 to 17:19), in a build of its own. The kit update's inputs came from ``make kit-update`` on the
installed kit. Round 0 timed the frozen database on the updated RC; it had 6,087 banned instances
(``sg13g2_inv_1`` 2,540, ``sg13g2_buf_1`` 2,237, ``sg13g2_dlygate4sd3_1`` 753, ``sg13g2_xnor2_1`` 403,
``sg13g2_xor2_1`` 154). No XOR2 or XNOR2 of the partition was below 0.2 ns of setup slack, so every
group took the drive-1 form.

.. list-table::
   :header-rows: 1

   * - ``hist_channel``
     - Frozen, old RC (sign-off, run F)
     - Frozen, updated RC
     - Round 1
     - Round 2
     - Round 3 (kept)
   * - Setup slow / typ / fast (ns)
     - 0.342 / 1.657 / 1.928
     - 0.303 / 1.614 / 1.926
     - 0.290 / 1.741 / 2.132
     - 0.298 / 1.749 / 2.138
     - 0.298 / 1.749 / 2.138
   * - Hold slow / typ / fast (ns)
     - 0.059 / 0.070 / 0.045
     - 0.048 / 0.062 / 0.051
     - 0.004 / 0.019 / 0.007
     - 0.052 / 0.034 / 0.012
     - 0.052 / 0.044 / 0.044
   * - Electrical misses (flow's count, each corner)
     - 0
     - 1
     - 2 (fanout 13 and 9)
     - 0
     - 0
   * - Banned instances
     - 6,087
     - 6,087
     - 0
     - 0
     - 0
   * - Nets rerouted, router and antenna violations
     -
     -
     - 12,612, 0, 0
     - 24, 0, 0
     - 6, 0, 0

So the partition keeps 0.303 ns of setup at the slow corner for the 12% rise in wire capacitance, before
any change. Round 1 swapped 5,530 cells and split 557 into groups. The kept database has 26,428 standard
cells, 432,391 um2 and a utilization of 53.6% (52.3% frozen): the drive-2 swaps are one site wider, and
the hold repair replaced the 753 delay cells by chains of drive-2 buffers. ``scripts/eco_targets.py``
counted no banned instance, the same die, core, four macros and 203 pins, and 17,531 of 17,531 standard
cells of unbanned masters unchanged (100%).

``signoff run signoff/hist_channel_eco.toml --record -j 4`` on those outputs (17:22 to 17:59): SIGNOFF
PASS, 30 checks. Func setup +0.298 / +1.746 / +2.136 ns and hold +0.052 / +0.044 / +0.045 ns at slow,
typical and fast; shift setup +16.66 / +17.61 / +17.81 ns and hold +0.052 / +0.044 / +0.045 ns; IR drop
0.10% (VDD) and 0.14% (VSS); 35.41 mW; DRC and LVS clean; ``frozen`` passed (outline, pins, pin order,
ports against the frozen database).
