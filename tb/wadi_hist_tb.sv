// Self-checking testbench of wadi_hist, driven and judged by the reference model's case files.
`timescale 1ns/1ps
module wadi_hist_tb;

  localparam int TIMELINE_MAX = 1 << 14;
  localparam int HOST_MAX     = 1 << 15;
  localparam int ANSWERS_MAX  = 1 << 14;
  localparam int REPORTS_MAX  = 1 << 15;
  localparam int PROBES_MAX   = 64;
  localparam int REPORT_WORDS = 13;
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 1000;
  localparam int ERRORS_SHOWN = 30;
  localparam int READY_EDGES  = 16;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  // TIMELINE OPERATIONS
  localparam logic [7:0] OP_SHOT         = 8'h01;
  localparam logic [7:0] OP_SEND         = 8'h03;
  localparam logic [7:0] OP_CORE_RESET   = 8'h04;
  localparam logic [7:0] OP_HOST_RESET   = 8'h05;
  localparam logic [7:0] OP_ABORT        = 8'h06;
  localparam logic [7:0] OP_TX_HOLD      = 8'h07;
  localparam logic [7:0] OP_STALL_RATE   = 8'h08;
  localparam logic [7:0] OP_GAP_RATE     = 8'h09;
  localparam logic [7:0] OP_WINDOW_START = 8'h0A;
  localparam logic [7:0] OP_WINDOW_END   = 8'h0B;
  localparam logic [7:0] OP_PROBE        = 8'h0C;
  localparam logic [7:0] OP_LATENCY      = 8'h0D;
  localparam logic [7:0] OP_RX_HOLD      = 8'h10;
  localparam logic [7:0] OP_HOST_STOP    = 8'h11;
  localparam logic [7:0] OP_HOST_START   = 8'h12;
  localparam logic [7:0] OP_END          = 8'h0F;
  localparam logic [7:0] OP_REPORT_RESET = 8'h14;
  localparam logic [7:0] OP_RX_COUNT     = 8'h13;
  localparam logic [7:0] OP_RX_READY     = 8'h15;

  // CLOCKS
  real  period_ns = 8.51;
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The host clock stops only after a high phase, so it stands low.
  logic host_clock_on = 1'b1;
  int   host_stop_edges = -1;

  initial begin
    #7.3;
    forever begin
      #10.0;
      if (host_clock_on || host_clk)
        host_clk = ~host_clk;
    end
  end

  // DUT
  // Both resets start high and fall 1 ns later, before the first clock edge, so that every reset sees an
  // edge and no register or assertion is clocked from its power-up state. The timeline's first
  // operations keep them low and set the release.
  logic        rst_n = 1'b1;
  logic        host_rst_n = 1'b1;

  initial begin
    #1.0;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
  end
  logic [63:0] fe_ts;
  logic [3:0]  fe_ts_valid;
  logic [3:0]  fe_win_en;
  logic        fe_shot = 1'b0;
  logic [11:0] fe_azimuth = '0;
  logic [15:0] host_rx_data;
  logic        host_rx_valid;
  logic        host_rx_last;
  logic        host_rx_ready;
  logic [15:0] host_tx_data;
  logic        host_tx_valid;
  logic        host_tx_last;
  logic        host_tx_ready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  wadi_hist dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_ts         (fe_ts),
    .fe_ts_valid   (fe_ts_valid),
    .fe_win_en     (fe_win_en),
    .fe_shot       (fe_shot),
    .fe_azimuth    (fe_azimuth),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_last  (host_rx_last),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_last  (host_tx_last),
    .host_tx_ready (host_tx_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FRONT END
  int unsigned cycle = 0;
  logic        running = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar c = 0; c < 4; c++) begin : g_front_end
    front_end_channel #(.CHANNEL(c)) u_front_end (
      .clk      (clk),
      .cycle    (cycle),
      .running  (running),
      .ts       (fe_ts[16*c +: 16]),
      .ts_valid (fe_ts_valid[c]),
      .win_en   (fe_win_en[c])
    );
  end

  // HOST LINK
  host_link_source u_source (
    .host_clk   (host_clk),
    .data       (host_rx_data),
    .valid      (host_rx_valid),
    .last       (host_rx_last),
    .ready      (host_rx_ready)
  );

  host_link_sink u_sink (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .data       (host_tx_data),
    .valid      (host_tx_valid),
    .last       (host_tx_last),
    .ready      (host_tx_ready)
  );

  // CASE FILES
  string       test;
  logic [63:0] timeline [0:TIMELINE_MAX-1];
  logic [19:0] host_words [0:HOST_MAX-1];
  logic [35:0] answers [0:ANSWERS_MAX-1];
  logic [35:0] reports [0:REPORTS_MAX-1];

  initial begin
    for (int i = 0; i < TIMELINE_MAX; i++)
      timeline[i] = {END_MARK, 32'h0};
    for (int i = 0; i < ANSWERS_MAX; i++)
      answers[i] = 36'h2_0000_0000;
    for (int i = 0; i < REPORTS_MAX; i++)
      reports[i] = 36'h2_0000_0000;
    if (!$value$plusargs("test=%s", test))
      test = "none";
    $readmemh($sformatf("tests/cases/%s/timeline.hex", test), timeline);
    $readmemh($sformatf("tests/cases/%s/host.hex", test), host_words);
    $readmemh($sformatf("tests/cases/%s/answers.hex", test), answers);
    $readmemh($sformatf("tests/cases/%s/reports.hex", test), reports);
    if (timeline[0][63:32] == END_MARK) begin
      $display("BENCH ERROR no timeline for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ERRORS
  int unsigned errors = 0;

  function automatic int unsigned all_errors();
    return errors + u_sink.errors + g_front_end[0].u_front_end.errors + g_front_end[1].u_front_end.errors
           + g_front_end[2].u_front_end.errors + g_front_end[3].u_front_end.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  // EXPECTED REPORTS
  int unsigned report_start [$];
  logic        report_done [$];
  int unsigned reports_matched = 0;
  int unsigned reports_seen = 0;
  longint unsigned events_reported = 0;

  initial begin
    int unsigned index;
    #0;
    index = 0;
    while (!reports[index][33] && index < REPORTS_MAX) begin
      report_start.push_back(index);
      report_done.push_back(1'b0);
      while (!reports[index][32] && index < REPORTS_MAX - 1)
        index++;
      index++;
    end
  end

  function automatic int unsigned expected_length(input int unsigned start, input logic from_reports);
    int unsigned length;
    logic [35:0] entry;
    length = 0;
    do begin
      entry = from_reports ? reports[start + length] : answers[start + length];
      length++;
    end while (!entry[32] && !entry[33]);
    return length;
  endfunction

  function automatic string packet_text(input logic [15:0] words [$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %04h", words[i])};
    return text;
  endfunction

  function automatic string expected_text(input int unsigned start, input logic from_reports);
    string text;
    logic [35:0] entry;
    int unsigned length;
    text = "";
    length = expected_length(start, from_reports);
    for (int i = 0; i < length; i++) begin
      entry = from_reports ? reports[start + i] : answers[start + i];
      text = {text, (entry[31:16] == 16'hFFFF) ? $sformatf(" %04h", entry[15:0]) : " ????"};
    end
    return text;
  endfunction

  function automatic logic packet_matches(input logic [15:0] words [$], input int unsigned start,
                                          input logic from_reports);
    logic [35:0] entry;
    if (words.size() != expected_length(start, from_reports))
      return 1'b0;
    foreach (words[i]) begin
      entry = from_reports ? reports[start + i] : answers[start + i];
      if (((words[i] ^ entry[15:0]) & entry[31:16]) != 16'h0000)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // PACKETS FROM THE BLOCK
  int unsigned answer_index = 0;
  int unsigned answers_matched = 0;
  int unsigned answers_expected = 0;

  initial begin
    #0;
    for (int i = 0; !answers[i][33] && i < ANSWERS_MAX; i++)
      if (answers[i][32])
        answers_expected++;
  end

  // A lane scans its closed dwells in closing order, so the reports of one lane of one channel
  // leave in the order of the expected file.
  function automatic logic [2:0] lane_of(input logic [15:0] track);
    return {track[6:5], track[4]};
  endfunction

  task automatic judge_report(input logic [15:0] words [$]);
    int found;
    found = -1;
    foreach (report_start[i])
      if (found < 0 && !report_done[i] && words.size() > 1 && reports[report_start[i] + 1][15:0] == words[1])
        found = i;
    if (words.size() == REPORT_WORDS)
      events_reported += {words[8][5:0], words[9]};
    if (found < 0) begin
      fail($sformatf("unexpected track report:%s", packet_text(words)));
      return;
    end
    for (int i = 0; i < found; i++)
      if (!report_done[i] && lane_of(reports[report_start[i] + 1][15:0]) == lane_of(words[1]))
        fail($sformatf("track report of track %03h came before the report of track %03h of the same lane",
                       words[1], reports[report_start[i] + 1][15:0]));
    report_done[found] = 1'b1;
    reports_seen++;
    if (packet_matches(words, report_start[found], 1'b1))
      reports_matched++;
    else
      fail($sformatf("track report of track %03h differs\n    expected:%s\n    got:     %s",
                     words[1], expected_text(report_start[found], 1'b1), packet_text(words)));
  endtask

  task automatic judge_answer(input logic [15:0] words [$]);
    if (answers[answer_index][33]) begin
      fail($sformatf("unexpected answer:%s", packet_text(words)));
      return;
    end
    if (packet_matches(words, answer_index, 1'b0))
      answers_matched++;
    else
      fail($sformatf("answer %0d differs\n    expected:%s\n    got:     %s", answers_matched,
                     expected_text(answer_index, 1'b0), packet_text(words)));
    answer_index += expected_length(answer_index, 1'b0);
  endtask

  always @(posedge clk) begin
    logic [15:0] words [$];
    while (u_sink.count() > 0) begin
      words = u_sink.packets.pop_front();
      if (words[0][15:12] == 4'hC)
        judge_report(words);
      else
        judge_answer(words);
    end
  end

  // LINK RULES DURING RESETS
  logic host_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(posedge host_clk) begin
    if (host_reset_seen && !host_rst_n && host_tx_valid)
      fail("host_tx_valid high during the host reset");
    if ((host_reset_seen && !host_rst_n || core_reset_seen && !rst_n) && host_rx_ready)
      fail("host_rx_ready high during a reset");
    host_reset_seen <= !host_rst_n;
    core_reset_seen <= !rst_n;
  end

  // HOST RESET AFTER A TRACK REPORT
  // Once armed, host_rst_n falls 1 ns after the edge at which the last word of the next track report
  // moves, and rises two host cycles later.
  logic report_reset_armed = 1'b0;
  logic tx_at_header = 1'b1;
  logic tx_in_report = 1'b0;

  always @(posedge host_clk) begin
    if (!host_rst_n)
      tx_at_header = 1'b1;
    else if (host_tx_valid && host_tx_ready) begin
      if (tx_at_header)
        tx_in_report = host_tx_data[15:12] == 4'hC;
      tx_at_header = host_tx_last;
      if (host_tx_last && tx_in_report && report_reset_armed) begin
        report_reset_armed = 1'b0;
        fork
          begin
            #1.0;
            host_rst_n = 1'b0;
            repeat (2) @(posedge host_clk);
            #1.0;
            host_rst_n = 1'b1;
          end
        join_none
      end
    end
  end

  // HOST CLOCK STOP
  // The count starts at the edge at which the source's last queued word moves.
  logic host_stop_counting = 1'b0;

  always @(posedge host_clk)
    if (host_stop_edges >= 0 && (host_stop_counting || host_rx_valid && host_rx_ready && u_source.pending() == 1)) begin
      host_stop_counting = 1'b1;
      if (host_stop_edges == 0) begin
        host_clock_on = 1'b0;
        host_stop_counting = 1'b0;
      end
      host_stop_edges--;
    end

  // RECEIVE FLOW CONTROL
  // OP_RX_READY compares the words moved on host_rx since OP_RX_COUNT with arg[15:0], and then holds
  // host_rx_ready to arg[23] for READY_EDGES host_clk edges.
  int unsigned rx_moved = 0;
  int          ready_edges = 0;
  logic        ready_expected = 1'b0;

  always @(posedge host_clk) begin
    if (host_rx_valid && host_rx_ready)
      rx_moved++;
    if (ready_edges > 0) begin
      ready_edges--;
      if (host_rx_ready !== ready_expected) begin
        fail($sformatf("host_rx_ready %b after %0d words moved on host_rx, %b expected", host_rx_ready,
                       rx_moved, ready_expected));
        ready_edges = 0;
      end
    end
  end

  task automatic check_receive(input logic [23:0] arg);
    if (rx_moved != int'(arg[15:0]))
      fail($sformatf("%0d words moved on host_rx, %0d expected", rx_moved, arg[15:0]));
    ready_expected = arg[23];
    ready_edges = READY_EDGES;
  endtask

  // LATENCY PROBES
  int unsigned probe_cycle [$];
  logic [1:0]  probe_channel [$];
  int          probe_margin [$];
  logic        probe_armed [PROBES_MAX];

  task automatic judge_latency();
    int lowest_armed;
    int highest_unarmed;
    lowest_armed = 1 << 30;
    highest_unarmed = -(1 << 30);
    foreach (probe_margin[i])
      if (probe_armed[i] && probe_margin[i] < lowest_armed)
        lowest_armed = probe_margin[i];
      else if (!probe_armed[i] && probe_margin[i] > highest_unarmed)
        highest_unarmed = probe_margin[i];
    foreach (probe_margin[i])
      if (probe_armed[i])
        $display("latency probe: write margin %0d cycles, armed in its shot", probe_margin[i]);
      else
        $display("latency probe: write margin %0d cycles, not armed in its shot", probe_margin[i]);
    if (highest_unarmed > lowest_armed)
      fail($sformatf("latency probes not monotonic: margin %0d armed, margin %0d not",
                     lowest_armed, highest_unarmed));
    // A write sampled by edge last + FE_LAG + 63 has a margin of 63, so such a probe must arm.
    if (highest_unarmed >= 63)
      fail($sformatf("a revision with a write margin of %0d cycles missed its shot", highest_unarmed));
    if (lowest_armed == (1 << 30))
      fail("no latency probe armed in its shot");
    else begin
      $display("FIGURE dwell_latency_cycles %0d", lowest_armed + 1);
      if (highest_unarmed == -(1 << 30))
        $display("every probe armed, so the latency is at most %0d cycles", lowest_armed + 1);
      else
        $display("latency more than %0d and at most %0d cycles", highest_unarmed + 1, lowest_armed + 1);
    end
  endtask

  // TIMELINE
  int unsigned entry_index = 0;
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  realtime     window_start_time = 0.0;
  realtime     window_end_time = 0.0;
  int unsigned core_release = 0;
  int unsigned host_release = 0;
  logic        finished = 1'b0;

  task automatic send_packet(input int unsigned start);
    int unsigned index;
    index = start;
    forever begin
      u_source.push(host_words[index][15:0], host_words[index][16]);
      if (host_words[index][16])
        break;
      index++;
    end
  endtask

  task automatic perform(input logic [7:0] op, input logic [23:0] arg);
    case (op)
      OP_SHOT: begin
        fe_shot = 1'b1;
        fe_azimuth = arg[11:0];
      end
      OP_SEND:         send_packet(arg);
      OP_CORE_RESET: begin
        rst_n = 1'b0;
        core_release = cycle + 1 + arg;
      end
      OP_HOST_RESET: begin
        host_rst_n = 1'b0;
        host_release = cycle + 1 + arg;
      end
      OP_ABORT:        u_source.abort();
      OP_TX_HOLD: begin
        u_sink.hold = (arg == 1);
        u_sink.hold_armed = (arg == 2);
      end
      OP_STALL_RATE:   u_sink.stall_percent = arg;
      OP_GAP_RATE:     u_source.gap_percent = arg;
      OP_WINDOW_START: begin
        window_start = cycle + 1;
        window_start_time = $realtime + period_ns / 2.0;
      end
      OP_WINDOW_END: begin
        window_end = cycle + 1;
        window_end_time = $realtime + period_ns / 2.0;
      end
      OP_PROBE: begin
        probe_cycle.push_back(cycle + 1);
        probe_channel.push_back(arg[23:22]);
        probe_margin.push_back(int'(signed'(arg[15:0])));
      end
      OP_LATENCY:      judge_latency();
      OP_RX_HOLD:      u_source.offer_limit = (arg == 0) ? -1 : int'(arg);
      OP_HOST_STOP:    host_stop_edges = int'(arg);
      OP_HOST_START:   host_clock_on = 1'b1;
      OP_END:          finished = 1'b1;
      OP_REPORT_RESET: report_reset_armed = 1'b1;
      OP_RX_COUNT:     rx_moved = 0;
      OP_RX_READY:     check_receive(arg);
      default:         fail($sformatf("unknown timeline operation %02h", op));
    endcase
  endtask

  // Operations are taken at the falling edge before the edge they name, so the block samples them there.
  always @(negedge clk) begin
    fe_shot = 1'b0;
    fe_azimuth = 12'($urandom());
    scan_in = 11'($urandom());
    if (core_release != 0 && cycle + 1 == core_release) begin
      rst_n = 1'b1;
      core_release = 0;
    end
    if (host_release != 0 && cycle + 1 == host_release) begin
      host_rst_n = 1'b1;
      host_release = 0;
    end
    while (!finished && timeline[entry_index][63:32] != END_MARK && timeline[entry_index][63:32] <= cycle + 1) begin
      if (timeline[entry_index][63:32] == cycle + 1)
        perform(timeline[entry_index][31:24], timeline[entry_index][23:0]);
      else
        fail($sformatf("timeline entry %0d for cycle %0d came late", entry_index, timeline[entry_index][63:32]));
      entry_index++;
    end
    running = !finished;
  end

  // Probes sample the enable in the cycle they name.
  always @(negedge clk)
    foreach (probe_cycle[i])
      if (probe_cycle[i] == cycle)
        probe_armed[i] = fe_win_en[probe_channel[i]];

  // END OF THE RUN
  initial begin
    int unsigned waited;
    wait (finished);
    waited = 0;
    while (waited < DRAIN_CYCLES && (answer_index < ANSWERS_MAX && !answers[answer_index][33]
                                     || reports_seen < report_start.size()
                                     || u_source.pending() != 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    finish_run();
  end

  task automatic finish_run();
    int unsigned missing;
    if (u_source.pending() != 0)
      fail($sformatf("%0d host words were never taken", u_source.pending()));
    if (!answers[answer_index][33])
      fail($sformatf("%0d of %0d answers arrived, next expected:%s", answers_matched, answers_expected,
                     expected_text(answer_index, 1'b0)));
    missing = 0;
    foreach (report_done[i])
      if (!report_done[i]) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("track report never arrived:%s", expected_text(report_start[i], 1'b1)));
      end
    if (missing > 0)
      fail($sformatf("%0d of %0d track reports missing", missing, report_start.size()));
    if (report_reset_armed)
      fail("no track report ended after the host reset was armed");
    $display("answers %0d of %0d, track reports %0d of %0d, fe_win_en cycles checked %0d",
             answers_matched, answers_expected, reports_matched, report_start.size(),
             g_front_end[0].u_front_end.checked + g_front_end[1].u_front_end.checked +
             g_front_end[2].u_front_end.checked + g_front_end[3].u_front_end.checked);
    if (window_end > window_start) begin
      $display("FIGURE events_per_cycle %0.3f", real'(events_reported) / real'(window_end - window_start));
      $display("FIGURE window_start_ns %0d", int'(window_start_time));
      $display("FIGURE window_end_ns %0d", int'(window_end_time));
    end
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    int unsigned limit;
    #0;
    limit = 0;
    for (int i = 0; i < TIMELINE_MAX && timeline[i][63:32] != END_MARK; i++)
      limit = timeline[i][63:32];
    limit += DRAIN_CYCLES + QUIET_CYCLES + 1000;
    wait (cycle >= limit);
    $display("BENCH ERROR watchdog: the run did not end by cycle %0d", limit);
    $display("BENCH FAIL");
    $finish;
  end

  // ERROR LIMIT
  logic keep_going = 1'b0;

  initial keep_going = $test$plusargs("keep_going");

  always @(posedge clk)
    if (!keep_going && all_errors() > 200) begin
      $display("BENCH ERROR too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end

endmodule
