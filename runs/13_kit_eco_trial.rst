Kit ECO: trial on the frozen database
=====================================

The kit ECO (``make kit-eco``) closes each level's frozen ``6_final.odb`` on the late kit release. It
replaces every banned instance, repairs on the updated RC with the banned masters excluded, legalizes only
new and resized cells, routes the changed nets again and writes ``7_kit`` databases, GDS, netlists,
SPEF and SDC, and for the partition the views in ``7_abstract``. We tried it on the frozen build of run C
(the clean ``make signoff`` of ``17049bc``) on 2026-12-23, with the kit update of ``ece18b4`` and
``aac7309`` (``make kit-update``). Times below are of that day.

Run C's ``6_3_eco`` stage was built with ``flow/eco.tcl`` of ``17049bc``, and ``648292d`` changed that
script since. We wrote the stage's stamp again from the present script in our copy of the build, so that
make takes run C's databases as current instead of rebuilding the ECO stage. ``648292d`` changes only the
clock-pin buffers of the top's own ECO, which the partition does not have.

The replacements
----------------

- ``sg13g2_buf_1`` and ``sg13g2_inv_1`` take ``sg13g2_buf_2`` and ``sg13g2_inv_2`` by ``swapMaster``. Each
  is one site wider.
- ``sg13g2_dlygate4sd3_1`` (the only delay cell in use) takes ``sg13g2_buf_2`` in place, and the hold
  repair then adds unbanned buffers where the endpoints need them.
- ``sg13g2_xor2_1`` becomes ``sg13g2_nor2_1`` into the B1 input of ``sg13g2_a21oi_1``, and
  ``sg13g2_xnor2_1`` becomes ``sg13g2_nand2_1`` into the B1 input of ``sg13g2_o21ai_1``, both with A1 = A
  and A2 = B. The stage evaluates each group from the Liberty functions on all four input pairs before
  it changes the netlist (``XOR2`` is ``!((A * B) + !(A + B))``, ``XNOR2`` is ``!((A + B) * !(A * B))``).
  Note that NOR2 with A21OI gives XOR and NAND2 with O21AI gives XNOR, not the other way round.
  ``make kit-groups-bad`` swaps the two groups and passes only when the check fails, which it
  does at A = 0, B = 0.

Partition
---------

Failed attempts
~~~~~~~~~~~~~~~

Trial at 03:53, on a draft of ``build/kit_update`` written in the build folder before ``make kit-update``
had landed, with the flow's placement padding of one site. The legalization moved the new and
swapped cells far, since the frozen cells, padded on both sides, leave gaps of two sites, and a padded
drive-2 buffer needs seven::

    total displacement     368377.6 u
    max displacement          525.5 u
    delta HPWL                   17 %

``global_route -end_incremental`` then ran for 18 minutes on one thread without finishing, and we stopped
it. Without padding the same cells moved 66,568 um in all (118.6 um at most), HPWL rose by 3%, and the
incremental global route took one second. The stage now legalizes without padding.

Run at 04:08 (one session for all rounds). The detailed route of round 1 stopped on 16 nets::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(31.995, 1322.58) end=(32.16, 1322.16), layer Metal2 on net net6442

All 16 are tie-cell nets into the memories' BIST pins, which the ECO had not touched. Their wires were
clean in ``6_final.odb`` and had been rewritten by the extraction of the frozen database in the same
session (the extractor orders each net's wire from its driver). Each round is now a session of its own
that never routes after it has extracted: round 0 extracts the frozen database, and every later round
reads the database and SPEF that the round before wrote.

Two smaller faults came up in the trials. ``est::estimate_parasitic_net`` on one changed net crashed the
tool (signal 11 in ``computeAverageCutResistance``), so changed nets are estimated by the repairs
themselves, with the placement set as the source of estimates before the first change. One hold repair
once left an endpoint at -0.493 ns (``RSZ-0064``, ``u_hist_ram[3].u_macro/B_DIN[15]``), and a second pass
closed it, so the stage repeats the hold repair up to three times while the margin is missed.

Run of ``be0e6d0``
~~~~~~~~~~~~~~~~~~

``make kit-eco-hist_channel THREADS=8``, 04:17 to 04:29 (739 s), two rounds. Round 1 swapped 5,209
cells, split 557 into groups, buffered 59 nets whose fanout the groups had raised above 8, and inserted
1,698 hold buffers. Its detailed route started from 10,310 violations and ended with none after four
passes. Round 2 added 11 hold buffers for the margin and rerouted 24 nets.

Figures from the flow's own timing (``flow.sdc``, the updated RC, 5% derates), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - ``hist_channel``
     - Frozen, updated RC
     - Round 1
     - Round 2 (``7_kit``)
   * - Banned instances
     - 5,766
     - 0
     - 0
   * - Setup slow / typ / fast
     - 0.755 / 1.784 / 2.032
     - 0.790 / 1.828 / 2.098
     - 0.790 / 1.828 / 2.098
   * - Hold slow / typ / fast
     - 0.155 / 0.112 / 0.072
     - 0.037 / 0.024 / 0.018
     - 0.090 / 0.060 / 0.045
   * - Electrical misses slow / typ / fast
     - 1 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Standard cells, area (um2), utilization
     - 23,177, 401,775, 50.4%
     -
     - 25,506, 423,189, 51.5%

The worst hold is at the memories' data inputs at the slow corner, where the SRAM's library hold time is
1.0 ns. Of the 564 delay cells, 474 had negative hold slack once they were drive-2 buffers (worst -0.779
ns); after the repair every one had at least 0.045 ns (``reports/7_kit_delay_cells.txt`` gives each
cell's slack frozen, swapped, repaired and final).

``scripts/eco_targets.py``, as ``make eco-targets`` runs it, counted 17,411 of 17,411 standard cells of
unbanned masters unchanged, the same die, core, four macros and 203 pins. ``signoff run
signoff/hist_channel_eco.toml --only timing,frozen,equiv,structure,placement,routing,antenna`` passed
all 14 checks (setup 0.78957 ns, hold 0.021187 ns).

Top
---

``make kit-eco THREADS=4`` wrote the partition's views in ``7_abstract`` (04:32, one session for each
corner) and started the top at 04:32. The top's rounds 0 and 1 ran under make (04:32 to 05:05, the
detailed route of round 1 about 25 minutes at four threads). We stopped round 2 during its detailed route
to try the setup repair on round 1's database (below), and then ran rounds 2 and 3 directly with
``KIT_ROUND=2`` and ``KIT_ROUND=3`` at eight threads (05:30 to 05:50), with the script of ``be0e6d0``
and the stamp that make had written, so ``make kit-eco-wadi_hist`` then only streamed the GDS.

Round 1 swapped 8,957 cells, split 1,192 into groups, buffered 41 nets (27 fanout and 14 capacitance
misses), and inserted 274 hold buffers. The top's delay cells sat mostly on paths with room, so they
needed far fewer buffers than the partition's. The legalization moved cells 6,982 um in all and 39 um at
most. The detailed route started from 22,611 violations and ended with none. Eleven nets then broke the
antenna rule, which took two rounds of diodes (23, then 2) and two more detailed routes.

.. list-table::
   :header-rows: 1

   * - ``wadi_hist`` (on the partition's ``7_abstract`` views)
     - Frozen, updated RC
     - Round 1
     - Round 2
     - Round 3 (``7_kit``)
   * - Banned instances
     - 10,149
     - 0
     - 0
     - 0
   * - Setup slow (ns)
     - -0.403
     - -0.183
     - -0.139
     - -0.136 (TNS -0.789)
   * - Setup typ / fast (ns)
     - 1.570 / 2.008
     - 1.856 / 2.158
     - 1.851 / 2.152
     - 1.851 / 2.152
   * - Hold slow / typ / fast (ns)
     - 0.121 / 0.020 / -0.036
     - 0.111 / 0.099 / 0.018
     - 0.112 / 0.099 / 0.023
     - 0.112 / 0.099 / 0.022
   * - Electrical misses at each corner
     - 3, 0, 0
     - 1 (fanout 15)
     - 1 (fanout 10)
     - 1 (fanout 9)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted
     -
     - 19,280
     - 76
     - 2
   * - Standard cells, area (um2), utilization
     - 43,730, 791,799, 78.5%
     -
     -
     - 46,214, 806,397, 78.6%

The frozen hold at the fast corner reads -0.036 ns here because the top is timed on the ECO partition's
views, whose clock-to-output delays were written with the updated RC. ``scripts/eco_targets.py`` counted
33,551 of 33,581 standard cells of unbanned masters unchanged (99.91%), the same die, core, eight macros
and 153 pins, and the partition view's size and pins unchanged.

Setup at the top
~~~~~~~~~~~~~~~~

The top was closed at 0.125 ns of setup on the old RC, and the swaps took back most of the 0.528 ns that
the updated RC cost it through the drive-1 buffers on long nets. What is left runs from the filter's
``gain`` registers to ``wide_operand_low[25]`` and ``wide_operand_high[25]``, with the capture clock
0.81 ns earlier than the launch clock (3.248 ns against 4.056 ns of propagated latency)::

     8    0.117    0.389    0.644    4.699 ^ u_update_pipeline.u_filter.gain[4]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     4    0.029    0.417    0.388    5.839 v _35533_/Y (sg13g2_nand3_1)
                                    -0.136   slack (VIOLATED)

After round 1 the same endpoint was reached through a split XNOR2, whose ``sg13g2_o21ai_1`` drove four
loads (0.019 pF) in 0.353 ns, where the kit has no larger O21AI. The split gates also put two pin loads
on each of their input nets, which is what loads ``gain[4]`` with 0.117 pF.

``repair_timing -setup`` with the top's moves (``unbuffer,sizeup``) made nine resizes in round 2 and
none in round 3, and on its estimates it read -0.230 ns where the extraction after it read -0.139 ns.
Three trials on round 1's database, outside the stage:

- The same repair with buffering allowed (``unbuffer,sizeup,buffer``, and the tool's full move list)
  stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'kit_xnor2_600_b/Y'``:
  the incremental global route holds no route for a net of the routed database.
- Without ``global_route -start_incremental`` ahead of the repair, all three variants crashed in the
  global router's callbacks (signal 11 in ``grt::GlobalRouter::addDirtyNet``).
- Our own pass that took every cell of the 20 worst paths to the next drive, and rebuilt an XNOR2 group on
  such a path as ``sg13g2_nor2_1`` into ``sg13g2_a21o_2``, read -0.304 ns on estimates after it, from
  -0.230 ns: the larger cells loaded the flops further (``gain[4]/Q`` at 0.125 pF, 0.661 ns). It was not
  routed or committed.

A fourth round on the 05:50 database, outside the stage (06:10 to 06:16, eight threads), gave a drive-8
buffer to each driver of the 20 worst paths with four loads or more, for those of its loads with 0.3 ns
more slack than the path. It buffered four drivers and rerouted 14 nets, and setup at the slow corner
went from -0.136 to -0.114 ns, with hold and the router unchanged. The worst path then ran again through
``kit_xnor2_543_b`` (``sg13g2_o21ai_1``, 0.353 ns). Commit ``9654361`` puts that step into every round
after the setup repair.

The fanout miss comes from a buffer that ``repair_design`` inserts itself: the split gates raised a net of
``place19269`` to 15 loads, and each round's repair left its new buffer over the limit of 8 (10 loads, then
9 on ``fanout30933``).

Sign-off trials
---------------

The partition's whole configuration ran with ``signoff run signoff/hist_channel_eco.toml -j 4`` on the
``7_kit`` outputs of ``be0e6d0`` (04:33 to 04:50, default folder ``build/signoff/hist_channel_eco``, not
recorded). It passed 29 checks, among them slack (setup 0.78957 ns, hold 0.021187 ns), electrical,
clocks, frozen, equiv, rtl, gatesim, routing, antenna, drc and lvs, and failed two::

    fail die_area_um2: 2.0486e+06 (at most 1.99e+06)
    error run: runs/signoff.csv has no row for hist_channel_eco: run once with --record, and commit it

The outline goal is missed by the frozen outline, which the ECO must keep, and it stands as a pending row
for ``hist_channel_eco`` as for ``hist_channel``. The record check waits for a recorded run of the ECO.

The top ran ``signoff run signoff/wadi_hist_eco.toml --only lock,design,size,timing,frozen,equiv,rtl,
structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,gatesim,levels,goals -j 6 --out
build/signoff/eco_try_top`` (05:56 to 06:03) on the ``7_kit`` outputs of rounds 0 to 3. It left out drc,
mutants, coverage and bench. 23 checks passed, frozen, equiv, rtl, clocks, routing and lvs among them.
It failed four::

    fail setup/func/slow_1p08V_125C: -0.13555 ns (at least 0), u_update_pipeline.u_filter.gain[4]$_DFF_P_/Q to u_update_pipeline.u_filter.wide_operand_low[25]$_DFF_P_/D; 8 of 12347 endpoints miss, by 0.789 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_update_pipeline.peak_count_in[27]$_DFF_P_/Q 300.3 fF (at most 300)
    fail hist_channel: build/signoff/hist_channel_eco/report.json says FAIL
    fail die_area_um2: 1.2277e+07 (at most 1.193e+07)

Sign-off's setup equals the flow's (-0.136 ns). Its hold read 0.022694 ns. The capacitance miss is an
``sg13g2_sdfrbpq_1`` that the flow's own extraction kept within its limit, so the stage's sizing step,
which takes only drivers over a limit, never saw it. Sign-off read no fanout miss on the buffer
that the flow counts over 8. The levels check fails on the partition's outline goal and record, and the
goals check here also lacks the bench figures of the checks that were left out.

Rerun of ``9654361``
--------------------

``make kit-eco THREADS=8`` from the stamps of run C's databases, 06:17 to 07:05: the partition at 06:29
(740 s, the same figures and views as with ``be0e6d0``, since its setup never falls below the margin),
the views at 06:31, and the top at 07:04 (2,039 s, three rounds). The new step buffered three drivers in
round 1 and four in round 2:

.. list-table::
   :header-rows: 1

   * - ``wadi_hist``, ``9654361``
     - Round 1
     - Round 2
     - Round 3 (``7_kit``)
   * - Setup slow / typ / fast (ns)
     - -0.193 / 1.854 / 2.156
     - -0.108 / 1.850 / 2.151
     - -0.140 / 1.852 / 2.153 (TNS -0.748)
   * - Hold slow / typ / fast (ns)
     - 0.104 / 0.094 / 0.019
     - 0.105 / 0.095 / 0.024
     - 0.105 / 0.095 / 0.060
   * - Electrical misses at each corner
     - 1
     - 0
     - 0
   * - Nets rerouted, router violations, antenna violations
     - 19,284, 0, 0
     - 67, 0, 0
     - 36, 0, 0

The fanout miss is gone and hold now meets its margin, but setup is no better than with ``be0e6d0``: the
last round's repairs, judged on estimates, undid round 2's gain, and the stage keeps the last round
rather than the best. 46,220 standard cells, 806,584 um2, 78.7%. ``scripts/eco_targets.py`` again counted
33,551 of 33,581 unbanned cells unchanged at the top and 17,411 of 17,411 in the partition, with outline,
macros, pins and the partition view unchanged.

``signoff run signoff/wadi_hist_eco.toml --only timing,frozen,routing,antenna,placement -j 8 --out
build/signoff/eco_try_top2`` (07:08 to 07:11) passed 11 checks, electrical among them (the flop at
300.3 fF of the earlier trial is now under its limit), and failed slack alone::

    fail setup/func/slow_1p08V_125C: -0.13978 ns (at least 0), u_update_pipeline.u_filter.gain[4]$_DFF_P_/Q to u_update_pipeline.u_filter.wide_operand_low[25]$_DFF_P_/D; 8 of 12347 endpoints miss, by 0.7481 ns in all

Hold read 0.02305 ns. The top's ECO is therefore not closed: eight filter endpoints miss setup at the
slow corner by up to 0.140 ns, and the whole configuration was not run on these outputs.

Not run or not checked
----------------------

- The top's drc, mutants, coverage and bench were not run on the ECO, and no ECO run was recorded in
  ``runs/signoff.csv``.
- The top's ECO does not set the partitions' clock pins again, as the frozen ECO does. Flat timing on the
  ``9654361`` outputs (``make flat-timing`` with ``FLAT_TOP_DIR`` and ``FLAT_PARTITION_DIR`` on links to
  the ``7_kit`` netlists and SPEF, 07:13 to 07:17) failed only ``func`` at the slow corner on the top's
  own setup (-0.140 ns, TNS -0.748); setup into and out of the partitions read 1.255 and 1.713 ns, and
  hold 0.027 ns at the fast corner. From its arrivals, the registers of ``u_channel3`` take the clock
  0.217 ns before the top's mean (port registers 0.226 ns), against the allowance of 0.1 ns, as in run C
  (0.227 ns), and channels 0 to 2 lie within 0.091 ns.
- The hand-off views were not written from the ECO's files.
