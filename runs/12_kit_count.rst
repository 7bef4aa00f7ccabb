Kit update: count on the frozen database
========================================

The late kit release bans the delay cells and the drive-1 buffers, inverters, XOR2 and XNOR2, and
raises the wire capacitance of Metal1 to Metal5 by 12%. Before the ECO we counted what the release does
to the frozen database of run C (the clean ``make signoff`` of ``17049bc``, signed off at both levels).
Every figure below comes from ``make kit-count`` with ``KIT_COUNT_FROM`` set to run C's build folder, run
on 2026-12-23 from 03:43 to 03:49 with the scripts of ``fcba01a`` and the kit update of ``ece18b4``, and
from ``signoff run --only timing`` on the configurations of ``aac7309`` at 03:52 and 03:54.

The count extracts each level's ``6_final.odb`` once with ``build/kit_update/rcx_patterns.rules`` in
openroad, writes the slow, typical and fast copies with the capacitance unit scaled as the flow's
``extract_by_corner`` does (1.12, 1.0, 0.88), and times each mode at each corner in an openroad session
of its own (``scripts/kit_timing.tcl``, the committed ``func.sdc`` and ``shift.sdc``). The same sessions
on the flow's own SPEF of run C give the old figures, which equal run C's sign-off to the picosecond.

Banned instances
----------------

Fill and decap aside. Antenna diodes are counted with the cells (32 in the partition, 930 at the top).

.. list-table::
   :header-rows: 1

   * - Master
     - ``hist_channel``
     - ``wadi_hist`` (own cells)
   * - ``sg13g2_dlygate4sd1_1``
     - 0
     - 0
   * - ``sg13g2_dlygate4sd2_1``
     - 0
     - 0
   * - ``sg13g2_dlygate4sd3_1``
     - 564
     - 1,792
   * - ``sg13g2_buf_1``
     - 2,100
     - 4,028
   * - ``sg13g2_inv_1``
     - 2,545
     - 3,137
   * - ``sg13g2_xor2_1``
     - 154
     - 283
   * - ``sg13g2_xnor2_1``
     - 403
     - 909
   * - Banned, of all cells
     - 5,766 of 23,177 (24.9%)
     - 10,149 of 43,730 (23.2%)
   * - Cells of unbanned masters (the 85% base)
     - 17,411
     - 33,581

The four partitions of the top hold 4 x 5,766 more. A quarter of each level is banned, so the ECO
replaces far more cells than it may disturb (2,611 and 5,037 at most). The replacements are one site
wider for the buffers and inverters (``sg13g2_buf_2`` and ``sg13g2_inv_2``). The kit has no XOR cell
after the ban, and ``sg13g2_a21oi_1`` with ``sg13g2_nor2_1`` (XOR) or ``sg13g2_o21ai_1`` with
``sg13g2_nand2_1`` (XNOR) take 9 sites against 8.

Timing with the updated RC
--------------------------

Setup and hold worst slack in ns, and the pins over a Liberty limit (capacitance, since no slew or
fanout limit is crossed). The top is timed on the partition's frozen Liberty views, which were written
with the old rules, so its figures are estimates; the flat figures below do not rest on them.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup old / new
     - Hold old / new
     - Capacitance pins old / new
   * - ``hist_channel`` func
     - slow
     - 0.797 / 0.787
     - 0.158 / 0.155
     - 0 / 1
   * -
     - typ
     - 1.844 / 1.795
     - 0.114 / 0.112
     - 0 / 0
   * -
     - fast
     - 2.075 / 2.057
     - 0.063 / 0.061
     - 0 / 0
   * - ``hist_channel`` shift
     - slow
     - 15.482 / 15.267
     - 0.158 / 0.155
     - 0 / 1
   * -
     - typ
     - 17.061 / 16.934
     - 0.114 / 0.112
     - 0 / 0
   * -
     - fast
     - 17.683 / 17.644
     - 0.063 / 0.061
     - 0 / 0
   * - ``wadi_hist`` func (estimate)
     - slow
     - 0.125 / -0.403 (TNS -13.571)
     - 0.132 / 0.185
     - 0 / 3
   * -
     - typ
     - 1.471 / 1.455
     - 0.098 / 0.128
     - 0 / 0
   * -
     - fast
     - 1.919 / 1.909
     - 0.061 / 0.062
     - 0 / 0
   * - ``wadi_hist`` shift (estimate)
     - slow
     - 5.019 / 4.793
     - 0.132 / 0.185
     - 0 / 3
   * -
     - typ
     - 6.479 / 6.357
     - 0.098 / 0.108
     - 0 / 0
   * -
     - fast
     - 7.260 / 7.190
     - 0.042 / 0.046
     - 0 / 0

Flat timing (``make flat-timing`` on the new SPEF of both levels) agrees with the top's own figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (TNS)
     - Hold
     - Into partitions, setup / hold
     - Out of partitions, setup / hold
   * - func
     - slow
     - -0.403 (-14.310)
     - 0.160
     - 0.495 / 0.554
     - -0.209 / 0.570
   * - func
     - typ
     - 1.388
     - 0.113
     - 1.388 / 0.277
     - 2.102 / 0.318
   * - func
     - fast
     - 1.861
     - 0.059
     - 1.861 / 0.128
     - 2.323 / 0.182
   * - shift
     - slow
     - 4.793
     - 0.160
     - 17.390 / 0.456
     - 18.443 / 0.570
   * - shift
     - typ
     - 6.357
     - 0.110
     - 19.945 / 0.213
     - 20.546 / 0.318
   * - shift
     - fast
     - 7.190
     - 0.052
     - 21.427 / 0.097
     - 21.761 / 0.182

The partition keeps its setup margin (0.787 ns), as its flow repaired to 0.3 ns for this rise. The top
loses 0.528 ns at the slow corner. Its worst path, ``lookup_closed[0]`` to ``ram_address[25]``, runs
through three ``sg13g2_buf_1`` on long nets, the last at 0.171 pF and 0.937 ns::

     8    0.171    1.079    0.937    9.200 ^ place17063/X (sg13g2_buf_1)
                                    -0.403   slack (VIOLATED)

Those buffers are banned, and their stronger replacements are the first repair. The paths out of the
partitions into the top read -0.209 ns flat, so the top's capture side needs the same work.

The capacitance misses at the slow corner are ``_19512_/Y`` in the partition (``sg13g2_inv_1``, 323.1 fF
against 300 fF), and at the top ``place20939/X`` and ``place20954/X`` (``sg13g2_buf_1``, 316 and 310 fF) and
``bank_data[144]$_DFF_P_/Q`` (311 fF). Only the flop is of an unbanned master, and it needs its own
sizing in the ECO.

Sign-off trial on the frozen database
-------------------------------------

``signoff run signoff/hist_channel_eco.toml -D stage=6_final --only timing`` ran the ECO configuration on
the frozen partition with the kit update's rules by corner. It read setup 0.78696 ns and hold 0.061344 ns,
passed slack, clocks, sdc, constrained and exceptions, and failed electrical on ``_19512_/Y`` at 323.1 fF,
as the count did. A first trial with one set of rules for every corner took them as given at the slow
corner too (``*C_UNIT 1 PF`` in every SPEF), which is the frozen sign-off's slow capacitance, so the kit
update now writes one set for each corner. ``signoff run signoff/wadi_hist_eco.toml -D stage=6_final -D
abstract=5_abstract --only timing`` on the frozen top with the partition's frozen views (an estimate, as
above) agreed with the count::

    fail setup/func/slow_1p08V_125C: -0.40276 ns (at least 0), lookup_closed[0]$_DFF_PN0_/Q to ram_address[25]$_DFF_P_/D; 121 of 12347 endpoints miss, by 13.57 ns in all
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place20939/X 316.4 fF (at most 300), bank_data[144]$_DFF_P_/Q 311.5 fF (at most 300)

Hold read 0.045546 ns, and clocks, sdc, constrained and exceptions passed. The check ``frozen`` cannot run
frozen against frozen (``frozen.start is the final layout itself``), and the other groups wait for the
ECO's databases.

Free sites beside the banned cells
----------------------------------

Sites in the cell's own row that no cell other than fill covers (fill is removed before the ECO places
cells), within 5 um (10 sites) and 20 um (41 sites) on each side. Macros count with their halo.

.. list-table::
   :header-rows: 1

   * - Level
     - Master
     - Mean left / right, 5 um
     - Fewest, 5 um
     - Mean left / right, 20 um
     - Fewest, 20 um
   * - ``hist_channel``
     - ``sg13g2_buf_1``
     - 6.3 / 6.4
     - 4
     - 19.7 / 19.8
     - 5
   * -
     - ``sg13g2_inv_1``
     - 6.7 / 6.7
     - 2
     - 22.5 / 23.0
     - 6
   * -
     - ``sg13g2_dlygate4sd3_1``
     - 3.7 / 3.7
     - 4
     - 11.0 / 10.6
     - 8
   * -
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 5.8 / 5.8
     - 4
     - 22.3 / 22.0
     - 9
   * - ``wadi_hist``
     - ``sg13g2_buf_1``
     - 6.0 / 5.9
     - 4
     - 19.8 / 19.6
     - 7
   * -
     - ``sg13g2_inv_1``
     - 6.3 / 6.3
     - 2
     - 21.8 / 21.6
     - 6
   * -
     - ``sg13g2_dlygate4sd3_1``
     - 4.5 / 4.7
     - 4
     - 14.0 / 14.1
     - 8
   * -
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 6.4 / 6.6
     - 4
     - 24.4 / 24.6
     - 9

The placement padding of one site leaves a free site on each side of nearly every cell. Only 11 banned
cells in the partition and 15 at the top have none on one side (at a row end or a macro halo), and every
banned cell has at least two free sites within 5 um. The one extra site of each replacement therefore
fits beside the cell without moving a neighbour.

Not checked
-----------

- The top's timing rests on the partition's frozen views. Flat timing covers both levels with the new
  extraction, but no view of the partition has been written with the new rules.
- The estimation RC (``build/kit_update/setRC.tcl``) is not exercised here, since every figure comes
  from extraction.
- The count of free sites takes no account of pin access or routing over the free sites.
