Top: scan enable budget and clock trunks
========================================

Run E (2026-12-23) rebuilt both levels from a clean checkout of ``88d03ce`` with an empty ``build/``,
``make signoff THREADS=8`` from 08:56. Its partition was byte-identical to run D's (``6_final.odb``, md5
``4c88e92f``) and signed off again (SIGNOFF PASS, 29 checks). Its top reached the tree step at 09:50
with -0.954 ns of setup and a TNS of -144.8 ns, and we stopped the run during the top's detailed route
at 10:07, since run D had shown where that route ends. The figures below are the flow's own timing
(``flow.sdc``, estimated wires after the tree, 5% derates) on run E's top placement, read by scripts
that are not part of the project.

Cause 1: the scan enable in the flow's constraints
--------------------------------------------------

The worst path after the tree ran from the ``scan_en`` port to ``u_channel3``::

    clock network delay (propagated)                 4.957
    scan_en (in)                                     5.273
    place21765/X (sg13g2_buf_16)                     7.603
    u_channel3/scan_en (hist_channel)                7.735
    u_channel3/clk, clock 8.510 + network 2.800     11.310
    library setup time                              -4.268
    slack                                           -0.954

The partition's own ``scan_en`` tree needs 4.27 ns from its pin, which leaves 1.8 ns for the 4 mm from the
west edge to the last partition in one functional period. The flow's constraints time ``scan_en`` and
``test_mode`` over that period so that the repairs see their hold, while sign-off holds both at 0 in
``func`` and times them at 40 ns in ``shift``. Thousands of scan-enable pins read negative, and the tree
step's setup repair ended with the functional paths at -0.723 ns (timed with ``scan_en`` held at 0 on the
same database). The flow's constraints now bound both ports to four functional periods (34.04 ns, inside
the shift period) with ``set_max_delay``; hold keeps its check at the same edge. The tree step from the
same placement then left -0.288 ns, TNS -9.18 ns (``a4deb65``).

Cause 2: the register tree's trunks
-----------------------------------

The worst paths were then ``clear_busy`` to ``report_entry``, whose registers sit behind the report
queue's clock gates. The tree builder puts clock gates on the tree of the macros with the partitions and
the memories, and builds the registers' own tree behind a chain of delay buffers. At a buffer distance of
100 um each trunk of the register tree carried up to six drive-16 buffers a branch, so that tree was made
of cells, while the branches to the clock gates were made of long wires. The two scale differently from
fast to slow: ``report_entry[642]`` took the clock 0.67 ns after its launching register at the fast
corner, and ``report_entry[494]`` 0.84 ns before ``clear_busy`` at the slow corner. The first gave hold
cells on its inputs, and the second took setup time from the same paths.

Arrival of the clock at the registers (ns, slow / fast), by tree step from the same placement and
constraints:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Free registers, mean and SD
     - Gated registers, mean and SD
     - Delay cells
     - Setup after the tree step (ns)
     - TNS (ns)
   * - 100 um
     - 4.543 +- 0.494 / 2.240 +- 0.340
     - 4.805 +- 0.124 / 2.305 +- 0.046
     - 2,069
     - -0.288
     - -9.18
   * - 200 um
     - 4.318 +- 0.087 / 2.064 +- 0.057
     - 4.528 +- 0.124 / 2.192 +- 0.047
     - 1,145
     - -0.104
     - -0.36
   * - 300 um
     - 4.075 +- 0.079 / 1.951 +- 0.053
     - 4.274 +- 0.129 / 2.088 +- 0.059
     - 1,023
     - -0.067
     - -0.46

(The 100 um row's arrivals are of run E's own tree, which is the same tree.) We took 200 um, the top of
the range that the sign-off command's help gives as served on this kit; 300 um gained 37 ps on estimates
that routing moves by more, and its clock-pin slews were not measured. The top's global
route from the 200 um tree read -0.506 ns of setup and -0.135 ns of hold without overflow, where run E's
had read -0.797 and -0.014 ns.

The ECO's rounds
----------------

The ECO of run D improved for three rounds, lost 5 ps in the fourth and stopped in the fifth with
RSZ-0074, before it wrote a database. The ECO now keeps each round's database and ends on the written
round with the best worst slack of setup and hold among those with clean routes. A repair that stops with
an error abandons its round, and the stage goes on from that best round (``a4deb65``).

Run E, resumed on ``a4deb65``
-----------------------------

Run E was resumed in the same build at 11:59. The partition's ECO reran on the new script and wrote the
same database (``6_final.odb``, md5 ``4c88e92f``), and its sign-off passed again at 12:40 (SIGNOFF PASS,
29 checks): ``func`` setup +0.342 / +1.657 / +1.928 ns and hold +0.059 / +0.070 / +0.045 ns at slow,
typical and fast, ``shift`` setup +16.14 / +17.37 / +17.67 ns, 407,750 um2 of cells, 34.56 mW.
``signoff run signoff/hist_channel.toml --release`` on this build (12:58 to 13:27) failed ``mutants``
alone: 24 of 30 by the top's bench, the same six survivors as in record 14, with 29 checks passed.

The top was built again from global placement, since its flow constraints changed:

.. list-table::
   :header-rows: 1

   * - Stage (run E, ``a4deb65``)
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement
     - -0.010
     - -0.020
     -
     - ideal clocks
   * - tree step
     - -0.079
     - -0.255
     - +0.050
     - 2,169 clock buffers
   * - global route
     - -0.826
     - -18.437
     - -0.074
     - overflow 0; worst paths in the filter's wide operand
   * - detailed route, extracted
     - -0.496
     - -15.433
     - +0.020
     - 0 router and 0 antenna violations; partition clock pins 0.291, 0.010, 0.290, 0.330 ns early
   * - ECO round 1
     - -0.016
     - 
     - +0.025
     - 1,025 nets rerouted; pins 0.052, 0.003, 0.101, 0.128 ns early
   * - ECO round 2
     - +0.074
     - 0
     - +0.060
     - 144 nets rerouted; pins -0.050, 0.003, 0.007, 0.028 ns early
   * - ECO round 3
     - +0.074
     - 0
     - +0.060
     - no net changed; the stage ends on round 2

The worst path before the ECO ran from ``channel_enable[1]`` to a clock gate of ``u_gate_state``, through a
``sg13g2_nand3_1`` (1.46 ns) and an ``sg13g2_o21ai_1`` (1.14 ns) on long routed wires, which the ECO's
sizing mended. The final top has 43,046 standard cells (run C 43,730) and 1,358 delay cells (run C
1,792), at 78.7% of the free core.

``signoff run signoff/wadi_hist.toml`` (the top's run of ``make signoff``, from 14:06) passed ``slack``,
with ``func`` setup +0.074 / +1.505 / +1.922 ns, hold +0.226 / +0.124 / +0.060 ns, and ``shift`` setup
+4.796 / +6.327 / +7.197 ns, hold +0.219 / +0.104 / +0.048 ns at slow, typical and fast. It failed
``electrical``: five clock buffers at the roots of gated trees drive more than Liberty's fanout of 8::

    fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_request_handler.record_clk/X 32
    (at most 8), clkbuf_0_u_report_queue.g_slot[1].fill_clk/X 16 (at most 8)

The others are ``fill_clk`` of report slots 2 and 3 and the filter's ``gated_clk``, 16 each. With trunk
buffers every 200 um the tree builder leaves these small gated trees with one root buffer; the 100 um
tree of run D did not. The flow's checks count fanout but its repairs leave clock nets alone, so the
misses reached sign-off. The next step is a split of each clock net over eight loads into buffered
clusters in the tree step, ahead of timing repair. By 14:36 the top's sign-off had passed lock, design, size, structure, bench, placement, equiv, crossings, antenna, grid, coverage, parasitics, slack, corners, exceptions, constrained, clocks, sdc, power, routing, macros, rtl, gatesim, ir and lvs (IR drop 0.12% on VDD and 0.19% on VSS). Its drc,
mutants and levels checks had not ended, and that run did not reach a verdict in this session.
