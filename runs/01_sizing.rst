Trial synthesis and the number of gates
=======================================

The first synthesis of the partition ran the flow's Yosys script (flat synthesis, ``dfflibmap``, ABC
with ``flow/abc.script`` at 8.51 ns) on ``hist_channel`` at two values of ``GATES``. The plan sets
``GATES`` within 24 to 32 to come nearest 14,000 cells.

.. list-table::
   :header-rows: 1

   * - ``GATES``
     - Cells
     - ABC buffers
     - Flops
     - Cell area (um2)
   * - 32
     - 21,434
     - 2,090
     - 2,626
     - 288,383
   * - 24
     - 17,378
     - 1,699
     - 2,229
     - 238,186

Each gate slot costs about 417 cells (start, exponent and shot count, two range comparators, the
close compare, the window compares and its clock gate), and each scan lane about 2,200. At 32 gates
the slots alone are about 13,300 cells, so no value in the accepted range reaches 14,000. ``GATES`` is set
to 24 in ``hist_pkg``, the value nearest the estimate.

The average cell is 13.5 um2, half the 28 um2 that the first floorplan estimate assumed, so the
partition's cell area stays below that estimate even at 32 gates.

The top, synthesized with the partition as a black box, gave 28,632 cells (26,575 without buffers and
ties), 5,508 flops and 151 clock gates, against the plan's 15,000. The filter's multipliers and adders
take about 10,200 cells and the gate state about 5,300. The locked limit allows 30,000 cells at the
top and 1.5 times that in the synthesized netlist.

Not run here: synthesis at the values between 24 and 32.
