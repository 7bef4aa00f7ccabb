Constraints and budgets
=======================

Both levels are constrained in two sign-off modes, ``func`` and ``shift``, and the flow reads a third file
of its own. The top's port budgets are the specification's. The partition's budgets are derived here from
the top's and from the floorplan, since the partition is hardened once and timed alone before the top
sees it.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Periods
     - ``scan_en``, ``test_mode``
   * - ``constraints/LEVEL/func.sdc``
     - sign-off, mode ``func``
     - ``clk`` 8.51 ns, ``host_clk`` 20 ns
     - 0 by case analysis
   * - ``constraints/LEVEL/shift.sdc``
     - sign-off, mode ``shift``
     - 40 ns both
     - ``test_mode`` 1 by case analysis, ``scan_en`` timed with an input delay
   * - ``constraints/LEVEL/flow.sdc``
     - the flow, every stage
     - as ``func``
     - free, with an input delay

The flow's file has the functional periods and budgets. It leaves the test controls free, so that
placement and repair see the shift paths as well as the functional ones and repair hold on both. Each file
stands alone, because the flow copies the partition's file when it writes the timing views.

Clocking
--------

The ``clk`` root is the south-centre pin. The top tree climbs the central channel and feeds each
partition's ``clk`` pin early by the partition's own insertion delay, which its Liberty view gives, so the
partition's registers are clocked with the top's. The ``host_clk`` root is the north-centre pin, and its
tree stays in the host link. The partition has ``clk`` only, defined at its pin.

Budgets count from the mean clock arrival at the registers of each level (``at_mean_arrival``). Before the
tree is built that is the ideal clock edge. The flow sources its file again after clock tree synthesis
with ``::clock_tree_built`` set, and the clocks are then propagated and the budgets refer to a register
near the mean.

The top's mean arrival and each partition's differ only by what the top tree fails to balance. The budgets allow
0.1 ns for it (Δ below). That is less than the 2% of the period (0.17 ns) within which sign-off holds
the port registers of a level to its own mean.

Settings common to every mode
-----------------------------

* Uncertainty is 0.26 ns for setup on ``clk``, 0.6 ns on ``host_clk``, and 0.05 ns for hold on both.
* Cells and nets have 5% derates, early and late. Every instance has a slow, a typical and a fast view
  (the partition's views are written for each corner), so no instance needs the 10% derate of a
  typical-only view.
* Inputs are driven by ``sg13g2_buf_4`` and clocks by ``sg13g2_buf_8``. Outputs carry 15 fF.
* The fanout limit is 8 on every net, clocks included. Slew and capacitance limits are the kit's Liberty
  limits.

Top budgets
-----------

These are the specification's. ``func`` and ``shift`` give them against the mean arrival of the clock
named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in, out (ns)
     - ``shift`` in, out (ns)
   * - ``fe_ts``, ``fe_ts_valid``, ``fe_shot``, ``fe_azimuth``, ``fe_win_en``
     - ``clk``
     - 5.5, 5.5
     - 16, 16
   * - ``host_rx_*``, ``host_tx_*``
     - ``host_clk``
     - 9, 9
     - 16, 16
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 16, 16, paths cut
     - 16, 16
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``host_clk``
     - 16, 16, paths cut
     - 16, 16

Every minimum delay is 0 in the modes' files (the flow's file lowers that of ``scan_in``, see Exceptions). Chain 10 holds the ``host_clk`` flops, so its pins are timed against that clock.
In ``func`` the tester neither drives nor samples the scan pins, so their paths are cut there. They keep
the shift budget, since sign-off wants a budget on every clocked port.

Wire delay
----------

The partition budgets need the delay of the top's wires. It was estimated from a chain of buffers placed in
a straight line, with OpenROAD's ``estimate_parasitics -placement`` on the platform's layer RC at the slow
corner and no derate, launched and captured by ``sg13g2_dfrbp_1``.

.. list-table::
   :header-rows: 1

   * - Chain over 2.4 mm
     - Arrival at the far flop (ns)
     - Delay per mm after the launching flop (ns)
   * - ``sg13g2_buf_4`` every 400 um
     - 3.14
     - 1.13
   * - ``sg13g2_buf_8`` every 600 um
     - 2.33
     - 0.75
   * - ``sg13g2_buf_8`` every 800 um
     - 2.29
     - 0.71

The budgets take 1.0 ns per mm, since repair mixes drive strengths, plus 0.15 ns for a port buffer. From the same
run, a flop's clock-to-output into such a wire is about 0.45 ns and its setup time 0.55 ns at the slews
that the wire gives. These are estimates, not measurements of the design's own wires.

Partition budgets
-----------------

For a port that the top joins straight to one of its own pins, the partition's budget is the top's
budget, plus the top's wire and buffering between the two pins, plus Δ. For a port that the top joins to a
register in the band or the strip, the crossing is registered on both sides, and the period is split
between the top's part (clock-to-output and wire) and the partition's (pin to register).

South ports
~~~~~~~~~~~

``fe_ts``, ``fe_ts_valid`` and ``fe_win_en`` run from the partition's south pins straight to the top's pins
30 um below. The top's part is its port buffer and at most 50 um of wire, 0.2 ns together. The budget is
5.5 + 0.2 + 0.1 = 5.8 ns in ``func`` and 16 + 0.2 + 0.1 = 16.3 ns in ``shift``. That leaves the partition
8.51 - 0.26 - 5.8 = 2.45 ns from pin to port flop, against 2.75 ns for a flat design.

Registered crossings
~~~~~~~~~~~~~~~~~~~~

The north ports (``gate_*``, ``close_*``, ``peak_*``, ``cfg_*``), ``shot`` and, in ``func``, ``rst_n``
connect to top registers. A top register for a north port can sit anywhere between the band's centre, where its
logic is, and the partition's pins, which lie over the partition's east strip. The longest such run is
about 2.5 mm, from the centre to channel 3's pins. ``shot`` comes from the one register in the strip under
the partitions, which reaches every partition with the same delay, so its longest run is the same. Of the
8.51 - 0.26 = 8.25 ns, each side gets what it needs and half of the rest.

.. list-table::
   :header-rows: 1

   * - Direction
     - Top's part (ns)
     - Partition's part (ns)
     - Rest, halved (ns)
     - Budget (ns)
     - Left to the partition (ns)
   * - into the partition
     - 0.45 + 2.5 + Δ = 3.05 (clock-to-output, wire)
     - 0.15 + 0.3 + 0.55 = 1.0 (buffer, 300 um, setup)
     - 2.1
     - 5.2
     - 3.05
   * - out of the partition
     - 2.5 + 0.55 + Δ = 3.15 (wire, setup)
     - 0.45 + 0.3 = 0.75 (clock-to-output, 300 um and buffer)
     - 2.2
     - 5.3
     - 2.95

The same budgets hold in ``shift``, since the top's wires do not slow with the clock.

``rst_n`` is split the other way. Its top register is one of four, each placed under its partition's
``rst_n`` pin, so the top's part is 0.45 + 0.1 + Δ = 0.65 ns. Inside, the reset reaches every register of
the partition. The partition's first placement (``make place-hist_channel`` on the full RTL, before timing
repair) took 2.83 ns from the pin to the farthest reset pin, with a recovery time of 0.33 ns, so the budget counts
3.2 ns. Half of the
remaining 4.4 ns gives 2.85 ns, rounded down to 2.8 ns. The partition keeps 5.45 ns for its reset
tree.

Scan and test controls
~~~~~~~~~~~~~~~~~~~~~~

``scan_in`` enters at the top's west edge and ``scan_out`` leaves at its east edge, and top chains 2c and
2c+1 pass through channel c. The longest run is from the west pins to channel 3's north pins, about
5.2 mm, so the top's part is 5.2 + 0.15 + Δ = 5.45 ns. In ``shift`` the budget is 16 + 5.45, rounded to
21.5 ns. In ``func`` the top cuts its scan pins, but a chain can continue into top flops, so the partition
still times its scan ports against that wire alone, 5.5 ns.

``scan_en`` has the same budgets in ``shift``: 16 ns at the top's pin and 21.5 ns at the partition's pin,
against ``clk``, with a bound of one shift period into the top's ``host_clk`` registers. ``test_mode`` is set before a test and held through it, so ``shift`` holds it at 1 by
case analysis and its tree is not timed. The flow's files give both controls an input delay of 0 ns. The
partition's file times them over one functional period. The top's file bounds them to four functional
periods (34.04 ns), since over one period the top's trees could not be met (design review F12).

In ``shift``, ``test_mode`` makes the top's ``rst_n`` pin drive the partition's ``rst_n`` directly, so the
partition sees an asynchronous reset there. The top bounds the spread of its reset pins in ``shift`` to
40 - 16 = 24 ns. Its part is about 4.0 mm from the south-centre pin up the central channel and along the
band, plus a buffer and the bypass multiplexer, 4.4 ns. The partition bounds its ``rst_n`` to the rest,
rounded down to 19.5 ns.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - ``func`` in, out (ns)
     - ``shift`` in, out (ns)
   * - ``fe_ts``, ``fe_ts_valid``, ``fe_win_en``
     - 5.8, 5.8
     - 16.3, 16.3
   * - ``shot``, ``gate_*``, ``peak_ready``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 5.2
     - 5.2
   * - ``rst_n``
     - 2.8
     - asynchronous, at most 19.5
   * - ``close_*``, ``peak_*`` outputs, ``cfg_rvalid``, ``cfg_rdata``
     - 5.3
     - 5.3
   * - ``scan_in``, ``scan_out``
     - 5.5, 5.5
     - 21.5, 21.5
   * - ``scan_en``
     - 0 by case analysis
     - 21.5

The same numbers stand as ``[[timing.port]]`` entries in the partition's sign-off configuration, so sign-off
holds the partition's files to them.

Check against the top's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's first placement was timed on the full RTL (``make place-wadi_hist``, with the partition's views
written from its own placement) in OpenROAD at the slow corner, with ``estimate_parasitics -placement``,
the ``func`` constraints and ideal clocks. The top's part of each crossing is the arrival at the partition
pin for inputs, and the delay from the partition pin to the top register for outputs. It must stay within
the partition's budget less Δ.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst top's part (ns)
     - Allowed (ns)
   * - top pin to ``fe_ts``
     - 0.12
     - 0.2
   * - ``fe_win_en`` to top pin
     - 0.0
     - 0.2
   * - top register to ``cfg_*``
     - 3.63
     - 5.1
   * - top register to ``shot``
     - 2.71
     - 5.1
   * - top register to ``peak_ready``
     - 2.24
     - 5.1
   * - top register to ``gate_*``
     - 0.77
     - 5.1
   * - top register to ``rst_n``
     - 2.19
     - 2.7
   * - ``peak_*``, ``close_*`` to top register, before its setup
     - 1.82
     - 5.2
   * - ``cfg_rvalid``, ``cfg_rdata`` to top register, before its setup
     - 1.46
     - 5.2

Every crossing fits. That placement had no buffers yet at the top's ports. Synthesis had merged the four
partition reset registers into one, placed in the band above channel 1, which is why ``rst_n``
takes 2.19 ns. The scan ports were not stitched and were not measured.

Exceptions
----------

Each exception has its reason in a comment right above it in the file.

.. list-table::
   :header-rows: 1

   * - Level, modes
     - Exception
     - Reason
   * - both levels, ``func``
     - case analysis of 0 on ``scan_en`` and ``test_mode``
     - the mode's definition
   * - both levels, ``shift``
     - case analysis of 1 on ``test_mode``
     - the mode's definition; ``test_mode`` is held through the test
   * - top, ``shift``
     - ``set_max_delay -ignore_clock_latency`` of 40 ns from ``scan_en`` to ``host_clk``, no hold
     - ``scan_en`` is given against ``clk``, and its input delay counts from the mean ``clk`` arrival at
       the core registers, so the bound is the next edge of the two clocks, which the tester runs in phase
   * - top, ``func``
     - false paths from ``scan_in`` and to ``scan_out``
     - the tester uses the scan pins only while the chains shift
   * - top, flow only
     - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``, and a minimum input delay of
       -0.15 ns (``scan_hold_extra``) on ``scan_in``
     - the flow repairs the scan inputs' hold at the shift edge with 0.15 ns over the shift mode's
       constraint; with both checks cut, the frozen top of run H missed hold in ``shift`` at the fast
       corner by 0.011 ns from ``scan_in[9]`` (run record *Run H*)
   * - top, all
     - ``set_max_delay -ignore_clock_latency`` of 8.51 ns between ``clk`` and ``host_clk``, both ways, and
       ``set_false_path -hold`` between them
     - the host link crosses only through the Gray pointers and words of its FIFOs and the two handshakes
       of its reset sequence, so pointer bits and words must stay within one ``clk`` period
   * - top, ``func`` and flow
     - ``set_max_delay -ignore_clock_latency`` of 8.51 ns from ``rst_n`` and ``host_rst_n``, no hold
     - the resets assert asynchronously, and each must reach every synchronizer within one ``clk`` cycle
   * - top, ``shift``
     - the same bound at 24 ns
     - the reset pins drive every register through the test bypass, held by the tester during shift
   * - partition, ``shift``
     - ``set_max_delay -ignore_clock_latency`` of 19.5 ns from ``rst_n``, no hold
     - as above, less the top's part
   * - top, flow only
     - ``set_max_delay`` of 34.04 ns (four functional periods) from ``scan_en`` and ``test_mode``; hold
       keeps its check
     - both stand still in functional use, and sign-off times ``scan_en`` in ``shift`` at 40 ns; over one
       functional period their trees could not be met and stalled the repairs (design review F12)

There is no multicycle path and no false path inside one clock.

Sign-off configuration
----------------------

``signoff/hist_channel.toml`` and ``signoff/wadi_hist.toml`` name these files as the modes, the partition's
budgets, the memories and the partition as macros, the scan ports and enables inserted after synthesis
(held at 0 for equivalence), and the reset and link crossings. The top's supply bumps are given as power
sources on a 250 um grid over the 5,540 x 2,216 um die, at x = 125 + 250 i and y = 125 + 250 j, 22 in a
row. Each row of bumps lies on a 20 um TopMetal2 strap of its own net, and the rows alternate VDD (j even)
and VSS (j odd), so each net has a strap every 500 um. The partition is fed over its TopMetal1 supply
pins. The configurations also list, with their reasons, the inputs that no logic reads (the upper
``cfg_wdata`` bits and ``test_mode`` of the partition, ``fe_azimuth[8:0]`` of the top) and the top's scan
inputs that run straight to the partitions' scan inputs.

The RTL and bench file lists in ``design.json`` and ``designs/hist_channel.json`` are generated by
``scripts/design_files.py`` from ``rtl/`` and ``tb/``, packages first and each module after the modules it
instantiates. The script rewrites only the file and macro lists and keeps every other key as edited. It is
run again whenever a source file is added or renamed.

Checks
------

``make ci`` runs, in order and stopping at the first failure, the lock check, the design, bench, coverage,
mutant and planted-fault checks of both levels, the partition's flow through placement, the partition's timing views, the top's
synthesis, ``signoff run --early`` on the placed partition and on the top's netlist, and the floorplan
check of the placed partition. The top's early run reads the partition's views, since without them the
top's registers that take partition outputs alone count as unconstrained. A verdict of ``SIGNOFF FAIL``
or ``SIGNOFF ERROR`` stops it even where the exit status is lost. It ends with a line of passed, failed
and skipped steps.

``make signoff`` rebuilds both levels to GDS with their hand-off views, runs ``signoff run --record`` on
each level (both modes, slow, typical and fast corners), and then the project's own checks, each with the
run on a bad input that must fail: the four-state reset simulation, the scan shift simulation, flat timing
and the targets below, and the floorplan check. A failed own check stays open only where
``signoff/pending`` has a row ``own:CHECK`` with its figure.

Flat timing and targets outside sign-off
----------------------------------------

Sign-off times each level alone, the top on the partition's timing views, so no run of it sees a path
through both netlists or the clock arrivals of both levels together. ``make flat-timing`` times the
design flat in OpenSTA (``scripts/flat_timing.tcl``). Each session reads the kit's Liberty of one corner,
the routed netlists of the top and the partition, the top's SPEF, the partition's SPEF once for each
instance, and the top's sign-off SDC of one mode. Both modes run at the slow, typical and fast corners,
three sessions at a time, and a session never loads a second corner, since the clock latencies of
several corners mix.

A session fails on a missing file, on any warning while linking or reading parasitics or constraints,
on a partition instance that is not linked to the partition's netlist, on a loaded driver without
parasitics, and on negative setup or hold slack. It prints one ``FLAT TIMING PASS`` or ``FAIL`` line,
and ``build/flat/run/summary.tsv`` holds one row a session. ``make flat-timing-bad`` must see it fail
on a copy of the ``func`` file with a 6 ns ``clk`` period and on a missing partition SPEF.

Read flat, the SDC's mean clock arrival takes in the registers of both levels, so the port budgets
count from that mean and not from the top's registers alone.

``make targets`` (``scripts/targets.py``) checks what sign-off does not measure: the partition's
utilization on its routed database (52%, with 1 point of tolerance), the mean clock arrival of each
partition's registers and port registers against the top's (within Δ), and the IR split (1.5% for each
level, 3% together, from the two sign-off reports). ``make targets-bad`` must see it fail on a missing
top report and on a partition report without its drop figure.
