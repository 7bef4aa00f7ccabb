The outline goal and the partition's placement
===============================================

Dates are 2026-12-23. Every run below is a flow run at eight threads in the working checkout, from
synthesis of the frozen RTL, with the outline of the specification (section Outline goal): a partition of
1,300 x 1,530 um with a core of 1,280.64 x 1,508.22 um, and a top of 5,460 x 2,184 um. The settings now
give only the die's width and height. The core follows on the site and row grid, the partition's pin
spans follow from the die and the memory column, and the top's pin spans from the die and the track
memories.

The south band of run C
-----------------------

In run C (``runs/hist_channel_run_c.png``) global placement at a density of 0.60 packed every standard
cell into the east strip. The band below the memory column, which the specification gave to the front end,
was empty, and the front-end pins in the middle of the south edge were wired up to 741 um north to their
port registers. ``scripts/front_end_ports.tcl`` reads each front-end port's register, its distance from
the pin and the worst slack through the port, on the routed database with its slow SPEF and the
partition's ``func`` constraints.

Placement trials
----------------

The five trials ran between 03:33 and 04:04. Each changed global placement only
(``flow/global_place.tcl``). "GR" is the setup estimate on
the congestion route that the placement stage runs, and "overflow" is that route's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement
     - WNS (ns)
     - GR (ns)
     - Overflow
   * - run C
     - density 0.60, 1,320 x 1,552 um
     - +0.842
     - +0.513
     - 0
   * - 1
     - density from the cells' share of the free core (30.4% + 0.10; the placer raised it to 0.45), port
       registers held beside their pins
     - +0.325
     - -3.734
     - 0
   * - 2
     - as 1, with the front end, gate table and match unit fenced into the band
     - +0.429
     - -1.355
     - 906
   * - 3
     - as 2, with every memory register fenced into the three gaps of the column
     - +0.645
     - -4.664
     - 1,898
   * - 4
     - as 2, with each memory's pin registers fenced into the channel that its pins face
     - +0.122
     - -2.308
     - 490
   * - 5
     - as 4, with the gate table left out of the band
     - +0.620
     - +0.243
     - see below

Trial 1 spread the cells over the whole free core, and accumulator logic went under the column. A path
from ``u_accumulator.side_forward3[1]`` to ``u_hist_ram[3].pin_write_data[15]`` ran from the lower
channel (y = 700 um) to a cell at y = 423 um under the column and back, and read 2.3 ns a stage at the
estimate, since no vertical layer crosses a memory and the route goes round the column's east end.
Fencing the band (trial 2) moved the overflow onto 35 nets, each between a band cell under the column
and channel logic above the lowest memory. Trial 3 let each memory's registers into any gap, and address
registers such as ``u_hist_ram[1].pin_read_address[2]`` went to the channel of the other pair. Trial 4
cured the channels, but the gate table's 1,028 registers in the band talk to the peak finder, the close
control and the north pins. Their nets overflowed along the band's north edge, and the reset recovery of
``u_gates.prepared_start[4]``, 1.1 mm from the ``rst_n`` pin behind a chain of drive-1 buffers, read
-2.3 ns.

Trial 5 is the flow now. The band holds the front-end port registers beside their pins, the front-end
pipeline (``u_frontend``, with the group registers that flattening names ``group_*``), the match unit
and the window-enable register, 2,364 cells and 57,130 um2. Each channel holds its memories' pin
registers, 186 registers and about 365 cells. The gate table sits in the east strip with the rest.
Its congestion route reported 2,162,044 overflows, all in 34 gcells of the east strip, each with a usage
of 65,535 against a capacity of 22 or 33. That count is the router's usage wrapping below zero, not
demand. The flow's own global route after the tree, in the same run, had no overflow.

The band's west part, under the column, stays free. The specification's floorplan is changed to match
(section Floorplan), with this record as its reason.

Front-end ports before and after
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Trial 5 (flow of 04:01 to 04:18)
   * - Longest pin-to-register distance
     - 741.0 um (``fe_ts[0]``)
     - 16.8 um
   * - Worst ``fe_ts`` slack, slow, ``func``
     - +1.401 ns (``fe_ts[4]``)
     - +1.191 ns (``fe_ts[5]``)
   * - ``fe_win_en`` slack, slow, ``func``
     - +1.670 ns
     - +1.762 ns
   * - Global-route overflow after the tree
     - 0
     - 0
   * - Utilization, routed
     - 50.44%
     - 52.3%

The ``fe_ts`` slack fell although the wire is gone. With the register beside the pin, the port's
minimum path was too short for hold, and hold repair put an ``sg13g2_dlygate4sd3_1`` of 0.61 ns on each
``fe_ts`` input. The slack that remains is the port budget's. ``runs/hist_channel_final.png`` is the
routed partition of trial 5.

The top at 5,460 x 2,184 um
---------------------------

The top's first run at the new outline stopped in the power grid (PSM-0069): 26 Metal1 rails in the
gap between the east pair of track memories reached no TopMetal1 strap. At a pitch of 75.6 um and an
offset of 13.6 um no strap pair fell into that 32 um gap, which at 5,540 um had held one by chance.
``flow/pdn.tcl`` (``be3951c``) now moves the TopMetal1 offset by the least amount that puts a VDD and
VSS pair, a strap spacing clear of each halo, into every gap between SRAMs side by side. The top took
34.48 um; the partition, whose memories stand in a column, keeps 13.6 um.

The routed top of that run (04:58, ``be3951c``) read -0.589 ns of setup and -0.096 ns of hold before
its ECO. The worst path ran from ``channel_enable[3]`` to a clock gate of ``u_gate_state``, whose clock
came 0.78 ns before the launching register's. The flow's own SDC also times ``scan_en`` at the
functional period, and the partition's ``scan_en`` setup grew from 3.10 ns to 4.27 ns now that its
flops reach the south band, so that path read -0.43 ns. Sign-off holds ``scan_en`` by case analysis in
``func`` and times it at 40 ns in ``shift``, so only the flow sees it.

Its ECO stopped twice:

- ``u_channel0`` and ``u_channel1`` took the clock from one leaf buffer, 700 um from each pin, at
  0.320 and 0.334 ns transitions on the extracted routes. Once the first pin had its buffer, the
  placement estimate of the leaf's changed net put the other pin at 0.526 ns, beyond the 0.4 ns of
  the partition's insertion table, and the ECO stopped. Commit ``3155a7b`` extends the table by its
  last slope. In the next trial the ECO's first round left the pins 0.102, -0.024, 0.021 and 0.132 ns
  early, and its second set them to 0.010, -0.024, 0.021 and 0.040 ns.
- In the second round's setup repair, and in run D's first, repair_timing stopped with GRT-0703 (no
  segment of a net's global route reaches a pin) at its first move. The moves were buffer removals
  and sizing, and a removal merges two nets whose routes then miss a pin. Commit ``c552bce`` takes
  buffer removal out of the ECO's setup repair, as pin swaps were taken out before.

Run D
-----

Run D is ``make signoff THREADS=8`` from a clean checkout of ``3155a7b`` with an empty ``build/``,
started at 05:45. Its partition is byte-identical to the working checkout's flow of 04:01
(``6_final.odb``, md5 ``4c88e92f``). ``signoff run`` on it gave SIGNOFF PASS, 29 checks, at 06:20.

.. list-table::
   :header-rows: 1

   * - ``hist_channel``, run D
     - Slow
     - Typical
     - Fast
   * - ``func`` setup (ns)
     - +0.321
     - +1.636
     - +1.925
   * - ``func`` hold (ns)
     - +0.041
     - +0.046
     - +0.041
   * - ``shift`` setup (ns)
     - +16.073
     - +17.392
     - +17.695
   * - ``shift`` hold (ns)
     - +0.041
     - +0.046
     - +0.041

DRC 0, LVS clean, IR drop 0.129%, utilization 52.32%, 23,638 placed cells, 34.5 mW, coverage 99.4% of
lines and 98.2% of branches, mutants 86.7% (control 95%), die 1,989,000 um2 against the goal of
1,990,000. The worst setup path at the slow corner is a memory read, ``u_hist_ram[2].u_macro`` to
``capture[79]``, where run C's was +0.797 ns.

The top's ECO of run D stopped with GRT-0703 in its first round. Run D was resumed at 06:58 in the same
build on ``c552bce``, whose only change is to the ECO's setup repair. The partition's ECO reran and
ended at the same setup and hold, and its sign-off passed again at 07:08. The top's ECO rounds on the
extracted routes, each starting from the previous round's extraction:

.. list-table::
   :header-rows: 1

   * - Round starts from
     - Setup (ns)
     - Hold (ns)
     - Electrical misses
     - Partition clock pins early (ns)
   * - routed top
     - -0.318
     - -0.140
     - 13
     - 0.315, 0.300, 0.242, 0.315 (estimate)
   * - round 1
     - -0.521
     - +0.024
     - 8
     - 0.111, -0.043, 0.095, 0.148
   * - round 2
     - -0.139
     - +0.026
     - 2
     - 0.016, -0.045, 0.024, -0.050
   * - round 3
     - -0.044
     - +0.026
     - 0
     - 0.016, -0.040, 0.024, -0.050
   * - round 4
     - -0.049
     - +0.061
     - 0
     - 0.016, -0.040, 0.024, -0.050

Round 5 stopped in repair_timing with RSZ-0074 (no tree from the global routes of
``u_update_pipeline.u_filter.gain_product[32]``, which reached one of its two pins), so the top has no
final database at the new outline and its sign-off, the flat timing, scan shift and ``make targets``
did not run. The run was stopped at 07:34, when the own checks began to rebuild the ECO. The worst
paths of rounds 1 to 4 end at ``report_entry`` and at the track table's clock gate, from
``clear_busy`` and ``channel_disabled``, with two ``sg13g2_dlygate4sd3_1`` hold cells each and a
capture clock 0.3 to 0.6 ns before the launch clock. The cell account of run C found about 1,150 of
the top's 1,792 hold cells not needed on its final routes, so removing hold cells that the extracted
routes do not need, ahead of the ECO's setup repair, is the next step.

``signoff run signoff/hist_channel.toml --release`` on run D's build (07:24 to 07:45) failed only
``mutants``: 24 of 30 (80%, at least 85%) by the top's bench alone, with survivors 2, 5, 7, 10, 13 and
24, and control 18 of 20 (survivors 93 and 109). The top's release run did not take place.

A trial in the working checkout (07:58 to 08:42, not committed) ran the top's ECO from run D's route
with one more step in its first round: a delay cell on a path below the setup margin went when the
hold slack at its output, less its fastest delay, still met the hold margin. Only 4 delay cells lay on
such paths, and 3 went. The rounds started from -0.318, -0.530, -0.105, -0.189 and -0.060 ns of
setup, no better than run D, and the trial was stopped in its fifth round. The step was not kept.
