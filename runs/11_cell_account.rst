Cell account of run C
=====================

Run C (a clean ``make signoff`` of commit ``17049bc``, 2026-12-22 23:39 to 2026-12-23 02:07) gives
26,762 logic cells after synthesis and 43,730 placed cells for ``wadi_hist``, and 18,365 and 23,177 for
``hist_channel``. This note accounts for the difference by kind and by flow stage, judges each kind
against what caused it, and counts the masters that the kit update bans. Every figure comes from run C's
databases, netlists, SPEF and logs. Nothing was rebuilt and the flow was not changed.

Where the two figures come from
-------------------------------

* 26,762 is the ``logic_cells`` figure of the sign-off ``size`` check, the synthesized netlist with
  buffers and ties left out (also ``cells_without_buffers_and_ties`` in the flow's
  ``reports/synth_cells.txt``). The netlist itself holds 28,726 standard cells.
* 43,730 is the ``placed_cells`` figure of the sign-off ``placement`` check, read from
  ``6_final.odb``. It counts every instance but fill (``CORE_SPACER``) and the eight blocks, so it
  includes ties and antenna diodes. The 213,550 fill cells of the final top are not in it.

What was run
------------

* ``openroad -python -exit scripts/cell_account.py <level folder>`` on each level of run C. It reads
  ``1_synth.v`` and the ``.odb`` of every stage from ``2_floorplan`` to ``6_final``, sorts each instance
  by the name prefix of the step that made it (``place``, ``hold``, ``clkbuf_``, ``clkload``,
  ``delaybuf_``, ``input``/``output``, ``wire``/``split``/``fanout``/``load_slew``, ``ANTENNA_``,
  ``edge_antenna_``, ``clkbuf_reach_``, ``clkbuf_pin_``) or by master (ties, flops, clock gates), and
  traces every banned instance of the final database to the stage where its name first appears.
* Six flat sessions of ``scripts/cell_need.tcl`` (``func`` and ``shift`` at the slow, typical and fast
  corners, each with the environment that ``mk/flat.mk`` gives ``scripts/flat_timing.tcl``), which load run C's final netlists and corner SPEF of both levels as
  ``scripts/flat_timing.tcl`` does and write, for every buffer and delay cell, the setup and hold slack
  at its output, its own delay, and the fanout and capacitance of the nets on both sides.
  ``python3 scripts/cell_need.py build/cell_need <slow Liberty>`` sums them.
* ``make flat-timing`` on copies of run C's final SPEF whose ``*C_UNIT`` was multiplied by 1.12
  (slow 1.2544, typical 1.12, fast 0.9856 pF), as a stand-in for the kit update's wire capacitance.

Top, stage by stage
-------------------

Instance counts of ``wadi_hist`` by kind, as each stage's database holds them:

.. list-table::
   :header-rows: 1

   * - Kind (step)
     - synth
     - floorplan
     - 4_1_global
     - 4_place
     - 5_cts
     - 6_1_groute
     - 6_2_route
     - 6_3_eco, final
   * - Logic (synthesis)
     - 20,821
     - 20,821
     - 20,821
     - 20,821
     - 20,821
     - 20,821
     - 20,821
     - 20,821
   * - Flops, clock gates (synthesis)
     - 5,941
     - 5,941
     - 5,941
     - 5,941
     - 5,941
     - 5,941
     - 5,941
     - 5,941
   * - Synthesis buffers
     - 1,962
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Ties (``repair_tie_fanout``)
     - 2
     - 2
     - 2
     - 5,394
     - 5,394
     - 5,394
     - 5,394
     - 5,394
   * - Global placement repair (``place*``)
     - 0
     - 0
     - 5,744
     - 5,744
     - 5,744
     - 5,744
     - 5,744
     - 5,744
   * - Port buffers (``buffer_ports``)
     - 0
     - 0
     - 0
     - 125
     - 125
     - 125
     - 125
     - 125
   * - ``repair_design`` buffers
     - 0
     - 0
     - 21
     - 312
     - 317
     - 342
     - 342
     - 370
   * - Setup repair buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Clock tree buffers
     - 0
     - 0
     - 0
     - 0
     - 1,964
     - 1,964
     - 1,964
     - 1,964
   * - Clock tree dummy loads
     - 0
     - 0
     - 0
     - 0
     - 449
     - 449
     - 449
     - 449
   * - Clock latency buffers (``delaybuf_``)
     - 0
     - 0
     - 0
     - 0
     - 182
     - 182
     - 182
     - 182
   * - Distant clock sink buffers (tree step, ECO)
     - 0
     - 0
     - 0
     - 0
     - 8
     - 8
     - 8
     - 16
   * - Partition clock pin buffers (ECO)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - Hold cells (``hold*``)
     - 0
     - 0
     - 0
     - 0
     - 1,421
     - 1,715
     - 1,715
     - 1,792
   * - Antenna repair diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 38
     - 57
     - 117
   * - Partition edge diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 813
     - 813
     - 813
   * - **Placed cells**
     - 28,726
     - 26,764
     - 32,529
     - 38,337
     - 42,366
     - 43,536
     - 43,555
     - 43,730

The synthesis buffers are removed by ``remove_buffers`` in the floorplan step (RSZ-0026, 1,962), so the
synthesis figure of 26,762 is the floorplan's 26,764 less the two ties of ``hilomap``. The 16,968
cells added after it are, in order of size:

* 5,744 buffers of the repair that timing-driven global placement runs and keeps (RSZ-0038, 5,877 and
  1,001 inserted, less those it removed again and the 292 that the flow takes off the memory outputs).
  Of them, 3,901 are ``sg13g2_buf_1``.
* 5,394 ties: 4,636 ``sg13g2_tiehi`` on the ``RESET_B`` pin of flops without a reset, 22 on flop
  ``D`` pins, and the rest on the memories' BIST and mask pins and the partitions' ``gate_enable``.
* 2,603 clock cells of the tree step: 1,964 ``sg13g2_buf_16`` tree buffers, 449 dummy loads, 182
  latency buffers (209 inserted, 27 removed above the memory clock pins) and 8 distant sink buffers.
* 1,792 ``sg13g2_dlygate4sd3_1`` hold cells: 1,421 after the tree, 294 on global routes and 77 in
  the ECO. The logs give 904, 294, 59 and 3 (RSZ-0032), so the tree step made 517 and the ECO 15 more
  hold cells than their log lines count. The database is taken as the count.
* 930 antenna diodes: 813 that ``flow/edge_antennas.tcl`` places at the partitions' edges and 117
  from ``repair_antennas`` (38 on global routes, 19 after detailed routing, 60 in the ECO).
* 370 ``repair_design`` buffers (291 at placement, 5 after the tree, 25 on global routes, 28 in the
  ECO, 21 left by global placement) and 125 port buffers, 123 of them ``sg13g2_buf_1``.
* 10 clock buffers of the ECO (8 beside distant sinks, 2 at the partition clock pins).

The top's setup repair only sizes and swaps (``setup_repair_sequence`` is ``unbuffer,sizeup,swap``), so
no setup buffer was made at any stage. The logs show 283, 292 and 3 cells sized up at the tree, global
route and ECO steps. The kit needs no tap cells, and none are placed. There are no scan lockup cells.

Partition, stage by stage
-------------------------

.. list-table::
   :header-rows: 1

   * - Kind (step)
     - synth
     - floorplan
     - 4_1_global
     - 4_place
     - 5_cts
     - 6_1_groute
     - final
   * - Logic, flops, clock gates (synthesis)
     - 18,365
     - 18,365
     - 18,365
     - 18,365
     - 18,365
     - 18,365
     - 18,365
   * - Synthesis buffers, ties
     - 1,836, 2
     - 0, 2
     - 0, 2
     - 0, 896
     - 0, 896
     - 0, 896
     - 0, 896
   * - Global placement repair
     - 0
     - 0
     - 2,003
     - 2,003
     - 2,003
     - 2,003
     - 2,003
   * - Port buffers
     - 0
     - 0
     - 0
     - 188
     - 188
     - 188
     - 188
   * - ``repair_design`` and setup repair buffers
     - 0
     - 0
     - 2
     - 19
     - 21
     - 40
     - 44
   * - Clock tree buffers, dummy loads, latency buffers
     - 0
     - 0
     - 0
     - 0
     - 1,085
     - 1,085
     - 1,085
   * - Hold cells
     - 0
     - 0
     - 0
     - 0
     - 554
     - 564
     - 564
   * - Antenna repair diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 25
     - 32
   * - **Placed cells**
     - 20,203
     - 18,367
     - 20,372
     - 21,471
     - 23,112
     - 23,166
     - 23,177

The 4,812 added cells are 2,003 global placement buffers (1,896 of them ``sg13g2_buf_1``), 1,085 clock
cells (754 tree buffers, 297 dummy loads, 34 latency buffers), 896 ties (888 ``sg13g2_tielo`` on the
memories' BIST, mask and unused port pins), 564 hold cells, 188 port buffers, 44 other repair buffers
and 32 antenna diodes. Every partition flop has a reset, so no tie goes to a ``RESET_B``.

Kinds larger than their cause
-----------------------------

Hold cells. For every hold cell we took the worst hold slack of the paths through its output, less the
cell's own delay, over all six sessions. A partition cell counts at the worst of its four copies. Cells
in series share their paths, so a chain keeps enough of its cells to cover its slack, and gives up the
rest from the shortest delay upwards. The median hold slack through a hold cell is 0.350 ns and the
median delay of a cell 0.271 ns, at the fast corner, which binds.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Chains of 1 / 2 / 3
     - Not needed, hold slack kept >= 0
     - Not needed, kept >= 0.06 ns
   * - ``wadi_hist``
     - 1,792
     - 1,454 / 166 / 2
     - 1,147
     - 755
   * - ``hist_channel`` (each copy)
     - 564
     - 97 / 226 / 5
     - 127
     - 43

About two thirds of the top's hold cells are no longer needed on the final extraction. The tree step
repaired hold on placement estimates with a margin of 0.08 ns, and routing then added delay to the
same paths. Five top cells have no timed hold path through them at all. The figures are first-order,
since a removed cell also shortens its wire and they were not re-extracted, and they are exact only
where a path passes through one chain.

Ties. The kit has no flop without a reset, so each of the top's 4,636 reset-less flops takes its
``RESET_B`` from a tie, and ``repair_tie_fanout`` gives every pin a tie of its own. Under the fanout
limit of 8, 580 ties would cover those pins, so about 4,050 ties are more than the constant needs. They
cost 4 sites each and no timing.

Global placement buffers. These repair slew, capacitance, fanout and long wires on the estimates of
global placement. On the final extraction, 4,583 of the top's 5,744 have more than 1 ns of setup slack
at the slow corner, and 2,471 split a net that, merged again, stays within the fanout limit and its
driver's Liberty capacitance limit. Of the buffers that meet both tests, 1,669 also have more than
1 ns of slack, so nothing but slew or wire length could still need them. The buffer trees rooted at
cells hold 5,165 buffers against 1,796 that the fanout limit alone would need. In the partition only
130 of 2,003 pass the merged-net test, since most of them serve the timestamp and gate fanouts.

``repair_design`` and port buffers. Of the top's 370 ``repair_design`` buffers, 267 split nets that
meet both limits when merged, and 264 of those have more than 1 ns of slack. These buffers were placed
for slew on global routes that detour around the memories, which the test does not judge. The port
buffers follow the rule that every port that switches meets a buffer first, so their cause is the rule.
96 of the top's 125 and 161 of the partition's 188 would meet both limits without it.

Clock tree. The top's 164 clock nets have 6,388 sinks. A tree of fanout 8 needs about 900 buffers for
them, against 1,964 ``sg13g2_buf_16``, because the tree puts a buffer every 100 um along its trunks
and balances levels. The 449 dummy loads (322 of them ``sg13g2_inv_1``) and 182 latency buffers serve
skew and latency balance only. The partition has 754 tree buffers for 3,453 sinks (about 500 by fanout)
and 297 dummy loads. These figures come from the logs and the fanout limit, and no smaller tree was
tried.

Antenna diodes. The 117 repair diodes of the top answer violations that ``check_antennas`` reported.
The 813 edge diodes were not judged one by one. Four of them sit on tie-high nets to the partitions'
``gate_enable`` pins, where the tie cell's diffusion already drains the wire.

Banned masters in the final databases
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Master
     - ``wadi_hist``
     - Made by (top)
     - ``hist_channel``
     - Made by (partition)
   * - ``sg13g2_dlygate4sd1_1``
     - 0
     -
     - 0
     -
   * - ``sg13g2_dlygate4sd2_1``
     - 0
     -
     - 0
     -
   * - ``sg13g2_dlygate4sd3_1``
     - 1,792
     - hold repair: tree step 1,421, global route 294, ECO 77
     - 564
     - hold repair: tree step 554, global route 10
   * - ``sg13g2_buf_1``
     - 4,028
     - global placement 3,901, port buffers 123, placement ``repair_design`` 4
     - 2,100
     - global placement 1,896, port buffers 188, ``repair_design`` 16
   * - ``sg13g2_inv_1``
     - 3,137
     - synthesis 2,815, clock tree dummy loads 322
     - 2,545
     - synthesis 2,462, clock tree dummy loads 83
   * - ``sg13g2_xnor2_1``
     - 909
     - synthesis
     - 403
     - synthesis
   * - ``sg13g2_xor2_1``
     - 283
     - synthesis
     - 154
     - synthesis
   * - **All**
     - **10,149** (23.2% of 43,730)
     - 
     - **5,766** (24.9% of 23,177)
     -

Every synthesis cell of a banned master kept the master that synthesis gave it. Setup repair and the
ECO's sizing made no banned cell. With four copies of the partition, the chip holds 33,213 banned
instances.

Kit update readiness
--------------------

The specification, section Kit update readiness, says the frozen design keeps setup slack for the
capacitance rise and room in the rows for the replacement cells.

Room holds. Fill covers 1,365,379 sites of the top and 525,485 of each partition. One for one, the
replacements need one site more for each ``sg13g2_buf_1`` (to ``sg13g2_buf_2``), each ``sg13g2_inv_1``
(to ``sg13g2_inv_2``), each XOR2 (``sg13g2_nor2_1`` and ``sg13g2_a21oi_1``) and each XNOR2
(``sg13g2_nand2_1`` and ``sg13g2_o21ai_1``), which is 8,357 sites at the top and 5,202 in a partition.
A delay cell of 9 sites becomes two or three drive-2 buffers, up to 6 sites more, which is 10,752 and
3,384 sites. In all that is 1.4% of the top's free sites and 1.6% of a partition's. The free sites were counted
over the whole core, and the density near each banned cell was not checked.

Setup margin does not hold at the top. With every wire capacitance raised by 12% over run C's final
SPEF, flat timing reads:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup, run C (ns)
     - Setup, wires +12% (ns)
     - Hold, run C (ns)
     - Hold, wires +12% (ns)
   * - ``func`` slow
     - +0.125
     - -0.403 (TNS -14.310)
     - +0.149
     - +0.160
   * - ``func`` typical
     - +1.425
     - +1.388
     - +0.114
     - +0.113
   * - ``func`` fast
     - +1.881
     - +1.861
     - +0.057
     - +0.059
   * - ``shift`` slow / typical / fast
     - +5.019 / +6.479 / +7.260
     - +4.793 / +6.357 / +7.190
     - +0.149 / +0.096 / +0.043
     - +0.160 / +0.110 / +0.052

All 124 failing endpoints are the top's own (57 in ``u_gate_state``, 23 ``report_entry``, 15 in
``u_sector_sequencer``, 8 in ``u_update_pipeline``, and track table, RAM address and lookup flops), and no endpoint inside a
partition fails, so the partition's repair margin of 0.3 ns covers the rise while the top's 0.05 ns
does not. The worst slack falls by 0.528 ns, to ``ram_address[25]``. The crossing from ``u_channel2``'s
``peak_gate[0]`` to ``lookup_stamp[16]`` reads -0.198 ns. The 12% was applied to every layer, which
overstates the rise only by the top's 590 um of TopMetal1, and the replacement cells' own delays are not
in these figures. The specification's claim therefore holds for room at both levels and for setup in
the partition only.

Not checked
-----------

* Slew and wire length as causes of the repair buffers, and the edge diodes one by one.
* Hold with the unneeded cells actually removed and the design extracted again.
* The replacement cells' timing, and the local density around each banned cell.
* The partition on its own constraints with the raised capacitance. It was timed only in the flat
  sessions.
