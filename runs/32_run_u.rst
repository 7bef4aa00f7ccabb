Run U: antenna diodes at inputs and memories
============================================

Run T's frozen top GDS breaks the kit's antenna rule on three nets into the partitions when the kit's
deck is made stricter, so that a layer's metal counts unless a diffusion is joined to the gate at that
layer or below: ``u_channel1``'s ``cfg_wdata[5]`` (329 on Metal4) and ``cfg_wdata[6]`` (308) and
``u_channel2``'s ``rst_n`` (255), against 200. Sign-off's ``antenna`` check runs ``check_antennas`` on
the database, which sees the partition only through its abstract, and the abstract has no antenna
values. The kit's own deck passes most of these nets, since it takes a net as protected once a
diffusion is joined on any layer. Run U is ``make signoff`` with the diodes of design review row F27
and the own checks ``make antenna`` and ``make antenna-eco``. It took three starts in one clean
checkout, since the frozen top missed setup on the first two (row F28).

Fix
---

``flow/edge_antennas.tcl`` already put a diode beside each input of a partition and beside each gate
that a partition's output drives, at the top. Each level now also places one beside every input port
and every gate that an input port drives, and beside every memory input that logic drives, before
global routing. Tied memory pins have their tie cell beside them, and the memories' clock pins are
left to the tree. The partition's global route placed::

   placed 566 antenna diodes: 222 at input ports, 0 at partition edges, 344 at SRAM inputs

and the top's::

   placed 1576 antenna diodes: 343 at input ports, 833 at partition edges, 400 at SRAM inputs

The partition's utilization went from 52.04% (run T) to 52.19%. In the routed partition 34 of the 344
memory inputs that had a diode are driven by a hold buffer that a later repair put in, whose net has
no diode of its own, and the 8 clock pins have none.

``make antenna`` runs the kit's deck on the GDS in KLayout, in a copy written at run time with the
stricter count, and fails on any item except a cumulative metal ratio up to 220, which the sign-off
command's guide for IHP lets stand. ``make antenna-bad`` runs it on a transistor gate under a
50 x 50 um plate of Metal1 and passes only when that fails (ratio 19,231 on every metal).

Starts
------

The checkout is a clone of ``7ab4a77`` whose ``build/`` was an empty folder under ``/var/cache``, on a
new machine of 15 cores and 47 GB.

- 00:22, ``7ab4a77``. The partition signed off (``hist_channel`` SIGNOFF PASS, 29 checks, 00:49) and
  so did its kit ECO (``hist_channel_eco``, 30 checks, 01:16). The top's frozen ECO went -0.262,
  -0.083, -0.050 ns and stopped in round 4::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39277_/Y' and net '_02965_' at grid (1882800, 2041200): found route to 1 pins, expected 2
     Error: eco.tcl, 373 RSZ-0074

  At 01:23 the checkout was moved to ``527e193``, which adds the benches' new tests and the planted
  faults and changes no stage's input, and the partition's sign-off ran again (SIGNOFF PASS, 30
  checks, the planted faults caught).
- 01:44, ``82a0c9b``: a design repair that stops at a round's start with no electrical miss leaves the
  round to the timing repairs. The partition's frozen ECO wrote the same database as before (MD5
  ``705d957e``), so no later partition stage ran again. The top's rounds went -0.262, -0.083, -0.050,
  -0.081 and -0.061 ns, rounds 4 and 5 with the design repair stopped by RSZ-0074, and the stage kept
  round 3 at -0.050 ns, a single endpoint::

     Startpoint: u_update_pipeline.u_filter.s7_hit$_DFF_P_
     Endpoint: table_write_data[82]$_SDFF_PP0_
                             4.041    4.041   clock network delay (propagated)
                             3.752   12.262   clock network delay (propagated)
                                     -0.050   slack (VIOLATED)

  On that database the register's data input had 0.164 ns of hold at the fast corner and its output
  1.746 ns of setup. The capture lag asks for 0.2 ns of both, so no round lagged it. The make was
  stopped after the ECO, while the top's sign-off and kit ECO ran. ``make antenna``'s deck had already
  run on that frozen GDS (below).
- 02:26, ``768878c``: the capture lag asks for 0.15 ns. The partition again wrote the same database.
  The top's rounds went -0.262, -0.083 and +0.060 ns, round 3 lagging the capture clock of
  ``table_write_data[82]``, and that round was kept.

Antennas
--------

The stricter deck on both frozen top GDS files of run U (the one of ``82a0c9b`` in 18 minutes, the one
of ``768878c`` in 21 minutes at four threads) and on the partition's GDS alone (6 minutes) reports the
same three gates, all inside the partition, and nothing at the nets above::

   stands: Ant.b_Metal3 (337.0, 1195.5) ratio 202.1
   stands: Ant.b_Metal3 (367.6, 1195.5) ratio 202.1
   stands: Ant.b_Metal4 (853.7, 1051.4) ratio 200.3
   ANTENNA PASS: 0 faults, 28 items up to a ratio of 220, in 31 rules of build/antenna/6_final.lyrdb

Places are in the partition's coordinates. The first two are gates inside ``u_hist_ram[2]``, 14 um
from its pin edge under ``A_MEN``/``A_CLK`` and ``B_MEN``/``B_CLK``, and the third is an input of
``sg13g2_a21oi_1`` ``_29603_``. Which pin's net each memory gate belongs to was not traced.

The ECO top's GDS (``7_kit.gds``, 22 minutes) shows only the two memory gates at 202.1.
``make antenna-bad`` fails its bad layout with a ratio of 19,231 on every metal, as it must.

Sign-off
--------

The partition's runs of ``768878c`` ran beside the top's frozen ECO, each partition run before its
top, and read the same partition databases as the earlier starts. ``signoff/pending`` was empty in
every run; its row for the antenna check was added after them and names no configuration's check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - IR drop
   * - ``hist_channel``
     - SIGNOFF PASS, 30 checks, planted faults 2 of 2
     - +0.659 / +1.651 / +1.923
     - +0.055 / +0.072 / +0.052
     - 0.136%
   * - ``hist_channel_eco``
     - SIGNOFF PASS, 30 checks
     - +0.409 / +1.624 / +2.115
     - +0.046 / +0.046 / +0.042
     - 0.136%
   * - ``wadi_hist``
     - SIGNOFF PASS, 31 checks, planted fault 1 of 1
     - +0.060 / +1.277 / +1.787
     - +0.229 / +0.129 / +0.061
     - 0.140%
   * - ``wadi_hist_eco``
     - SIGNOFF PASS, 31 checks
     - +0.064 / +1.695 / +2.064
     - +0.150 / +0.106 / +0.061
     - 0.141%

The top's kit ECO went -0.342, -0.008, +0.064 and +0.064 ns and kept round 4, with no banned instance
(10,282 before) and no electrical miss. Its pin procedure left ``u_channel2``'s clk pin 0.067 ns late
against its aim in every round, beyond the 0.06 ns that asks for another round, and found no master
that brought it nearer::

   u_channel2: clk pin -0.067 ns early after round 4

Own checks
----------

Every own check passed with its bad-input run, from 03:58 to 04:16:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - Kit-update ECO
   * - flat timing, ``func`` setup slow / typ / fast (ns)
     - +0.060 / +1.301 / +1.809
     - +0.064 / +1.711 / +2.081
   * - flat timing, ``func`` hold slow / typ / fast (ns)
     - +0.052 / +0.066 / +0.047
     - +0.042 / +0.040 / +0.039
   * - registers' mean against the top's, ``u_channel0`` to ``u_channel3`` (ns)
     - -0.051, -0.082, -0.039, -0.034
     - -0.070, -0.046, +0.004, -0.006
   * - port registers' mean against the top's (ns)
     - -0.006, -0.037, +0.006, +0.011
     - -0.016, +0.009, +0.059, +0.048
   * - IR drop, top + partition
     - 0.140 + 0.136 = 0.276%
     - 0.141 + 0.136 = 0.277%
   * - ECO targets, unchanged unbanned cells
     -
     - partition 17,791 of 17,791, top 34,299 of 34,351 (99.85%)
   * - scan shift
     - 2 and 11 chains
     - 2 and 11 chains
   * - GDS antennas
     - no fault, 28 items up to 202.1
     - no fault, 20 items up to 202.1

CI (``.ci/run`` on a clean clone with an empty HOME) passed 9 of 9 steps on ``527e193`` in 13.6
minutes and on ``768878c`` in 13.7 minutes, the planted faults included.

Not run or not judged
---------------------

- The nets of the three gates that stand at 200.3 to 202.1 were not traced, and the 34 memory inputs
  whose diode a later hold buffer left behind were not each judged in the GDS report.
- No second build compared stage digests of run U.
- The partition's GDS alone was read by the stricter deck once, as a probe on the first start's
  partition, whose files every later start kept.

Release
-------

``make release`` ran on run U's build from 04:19 to 04:53, in run U's checkout, and passed on all
four configurations, partitions first: ``hist_channel`` SIGNOFF PASS (31 checks), ``hist_channel_eco``
(31), ``wadi_hist`` (32) and ``wadi_hist_eco`` (32). Release 1.3 is this build of ``768878c``.
