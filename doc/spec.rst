Wadi-HIST specification
=======================

Wadi-HIST is the histogram and tracking engine of a four-channel scanning lidar receiver, built in IHP
SG13G2 at 117.5 MHz. For each receive channel it sorts the front end's timestamps into range gates that
follow the tracked targets, builds a histogram of each gate over an adaptive number of shots, finds the
peak, and feeds the peak back through an alpha-beta filter that places the gate for the next dwell.
Configuration comes in and track reports go out as packets on a 50 MHz host link.

Everything seen at the ports is in *Interface of wadi_hist*. This note covers the structure, the numbers
and the physical plan.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``wadi_hist``
     - one instance of the block
   * - Partition
     - ``hist_channel``
     - ``u_channel0`` to ``u_channel3``, channel order west to east, hardened once and placed four times
   * - Core clock
     - ``clk``
     - 8.51 ns in ``func``, 40 ns in ``shift``
   * - Host clock
     - ``host_clk``
     - 20 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``test_mode`` = 1 by case analysis and times ``scan_en``
   * - Resets
     - ``rst_n``, ``host_rst_n``
     - active low, asserted asynchronously, released through two-flop synchronizers
   * - Gates per channel
     - ``GATES``
     - 24, set in ``hist_pkg`` from the first synthesis

The partition has ``clk`` only. Its ``rst_n`` comes from the top's synchronizer through one top flop and
is a synchronous release inside the partition. In ``test_mode`` the top's ``rst_n`` pin drives it
directly, so no scan flop drives a reset during shift.

Shared numbers
--------------

* ``GATES`` is 24. The first synthesis of the partition gave 21,434 cells at 32 gates and 17,378 at 24
  (about 417 cells a gate and 2,200 a scan lane), so 24, the low end of the accepted 24 to 32, comes
  nearest the planned 14,000.

* A timestamp LSB is 8.51 ns / 64 = 133 ps, or 2.0 cm of range. ``ts[15:6]`` is the core cycle after the
  shot, so the timestamp range is 1,024 cycles (8.71 us, 1,306 m).
* The minimum shot interval equals the timestamp range, 1,024 cycles. A shorter strobe is ignored by the
  top (see the interface).
* A bin is ``2^BIN_SHIFT`` LSBs, so a gate of 64 bins spans 64 LSBs (1.28 m) at ``BIN_SHIFT`` 0 and
  4,096 LSBs (82 m, 64 cycles) at ``BIN_SHIFT`` 6.
* ``FE_LAG`` is at most 127 cycles, so the close of a gate at the end of the range comes at most 1,023 +
  127 + 1 = 1,151 cycles after its shot's strobe. An 11-bit count covers it.
* A dwell is 4 to 64 shots. The time between two dwell centres is ``(N_previous + N_next) / 2`` shots
  within a sector. Across a sector change or a long wait it is the real number of shots, taken from the
  shot numbers, so the rate update divides by the true elapsed time.
* Histogram word address is ``{buffer, gate[4:0], bin[5:1]}``. The memory is selected by ``{buffer,
  gate[4]}``, its address is ``{gate[3:0], bin[5:1]}``, and ``bin[0]`` picks the 16-bit half by bit mask.
  Two buffers of 24 gates of 32 words use 1,536 of the 2,048 words of the four 512x32 memories. The
  memories of gates 16 to 23 are half used, which keeps the address map of the plan.
* Track index is ``{sector[2:0], channel[1:0], gate[4:0]}``, 1,024 records of 128 bits. Bank is
  ``sector[0]``, so a track and the next sector's track sit in different banks.

Partition units
---------------

Listed in data-flow order.

* **Front-end port.** ``fe_ts`` and ``fe_ts_valid`` go into flops at the south pins with no logic ahead.
  Two stages copy the timestamp into two and then eight registers, one for each group of four gates. No
  register drives more than eight loads, counting its scan output. The shot count is copied the same way.
* **Gate table.** 24 entries of start, exponent, shot count, open and pending flags, first-shot flag and
  buffer bit. Each entry loads behind its own clock gate. It is written only from ``gate_*``.
* **Match unit.** Two comparators per gate (start and end), qualified by the dwell's acceptance window,
  then a priority encoder. The buffer bit is read at the compare and travels with the event, so a close
  that flips the buffer never moves an event already matched. The output is ``{buffer, gate, bin}``.
* **Accumulator.** Reads port A, increments, and writes port B with the half-word mask, saturating at
  65,535. Every input pin of a memory is driven by a register of its own inside the ``hist_ram`` wrapper,
  placed beside the memory, so the wires along the 1,000 um column run flop to flop. Read data is captured
  by flops beside the memory pins, because the memory's clock-to-output is 6.6 ns at the slow corner. Each
  side of the column (memories 0 and 2, 1 and 3) has its own increment, so no path joins the two channels.
  The memory has no conflict handling between its ports, so forwarding compares whole word addresses and
  forwards the whole 32-bit word from any of the three events ahead. A read that would meet a write of the
  same word on the same edge is dropped and its data forwarded. The memory wrapper asserts on its
  registered pins that port A never reads the word that port B writes on the same edge.
* **Window-enable generator.** The copied shot count is compared with every armed gate's first and last
  cycle less ``WIN_LEAD``, and the OR of the 24 results is registered in the flop that drives
  ``fe_win_en``. The count runs ahead by the generator's own pipeline, so the flop's output matches the
  shot cycle from cycle 6 on.
* **Close control.** A dwell in its last shot closes at count ``last + FE_LAG + 1``. The compare is made
  at the match stage, so every timestamp that arrived by count ``last + FE_LAG`` is matched with the old
  buffer. The count is not restarted by the next strobe for a gate waiting to close, and such a gate does
  not count that strobe as a shot.
* **Revision.** A gate write takes effect in the current shot or at the next strobe by the rule of
  *Interface of wadi_hist*, section Gate writes. A shot in which it takes effect is the first of the new
  dwell. A new dwell accepts timestamps from count ``first`` on in its first shot.
* **Peak finder.** Two lanes, one for gates 0 to 15 and one for gates 16 to 23, since their closed buffers
  always sit in different memories. Each lane takes its closed gates in closing order and starts a gate
  once the last event matched to its closed buffer has been written. It reads one word (two bins) a cycle,
  keeps the first maximum inside the search window, its neighbours and the sum, and clears each word on
  port B three cycles after its read. The accumulator has priority on both ports, so a lane waits in any
  cycle in which the accumulator uses its memory. The report is offered only after the last clear.
* **Top interface and registers.** Registers at the north pins for ``gate_*``, ``peak_*``, ``close_*`` and
  ``cfg_*``, the channel registers, the clear after reset and the drain after a disable.

Top units
---------

* **Shot and azimuth port.** ``fe_shot`` and ``fe_azimuth`` are registered at the south pins in the central
  channel. The strobe filter, shot number and sector live here. The accepted strobe is registered once in
  the strip under the partitions and reaches each partition's south ``shot`` pin with the same delay (edge 2
  of the shot).
* **Host link.** A receiver and a transmitter on ``host_clk``, two asynchronous FIFOs of 16 words of 17 bits
  (data and last) with Gray pointers, and a packet decoder and encoder on ``clk``. The writing side of each
  FIFO makes a packet visible only when its last word is written, so a cut packet never reaches the reader
  and the transmitter always holds a whole packet before it starts.
* **Link resets.** Each reset is synchronized into both domains. The rules are in the interface. The core
  side keeps the decoder and encoder in reset until the host side reports that the transmit FIFO has been
  emptied after a core reset.
* **Register file.** Top settings and status, and forwarding of channel registers over ``cfg_*``, with a
  copy of each channel's ``ENABLE`` and ``BIN_SHIFT``.
* **Track table.** Four 512x64 memories as two banks of 128-bit records. Every memory input comes from a
  register (address, enables and mask per bank, one write-data register for both), so a host access waits
  during a write-back. Read data is registered beside the memories. The arbiter of each bank serves the update first, then the sequencer, then the host. After a
  core reset every record is written invalid in 512 cycles.
* **Update pipeline.** Takes peak reports from the four channels in round robin, reads the record, runs the
  alpha-beta filter and the dwell controller, writes the record back, writes the gate, and queues the track
  report. The arithmetic is in the interface. A report or load is accepted only in a read slot and goes
  straight into the memory's input registers, and one register carries the captured record across the
  band. The filter has nine stages and takes an operation at most every other cycle, so stages two apart
  share registers and two multipliers serve its four products. The prediction uses a 20 by 16 bit product
  and the rate update a product with the 32-entry reciprocal table, which is looked up over two stages.
* **Gate state and sector sequencer.** 96 states of two bits, the sector of each held track, and an 8-bit
  close stamp per gate. The lookups for peak reports are taken from the partitions' pins and registered.
  The sequencer loads idle gates at a sector change and when a channel is enabled, holds the gate on offer
  until it is taken, and finds the next one with a shallow tree.
* **Reset copies.** The core reset leaves its synchronizer through one flop for each partition and one for
  each top unit, so no reset net spans the band. In test mode the pin drives them all.
* **Report queue.** Four reports. When full, the update stops taking peak reports.

Dwell loop budget
-----------------

From the edge at which a dwell's last timestamp can be sampled at the pins to its revised gate in effect
in the partition, with no contention.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Total
   * - Port flop, two copy stages, compare, encode (the dwell closes here)
     - 5
     - 5
   * - Memory read, capture, increment, write (the scan may start after it)
     - 4
     - 9
   * - Scan of 32 words, pipeline tail, floor, last clear
     - 37
     - 46
   * - Partition output register, top input register, round robin
     - 3
     - 49
   * - Record read and capture, record register across the band, nine-stage filter and dwell controller
     - 12
     - 61
   * - Top output register, partition input register, gate table write
     - 3
     - 64

The limit is 64 cycles, which leaves none. The testbench measures 59 cycles from the pins, since the
scan's tail and the top's first registers overlap by a few cycles. Contention comes from the accumulator sharing a memory with a scan
lane, from other gates queued in the same lane (24 gates closing in one shot take about 16 x 37 = 592
cycles in lane 0), from reports of other channels, and from a full report queue.

Throughput
----------

Each channel takes one timestamp per cycle, so the block takes four per cycle. The testbench's sustained
workload measures it from the reported totals.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_channelN.u_hist_ram[0..3]``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - two buffers by two gate halves, port A read, port B write
   * - ``u_track_ram[0..3]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - two banks by two 64-bit halves

Every macro is behind a wrapper (``hist_ram``, ``track_ram``). BIST inputs are tied inactive, and
``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks. Clock gates are ``sg13g2_slgcp_1`` behind the
wrapper ``clock_gate``, with ``scan_en`` on the test enable. Synchronizers are behind ``sync_2ff`` and
``reset_sync``.

Floorplan
---------

Partition
~~~~~~~~~

The outline is 1,300 x 1,530 um. The four histogram memories (685.49 x 219.77 um each, pins on one long
edge) stand in a column on the west side at the north end, as two pairs whose pin edges face a 90 um
channel. From the north they are R0, MX, a 20 um gap, R0, MX, so the column is 4 x 219.77 + 2 x 90 + 20 =
1,079 um tall. Their data pins run along the whole 685 um edge, with address and control in the middle, so
the capture flops line the two channels, each within about 300 um of its pin (the 64 fF load limit of
``A_DOUT``). The rest of the accumulator, the gate table and the peak finder sit in the east strip beside
the column, with the top interface at its north end under the north pins. The band below the column, full
width and about 420 um tall, holds the front-end port flops, each beside its pin in the middle of the south
edge, the front-end pipeline, the match unit and the window-enable flop, since the timestamp and the enable
have about 2.45 ns inside the block (see *Constraints and budgets*).

Global placement spreads the cells at their share of the free core plus 0.10. For that step only, it
fences the front end into the band and each memory's pin registers into the channel that the pins face,
and holds the port flops beside their pins. The plan put the gate table in the band as well. Its 1,028
registers talk to the peak finder, the close control and the north pins, and fenced into the band they
overflowed its north edge 490 times at the placement's route estimate, with the reset recovery of the gate
registers, 1.1 mm from ``rst_n``, at -2.3 ns. Without any fence, cells spread under the column and reached
the channels round its east end. The run record *The outline goal and the partition's placement* gives
the trials. The band's west part, under the column, is left free.

The plan's outline of 1,180 x 1,480 um with 50 um channels placed at 56% utilization but overflowed at the
global-route estimate (1,787 overflows, mostly at the mouths of the channels and on wires that must cross
the column, since no vertical layer is free over the memories). With 90 um channels and the larger
outline a trial placement overflowed 428 times at 46%. Utilization is standard-cell and macro area over
the core area. The memories cover 4 x 150,650 = 602,600 um2, and the placed cells about 348,000 um2, so
the core of about 2.0 mm2 gives 47% before the clock tree and repairs, which add about 15% of the cell
area. The target is 52% on the routed database, and at RTL freeze the outline follows from the routed
cell area.

Outline goal
^^^^^^^^^^^^

The routed partition of the 05:48 flow run holds 400,578 um2 of standard cells and 602,601 um2 of memories
in a core of 1,991,395 um2, which is 50.4% against the target of 52%. The same area at 52% needs a core of
1,003,179 / 0.52 = 1,929,190 um2. At the present aspect ratio, on the 0.48 um site and 3.78 um row grid,
that is a core of 1,280.64 x 1,508.22 um (51.9%), and with the present insets a die of 1,300 x 1,530 um.
The row of partitions at the top is then 4 x 1,300 + 2 x 40 + 120 = 5,400 um wide, and with 30 um at each
end the top is 5,460 um wide and, at 2.5:1, 2,184 um tall. The band above the partitions is 2,184 - 30 -
1,530 = 624 um, 10 um less than now. These outlines, 1,300 x 1,530 um and 5,460 x 2,184 um, were the goal
at RTL freeze and are the outlines of the design from commit ``7a3d414``. The settings give only the
die's width and height; the core, the macro places and the pin spans follow from them.

The partition routes on Metal1 to Metal5. Its grid is Metal1 rails, Metal5 straps across the memories
(whose supply pins are on Metal4), and TopMetal1 straps, which are its supply pins.

Top
~~~

The outline is 5,460 x 2,184 um (2.5:1). The partitions stand in a row at y = 30 um, 40 um apart, with a
120 um central channel between channels 1 and 2 for the shot, azimuth, clock and reset, so the row is 4 x
1,300 + 2 x 40 + 120 = 5,400 um wide with 30 um at each end. The 30 um strip under the partitions carries
the strobe to their south ``shot`` pins. The band above them, 2,184 - 30 - 1,530 = 624 um tall, holds the
track memories (784.48 x 191.34 um) at the north edge in a west pair and an east pair, all R0 with their
pins facing south. Their read registers line the space below them. Between the pairs sit the host link
under its north pins and the filter, dwell controller and register file in the centre. The top routes up
to TopMetal1 and cannot cross a partition below TopMetal1, so all east-west wiring runs in the band.
Every crossing between the band and a partition is registered on both sides. TopMetal2 straps carry
power over the whole die and join the partitions' TopMetal1 pins.

Power
~~~~~

Power enters the top at supply bumps assumed on a 250 um grid on TopMetal2, alternating VDD and VSS. The
3% static drop limit is shared as 1.5% for the top (bumps to partition pins and top cells) and 1.5% inside
a partition (its pins to its cells), since the two drops add.

Clocking
--------

The ``clk`` root is the south-centre pin. The top tree climbs the central channel and feeds each
partition's ``clk`` pin early by the partition's own insertion delay, which its Liberty view gives. The
``host_clk`` tree starts at the north-centre pin and stays in the host link. Budgets at the ports count
from the mean clock arrival at the registers. Their derivation is in *Constraints and budgets*.

Kit update readiness
--------------------

A later kit release bans the delay cells, ``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_xor2_1`` and
``sg13g2_xnor2_1``, and raises wire capacitance on Metal1 to Metal5 by 12%. The frozen design is closed on
the current kit with room left in the rows for the replacement cells.

``make kit-update`` applies the release to the installed kit. It finds the banned masters in the kit's
Liberty and LEF by pattern, adds them to every don't-use list of the ECO, and writes the platform's
estimation RC and extraction rules with the capacitance of Metal1 to Metal5 raised by 12%. Each
corner's extraction rules are then scaled by the flow's corner scale, so the slow corner is extracted
at 1.12 x 1.12 times the old nominal capacitance on Metal1 to Metal5, as sign-off took the frozen design
at 1.12 times. Since the kit has XOR2 and XNOR2 only at drive 1, the updated library has no XOR cell.

The partition's setup repair keeps 0.3 ns for the rise. The top's keeps 0.05 ns and repairs only by
sizing, so it holds no such margin. Timed on the updated RC before any change (the kit ECO's round 0 on
run J's frozen databases, run record *Run J: both levels and both kit-update ECOs from one clean
checkout*), the partition reads +0.323 ns of setup at the slow corner (+0.359 ns on the current kit) and
the top -0.364 ns (+0.093 ns), mostly through ``sg13g2_buf_1`` on long nets, which the ECO replaces in
any case. The ECO's own repair closes that setup by sizing, without pin swaps, whose nets the repair
would estimate from the placement at about half their extracted capacitance. Where a register's data
input still misses, its clock takes steps of one buffer (about 0.13 ns at the slow corner) while its
outputs keep more slack than its input, so that a chain of stages shares the slack of its last
register. Every round also sets the partitions' clk pins against the ECO's own partition views, as
the frozen ECO does against the frozen ones (design review, row K14). With the antenna diodes of row F27
the ECO ends at +0.409 ns at the partition and +0.064 ns at the top (run record *Run U: antenna diodes
at inputs and memories*).

The ECO is held to its targets by ``make eco-targets``, which compares each level's ECO database with the
frozen one:

- no instance of a banned master;
- the same die and core;
- every macro (the memories, and at the top the four partitions) with the same name, master, origin and
  orientation;
- every pin with the same layer and shapes, at the partition and in the partition view that the top reads;
- at least 85% of the frozen standard cells of unbanned masters with the same name, master, origin and
  orientation.

The 85% count takes every standard cell of the frozen database whose master is not banned, tie cells and
antenna diodes included. Fill and decap are left out, because the flow removes fill and places it again
around every change, so counting it would measure the filler step and not the layout. Diodes belong to the
routed netlist like any other cell, and a diode that the ECO removes counts as changed. Cells that the ECO
adds do not enter the count, and a replacement is a new instance even where it stands in the old one's
place. The kit has no tap cells, and macros are held by their own target. In run C the partition has
17,411 such cells and the top 33,581, so the ECO may change at most 2,611 and 5,037 of them.

Verification
------------

The reference model (``model/``) implements this specification and the interface at the ports. The
self-checking testbench (``tb/``) drives the top, compares every track report, answer and ``fe_win_en``
cycle with the model, and prints the throughput and dwell-latency figures. Its runs are listed in the
design review table beside the findings they cover.

The partition is signed off by a self-checking testbench of its own, which judges every output pin in
every cycle. Its ``workload`` run replays channel 0's share of the top's workload at the partition's pins
from the model's case, and its other runs cover what the top never drives, such as a gate whose range
runs past 65,535, which the top never places. The partition's power is the
activity of that run: 34.65 mW in run M's sign-off of the partition, against 34.56 mW from the top's
workload by the top's bench on the same database in run L, so the replay gives the partition nearly the
same activity.

The frozen design's sign-off configurations also plant faults in copies of the RTL (``[[fault]]``, with
their patches in ``tests/cases/``), and sign-off fails unless the bench then fails:

* a dwell waiting to close across a strobe takes its past-the-last-cycle flag from both compares, so a
  gate whose last cycle is cut to 1,023 closes up to 62 cycles late. The top never places such a gate,
  so only the partition plants it, and its bench's ``+test=gates`` sees the close on ``close_valid`` at
  the wrong count.
* a gate's pending dwell survives a core reset and opens at start 0 at the first strobe after the
  channel is enabled. Both levels plant it. The top bench's ``+test=core_reset`` sees ``fe_win_en``
  high and the timestamps counted in ``EVENTS_LO`` instead of ``UNMATCHED``, and the partition bench's
  ``+test=reset`` sees ``fe_win_en`` high.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fourstate`` elaborates the RTL of the top with yosys, without optimization, and simulates it in
Icarus from unknown flops and memories. Both resets are asserted, and after their release no control
output of the top may be unknown. ``make fourstate-bad`` runs it on a copy of the RTL whose channel
``ENABLE`` register has lost its reset, and passes only when that run fails.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

Sign-off does not trace the scan chains, so ``make scan-shift`` flushes every chain of both levels'
routed netlists in simulation. ``scripts/scan_shift.py`` compiles the netlist with Verilator. yosys
writes the cell models from the kit's Liberty functions, and the clock gate ``sg13g2_slgcp_1``, whose
Liberty gives no function, has a model of its own. The memories are stand-ins with their outputs tied
low. The top's run also reads the partition's netlist for its four instances.

The bench holds the shift mode as the tester does. ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and
``host_rst_n`` are released, every other input is 0, and ``clk`` and ``host_clk`` run in phase at 40 ns.
Flops start from random values. Random bits enter every ``scan_in`` for twice the longest chain plus 128
cycles. For each chain the check takes the delay at which ``scan_out`` repeats ``scan_in`` without a wrong bit and
compare it with the chain's flop count in the flow's chain list. Top chains 2c and 2c+1 pass through
``u_channelc``. A chain fails when it is stuck, when it inverts, or when its length differs. Each level's
count of scan flops must also equal the sum of its chain lengths. The simulation has no delays, so it
checks the chains' connections, clocks and resets, and shift timing is left to the sign-off mode
``shift``. The order of the flops is not compared with the chain list.

``make scan-shift-bad`` swaps the scan inputs of the flops at positions 100 and 900 of the partition's
first chain in a copy of its netlist. That chain then measures 800 flops short, and the target passes
only when the check fails.

Antennas in the GDS
~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check runs ``check_antennas`` on each level's database, which sees a partition or a
memory only through its LEF. The partition's abstract has no antenna values, so a net that crosses the
partition's edge is judged at the top without the partition's metal and gates, and in the partition
without the top's wire. Before global routing each level therefore places a diode
(``sg13g2_antennanp``) beside every input port and beside every gate that an input port drives, beside
every input of a partition and every gate that a partition's output drives, and beside every memory input
that logic drives (``flow/edge_antennas.tcl``). A tied memory pin has its tie cell beside it, and the
memories' clock pins are left to the tree, whose drivers stand beside them.

``make antenna`` and ``make antenna-eco`` run the kit's antenna deck in KLayout on the GDS of the frozen
top and of the ECO top, which hold the partitions and the memories. The kit's deck takes a net as
protected once a diffusion is joined to it on any layer. The copy that the target writes into
``build/antenna/`` at run time counts a layer's metal unless a diffusion of more than 0.16 um2 is joined
to the gate on that layer or below, as on the wafer. A cumulative metal ratio up to 220 stands, against
the kit's 200, as the sign-off command's guide for IHP allows, and any other item fails the check.
``make antenna-bad`` runs the copy on a gate under a 50 x 50 um plate of Metal1 with no diffusion joined,
and passes only when that run fails.

Simulation checks in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four units assert conditions that the design relies on: the filter stages hold operations of one parity,
the sector sequencer offers only idle gates, the track table never reads while it writes back or clears,
and a histogram memory is never read and written at one word on one edge. A check starts once its unit's
reset has been seen at a clock edge, since a simulation that starts with the reset already low sees no
reset edge and would judge the first edge from a random state. Synthesis defines ``SYNTHESIS`` and leaves
the checks out.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a283301``. Its last changes were the repairs at the ports of release 1.1
(design review, rows P1 to P6) and the clamp of the filter's rate in stage 8 (run record *Runs P, Q and R:
the repairs at the ports*). Coverage is 99.7% of lines and 99.6% of branches in the partition by its
own bench, and 99.0% and 97.1% in the top by the top's bench, with no exclusion. Later changes go by
ECO.

Frozen design
~~~~~~~~~~~~~

The frozen design is built by commit ``768878c`` (``make final`` at eight threads), whose flow scripts
are those of ``bc2a11f`` with the frozen ECO's buffer for a driver at its largest drive (design
review, row F25), its setting of late partition clock pins (row F26), the antenna diodes at inputs
and memories (row F27), and the capture lag and design repair of row F28. Its databases are those of
run U. Release 1.2 (commit ``47de44b``) shipped the databases of run T, whose top breaks the antenna
rule on three partition inputs (row F27). Release 1.1 (commit ``2bbdfc4``) shipped the databases of run
O, built from the RTL before the repairs at the ports, and release 1.0 those of run J, built by the
scripts of ``4020cc4``. The
frozen design's RTL and scripts change only for a cause that a report, a review or a failing test
shows: ``5b15ed8`` lagged the partition's port registers for the clock arrival that ``make targets``
failed on run G, ``4020cc4`` gave the scan inputs' hold to the top's repairs after run H missed it by
0.011 ns, ``158650b`` took the mirroring out of the tree stage because it did not repeat (design
review, row F19), ``1a996d6`` gave the frozen ECO the kit ECO's capture clock lag after the top
stalled at -0.063 ns without the mirroring (row F23), and ``bc2a11f`` judges a register's scan input by
its setup slack in that lag (row K12). ``a283301`` clamps the filter's rate a stage earlier after the
top of run P, the first layout of the repairs, missed setup by 1.40 ns in that stage, and ``fa1e80c``
buffers a driver at its largest drive after run Q's top kept one slew miss (row F25), and ``47de44b``
sets a late partition clock pin after run R's top left ``u_channel0``'s 0.125 ns late (row F26),
``7ab4a77`` places the antenna diodes after a stricter reading of the kit's antenna deck failed run T's
top on three partition inputs (row F27), and ``82a0c9b`` and ``768878c`` let the frozen ECO go on past
RSZ-0074 and lag a capture register with 0.15 ns of room after run U's first frozen top kept -0.050 ns
(row F28). With the scripts
of ``bc2a11f``, run O built every database twice alike, at
both levels and in both kit ECOs, except the partition's global route, whose difference no later stage
sees (run record *Run O: release 1.1*).

