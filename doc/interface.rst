Interface of wadi_hist
======================

This note gives everything that can be seen at the ports of ``wadi_hist`` and of its partition
``hist_channel``: pins, timing of each transfer, registers, host packets, the track record and the
arithmetic of the tracking filter. It is written so that a testbench and a reference model can be built
from it alone. Constants named here in capitals are those of ``rtl/hist_pkg.sv``.

Conventions
-----------

* All ``clk`` ports are sampled and driven on the rising edge. Every output of the block comes from a
  flop.
* A *strobe* is a cycle in which ``fe_shot`` is sampled high. The edge at which an accepted strobe is
  sampled is *edge 0* of the shot, and *cycle k* of the shot is the period that starts at edge k. A value
  sampled at edge k is said to arrive *at count k*. Counts keep rising past the next strobe where a rule
  says so, and saturate at 2,047.
* A timestamp ``t`` has 16 bits. ``t[15:6]`` is the core cycle of the shot in which its range lies and
  ``t[5:0]`` is the fine phase (one LSB is 1/64 of the core period, 133 ps, 2.0 cm of range).
* Bit fields are written ``[high:low]``. Reserved bits read as zero and are ignored on write.

Ports of wadi_hist
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``fe_ts``
     - in
     - 64
     - ``clk``
     - timestamps, channel c in bits 16c+15 to 16c
   * - ``fe_ts_valid``
     - in
     - 4
     - ``clk``
     - one bit per channel, the timestamp of that channel is valid
   * - ``fe_win_en``
     - out
     - 4
     - ``clk``
     - one bit per channel, the front end may arm its detectors
   * - ``fe_shot``
     - in
     - 1
     - ``clk``
     - shot strobe, shared by all channels
   * - ``fe_azimuth``
     - in
     - 12
     - ``clk``
     - azimuth index, sampled with the strobe
   * - ``host_clk``
     - in
     - 1
     -
     - host link clock, 50 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - 1
     -
     - host link reset, active low, asynchronous assertion
   * - ``host_rx_data``, ``host_rx_last``, ``host_rx_valid``
     - in
     - 16, 1, 1
     - ``host_clk``
     - words from the host
   * - ``host_rx_ready``
     - out
     - 1
     - ``host_clk``
     - the block takes the word offered
   * - ``host_tx_data``, ``host_tx_last``, ``host_tx_valid``
     - out
     - 16, 1, 1
     - ``host_clk``
     - words to the host
   * - ``host_tx_ready``
     - in
     - 1
     - ``host_clk``
     - the host takes the word offered
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     -
     - scan chains (chains 2c and 2c+1 through channel c, 8 and 9 on ``clk``, 10 on ``host_clk``)

Both links use the usual valid and ready rule: a word moves at an edge where valid and ready are both
high, and an offered word and its ``last`` flag stay unchanged until they move. A packet is the run of
words up to and including the word with ``last`` high.

Ports of hist_channel
---------------------

The partition is reached only through the top. It is hardened once and placed four times, so it is
verified at these ports by a testbench of its own, and the budget of the dwell loop is stated at them.
All are registered inside the partition except ``peak_ready``, which completes the handshake at the edge
where ``peak_valid`` and ``peak_ready`` are both high, as on the host link.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fe_ts``, ``fe_ts_valid``
     - in
     - 16, 1
     - straight from the top's pins
   * - ``fe_win_en``
     - out
     - 1
     - straight to the top's pin
   * - ``shot``
     - in
     - 1
     - accepted strobe, sampled by the partition at edge 2 of the shot
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is released synchronously by the top
   * - ``gate_valid``, ``gate_index``, ``gate_start``, ``gate_shots``, ``gate_enable``
     - in
     - 1, 5, 16, 3, 1
     - gate write, one per cycle at most
   * - ``close_valid``, ``close_gate``
     - out
     - 1, 5
     - a dwell has closed, one pulse per close
   * - ``peak_valid``, ``peak_gate``, ``peak_bin``, ``peak_count``, ``peak_left``, ``peak_right``,
       ``peak_floor``, ``peak_total``
     - out
     - 1, 5, 6, 16, 16, 16, 16, 22
     - peak report, held until ``peak_ready``
   * - ``peak_ready``
     - in
     - 1
     - the top takes the report
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 16
     - register access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 16
     - answer to every access (Channel registers)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

Every output of the partition changes only at a rising edge of ``clk``, or when ``rst_n`` falls, and
holds its value until the next rising edge. A report on ``peak_*`` therefore stays unchanged from the
cycle in which ``peak_valid`` rises up to and including the edge that takes it, and the next report
appears on the pins only after that edge. In cycles without a transfer the outputs hold known values:

.. list-table::
   :header-rows: 1

   * - Output
     - In a cycle without a transfer
   * - ``close_gate``
     - zero while ``close_valid`` is low, except in the three cycles after the edge at which a disable is
       sampled on ``cfg_*``, where it can keep the gate of the last close
   * - ``peak_gate`` to ``peak_total``
     - the last report taken while ``peak_valid`` is low, or zero when no report was taken since the
       last core reset
   * - ``cfg_rdata``
     - zero while ``cfg_rvalid`` is low

Shots
-----

The top samples ``fe_shot`` and ``fe_azimuth`` at its pins. A strobe is accepted when it is the first
after a core reset or comes at least SHOT_INTERVAL_MIN (1,024) cycles after the last accepted strobe.
Any other strobe is ignored, counted in ``SKIPPED`` and flagged in ``STATUS``. An accepted strobe

* increments the 16-bit shot number ``S`` (the first shot after a core reset is shot 0),
* sets the sector to ``fe_azimuth[11:9]`` of the same cycle,
* starts the counts of the four channels.

A frame is eight sectors. Nothing else of the azimuth is used.

Gates and dwells
----------------

Each channel has 24 gates (``GATES``). A gate holds a start ``start`` (a timestamp), a dwell exponent ``n`` (a dwell
is 2^n shots, n from 2 to 6) and a buffer bit. With the channel's ``BIN_SHIFT`` written ``B``, the gate
covers the timestamps

* ``start`` to ``end = min(start + (64 << B) - 1, 65535)``,
* in 64 bins of ``1 << B`` LSBs, bin ``(t - start) >> B``.

The gate's *first cycle* is ``start[15:6]`` and its *last cycle* ``end[15:6]``. The top always places
``start`` on a whole bin (its low ``B`` bits are zero). A start that is not on a whole bin is used as
written.

A dwell is open from the moment it takes effect until it closes.

* **Shots of a dwell.** The shot in which a dwell takes effect is its first shot. Each later accepted
  strobe starts its next shot, until the dwell is in its last shot (shot 2^n). A strobe that comes while
  the dwell is in its last shot and not yet closed does not count and does not restart the dwell's count.
* **Acceptance.** A valid timestamp ``t`` arriving at count ``k`` of the channel is accepted by the
  lowest-numbered gate ``g`` for which all of these hold: ``start_g <= t <= end_g``; the dwell of ``g`` is
  open; in the first shot of the dwell ``k >= first_g``; in the last shot of the dwell ``k <= max(last_g +
  FE_LAG, 3)``, with ``k`` counted from the strobe of the last shot even after a later strobe. The count
  ``k`` is otherwise that of the latest accepted strobe. The rule for the first shot keeps late timestamps
  of the previous shot out of a dwell that has just opened.
* **Counts 0 to 2.** The partition sees the strobe at edge 2, so a timestamp arriving at count 0, 1 or 2 is
  judged with the dwell states from before the strobe. A dwell that starts at the strobe takes none of
  them, and a dwell whose last shot starts at the strobe takes them without the upper bound of the last
  shot. Only gates whose first cycle, or whose ``last + FE_LAG``, is 2 or less see a difference, and the
  front end is never armed there.
* **Close.** The dwell closes at count ``max(last_g + FE_LAG + 1, 4)`` of its last shot (counted as above,
  so a gate at the far end of the range closes after the next strobe). The gate then has no open dwell, its
  buffer bit flips, and ``close_valid`` pulses once with ``close_gate = g``, three cycles after the close
  count when no other close waits. Waiting closes leave one per cycle, lowest gate first.
* **Counting.** Each accepted timestamp adds one to its bin, saturating at 65,535. A valid timestamp that
  no gate accepts while the channel is enabled adds one to ``UNMATCHED``. Accepted timestamps add one to
  ``EVENTS``. One timestamp per cycle per channel is taken without loss, whatever the pattern of bins.

Gate writes
-----------

A gate write arrives on ``gate_*`` from the top. ``gate_shots`` is the exponent ``n``. Values below 2 are
taken as 2 and above 6 as 6.

* A write with ``gate_enable = 1`` to a gate without an open dwell becomes the gate's pending dwell,
  replacing an earlier pending one. It takes effect in the current shot when it arrives at the
  partition's pins at count ``w`` with ``w + GATE_WRITE_LEAD <= first - WIN_LEAD`` (GATE_WRITE_LEAD = 4),
  the count is at most 1,023, and the channel has stayed enabled since the shot's strobe. Otherwise it takes
  effect at the next accepted strobe at which the channel is enabled. Either way the dwell then holds exactly 2^n shots.
* A write with ``gate_enable = 0`` removes the gate's pending dwell.
* A write to a gate whose dwell is open is refused. It changes nothing and sets ``GATE_REFUSED`` in the
  channel's ``STATUS``. A refused write sampled at edge ``w`` sets ``GATE_REFUSED`` for reads sampled from
  edge ``w + 4``, and a write of 1 to it sampled before edge ``w + 4`` does not clear it. The top never does
  this in normal operation.
* The new dwell counts into the gate's current buffer bit. Its bins are zero, because every closed dwell is
  scanned and cleared before its peak report leaves the partition, and the top writes a gate only after
  the gate's report or while the gate is idle.

Window enable
-------------

``fe_win_en[c]`` is high in cycle ``k`` of the current shot exactly when channel ``c`` is enabled and
``ARM_FIRST_CYCLE <= k <= 1023`` (ARM_FIRST_CYCLE = 6) and some gate whose dwell includes the current shot
has ``first_g - WIN_LEAD <= k <= last_g - WIN_LEAD``. A dwell includes the current shot from its first shot
to its last shot; a dwell waiting to close after a strobe does not include the new shot. Before the first
accepted strobe after reset or enable, and from count 1,024 on, the enable is low.

The enable leads the range by ``WIN_LEAD`` cycles. The nearest range that can be armed is cycle
``6 + WIN_LEAD`` of the shot (7.7 m with ``WIN_LEAD`` = 0).

Peak finder
-----------

Each closed dwell is scanned once. Gates 0 to 15 use lane 0 and gates 16 to 23 lane 1. A lane takes its
closed gates in closing order (lowest gate first within a cycle). With ``count[i]`` the 64 bins of the
dwell, ``LO = SEARCH_LO`` and ``HI = SEARCH_HI``:

* the window is ``LO`` to ``HI``, or the whole gate when ``LO > HI``,
* ``peak_bin`` is the lowest bin of the window whose count is the largest in the window,
* ``peak_count = count[peak_bin]``, ``peak_left = count[peak_bin - 1]`` and ``peak_right =
  count[peak_bin + 1]``, each 0 beyond the gate's edges,
* ``peak_total`` is the sum of all 64 bins,
* ``peak_floor = (peak_total - peak_count - peak_left - peak_right) >> 6``.

This is the strongest-line search over a commanded window of *Signal analyzer with FPGA*, section 2.4.2.
A report waits on ``peak_valid`` until ``peak_ready``. When both lanes have a report they take the port
in turn. After the scan every bin of the buffer is zero. The top keeps the order of each channel's
reports, so the track reports of one lane reach ``host_tx`` in that lane's closing order.

Channel registers
-----------------

Reached from the host at address ``0x100 * (c + 1) + offset``. Every access is answered in order, and
``cfg_rvalid`` rises at the second edge after the edge that samples ``cfg_valid``. The answer to a write is ``cfg_rdata[0]`` refused and
``cfg_rdata[1]`` bad address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``CTRL``
     - [0] ``ENABLE``
     - 0
     - read and write at any time
   * - 0x01
     - ``BIN_SHIFT``
     - [2:0], 0 to 6
     - 0
     - setting
   * - 0x02
     - ``FE_LAG``
     - [6:0] cycles
     - 0
     - setting
   * - 0x03
     - ``WIN_LEAD``
     - [3:0] cycles
     - 0
     - setting
   * - 0x04
     - ``SEARCH_LO``
     - [5:0] bin
     - 0
     - setting
   * - 0x05
     - ``SEARCH_HI``
     - [5:0] bin
     - 63
     - setting
   * - 0x06
     - ``STATUS``
     - [0] ``ENABLED``, [1] ``BUSY``, [2] ``REFUSED``, [3] ``GATE_REFUSED``
     - 0
     - bits 0 and 1 read only, bits 2 and 3 cleared by writing 1. ``ENABLED`` reads 1 in the enabled state
       only, and ``BUSY`` reads 1 during a clear and during a drain.
   * - 0x07
     - ``EVENTS_LO``
     - [15:0]
     - 0
     - read only, accepted timestamps, low half
   * - 0x08
     - ``EVENTS_HI``
     - [15:0]
     - 0
     - read only, high half, wraps at 2^32
   * - 0x09
     - ``UNMATCHED``
     - [15:0]
     - 0
     - read only, saturating

A setting is written only while the channel is disabled (``STATUS.ENABLED`` = 0 and ``BUSY`` = 0).
Otherwise the write is refused. A ``BIN_SHIFT`` of 7 is refused too, and so is a write to a read-only
register. Every refused write sets ``REFUSED``. Other offsets answer bad address and read as zero.
``EVENTS_LO`` and ``EVENTS_HI`` are read live, so a host that reads both while timestamps arrive reads
the halves at different times.

Channel states
--------------

* **Clear.** After a core reset the channel writes zero to every word of its four memories (CLEAR_CYCLES,
  512 cycles) with ``BUSY`` = 1, then becomes disabled. Gates are inactive and ``fe_win_en`` is low. A
  ``STATUS`` read shows ``BUSY`` 0 from 512 edges after the first edge with ``rst_n`` high, from 517 edges
  after the edge that samples a disable when no report is held, and from the later of 517 edges after the
  edge that samples the disable and 515 edges after the edge that takes a held report. A timestamp that an
  open dwell takes 1 to 7 edges before the edge that samples the disable is still written before the clear
  starts, so ``BUSY`` then reads 0 from the later of those 517 edges and 524 edges after the edge that
  samples the last such timestamp. One sampled at the same edge as the disable is not taken.
* **Enabled.** Writing ``ENABLE`` = 1 to a disabled channel enables it at once. Pending dwells then take
  effect at the next accepted strobe. Writing it during a clear enables the channel when the clear ends.
* **Drain.** Writing ``ENABLE`` = 0 to an enabled channel abandons every open and pending dwell and every
  closed dwell not yet reported. ``fe_win_en`` falls at once, ``close_valid`` and the lanes stop, a report
  already offered on ``peak_valid`` stays until it is taken, and then the four memories are cleared as
  after reset (``BUSY`` = 1). The channel is then disabled, or enabled if ``ENABLE`` was written 1 meanwhile.
  Gate writes are stored as pending in every state, so the top can load gates right after an enable.

Registers of the top
--------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - 0x5748
     - 0x5748
     - read only
   * - 0x001
     - ``ALPHA``
     - [7:0], gain ``ALPHA / 256``
     - 0x80
     - read and write
   * - 0x002
     - ``BETA``
     - [7:0], gain ``BETA / 256``
     - 0x40
     - read and write
   * - 0x003
     - ``INNOV_LO``
     - [15:0] LSBs
     - 4
     - read and write
   * - 0x004
     - ``INNOV_HI``
     - [15:0] LSBs
     - 32
     - read and write
   * - 0x005
     - ``DETECT``
     - [15:0] counts
     - 8
     - read and write
   * - 0x006
     - ``MISS_LIMIT``
     - [3:0]
     - 3
     - read and write
   * - 0x007
     - ``STATUS``
     - [0] ``CLEAR_BUSY``, [1] ``TRACK_REFUSED``, [2] ``SHOT_SKIPPED``, [3] ``BAD_PACKET``
     - 0
     - bit 0 read only, bits 1 to 3 cleared by writing 1
   * - 0x008
     - ``SECTOR``
     - [2:0]
     - 0
     - read only
   * - 0x009
     - ``SHOT``
     - [15:0], shot number ``S``
     - 0xFFFF
     - read only
   * - 0x00A
     - ``REPORTS``
     - [15:0], track reports sent, wraps
     - 0
     - read only
   * - 0x00B
     - ``SKIPPED``
     - [15:0], ignored strobes, saturating
     - 0
     - read only

Addresses 0x100 to 0x4FF are the channel registers. Every other address answers bad address. A write to
a read-only register answers refused. A new ``ALPHA``, ``BETA``, threshold or limit applies from the next
update. ``REPORTS`` counts a track report when its last word has left on ``host_tx``. A read of ``REPORTS``
counts every report whose last word left before the read request was taken.

The top keeps a copy of each channel's ``ENABLE`` and ``BIN_SHIFT`` from the answers of the channel. When
a channel's ``ENABLE`` goes from 1 to 0, the top sets its 24 gates idle and drops its reports that are
still in flight. A dropped report leaves its track record unchanged. When it goes from 0 to 1, the sector sequencer loads the channel's idle gates with the
current sector's tracks.

Host packets
------------

Every word is 16 bits. The first word of a packet is its header, whose bits [15:12] give the type.

.. list-table:: Requests from the host
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Layout
   * - 0x1
     - register write
     - 2
     - header ``{0x1, address[11:0]}``, data
   * - 0x2
     - register read
     - 1
     - header ``{0x2, address[11:0]}``
   * - 0x3
     - track write
     - 9
     - header ``{0x3, 00, index[9:0]}``, record bits [15:0], [31:16] up to [127:112]
   * - 0x4
     - track read
     - 1
     - header ``{0x4, 00, index[9:0]}``

Bits [11:10] of a track request header are ignored.

.. list-table:: Packets to the host
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Layout
   * - 0x8
     - register write answer
     - 2
     - ``{0x8, status, 0x00}``, address
   * - 0x9
     - register read answer
     - 3
     - ``{0x9, status, 0x00}``, address, data
   * - 0xA
     - track write answer
     - 2
     - ``{0xA, status, 0x00}``, index
   * - 0xB
     - track read answer
     - 10
     - ``{0xB, status, 0x00}``, index, record bits [15:0] up to [127:112]
   * - 0xC
     - track report
     - 13
     - see below
   * - 0xF
     - error
     - 1
     - ``{0xF, status, 0x00}``

Status codes are 0 done, 1 refused, 2 bad address, 3 bad length, 4 bad type. A read that is not done
answers data zero.

* Every request gets exactly one answer, and answers leave in the order of their requests.
* A packet whose ``last`` comes before or after the length of its type is dropped and answered by an error
  packet with status bad length. A packet of any other type is dropped and answered by an error packet
  with status bad type. Both set ``BAD_PACKET``. The words of a dropped packet up to its ``last`` are read
  and discarded.
* Track reports leave between answers, never inside a packet. When an answer and a report both wait, they
  take turns.

.. list-table:: Track report
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``{0xC, flags[3:0], 0x00}``, flags [0] hit, [1] dropped, [2] the gate moved to a new sector's track
   * - 1
     - ``{000000, track[9:0]}``
   * - 2
     - gate start of the reported dwell
   * - 3
     - ``{00, peak_bin[5:0], 0, n[2:0], 0, n_next[2:0]}``
   * - 4 to 7
     - ``peak_count``, ``peak_left``, ``peak_right``, ``peak_floor``
   * - 8, 9
     - ``{0000000000, peak_total[21:16]}``, ``peak_total[15:0]``
   * - 10
     - updated range, whole LSBs (``r'[23:8]``)
   * - 11
     - updated rate, signed 7.8 LSBs per shot (``v'[19:4]``)
   * - 12
     - shot number of the close, ``S_close``

``n`` is the exponent of the reported dwell and ``n_next`` that of the next dwell (equal to ``n`` for a
dropped track).

Track record
------------

A record is 128 bits, at index ``{sector[2:0], channel[1:0], gate[4:0]}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [0]
     - ``valid``
     - the record holds a track
   * - [3:1]
     - ``n``
     - dwell exponent of the next dwell, 2 to 6
   * - [7:4]
     - ``misses``
     - consecutive misses
   * - [23:8]
     - ``t_last``
     - shot number of the last dwell centre
   * - [47:24]
     - ``r``
     - range at ``t_last``, unsigned 16.8 LSBs
   * - [67:48]
     - ``v``
     - range rate, signed 7.12 LSBs per shot
   * - [83:68]
     - ``start``
     - gate start of the dwell in flight
   * - [99:84]
     - ``peak``
     - last peak count
   * - [115:100]
     - ``floor``
     - last noise floor
   * - [127:116]
     - ``hits``
     - detections, saturating at 4,095

After a core reset every record is zero (invalid). The clear takes 512 cycles, during which track requests
wait. Register requests are served during the clear. The bank of a record is ``sector[0]``. A host-written
exponent outside 2 to 6 is used as the nearer of 2 and 6.

Gate state of the top
---------------------

The top keeps, for each of the 96 gates, a state (idle, tracking or closed) and the sector of the track
it holds. A gate ``(c, g)`` holds the track ``{sector, c, g}``.

* **Load.** When the sector changes at an accepted strobe (and for the first accepted strobe after reset),
  and when a channel is enabled, the sector sequencer reads the record ``{sector, c, g}`` of every idle gate
  of the enabled channels, channel 0 gate 0 first. For a valid record it writes the gate with the
  prediction below, writes ``start`` back into the record and sets the gate tracking. An invalid record
  leaves the gate idle. Without contention the sequencer reads one record every second cycle.
* **Close.** ``close_valid`` sets a tracking gate closed and stamps it with ``S[7:0]``.
* **Update.** A peak report of a closed gate runs the update below. A report of a gate that is not closed,
  or of a disabled channel, is dropped.
* **Host access.** A host track write to a record held by a gate that is tracking or closed is refused and
  sets ``TRACK_REFUSED``. The check and the sequencer's load are made in the same arbiter grant, so a write
  either lands before the load reads the record or is refused. Host reads are always served.
* The arbiter of each bank serves the update first, then the sequencer, then the host.

Filter arithmetic
-----------------

All values are integers. ``floor(x / 2^k)`` is an arithmetic shift right. ``clampU24`` limits to 0 to
2^24 - 1 and ``clampS20`` to -2^19 to 2^19 - 1.

*Elapsed shots.* ``S_close`` is the shot number current when the top samples ``close_valid``, which is
the shot of the close count unless the close reaches the top after a later strobe (a close queued behind
others across the strobe, or one at the very start of a shot). A gate at the far end of the range closes
after the next strobe and so carries the next shot's number. The update rebuilds ``S_close`` from the
stamp as ``S_close = S - ((S[7:0] - stamp) mod 256)``. The centre of the reported dwell is ``t_c = S_close -
2^(n-1)``. The elapsed shots are ``T = (t_c - t_last) mod 2^16``, and 1 where that is 0.

*Reciprocal.* With ``k = floor(log2 T)`` and ``m = T >> (k - 5)`` for ``k >= 5``, else ``T << (5 - k)``
(so ``m`` is 32 to 63), ``R(T) = round(2^21 / m) >> k``, where ``round(2^21 / m) = floor((2^22 / m + 1) /
2)`` is a table of 32 values. ``R(T)`` is close to ``2^16 / T`` and exact for powers of two.

*Update.* With ``B`` the channel's ``BIN_SHIFT``:

* prediction ``p = clampU24(r + floor(v * T / 16))``,
* measurement ``z = (start << 8) + ((2 * peak_bin + 1) << (B + 7))``, the centre of the peak bin,
* innovation ``e = z - p`` and ``|e|`` its magnitude in whole LSBs, ``mag = abs(e) >> 8``,
* detection ``hit = peak_count >= peak_floor + DETECT``,
* on a hit: ``r' = clampU24(p + floor(ALPHA * e / 256))``,
  ``v' = clampS20(v + floor(floor(BETA * e / 256) * R(T) / 4096))``, ``misses' = 0``,
  ``hits' = min(hits + 1, 4095)``,
* on a miss: ``r' = p``, ``v' = v``, ``misses' = misses + 1``, ``hits' = hits``.

*Dwell controller.* On a miss, or a hit with ``mag > INNOV_HI``, ``n' = max(n - 1, 2)``. On a hit with
``mag < INNOV_LO``, ``n' = min(n + 1, 6)``. Otherwise ``n' = n``. A miss with ``misses' >=
max(MISS_LIMIT, 1)`` drops the track. A dropped record is written with ``valid`` and ``misses`` zero.

*Next gate.* The next dwell follows at once, so its centre is ``T_next = 2^(n-1) + 2^(n'-1)`` shots after
``t_c``. ``p_next = clampU24(r' + floor(v' * T_next / 16))``. The gate is placed on a whole bin around it,
as in the tuning step of one spectral line of *Signal analyzer with FPGA*, section 2.4.2:

* ``W = 64 << B``, ``s = (p_next >> 8) - W / 2``, 0 where negative,
* ``start' = s`` with its low ``B`` bits cleared, at most ``65536 - W``.

*Write-back.* The record gets ``valid`` = not dropped, ``n'``, ``misses'``, ``t_last = t_c``, ``r'``, ``v'``,
``start'``, ``peak = peak_count``, ``floor = peak_floor`` and ``hits'``.

*Revision.* If the track is dropped the gate becomes idle. Otherwise, if the sector has not changed since
the gate was loaded, the gate is written with ``start'`` and ``n'`` and becomes tracking. If the sector has
changed, the record is written back as above and the gate is loaded with the current sector's track as the
sequencer does (flag [2] of the report); an invalid record leaves it idle.

*Load.* A load reads the record at shot number ``S_load`` (the value of ``S`` when the record is read) and
predicts the centre ``S_load + 2^(n-1)``: ``T = (S_load + 2^(n-1) - t_last) mod 2^16``, ``p_next =
clampU24(r + floor(v * T / 16))``, and the start follows as for the next gate.

*Report.* Each update sends one track report: flags, track, the reported dwell's ``start``, ``peak_bin``,
``n``, ``n'``, the peak fields, ``r'[23:8]``, ``v'[19:4]`` and ``S_close``.

The stamp keeps 8 bits, so ``S_close`` is right when the report reaches the update within 255 shots of
the close. The top never holds reports that long unless the host stops taking packets.

Reports and back pressure
-------------------------

The report queue holds four track reports. When it is full the update stops taking peak reports, the
partitions hold theirs on ``peak_valid``, and closed dwells wait in their lanes. No report or count is lost
while the host is slow.

Host requests wait behind their answers. With the link idle, no track report waiting and
``host_tx_ready`` then held low, the block takes 23 one-word register reads. Five answers and the first
word of the sixth fill the 16-word transmit queue, the seventh request waits in the decoder and 16 words
wait in the receive queue. ``host_rx_ready`` stays high after the first 21 reads while no further word is
offered, and after the 23rd it stays low until answers move on ``host_tx``.

Dwell loop latency
------------------

Without contention, the gate write of a revision is sampled at the partition's ``gate_*`` pins at most 63
cycles after the edge at which the dwell's last timestamp could be sampled at the ``fe_ts`` pins (count
``last + FE_LAG`` of the last shot), and the revision is in effect one cycle later. The testbench measures
this from the ports. It gives tracks a rate that moves the revised gate ahead of the close within the same
shot, so that by the rule for gate writes the revised gate arms ``fe_win_en`` in that shot exactly when its
write came at least GATE_WRITE_LEAD cycles before ``first' - WIN_LEAD``. Gates with different margins
bound the latency from both sides.

Resets
------

``rst_n`` and ``host_rst_n`` are each synchronized into both clock domains.

* **Core reset alone.** Every ``clk`` register is reset: shot number, sector, gate states, queues, channel
  registers and counters. The memories are cleared after the reset as given above. ``host_rx_ready`` is
  low from the reset until the link is up again. A packet being received is dropped whole. When the host
  was inside a packet at the reset, the words up to that packet's ``last`` are taken and dropped after
  ``host_rx_ready`` rises. A packet being sent on ``host_tx_*`` is finished while ``host_clk`` runs, and
  only then is the transmit queue emptied. No packet starts on ``host_tx_*`` once the core reset has
  asserted, whether or not ``host_clk`` runs during it.
  The decoder and encoder stay in reset, and ``host_rx_ready`` low, until that emptying is done in both
  domains, so no old word follows the reset.
* **Host reset alone.** The ``host_clk`` side stops at once: ``host_tx_valid`` and ``host_rx_ready`` are low,
  both queues of the link are emptied, and the decoder and encoder are held in reset until the host reset
  has ended in both domains. Answers that were not yet sent are dropped. Track reports stay queued and are
  sent after the reset, so none is lost. A report whose last word moved before the reset is not sent
  again. The tracking in the ``clk`` domain goes on.
* **First access.** The first word offered when ``host_rx_ready`` rises after either reset is taken, and
  its packet is answered. The core leaves reset at the third rising edge of ``clk`` after ``rst_n`` rises
  and samples ``fe_shot``, ``fe_azimuth`` and ``fe_ts`` from the fourth. Timestamps are taken from the first edge after the partitions leave reset, and
  counted once the clear is done and the channel is enabled.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two timestamps of one bin, or of the two bins of one memory word, in consecutive cycles
     - both counted, at any distance in flight
   * - A timestamp inside two gates
     - the lowest-numbered gate with an open dwell takes it
   * - A late timestamp of the previous shot inside a dwell that has just opened
     - not taken by that dwell (first-shot rule), taken by an open dwell that covers it
   * - A gate write to a gate whose dwell is open or waiting to close
     - refused, ``GATE_REFUSED`` set
   * - A gate write while the dwell's shot has passed ``first - WIN_LEAD - 4``
     - takes effect at the next strobe
   * - A setting written while its channel is enabled or busy
     - refused, ``REFUSED`` set, answer status refused
   * - A channel disabled in mid-dwell
     - dwells abandoned and memories cleared before ``ENABLED`` and ``BUSY`` read 0, gates idle in the top
   * - A host track write to a record held by a tracking or closed gate
     - refused, ``TRACK_REFUSED`` set
   * - A host track write and a sequencer load of the same record
     - one grant orders them, the write lands before the read or is refused
   * - A host track read against an update of the same record
     - the order is free, the read returns the record before or after the update
   * - Answers and reports both waiting
     - they take turns
   * - A strobe less than 1,024 cycles after the last accepted one
     - ignored, counted in ``SKIPPED``
   * - A core reset while a packet is being sent
     - the packet is finished, then the queue is emptied
   * - A packet being received at either reset
     - dropped whole, no answer, its rest taken and dropped after a core reset alone
