First routes of the partition
=============================

With the 1,320 x 1,552 um outline and 90 um channels, the register on every memory pin, scan chains
stitched by location and a clock tree from the north pin, ``hist_channel`` placed, built its tree,
routed globally with no overflow and routed in detail with no router or antenna violation.

The first final timing (02:38) read the extracted database at the sign-off corners, whose wire
capacitance spreads about 12% either side of nominal, and lost 2.1 ns against the nominal figure of the
route stage:

::

   route-hist_channel  wns_ns 0.871  hold_wns_ns -0.159  router_violations 0  antenna_violations 0
   final-hist_channel  wns_ns -1.236 tns_ns -4.912 hold_wns_ns 0.008

The worst path and 21 max-slew pins lay on the clear signal's fan-out to the four memories' address
registers, a ``buf_1`` driving 0.37 pF along the column. The flow had estimated every corner with the
nominal RC. The fix was to scale the estimates per corner, keep 0.3 ns of setup margin and allow
buffering in repair after the tree. The 02:52 run then closed setup (+0.382 ns) but left two hold paths
at the fast corner (-6 ps) and the slew pins (2.83 ns against 2.51). Repair at global route now holds
slew to 1.5 ns with a hold margin of 0.08 ns, and the 03:08 run met both:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Router violations
     - Utilization
   * - 02:38
     - -1.236
     - -4.912
     - +0.008
     - 0
     - 50.4%
   * - 02:52
     - +0.382
     - 0
     - -0.006
     - 0
     - 50.4%
   * - 03:08
     - +0.654
     - 0
     - +0.004
     - 0
     - 50.5%

The picture of the 03:36 database (``hist_channel_route.png``, supply nets hidden) shows that the placer
put the front-end port flops, the gate table and the match unit in the east strip beside the channels,
not in the south band that the floorplan reserves for them. The south band holds only fill, and the
``fe_ts`` wires run about 600 um north from their pins. The input and output budgets are met all the
same, so at RTL freeze the outline can lose most of the south band, or the front-end logic can be fenced
into it.

The sign-off command ran once on the 03:07 database (at 03:26). It passed 23 checks, among them drc, lvs,
routing, antenna, slack (setup +0.656 ns, hold +0.004 ns), clocks, ir, power, equiv and crossings, and
failed structure (ten unread inputs not yet listed), electrical (one buffer at 319 fF against 300 fF at
the slow corner), gatesim (an RTL assertion of the top fired at the first clock edge from a random
power-up state), rtl (the RTL had changed since that layout) and record.

These are the flow's own figures, apart from the sign-off run named. The sign-off command has not yet been run on the routed partition, so
DRC, LVS, IR drop and the command's timing are not known here.
