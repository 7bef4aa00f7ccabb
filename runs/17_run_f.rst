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

Kit ECO on run F's frozen top
-----------------------------

Run F's top and partition were copied into the kit ECO's build at 18:16, and ``make kit-eco-wadi_hist
THREADS=6`` (``65c2781``) ran from 18:17 on the partition's ECO views of 17:19. Round 0 counted 9,836
banned instances at the top (``sg13g2_buf_1`` 4,149, ``sg13g2_inv_1`` 3,175, ``sg13g2_dlygate4sd3_1``
1,320, ``sg13g2_xnor2_1`` 909, ``sg13g2_xor2_1`` 283) and read -0.437 ns of setup at the slow corner
on the updated RC, where the frozen top reads +0.071 ns on the current kit: the top keeps no margin for
the rise. Round 1 swapped 8,644 cells and split 1,192 gates into groups, 26 of them at drive 2 (below
0.2 ns of slack).

Round 2 stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: kit_eco.tcl, 392 GRT-0703

after a buffer removal, as the frozen ECO had at the new outline (review F11). The setup repair now
neither swaps pins nor removes buffers (``ca348dc``). Rounds 2 and 3 were then run directly with that
script (``KIT_ROUND=2`` and ``3``, eight threads, 19:15 to 19:47), from round 1's database, which the
earlier script had written; make's stamp of the stage was not rewritten, so this is a trial of the
stage and not a build that make would keep.

.. list-table::
   :header-rows: 1

   * - ``wadi_hist``
     - Frozen, updated RC
     - Round 1
     - Round 2
     - Round 3 (kept)
   * - Setup slow / typ / fast (ns)
     - -0.437 / 1.632 / 2.020
     - -0.175 / 1.781 / 2.102
     - -0.122 / 1.787 / 2.106
     - -0.015 / 1.859 / 2.168 (TNS -0.024)
   * - Hold slow / typ / fast (ns)
     - 0.202 / 0.109 / 0.037
     - 0.205 / 0.114 / 0.051
     - 0.214 / 0.125 / 0.054
     - 0.214 / 0.125 / 0.057
   * - Electrical misses at slow (flow's count)
     - 7
     - 2
     - 0
     - 0
   * - Banned instances
     - 9,836
     - 0
     - 0
     - 0
   * - Nets rerouted, router and antenna violations
     -
     - 18,030, 0, 0
     - 250, 0, 0
     - 235, 0, 0

Round 2 gave a drive-8 buffer to six drivers of the worst paths, round 3 to none (setup +0.007 ns on
estimates before its hold repair, -0.015 ns once extracted). The kept database has 45,150 standard cells,
788,161 um2, 78.9%. ``scripts/eco_targets.py``: no banned instance, the same die, core, eight macros and
153 pins, the partition view's size and pins unchanged, and 33,112 of 33,168 standard cells of unbanned
masters unchanged (99.83%).

The worst path at the slow corner still runs through XNOR2 groups at drive 1::

     5    0.024    0.391    0.365    5.387 ^ kit_xnor2_1110_b/Y (sg13g2_o21ai_1)
     4    0.017    0.309    0.165    5.734 ^ kit_xnor2_1124_b/Y (sg13g2_o21ai_1)

from ``u_update_pipeline.u_filter.wide_multiplier[4]`` to ``motion_low[28]``: these groups had more than
0.2 ns of slack when round 1 chose their form, and the path lost it to the groups around them. Not yet
tried: a later round that rebuilds the drive-1 groups of the worst paths in the drive-2 form, and a
fourth round (the stage stops at three).

Sign-off and own checks of run F's frozen top
---------------------------------------------

On ``65c2781``'s build, from 18:17, side by side with the kit ECO:

- ``signoff run signoff/wadi_hist.toml --release -j 4`` (18:17 to 19:00): 29 checks passed, ``drc``
  (590 rules, 0 markers), ``lvs``, ``slack``, ``electrical``, ``clocks``, ``ir`` and ``mutants`` (28 of
  30, control 17 of 20) among them. It failed ``levels``, which reads the partition's release run (failed
  on ``mutants``), and ``record``, which compared with the top's rows of run C::

      fail cell_area_um2: 7.7241e+05, recorded as 7.918e+05 (within 1.58e+04)
      fail core_area_um2: 1.1846e+07, recorded as 1.2208e+07 (within 2.44e+05)

  Func setup +0.071 / +1.448 / +1.898 ns, hold +0.217 / +0.120 / +0.061 ns at slow, typical and fast;
  shift setup +4.78 / +6.31 / +7.19 ns, hold down to +0.043 ns; IR drop 0.12% (VDD) and 0.18% (VSS);
  166.6 mW; 43,004 cells placed, 78.7%.
- ``signoff run signoff/wadi_hist.toml --record -j 6`` (18:17 to 20:50): 29 checks passed, ``drc``
  among them after 9,214 s (it ran two rule decks more than the release run, ``extra0`` and ``extra4``),
  and ``levels`` failed::

      fail hist_channel: build/signoff/release_hist_channel/report.json says FAIL

  The check read the partition's release report of 16:30, which lay in the same build, and not its
  sign-off run. The top's rows in ``runs/signoff.csv`` are this run's.
- Own checks, one after the other at two threads (18:18 to 18:38): ``fourstate``, ``scan-shift`` (2
  partition chains of 1,561, top chains of 1,561 x 8, 2,701, 2,700 and 380), ``flat-timing`` (six
  sessions: func setup +0.071 / +1.372 / +1.835 ns, hold +0.057 / +0.065 / +0.061 ns; into and out of the
  partitions at least +0.535 ns setup and +0.120 ns hold), ``check-floorplan`` and each one's ``-bad``
  run passed. ``targets`` failed::

      PASS utilization: 52.31% against 52% +- 1.0
      PASS arrival_u_channel0: mean -0.069 ns from the top's, allowance 0.1 ns
      FAIL port_arrival_u_channel0: port registers' mean -0.191 ns from the top's, allowance 0.1 ns
      FAIL port_arrival_u_channel1: port registers' mean -0.107 ns from the top's, allowance 0.1 ns
      FAIL port_arrival_u_channel2: port registers' mean -0.153 ns from the top's, allowance 0.1 ns
      FAIL port_arrival_u_channel3: port registers' mean -0.181 ns from the top's, allowance 0.1 ns
      FAIL ir_top: no sign-off report at build/signoff/wadi_hist/report.json

  Inside each partition the 186 port registers take the clock 0.122 ns before the mean of its 3,122
  registers, and the top's ECO aims each partition's clock pin at the register mean, so the port
  registers stay 0.107 to 0.191 ns early. Aiming the pins at the midpoint of the two means would leave
  both within about 0.06 ns on these arrivals; that is not yet tried. Run again at 20:57 with the recorded
  top report, ``targets`` passed the IR split (0.182% + 0.126% = 0.308%, limit 3%) and failed the four
  port arrivals alone.

Kit ECO sign-off of the top
---------------------------

``signoff run signoff/wadi_hist_eco.toml --record -j 8`` on the kept round 3 (from 19:48; GDS streamed
by the stage's recipe, run by hand): every check that had ended by 20:30 passed, ``frozen``,
``equiv``, ``electrical``, ``clocks``, ``ir``, ``mutants`` and ``lvs`` among them, but two; ``drc`` had not
ended::

    fail setup/func/slow_1p08V_125C: -0.015345 ns (at least 0), u_update_pipeline.u_filter.wide_multiplier[4]$_DFF_P_/Q to u_update_pipeline.u_filter.motion_low[28]$_DFF_P_/D; 2 of 12347 endpoints miss, by 0.02385 ns in all
    fail lef/hist_channel: 5 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5

The second is a fault of the stage: the top's ECO database keeps the partition master of the frozen
view, with that view's obstructions, while the configuration names the ECO partition's view. The top's
kit ECO must take the ECO partition's view into the database before it routes. Both misses stand in
``signoff/pending``.
