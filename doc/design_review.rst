Design review
=============

The plan was read against the requirements, with concrete cases worked through it step by step. Each row
is a fault that was shown with a failing case, the fix now in the specification, and the testbench run
(``+test=NAME``) or flow run that covers it. Rows R1 to R10 come from the first reading of the plan,
rows S1 to S5 from a second one, F1 from the first placements, F2 to F5 from the first routed runs of
both levels and their sign-off, F6 to F19 from the closure at the outline goal, F20 to F23 from the
release runs, K1 onwards from the kit-update ECO, P1 to P7 from the repairs at the ports of release
1.1, F24 and F25 from their layout by a new frozen run and its kit-update ECO, P8 from the
analysis of the benches' surviving mutants, F26 and K14 from the clock arrival check of that
layout, F27 from a stricter reading of the kit's antenna rule on its GDS, and F28 from the layout
of its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bin-63 timestamp at the last allowed cycle of a dwell was compared after the gate had gone
       inactive and was lost, and one a cycle earlier landed in the new buffer. At ``BIN_SHIFT`` 0 the
       whole last shot was lost.
     - high
     - The close compare sits at the match stage and counts to ``last + FE_LAG + 1``. Each event carries
       its buffer bit from the compare. A scan starts only after the gate's last write.
     - ``close_edge``: last-shot timestamps at the last allowed count, ``BIN_SHIFT`` 0 and 6, every count
       checked against the model
   * - R2
     - A gate at cycles 960 to 1,023 with ``BIN_SHIFT`` 6 had its close point beyond the 10-bit counter,
       which the next strobe restarted. The gate never closed.
     - high
     - An 11-bit count per shot that a later strobe does not restart for a gate waiting to close, and such
       a gate does not count that strobe.
     - ``close_edge``: gate at the end of the range, minimum shot interval, ``FE_LAG`` 127, report and
       revision checked; partition bench ``+test=gates``: gates whose range runs past 65,535, so that
       their last cycle is cut to 1,023, at ``BIN_SHIFT`` 0, 3 and 6 and ``FE_LAG`` 9 to 127, each
       closing after the next strobe at its exact count
   * - R3
     - A gate revised at cycle 2 of a shot whose window lay ahead took that shot but started its count at
       the next strobe, so a 4-shot dwell held 5 shots.
     - high
     - A write takes effect at once only when ``w + 4 <= first - WIN_LEAD``, and that shot is the first of
       the dwell. Otherwise it waits for the next strobe.
     - ``revision``: writes before and after the gate's range, ``peak_total`` checked against exactly 2^n
       shots
   * - R4
     - A gate closed, the sector changed ten cycles later, and the sequencer loaded the new sector's track
       into the inactive gate. The old track's revision then moved the gate while its reports were filed
       under the new sector.
     - high
     - Per-gate state (tracking, closed, idle). The sequencer loads only idle gates. A closed gate gets one
       revision, which carries the new sector's track when the sector has changed.
     - ``sector``: sector change inside the close-to-revision window, both records and a single gate load
       checked; ``burst``: a second dwell on the next sector's tracks
   * - R5
     - ``host_rst_n`` alone zeroed the receive write pointer while the core side still held 6, and the
       decoder replayed ten stale words. ``rst_n`` alone let the host side accept words into a core in
       reset.
     - high
     - Each reset is synchronized into both domains. While either is in reset the FIFOs, decoder and
       encoder are held and ``host_rx_ready`` is low. A cut received packet is dropped. The transmitter
       starts only whole packets.
     - ``core_reset`` and ``host_reset``: each reset alone in mid-packet, then a packet in the first cycle
       after release
   * - R6
     - After a reset the histogram memories held old or unknown data, so the first dwells added to it, and
       an unknown reached ``gate_start`` and ``fe_win_en`` in four-state simulation.
     - high
     - After a core reset the partitions zero all memories in 512 cycles and the top invalidates every
       record, with gates inactive and ``fe_win_en`` low meanwhile.
     - ``core_reset`` and ``all_gates``: first dwells after a reset with every gate tracking, against the
       model; ``core_reset``: a reset in mid-shot while the tracks of every channel wait as pending
       dwells, then the channels enabled at ``BIN_SHIFT`` 6 with no track, ``fe_win_en`` low and
       timestamps from 0 to 4,095 unmatched; partition bench ``+test=reset``: a pending dwell at a
       one-cycle reset, then ``BIN_SHIFT`` 6 with ``fe_win_en`` low outside the one gate written after
       it; ``make fourstate``: Icarus from unknown flops and memories
   * - R7
     - Bins 2k, 2k, 2k, 2k+1 in consecutive cycles made the fourth event read word k on the edge that port B
       wrote it. The macro has no conflict handling, and its model returns the old word.
     - high
     - Forwarding compares word addresses and forwards whole words. The memory wrapper asserts that no read
       meets a write of the same word.
     - ``same_word``: same-word patterns at every distance in flight, with the wrapper's assertion armed
   * - R8
     - 32 gates closing together took 1,152 cycles in one scan lane, longer than the minimum shot interval,
       so the last gates missed a shot after every such burst.
     - medium
     - Two scan lanes, one per half of the gates, about 600 cycles for a full burst.
     - ``burst``: all 24 gates of a channel closing in one shot, every report checked, lane order at the
       host; ``all_gates``: all 96 gates tracking with scans in both lanes beside timestamps
   * - R9
     - The registered enable armed one cycle late, and the strobe reached the generator through five
       stages, so near gates could not be armed.
     - medium
     - Compare against the gate's cycles less ``WIN_LEAD`` with the count running ahead of the pipeline, and
       feed the strobe to a south pin of each partition. Nearest armable cycle is ``6 + WIN_LEAD``.
     - ``window``: ``fe_win_en`` every cycle against the model, a gate at the nearest armable range, at
       ``BIN_SHIFT`` 0
   * - R10
     - Four timestamp copies serving eight gates gave 16 comparator inputs per bit, against the kit's fanout
       limit of 8, and the shot count had about 98 loads.
     - medium
     - Two copy stages (two, then eight copies of four gates each), the same for the shot count. The loop
       budget takes the two extra cycles.
     - placed timing of ``hist_channel`` at the slow corner and the fanout check
   * - S1
     - A track measured once a frame, about 500 shots apart, had its rate divided by the dwell length (64),
       so its next prediction moved 62 LSBs instead of 8 and the gate lost the target.
     - high
     - The record keeps the shot number of its last dwell centre. Both the prediction and the rate update use
       the real elapsed shots, with a 32-entry reciprocal table defined bit-exactly.
     - ``sector``: a track returning after a frame, rate and range checked against the model
   * - S2
     - Disabling a channel in mid-dwell to change ``BIN_SHIFT`` either mixed bin widths in one histogram or
       left the top's gates tracking forever.
     - high
     - A disable abandons open dwells, clears the memories and sets the channel's gates idle in the top
       before ``ENABLED`` and ``BUSY`` read 0. An enable loads the current sector's tracks.
     - ``packets``: disable in mid-dwell, setting change, enable, next reports checked
   * - S3
     - A gate revised too late for shot k became active at strobe k+1 and took shot k's late timestamps,
       which belonged to a lower-priority gate still open.
     - high
     - In its first shot a dwell accepts timestamps only from count ``first`` on.
     - ``revision``: late timestamps of the previous shot at a newly opened gate
   * - S4
     - A host write to a record between its fetch and its write-back by the update was silently
       overwritten.
     - high
     - A host write to a record held by a tracking or closed gate is refused and flagged, in the same grant
       as the sequencer's loads.
     - ``packets``: write to a live record refused, write to a free record done
   * - S5
     - A core reset shorter than a stalled transmit packet released the encoder, whose next answer was then
       deleted by the late flush or joined to the old packet.
     - high
     - After a core reset the decoder and encoder stay in reset, and ``host_rx_ready`` low, until the
       transmit FIFO has been emptied in both domains.
     - ``core_reset``: ``host_tx_ready`` held low past a short core reset, then a register read; six resets
       with the last word of an answer on the wire and a whole answer behind it
   * - F1
     - The partition at the plan's 1,180 x 1,480 um with 50 um channels placed at 56% utilization but
       overflowed 1,787 times at the global-route estimate, at the channel mouths and on wires crossing the
       memory column, and the top's band at 482 um held its logic at 84% of the free area.
     - high
     - Channels of 90 um and a partition of 1,320 x 1,552 um (trial placement 428 overflows at 46%), with the
       top at 5,540 x 2,216 um and a band of 634 um. The final outline follows from the routed area at RTL
       freeze.
     - placement runs of both levels on the new outline (runs table)
   * - F2
     - The top's TopMetal2 straps came in VDD and VSS pairs every 125 um, so the supply bumps of the 250 um
       grid (rows at y = 125 + 250 j) fell between straps and sign-off could not feed the grid from them.
     - medium
     - One 20 um TopMetal2 strap under each row of bumps, of that row's net, so each net has a strap every
       500 um. The ``[power]`` sources are the bumps of the 5,540 x 2,216 um die.
     - the top's sign-off ``ir`` check
   * - F3
     - The track memories' ``A_DOUT`` pins drove 70 to 80 fF against the 64 fF limit, since the placer
       put their read registers up to 280 um away, behind buffers.
     - medium
     - After global placement the flow removes the buffers on those nets and places each read register
       right below its pin, as the floorplan intends.
     - the top's sign-off ``electrical`` check
   * - F4
     - Read flat, the partitions' registers took the clock up to 0.53 ns before the top's, against the
       0.1 ns allowed for the top tree's imbalance. The tree builder balanced the partition clock pins on
       estimated wires only.
     - medium
     - The top's ECO stage reads each partition pin's arrival on the extracted routes and buffers a pin
       that is more than 50 ps earlier than the top's mean arrival less the partition's own insertion
       delay, which the partition's abstract gives.
     - ``make targets`` on the flat timing of the routed levels
   * - F5
     - Gate-level simulation from a random start tripped a check of the update pipeline at the first
       edge: a reset copy that started low saw no reset edge, so the check ran on random state.
     - low
     - The checks start once the reset has been seen at an edge, and synthesis leaves them out.
     - sign-off ``gatesim`` of both levels
   * - F6
     - In run C global placement at a density of 0.60 packed every cell into the partition's east strip.
       The south band was empty, and the ``fe_ts`` pins were wired up to 741 um to their port registers.
     - medium
     - Placement density from the cells' share of the free core. The port registers are held beside
       their pins, and for global placement the front end is fenced into the band and each memory's pin
       registers into the channel they face. The gate table stays in the east strip, since in the band it
       overflowed the band's edge and left its reset 1.1 mm from the pin.
     - partition flow runs and ``scripts/front_end_ports.tcl`` (record 15)
   * - F7
     - The top had 26,762 logic cells after synthesis and 43,730 placed. Of the 16,968 added, 1,792 are
       hold cells (about 1,150 not needed on the final routes), 5,394 are ties (4,636 of them one to
       each reset pin of a flop without a reset, where about 580 would meet the fanout limit) and 5,744 are global-placement buffers
       (3,901 of drive 1).
     - low
     - None in the frozen design, whose timing and area targets are met. The kit-update ECO replaces
       every banned hold cell and drive-1 buffer.
     - cell account of run C (record 11)
   * - F8
     - In run C, ``u_channel3``'s registers took the clock 0.227 ns before the top's mean, against 0.1 ns.
       The top's ECO set the partitions' clock pins once, on estimated wires, and its extraction then
       read that pin 0.201 ns early.
     - medium
     - The ECO sets the partitions' clock pins again in every round from its fresh extraction
       (``648292d``).
     - ``make targets`` on the flat timing of each ``make signoff``
   * - F9
     - A release counts the partition's mutants by the top's bench alone, which killed 24 of 30 (bar 26).
     - medium
     - The ``window`` run queues two closes behind a scan in each lane, which kills the control mutant
       of a lane's ``head`` bit (control logic 18 of 20). The six other survivors change nothing at the
       top's ports (record 14), so the release bar stays unmet on this draw. Test-mode reset pulses
       caught none of them, and monitors of the partition's peak handshake and memory ports, which
       see survivors 13 and 10 inside the top, are refused by the sign-off's rule that a bench judges
       the design at its ports (record 14). The miss stands in ``signoff/pending`` under the project key
       ``release-mutants``, since a row under ``mutants`` fails every ordinary run, which counts the
       partition bench and reaches 26 (record 22). Release 1.0 goes on with it open.
     - sign-off ``mutants`` at a release (record 22)
   * - F10
     - At 5,460 um the gap between the east pair of track memories held no TopMetal1 strap, so 26 Metal1
       rails in it floated (PSM-0069).
     - medium
     - The power grid moves the TopMetal1 offset by the least amount that puts a strap pair into every
       gap between SRAMs side by side.
     - the flow's own grid check, and sign-off ``grid`` and ``ir``
   * - F11
     - The top's ECO at the new outline stopped twice: a partition clock pin's estimated transition fell
       beyond the insertion table, and repair_timing stopped with GRT-0703 after a buffer removal.
     - medium
     - The insertion table extends by its last slope, and the ECO's setup repair removes no buffers.
     - the top's ECO stage in each ``make signoff`` (record 15)
   * - F12
     - The flow timed ``scan_en`` and ``test_mode`` over one functional period, which no tree can meet
       (-0.95 ns): the tree step's setup repair stopped early and left the functional paths at -0.72 ns.
     - high
     - The flow's constraints bound both to four functional periods, inside the shift period at which
       sign-off times ``scan_en``; hold keeps its check. Sign-off holds ``test_mode`` at 1 in ``shift``.
     - the top's tree step in each ``make signoff`` (record 16); ``shift`` ``slack`` of both levels
   * - F13
     - At a 100 um buffer distance the top's register tree was made of cells and the branches to the clock
       gates of wires: gated registers took the clock 0.84 ns early at slow and 0.67 ns late at fast
       against their launch, so the same paths carried hold cells and missed setup.
     - high
     - Trunks take a buffer every 200 um: the registers' arrival spread fell from 0.49 to 0.087 ns (slow),
       delay cells from 2,069 to 1,145.
     - the top's tree step and sign-off ``slack`` and ``clocks`` (record 16)
   * - F14
     - The top's ECO could stop in a round with a tool error and leave no database, and a later round
       could end worse than an earlier one.
     - medium
     - The ECO keeps each round's database, ends on the best clean round, and abandons a round whose
       repair stops with an error.
     - the top's ECO stage in each ``make signoff`` (record 16)
   * - F15
     - With trunks buffered every 200 um, the leaf buffers of five gated clocks lay within one buffer
       distance of each other, so the tree built no level under the gate's root buffer, which then drove
       16 to 32 leaf buffers against Liberty's fanout of 8. The flow's repairs leave clock nets alone.
     - high
     - The tree step halves the loads of any clock net over a fanout of 8 by location until each group
       has eight or fewer, each group behind a buffer of the driver's master (12 buffers at the top).
     - the top's tree step report and sign-off ``electrical`` in each ``make signoff`` (record 17)
   * - F16
     - In run F each partition's port registers took the clock 0.107 to 0.191 ns before the top's
       register mean, against the 0.1 ns of ``make targets``, while the partitions' register means lay
       within 0.069 ns: inside the partition the port registers are 0.122 ns ahead of its mean, and the
       top's ECO aimed each partition clock pin at the register mean alone.
     - medium
     - The partition's views give both means for each pin transition, and the ECO aims each pin midway
       between them with a 30 ps tolerance (``e1474d4``). In run G the port registers still missed on
       three copies (-0.134, -0.105, -0.186 ns): the stage kept a round of equal slack with a pin
       0.096 ns early, the buffer steps are coarser than the 40 ps on either side, and flat timing reads
       the register mean about 0.03 ns earlier than the view. Closed with F17 in run H.
     - ``make targets`` in ``make signoff`` (records 17, 18)
   * - F17
     - Inside the partition the port registers took the clock 0.122 ns before the register mean (run G),
       so the top could not aim a partition clock pin within 0.1 ns of the top's mean for both.
     - high
     - The partition's tree step puts an ``sg13g2_buf_4`` in front of the clock pins of port registers
       more than 0.05 ns before the register mean, one per clock net (``5b15ed8``). In run H the two
       means lay 0.048 ns apart and ``make targets`` passed 12 of 12 (port registers -0.055 to
       +0.002 ns).
     - ``make targets`` in ``make signoff`` (record 19)
   * - F18
     - The top's flow constraints cut the scan ports' paths with plain false paths, which also removed
       their hold from every repair. Run H's frozen top missed hold in shift mode at the fast corner by
       0.011 ns from ``scan_in[9]``, and our flat timing script did not flag it.
     - high
     - The flow's cuts on the scan ports are ``-setup`` only, and the scan inputs' minimum input delay in
       the flow's file lies 0.15 ns below the shift mode's (``4020cc4``).
     - sign-off ``slack`` of ``wadi_hist`` in ``make signoff`` (records 19, 20)
   * - F19
     - Runs H and I built byte-identical partitions, but run J's, from the same scripts at the same
       thread count, first differs at the detailed placement after the tree's hold repair (10,348
       instances mirrored against 10,347), with every earlier database byte-identical. A rebuild can
       therefore give figures a little off those of an earlier run.
     - medium
     - The tree stage no longer mirrors instances after its repairs. From one placement the step gave
       either count at eight threads, with one memory arena too, and at one thread the count followed
       the process's environment, so the order of its candidates follows the heap layout of the whole
       process (records 23 and 24). Without it the tree stage cost 1.5% more wirelength.
     - two builds of one commit side by side, one by ``make signoff`` and one from a bare shell, compared
       stage by stage (run L)
   * - F20
     - The top ECO's release run passes ``levels`` on the partition ECO's sign-off report, which its
       ``[[macro]]`` table names, while the partition ECO's own release run fails ``mutants``. The frozen
       top reads the partition's release run and fails ``levels``.
     - medium
     - ``make release`` runs both partition configurations at the release bars first, each into the
       folder that its top's ``levels`` reads, and then the two tops, so no top is released on an
       ordinary run of its partition.
     - ``make release`` (run L)
   * - F21
     - A release counts only the bench of the design file, and the partition's was the top's bench,
       which reaches the partition only as the top drives it. The top ties ``gate_enable`` to 1 and takes
       a report before the cycle in which the partition's peak fields move, so six mutants that change the
       partition's pins survived, and the release failed ``mutants`` at 24 of 30.
     - high
     - The partition's own self-checking bench is the bench of its design file. It checks every output
       pin in every cycle, replays channel 0's share of the top's workload at the pins, and drives what
       the top never does. The interface states what the pins hold between transfers.
     - ``signoff`` mutants, coverage and gatesim of ``hist_channel`` (record 25): 26 of 30, control 19 of
       20, by that bench alone
   * - F22
     - The kit ECO replaced 6,116 banned instances in the partition and 9,698 in the top and rerouted
       about 12,700 partition and 18,000 top nets on 12% more wire capacitance, yet flat timing across the
       levels, the partition copies' clock arrival against the top's registers, the IR sum of both levels
       and scan shift were run only on the frozen databases.
     - medium
     - ``make signoff`` runs the same own checks on the ECO databases of both levels with the ECO's
       extraction on the updated kit (``make flat-timing-eco``, ``targets-eco``, ``scan-shift-eco``).
     - own checks of run L
   * - F23
     - Without the tree stage's mirroring the top's frozen ECO stalled at -0.063 ns after four rounds
       (run L), on paths from the filter's gain register into its ``wide_operand_*`` registers, whose
       clock arrives 0.71 ns before the launch clock while their own outputs and inputs keep ample slack.
       Data-path repair can't recover early capture clock, and the frozen ECO had no other remedy.
     - high
     - The frozen ECO lags the clock of such capture registers from its second round, with the kit
       ECO's procedure of row K9, now in ``flow/capture_lag.tcl``. The kit ECO replaced it by the
       steps of row K13.
     - ``wadi_hist`` ``slack`` in ``make signoff`` (runs M and O; +0.063 ns in run O)
   * - F24
     - The first layout of the repairs at the ports (run P) missed setup on the top by 1.40 ns after the
       detailed route, and its ECO rounds reached only -1.27 ns: stage 9 of the filter ran from
       ``s8_rate_candidate`` through the rate's clamp, two shifts and two sums into ``offset_held``,
       9.1 ns of logic with the launch clock 0.59 ns after the capture clock.
     - high
     - The rate is clamped in stage 8, ahead of its register (``s8_rate_clamped``), with the same
       function and latency. Run Q's top then stood at -0.061 ns at placement (run P -1.419 ns) and its
       frozen ECO ended at +0.055 ns.
     - top bench, all runs; ``wadi_hist`` ``slack`` in run R (run record *Runs P, Q and R: the repairs at
       the ports*)
   * - F25
     - Run Q's frozen top ended with a slew of 0.648 ns at a track memory's data pin against its
       0.595 ns, driven straight by a drive-2 scan flop, which has no larger drive, so the frozen ECO's
       driver sizing passed it by in all four rounds.
     - medium
     - From round 2 the frozen ECO gives a driver still over its limit at its largest drive a drive-8
       buffer for all its loads. Run R's frozen ECO buffered that flop in round 2 and ended with no
       electrical miss.
     - ``wadi_hist`` ``electrical`` in run R
   * - F26
     - Run R's frozen ECO left ``u_channel0``'s clk pin 0.125 ns later than its aim after its last
       round, since it set only pins that were early, and that copy's port registers took the clock
       0.134 ns after the top's mean, against 0.1 ns. The buffers of round 2 had read 0.004 ns late by
       estimate and 0.126 ns late once extracted.
     - medium
     - A pin more than 30 ps late gets a stronger or weaker master on one of its pin buffers, and a pin
       more than 60 ps off its aim asks for another round and counts as a miss in the choice of round
       (``flow/clock_pins.tcl``). In run T round 3 gave the pin's last buffer drive 8, which left the pin
       0.020 ns early, with setup and hold as in run R.
     - ``make targets`` in run T
   * - F27
     - In run T's frozen top GDS, read by a copy of the kit's antenna deck that counts a layer's metal
       unless a diffusion is joined at that layer or below, three nets into the partitions broke the
       limit of 200 on Metal4: ``u_channel1``'s ``cfg_wdata[5]`` (329) and ``cfg_wdata[6]`` (308) and
       ``u_channel2``'s ``rst_n`` (255). ``check_antennas`` sees the partition only through its abstract,
       which has no antenna values, and the diode that the top put beside each partition input did not
       protect the gates inside.
     - high
     - Each level places a diode beside every input port and every gate that an input port drives, and
       beside every memory input that logic drives, as well as at the partitions' edges
       (``flow/edge_antennas.tcl``). ``make antenna`` and ``make antenna-eco`` run the copy of the deck
       on both tops' GDS.
     - ``make antenna``, ``make antenna-eco`` and ``make antenna-bad`` in run U
   * - F28
     - With the diodes of row F27, run U's frozen top left its frozen ECO at -0.050 ns on one endpoint,
       ``table_write_data[82]``, whose capture clock came 0.29 ns before the launch clock of the
       filter's ``s7_hit``. Its data input had 0.164 ns of hold at the fast corner, against the 0.2 ns
       that the capture lag asked for, so no round lagged it. Round 4 stopped in ``repair_design`` with
       RSZ-0074 (a net's incremental global route reached one of its two loads), which ended the stage.
     - high
     - A capture register takes a lag buffer with 0.15 ns of hold at its data input and of setup at
       its outputs, and a design repair that stops at a round's start with no electrical miss to repair
       leaves the round to the timing repairs (``flow/eco.tcl``). The top's frozen ECO then ended on
       round 3 at +0.060 ns.
     - ``wadi_hist`` ``slack`` in run U
   * - K1
     - The kit has XOR2 and XNOR2 only at drive 1, so the update leaves no XOR cell. NOR2 into A21OI gives
       XOR and NAND2 into O21AI gives XNOR, not the other way round.
     - high
     - The ECO builds each group from the Liberty functions' check on all four input pairs before it
       changes the netlist.
     - ``make kit-groups-bad`` (swapped groups fail), the kit ECO stage (record 13)
   * - K2
     - In one session the extraction of the frozen partition reordered tie-cell wires, and the detailed
       router then stopped on them (DRT-1010, non-orthogonal wire).
     - medium
     - Each ECO round is a session of its own that never routes after it has extracted.
     - the kit ECO stage (record 13)
   * - K3
     - Legalized with the frozen flow's padding of one site, the new and swapped cells moved up to 525 um
       and the incremental global route did not end in 18 minutes.
     - medium
     - The ECO legalizes without padding, every unchanged cell locked.
     - the kit ECO stage and ``make eco-targets`` (record 13)
   * - K4
     - At the top the XNOR2 group's O21AI, at drive 1 only, drove four loads in 0.353 ns on the worst
       path, and the split gates loaded each input net twice (a flop at 0.117 pF): eight filter endpoints
       missed setup by up to 0.140 ns on run C's database.
     - high
     - Below 0.2 ns of setup slack on the updated RC, XNOR2 becomes NOR2 into A21O at drive 2 and XOR2
       NOR2 into A21OI at drive 2; a driver of the worst paths gets a drive-8 buffer for its loads with
       slack to spare.
     - the top's kit ECO and sign-off ``slack`` of ``wadi_hist_eco`` (record 17)
   * - K5
     - A later ECO round, repairing on estimates, undid an earlier round's setup gain (-0.108 ns after
       round 2, -0.140 ns after round 3), and the stage kept the last round.
     - medium
     - The stage keeps the clean round with the best worst slack.
     - the kit ECO stage (record 17)
   * - K6
     - Round 2 of the top's kit ECO on run F stopped in the setup repair with GRT-0703 (no routed
       segment at a pin) after a buffer removal, as the frozen ECO had (F11).
     - medium
     - The kit ECO's setup repair neither swaps pins nor removes buffers.
     - the top's kit ECO (record 17)
   * - K7
     - Run F's top kit ECO database kept the frozen partition's physical view, whose obstructions differ
       from the ECO partition's view, so ``wadi_hist_eco`` failed ``macros``.
     - medium
     - Before round 1 the top's kit ECO gives the partition instances the master of the ECO partition's
       LEF, read into a library of its own, and removes the frozen master, so that the ECO's routes see
       the ECO view's obstructions.
     - ``wadi_hist_eco`` ``macros`` in ``make signoff`` (record 18)
   * - K8
     - The last setup miss of run F's top kit ECO (-0.015 ns) ran through XNOR2 groups built at drive 1
       (``sg13g2_o21ai_1`` into five loads), chosen in round 1 when the gates had over 0.2 ns of slack.
     - medium
     - From round 2 each drive-1 group under the setup margin is built again in the drive-2 form, and
       the top runs up to four rounds. Run G's top kit ECO rebuilt 60, then 1 group and ended at
       +0.058 ns.
     - ``wadi_hist_eco`` ``slack`` in ``make signoff`` (record 18)
   * - K9
     - Run H's top kit ECO stopped at -0.070 ns on two filter operand registers whose clock arrives
       0.8 ns before that of their launching register, while their own outputs keep over 2 ns of setup
       slack. Repair of the data path cannot recover that.
     - high
     - From round 2, registers under the setup margin with 0.2 ns of setup slack at their outputs and
       0.2 ns of hold slack at D and SCD get an ``sg13g2_buf_4`` in front of their clock pins, one per
       clock net (``e60116e``). A trial on run H's build reached +0.034 ns in the ECO's own timing.
     - ``wadi_hist_eco`` ``slack`` in ``make signoff`` (records 19, 20)
   * - K10
     - The sign-off of run I's top kit ECO read hold at -0.026 ns at the fast corner on five ``fe_ts``
       inputs, where the ECO's own timing was clean: sign-off times a port's budget against a reference
       register that it picks at each corner, and that register differs between corners, so the input
       paths see an earlier reference at the fast corner than the flow's constraints assume.
     - high
     - The kit ECO repairs the front-end and host inputs' hold against a minimum input delay 0.12 ns
       below the constraints', in a copy of the level's flow constraints whose guard fails unless both
       lines are found (``5c341de``). Run I2's top kit ECO ended at hold +0.058 ns and its sign-off read
       the same figure. In run J the top's ECO ended at +0.056 ns and ``wadi_hist_eco`` passed ``slack``
       and signed off.
     - ``wadi_hist_eco`` ``slack`` in ``make signoff`` (records 20, 21)
   * - K11
     - Run I2's top ECO sign-off ran six tools at once; the kernel's out-of-memory killer ended one
       ``drc`` deck's klayout at 14 GB on the 47 GB machine without swap, and ``drc`` failed.
     - medium
     - A 32 GB swap file on the machine (not part of the repository); run J's two top sign-offs ran side
       by side without using it (at most 26.4 GB in use in samples every 30 s). The README says so.
     - ``drc`` of ``wadi_hist`` and ``wadi_hist_eco`` in run J (record 21)
   * - K12
     - Run M's top kit ECO ended its four rounds at -0.115 ns on the filter's operand registers, whose
       clock arrives 0.6 ns before the launch clock. After five clock nets in round 2, the lag of row
       K9 refused them, since their scan inputs had 0.18 to 0.20 ns of hold slack, below the 0.2 ns of
       room asked of every input.
     - high
     - The lag asks hold room of a register's data input alone and setup room of its scan input, whose
       hold the hold repair after the lag restores from the scan path's setup slack. A trial of the kit
       ECO on run M's frozen top lagged 9 clock nets in round 2 and ended at +0.056 ns, hold +0.060 ns
       (record 27). In run O, the whole ``make signoff`` of the rule, the frozen top ended at +0.063 ns
       and its kit ECO at +0.062 ns, hold +0.060 ns, and both signed off (record 28).
     - kit ECO trial and run N (record 27); ``wadi_hist`` and ``wadi_hist_eco`` ``slack`` and
       ``make flat-timing-eco`` in run O (record 28)
   * - K13
     - The top's kit ECO of run R ended its four rounds at -0.241 ns, on the filter's stage 8 into
       ``s8_rate_clamped``, which holds the rate's clamp since row F24, with the capture clock 0.56 ns
       early. The setup repair met the stage by estimate only through pin swaps, whose nets the
       estimate read at about half their extracted capacitance, and the capture clock lag gave stage
       8's registers no later clock, since their outputs failed by 0.06 to 0.11 ns into stage 9, whose
       registers have about 2 ns of slack after them.
     - high
     - The kit ECO's setup repair swaps no pins. From round 2 the ECO gives, in up to eight passes a
       round, one buffer step of clock delay to each register below the margin whose outputs keep more
       slack than its data input by the step, with up to 0.1 ns of hold left to the hold repair
       (``flow/kit_lag.tcl``). Stage 9's registers step first, and stage 8's follow. Run S: rounds at
       -0.256, -0.043, +0.026 and +0.026 ns, round 3 kept, hold +0.054 ns.
     - ``wadi_hist_eco`` ``slack`` and ``make flat-timing-eco`` in run S (record 30)
   * - K14
     - On the updated kit the partitions' clk pins took the clock 0.07 to 0.11 ns later and the
       partition's own tree 0.057 ns later, while the mean of the top's registers moved 0.083 ns. The
       kit ECO did not set the pins, and in run S the port registers of three copies took the clock
       0.113 to 0.184 ns after the top's mean, against 0.1 ns.
     - medium
     - Every round of the kit ECO sets the pins against the ECO's views as the frozen ECO does (row
       F26). In run T the pins read 0.051 to 0.136 ns late on the updated kit before the ECO, round 1
       added two pin buffers and changed four masters, round 2 added one, and the kept round 3 left
       them 0.054 ns late to 0.029 ns early, with setup +0.032 ns.
     - ``make targets-eco`` in run T
   * - P1
     - A gate write after an enable in mid-shot took effect at once, but ``fe_win_en`` stays low until the
       next strobe after an enable, so the dwell's first shot was never armed and the dwell held
       2^n - 1 armed shots (``close_valid`` at count 904 of shot k+3 instead of k+4). A pending dwell
       opened at count 5 by an enable sampled at count 3 or 4 had the same fault.
     - high
     - The gate table keeps a flag set at the partition's strobe while the channel is enabled and cleared
       whenever it is not. A write takes the current shot, and a pending dwell opens, only with the flag.
     - partition bench ``+test=states``: enable at count 50, disable and enable after the clear, enable
       during the drain, and an enable at count 3 with a pending dwell; each closes at count 904 of
       shot k+4 after four armed shots
   * - P2
     - A dropped track's record kept the dwell's ``n`` and ``misses + 1``, and its next start was placed
       from ``n`` (record 2 read ``{valid 0, n 4, misses 1, start 0x4DEA}`` instead of
       ``{valid 0, n 3, misses 0, start 0x4DE8}``).
     - medium
     - The dwell controller lowers the exponent on every miss and clears the miss count on a drop; only
       the report takes the old exponent as ``n_next``. The reference model had the same fault and was
       corrected with it.
     - top bench ``+test=packets``: tracks with ``n`` from 2 to 6 dropped after one miss, each record
       read back after its dwell
   * - P3
     - After a core reset taken while ``host_clk`` was stopped, the answer to a read from before the reset
       was sent first, because the transmitter learned of the reset only at a ``host_clk`` edge.
     - high
     - The transmitter's start enable also takes the output of the core reset's synchronizer in
       ``host_clk``, which clears as the reset asserts. This signal changes without a ``host_clk`` edge,
       so a core reset that asserts within a register's setup window of the edge at which a packet would
       start can leave the transmit reader's registers disagreeing about that start. No simulation of
       the project can show this, and it is not mended.
     - top bench ``+test=core_reset``: six reads, ``host_clk`` stopped, a four-cycle core reset, then a
       read of 0x00B answered first
   * - P4
     - After a core reset alone the host's next words, the rest of the packet that the reset cut, were
       decoded as a new packet and executed (``ALPHA`` written 0x00AA), or answered as bad type.
     - high
     - The receiver keeps the host's packet position under the host reset alone, and after a link reset
       takes and drops the words up to that packet's ``last``.
     - top bench ``+test=core_reset``: a track write cut after seven words, its tail dropped, then a read
       of ``ALPHA`` at 0x80
   * - P5
     - A track report whose last word moved just before a host reset was sent again, because the
       reset cleared the transmit read pointer before its last step reached the encoder.
     - high
     - The encoder counts a report as delivered at the ``host_clk`` edge at which its last word moves,
       in a Gray count that only the core reset clears, synchronized into ``clk``. Only a packet sent
       while the link runs counts. That condition has no test of its own: with it removed, every bench
       run still passes.
     - top bench ``+test=host_reset``: a host reset 1 ns after the edge at which a report's last word
       moves, no report repeated or lost
   * - P6
     - An asynchronous core reset cleared the encoder's ``busy`` and the write pointer bit by bit, so a
       reset within a few hundred picoseconds of a ``clk`` edge could open another row's clock gate and
       rewrite a row of the packet still being sent.
     - medium
     - The encoder and the transmit writer take their reset through one synchronizer in ``clk``, so all of
       them clear at one edge. A zero-delay simulation cannot show the case, and no simulation of the
       project does. The synthesized netlist was read instead: the 11 registers that drive the 16 row
       enables share one reset net, driven only by that synchronizer and the test-mode multiplexer.
     - none by simulation; the netlist reading above
   * - P7
     - The ``shift`` constraints held ``scan_en`` and ``test_mode`` at 1 by case analysis, so no sign-off
       mode timed the ``scan_en`` tree to every scan flop and clock gate.
     - medium
     - ``shift`` holds only ``test_mode``, which is set before a test and held, and gives ``scan_en`` the
       tester's 16 ns at the top and 21.5 ns at the partition. Into the ``host_clk`` registers it is
       bounded to the shift period, counted like its input delay from the mean ``clk`` arrival at the
       core registers; a bound of 40 - 16 = 24 ns missed by 2.60 ns in run Q, since it counted that
       arrival (4.0 ns) against the tree.
     - ``shift`` ``slack``, ``constrained`` and ``crossings`` of both levels and ECOs in run R
   * - P8
     - The interface note gave ``BUSY`` 0 from 517 edges after the edge that samples a disable. With one
       timestamp taken 1 to 6 edges before that edge, the partition writes it before the clear starts and
       reads ``BUSY`` 0 only 518 to 523 edges after the disable. No bench run judged ``BUSY`` at the edge,
       and the accumulator's busy term for its third stage could be lost without a failing run.
     - low
     - The note gives the later of 517 edges after the disable and 524 edges after the last such
       timestamp. The RTL is unchanged.
     - partition bench ``+test=clear``: ``STATUS`` read in every cycle around the end of four drains,
       timestamps 1, 2, 4 and 7 edges before the disable
