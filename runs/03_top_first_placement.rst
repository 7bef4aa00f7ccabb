First placements of the top
===========================

The top was placed on the plan's outline (4,980 x 1,992 um) with the partitions as blocks from the
views of the placed partition.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - WNS (ns)
     - TNS (ns)
     - WNS at global route (ns)
     - Utilization of the core
   * - 00:51
     - 44,563
     - -5.874
     - -1,723
     - -7.705
     - 84.5%
   * - 01:37
     - 41,190
     - -1.912
     - -94.5
     - -5.641
     - 83.8%
   * - 01:59
     - 40,929
     - -1.613
     - -91.3
     - -12.083
     - 83.8%

The 00:51 run missed by 5.9 ns in the sector sequencer, on the first RTL. The later RTL restructured the
sequencer, and the synthesis script now restructures for depth before mapping, which on ideal wires took
the top from -2.68 to +0.11 ns for about 10% more cells.

In the 01:59 run the worst paths are in the filter stages of the update pipeline (1.4 to 1.6 ns short,
with about 2,800 um between their ends across the band) and in the sequencer's search for the lowest
pending gate (1.41 ns short, a linear priority chain over 96 entries). Both are RTL work. The -12 ns at the
global-route estimate comes from nets crowded over the partitions' packed north pins (net ``_09016_``
has a 140 um box and a 5,890 um route).

Repair at placement with buffering strung chains of ``sg13g2_buf_1`` on these paths. Removing the 231
chains and repairing with sizing and swapping only took the 01:37 database from -1.91 to -1.75 ns, so
placement repair now sizes and swaps only.

Fix: pipelining of the filter and a tree search in the sequencer (in progress), the taller band of the
new outline (review row F1), and wider spacing of the partitions' north pins.

Not checked here: hold, detailed routing.
