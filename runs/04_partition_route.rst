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

These are the flow's own figures. The sign-off command has not yet been run on the routed partition, so
DRC, LVS, IR drop and the command's timing are not known here.
