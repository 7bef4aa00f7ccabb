Integration notes
=================

These notes are for the team that places ``wadi_hist`` in the receiver chip. They say what the hand-off
holds, how the block is joined to power, clocks, resets and test, and what is still open. Ports, timing
at the ports and registers are in the interface note, and the floorplan and clocking in the
specification.

Hand-off views
--------------

The views are those of the kit-update ECO, the design closed on the updated kit. ``make handoff``
rebuilds both frozen levels and both ECOs when their inputs have changed, and copies the views into
``build/handoff/LEVEL/`` and the sign-off reports into ``build/handoff/signoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - from each level's ECO database (``7_kit``); the top's GDS holds the ECO partition's four times,
       merged by name
   * - Abstract
     - ``hist_channel.lef``
     - the partition's pins on Metal3 (east and west edges) and Metal4 (north and south edges), and its
       supply pins, the TopMetal1 straps; pins unchanged by the ECO, obstructions written from the ECO's
       database, which the top's ECO routes against
   * - Timing
     - ``hist_channel_slow.lib``, ``hist_channel_typ.lib``, ``hist_channel_fast.lib``
     - the ECO partition's views, written with the updated extraction, one corner a session
   * - Netlist
     - ``LEVEL.v``
     - routed netlist of each ECO database with the scan chains, the partition as a cell of the top
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the updated kit's extraction (Metal1 to Metal5 at 1.12 times the kit's capacitance), scaled by
       1.12 and 0.88 at the slow and fast corners
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off constraints of the two modes, with port budgets against the mean clock arrival
   * - Sign-off
     - ``signoff/CONFIG.json``, ``signoff/CONFIG.log``
     - report and log of the four sign-off runs: ``hist_channel`` and ``wadi_hist`` on the frozen
       databases and the current kit, ``hist_channel_eco`` and ``wadi_hist_eco`` on the ECO databases and
       the updated kit; the tops' DRC runs the kit's main deck without its extra rules, which the
       partitions' runs include

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). Derates of 5%,
early and late, on cells and nets, and the uncertainties of the constraints stand for on-chip variation.

Placement
---------

The block is 5,460 x 2,184 um. The front-end pins take the south edge, in channel order from the west,
each channel's 16 timestamp bits, valid and window enable right below its partition. ``fe_shot``,
``fe_azimuth``, ``clk`` and ``rst_n`` enter in the central 120 um channel of the south edge. The host
link and ``host_clk`` take the north centre, and the scan ports the west and east edges of the band above
the partitions. The block routes on Metal2 to TopMetal1 and uses TopMetal2 for power only, so the chip
may route over it on no layer.

Every input pin of the block has an antenna diode beside it, and so has every gate that an input drives,
for the antenna charge of the chip's wire to that input.

Power
-----

The block takes one core supply, ``VDD`` and ``VSS``, at 1.2 V. The sign-off assumes supply bumps on a 250 um grid
starting at 125 um from the block's south-west corner, in rows that alternate VDD and VSS. Each row lies on
one 20 um TopMetal2 strap of its net. The chip's bumps, or its own TopMetal2 grid, must land on those
straps. The memories' periphery and array supplies are joined to ``VDD`` inside the block.

The static drop limit of 3% is split as 1.5% from the bumps to the partition pins and top cells, and 1.5%
inside a partition. The figures of the last sign-off run are in the README.

Clocks and resets
-----------------

``clk`` (117.5 MHz) and ``host_clk`` (50 MHz) are asynchronous. Each has its own tree, ``clk`` from the
south-centre pin and ``host_clk`` from the north-centre pin. The timing views carry the trees' latency,
so the chip's tree sees each clock pin as one sink with that insertion delay.

``rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and released through a synchronizer
in each domain. They need no relation to each other or to the clocks. After a core reset the host link
stays in reset until its transmit queue is empty in both domains (interface note, section Resets).

Test
----

Scan is full, with ``scan_en`` and ``test_mode`` at the top. In test mode the two reset pins drive every
register's reset directly, and the clock gates open on ``scan_en``. The tester holds both resets high
while the chains shift at 25 MHz, in mode ``shift``. ``scan_en`` and ``test_mode`` are static in
functional use. Sign-off times ``scan_en`` in ``shift`` at 40 ns with 16 ns outside the top, and holds
``test_mode`` at 1 there, so ``test_mode`` must be set before a test and held through it. The flow
builds both trees to reach every pin within four functional periods (34.04 ns) of a change.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - ``scan_in[2c]`` to ``scan_out[2c]`` and ``scan_in[2c+1]`` to ``scan_out[2c+1]``, c = 0 to 3
     - ``clk``
     - through partition c, its chains 0 and 1
   * - ``scan_in[8]``, ``scan_in[9]``
     - ``clk``
     - the top's core registers, split at the median height
   * - ``scan_in[10]``
     - ``host_clk``
     - the host link's registers

Chain lengths come with each run in ``build/LEVEL/reports/scan_chains.txt``, and ``make scan-shift``
flushes every chain of the routed netlists in simulation.

Kit update
----------

The block was closed on the kit as installed. A later kit release bans the delay cells, ``sg13g2_buf_1``,
``sg13g2_inv_1``, ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``, and raises wire capacitance on Metal1 to
Metal5 by 12%. That update is applied by an ECO on the frozen database (``make kit-eco``): the banned
cells are replaced in place or split into groups of allowed cells, only changed cells move and only
changed nets are routed again, and the outline, the macros and every pin stay where they are.
Both ECOs sign off on the updated kit in run U: ``hist_channel_eco`` with +0.409 ns of setup at the
slow corner and +0.042 ns of hold at the fast one, and ``wadi_hist_eco`` with +0.064 ns and +0.061 ns.
Each partition's registers and its port registers take the clock within 0.1 ns of the top's register
mean on the ECO databases (``make targets-eco``), as the partition's port budgets assume.
Release 1.3 (commit ``768878c``, run U's views) is the hand-off of the current design. Release 1.2 (commit
``47de44b``, run T's views) breaks the kit's antenna rule on three nets into the partitions, and
release 1.1 (commit ``2bbdfc4``) has the faults at the ports that release 1.2 repairs. The integrator should time the block with the updated kit's extraction, as the ECO's SPEF and the partition
views are written.
