ECO rounds, driver sizing and partition insertion by transition
================================================================

Partition clock insertion
-------------------------

The flat timing of the 07:09 top put each partition's registers 0.041 to 0.125 ns after the top's mean,
although its ECO had placed each ``clk`` pin within 0.05 ns of its target. The partition's views are
written with an ideal transition at ``clk``; in place, the pin takes a real edge from the top's driver.
On the routed partition of 15:46, at the slow corner, the mean insertion delay from the pin was 1.340 ns
at an ideal edge, 1.392 ns at 0.1 ns and 1.430 ns at 0.2 ns of transition. The abstract step now writes
the insertion delay for transitions from 0 to 0.4 ns (``hist_channel_CORNER.insertion``), and the ECO
reads it at the transition that the extracted top gives at each pin (``flow/eco.tcl``, section PARTITION
CLOCK PINS).

The first top run on the new table (17:20, commit ``2a28fa9``) read the pins at 0.311, -0.010, 0.045 and
0.109 ns early, and set them at 0.049, -0.010, 0.045 and -0.013 ns. The run of commit ``33d498c`` read
0.160, -0.087, -0.056 and 0.318 ns and set 0.029 early, 0.087 late, 0.056 late and 0.033 early: a late
pin cannot be delayed into place, and the tree built before the ECO left channels 1 and 2 late.

Top ECO in one round (17:20 to 17:37, commit ``2a28fa9``)
---------------------------------------------------------

The routed top read -0.331 ns of setup on extracted wires. The worst paths ran from
``u_update_pipeline.read_slot`` and ``host_track_index`` to the track memories' write enables, through
two hold delay cells of 0.65 to 0.73 ns each that the tree step's hold repair had placed on shared nets.
The ECO's setup repair reported +0.054 ns, but the new and changed nets had no parasitics at that point
(EST-0027, wire-load model), and the extraction after its routing read -0.138 ns.

The ECO now runs in rounds (``flow/eco.tcl``, section ROUNDS): each round repairs, routes the changed
nets, extracts, and the next round starts from that extraction while a margin is missed, up to
``eco_rounds`` (three at the top, two in the partition).

Partition electrical miss (17:27, commit ``d62ce8e``)
-----------------------------------------------------

The partition's sign-off failed ``electrical``: repair buffer ``place4701`` (``sg13g2_buf_1``) drove 335.7 fF
at the slow corner against its 300 fF limit. The ECO had counted the miss and run ``repair_design``,
which sees a routed net through the same estimates and did not size it. The ECO now gives the driver of
each net that the extracted timing finds over a capacitance or slew limit the next drive of its kind; in
a trial on that routed partition it took ``place4701`` to ``sg13g2_buf_2`` and left no electrical miss.

Run of commit ``33d498c``
-------------------------

.. list-table::
   :header-rows: 1

   * - Top ECO round
     - Setup at its start (ns)
     - Hold at its start (ns)
     - Electrical misses in the flow's count
     - Drivers sized
     - Nets routed again
   * - 1
     - -0.012
     - -0.023
     - 13
     - 3
     - 829
   * - 2
     - +0.045
     - +0.030
     - 4
     - 0
     - 94
   * - 3
     - -0.365
     - +0.060
     - 2
     - 0
     - 14
   * - after
     - +0.029
     - +0.060
     - 1
     -
     -

Round 2 left setup at -0.365 ns after its routing, and round 3 repaired it; the cause of that step was not
read. The flow's electrical count takes antenna diodes as loads, which sign-off does not, so it does not
reach zero and the top runs all three rounds.
