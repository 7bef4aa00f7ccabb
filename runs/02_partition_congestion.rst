Partition placement and the channel width
=========================================

The first placements of ``hist_channel`` on the plan's outline (1,180 x 1,480 um, 50 um channels) met
setup at placement but overflowed at the global-route estimate that the placement stage runs after
itself. The flow reports both figures (``4_place_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Outline, channels
     - WNS at placement (ns)
     - WNS at global route (ns)
     - Overflow
     - Utilization
   * - 00:31
     - ``GATES`` 32
     - 1,180 x 1,480, 50 um
     - -0.199
     - -8.848
     - 6,146
     - 58.7%
   * - 00:56
     - ``GATES`` 24
     - 1,180 x 1,480, 50 um
     - +0.014
     - -2.932
     - 2,669
     - 54.1%
   * - 01:48
     - ``GATES`` 24, keep on flops
     - 1,180 x 1,480, 50 um
     - -0.014
     - -3.417
     - 1,787
     - 56.1%
   * - 01:20 trial
     - ``GATES`` 24
     - 1,320 x 1,552, 90 um
     - -0.002
     - -2.104
     - 428
     - 46.1%

The congestion map put the overflow at the mouths of the two channels between the memory pairs and on
the wires that must cross the memory column, where Metal1 to Metal4 are blocked and Metal5 carries the
straps. The cells crowd the east strip (see the placement picture of the 01:48 run), and the
south-west corner under the column stays nearly empty, since every capture and write register is drawn
to the channels.

Fences for the channel cells made it worse (overflow 6,000 to 7,300), and one variant with placement
padding crashed the detailed placer. Global placement with its routability mode on the global router
crashed. Widening the channels to 90 um and growing the outline to 1,320 x 1,552 um, with the
routability mode and padding, brought the overflow to 428.

Between 00:56 and 01:48 the cell count rose from 19,408 to 21,307, because synthesis had merged the
copies of the timestamp (16 flops in place of 128). Every flop now carries ``keep``, so the fanout rule
of the plan holds.

Fix: the outline and channels of the 01:20 trial (review row F1). The worst paths after the global-route
estimate run from the capture flops through the single increment datapath to port B of all four
memories, over up to 1,000 um of wire, so the accumulator gets a write register beside each memory.

Not checked here: detailed routing, and hold.
