// Self-checking testbench of the hist_channel partition, judged at its own ports.
`timescale 1ns/1ps
module hist_channel_tb;

  localparam int GATES          = hist_pkg::GATES;
  localparam int BINS           = hist_pkg::BINS;
  localparam int WRITE_LEAD     = hist_pkg::GATE_WRITE_LEAD;
  localparam int ARM_FIRST      = hist_pkg::ARM_FIRST_CYCLE;
  localparam int CLEAR_CYCLES   = hist_pkg::CLEAR_CYCLES;
  localparam int SHOT_CYCLES    = 1100;
  localparam int COUNT_NONE     = 2047;
  localparam int WATCHDOG       = 300000;
  localparam int ERRORS_SHOWN   = 40;

  // The clear is stated as 512 cycles. Its first and last few cycles are not fixed by the
  // interface, so BUSY is judged only outside this margin.
  localparam int CLEAR_EARLY    = CLEAR_CYCLES - 20;
  localparam int CLEAR_LATE     = CLEAR_CYCLES + 40;

  // BUSY falls at the later of these, counted from the disable and from a timestamp taken 1 to 7
  // edges before it, in a drain that holds no report.
  localparam int DRAIN_END      = 517;
  localparam int TIMESTAMP_END  = 524;

  // READY MODES
  localparam int READY_LOW      = 0;
  localparam int READY_HIGH     = 1;
  localparam int READY_FIRST    = 2;
  localparam int READY_RANDOM   = 3;
  localparam int READY_ALTERNATE = 4;

  // CLOCK
  real  period_ns = 8.51;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic        rst_n = 1'b1;
  logic [15:0] fe_ts = '0;
  logic        fe_ts_valid = 1'b0;
  logic        fe_win_en;
  logic        shot = 1'b0;
  logic        gate_valid = 1'b0;
  logic [4:0]  gate_index = '0;
  logic [15:0] gate_start = '0;
  logic [2:0]  gate_shots = '0;
  logic        gate_enable = 1'b0;
  logic        close_valid;
  logic [4:0]  close_gate;
  logic        peak_valid;
  logic [4:0]  peak_gate;
  logic [5:0]  peak_bin;
  logic [15:0] peak_count;
  logic [15:0] peak_left;
  logic [15:0] peak_right;
  logic [15:0] peak_floor;
  logic [21:0] peak_total;
  logic        peak_ready;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic [1:0]  scan_out;

  hist_channel dut (
    .fe_ts       (fe_ts),
    .fe_ts_valid (fe_ts_valid),
    .fe_win_en   (fe_win_en),
    .shot        (shot),
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_valid  (gate_valid),
    .gate_index  (gate_index),
    .gate_start  (gate_start),
    .gate_shots  (gate_shots),
    .gate_enable (gate_enable),
    .close_valid (close_valid),
    .close_gate  (close_gate),
    .peak_valid  (peak_valid),
    .peak_gate   (peak_gate),
    .peak_bin    (peak_bin),
    .peak_count  (peak_count),
    .peak_left   (peak_left),
    .peak_right  (peak_right),
    .peak_floor  (peak_floor),
    .peak_total  (peak_total),
    .peak_ready  (peak_ready),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // PEAK READY
  // In the first-cycle mode the report is taken in the very cycle in which peak_valid rises.
  int   ready_mode = READY_HIGH;
  logic ready_random = 1'b0;
  logic report_held = 1'b0;

  assign peak_ready = (ready_mode == READY_HIGH)
                   || (ready_mode == READY_FIRST && peak_valid && !report_held)
                   || (ready_mode == READY_RANDOM && ready_random)
                   || (ready_mode == READY_ALTERNATE && edge_number[0]);

  always @(posedge clk) begin
    report_held <= peak_valid && !peak_ready;
    ready_random <= ($urandom_range(0, 99) < 30);
  end

  // ERRORS
  int errors = 0;
  int edge_number = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at edge %0d: %s", edge_number, text);
    end
  endfunction

  // MODEL STATE
  typedef struct packed {
    logic [4:0]  gate;
    logic [5:0]  bin;
    logic [15:0] count;
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] floor;
    logic [21:0] total;
  } peak_report_t;

  typedef struct packed {
    int          due;
    logic [15:0] data;
    logic [15:0] mask;
    int          drain_edges;         // STATUS read in a drain with BUSY judged exactly, else -1
  } answer_t;

  // registers
  logic        enable_bit;
  logic        enabled;
  logic [2:0]  bin_shift;
  logic [6:0]  fe_lag;
  logic [3:0]  win_lead;
  logic [5:0]  search_lo;
  logic [5:0]  search_hi;
  logic        refused_flag;
  logic        gate_refused_flag;
  int unsigned events;
  int unsigned unmatched;
  logic        counters_exact;

  // clear and drain
  int  busy_from;
  int  busy_until_early;
  int  busy_until_late;
  logic draining;
  logic busy_exact = 1'b0;
  int   busy_end;
  int   drain_edge;
  int   timestamp_edge = -1000;

  // shots
  logic strobe_seen;
  int   strobe_edge;
  int   previous_strobe_edge;
  logic enabled_at_strobe;

  // gates
  logic        gate_open [GATES];
  logic        gate_pending [GATES];
  logic        gate_waiting [GATES];       // in its last shot across a later strobe
  logic [15:0] open_start [GATES];
  int          open_exponent [GATES];
  int          shot_index [GATES];
  logic [15:0] pending_start [GATES];
  int          pending_exponent [GATES];
  int unsigned histogram [GATES][BINS];

  // outputs to come
  int           close_due [GATES];
  peak_report_t lane_queue [2][$];
  answer_t      answer_queue [$];
  logic         report_offered;
  peak_report_t offered;
  int           window_free_until = 0;
  int           close_free_until = 0;
  int           reports_taken = 0;
  int           taken_edge = -1;
  int           closes_seen = 0;
  peak_report_t last_taken;

  // GATE GEOMETRY
  function automatic int gate_end(logic [15:0] start);
    int last_ts;
    last_ts = int'(start) + (64 << bin_shift) - 1;
    return last_ts > 65535 ? 65535 : last_ts;
  endfunction

  function automatic int first_cycle(int gate);
    return int'(open_start[gate][15:6]);
  endfunction

  function automatic int last_cycle(int gate);
    return gate_end(open_start[gate]) >> 6;
  endfunction

  function automatic int close_count(int gate);
    int value;
    value = last_cycle(gate) + int'(fe_lag) + 1;
    return value < 4 ? 4 : value;
  endfunction

  function automatic int count_at(int at_edge);
    int value;
    if (!strobe_seen) begin
      return COUNT_NONE;
    end
    value = at_edge - strobe_edge;
    return value > COUNT_NONE ? COUNT_NONE : value;
  endfunction

  // A dwell waiting to close keeps counting from the strobe of its last shot.
  function automatic int gate_count(int gate, int at_edge);
    int value;
    if (!gate_waiting[gate]) begin
      return count_at(at_edge);
    end
    value = at_edge - previous_strobe_edge;
    return value > COUNT_NONE ? COUNT_NONE : value;
  endfunction

  function automatic int clamp_exponent(logic [2:0] shots);
    if (shots < 2) return 2;
    if (shots > 6) return 6;
    return int'(shots);
  endfunction

  // MODEL RESET
  function automatic void model_reset(int at_edge);
    enable_bit = 1'b0;
    enabled = 1'b0;
    bin_shift = '0;
    fe_lag = '0;
    win_lead = '0;
    search_lo = '0;
    search_hi = 6'd63;
    refused_flag = 1'b0;
    gate_refused_flag = 1'b0;
    events = 0;
    unmatched = 0;
    counters_exact = 1'b1;
    draining = 1'b0;
    busy_from = at_edge;
    busy_until_early = at_edge + CLEAR_EARLY;
    busy_until_late = at_edge + CLEAR_LATE;
    strobe_seen = 1'b0;
    strobe_edge = 0;
    previous_strobe_edge = 0;
    enabled_at_strobe = 1'b0;

    for (int gate = 0; gate < GATES; gate++) begin
      gate_open[gate] = 1'b0;
      gate_pending[gate] = 1'b0;
      gate_waiting[gate] = 1'b0;
      shot_index[gate] = 0;

      for (int bin = 0; bin < BINS; bin++) begin
        histogram[gate][bin] = 0;
      end
    end

    forget_closes();
    lane_queue[0].delete();
    lane_queue[1].delete();
    answer_queue.delete();
    report_offered = 1'b0;
    last_taken = '0;
  endfunction

  // ABANDON EVERY DWELL
  function automatic void abandon_all();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_open[gate] = 1'b0;
      gate_pending[gate] = 1'b0;
      gate_waiting[gate] = 1'b0;

      for (int bin = 0; bin < BINS; bin++) begin
        histogram[gate][bin] = 0;
      end
    end

    forget_closes();
    lane_queue[0].delete();
    lane_queue[1].delete();
  endfunction

  // CLOSES OWED
  function automatic void forget_closes();
    for (int gate = 0; gate < GATES; gate++) begin
      close_due[gate] = -1;
    end
  endfunction

  function automatic int closes_owed();
    int owed;
    owed = 0;

    for (int gate = 0; gate < GATES; gate++) begin
      if (close_due[gate] >= 0) owed++;
    end

    return owed;
  endfunction

  // Waiting closes leave lowest gate first, whenever they closed.
  function automatic int next_close(int cycle);
    for (int gate = 0; gate < GATES; gate++) begin
      if (close_due[gate] >= 0 && close_due[gate] <= cycle) return gate;
    end

    return -1;
  endfunction

  // PEAK OF A CLOSED DWELL
  function automatic peak_report_t scan_gate(int gate);
    peak_report_t report;
    int low;
    int high;
    int best;
    longint sum;

    low = int'(search_lo);
    high = int'(search_hi);

    if (low > high) begin
      low = 0;
      high = BINS - 1;
    end

    best = low;

    for (int bin = low; bin <= high; bin++) begin
      if (histogram[gate][bin] > histogram[gate][best]) begin
        best = bin;
      end
    end

    sum = 0;

    for (int bin = 0; bin < BINS; bin++) begin
      sum += histogram[gate][bin];
    end

    report.gate = 5'(gate);
    report.bin = 6'(best);
    report.count = 16'(histogram[gate][best]);
    report.left = best > 0 ? 16'(histogram[gate][best - 1]) : 16'd0;
    report.right = best < BINS - 1 ? 16'(histogram[gate][best + 1]) : 16'd0;
    report.total = 22'(sum);
    report.floor = 16'((sum - report.count - report.left - report.right) >> 6);
    return report;
  endfunction

  function automatic string report_text(peak_report_t report);
    return $sformatf("gate %0d bin %0d count %0d left %0d right %0d floor %0d total %0d",
                     report.gate, report.bin, report.count, report.left, report.right,
                     report.floor, report.total);
  endfunction

  // BUSY STATE
  // 1 busy, 0 idle, -1 inside the margin of the clear's end.
  function automatic int busy_state(int at_edge);
    if (at_edge < busy_until_early) return 1;
    if (at_edge < busy_until_late) return -1;
    return 0;
  endfunction

  // REGISTER ACCESS
  function automatic void register_access(int at_edge);
    logic [7:0]  offset;
    logic [15:0] value;
    logic [15:0] mask;
    logic        setting_open;
    int          busy;
    int          drain_edges;

    offset = cfg_addr;
    value = '0;
    mask = 16'hFFFF;
    drain_edges = -1;
    busy = busy_state(at_edge);
    setting_open = !enabled && busy == 0;

    if (cfg_write) begin
      case (offset)
        8'h00: begin
          enable_bit = cfg_wdata[0];

          if (cfg_wdata[0] && !enabled && busy == 0) begin
            enabled = 1'b1;
            strobe_seen = 1'b0;
          end else if (!cfg_wdata[0] && enabled) begin
            enabled = 1'b0;
            draining = 1'b1;
            strobe_seen = 1'b0;
            counters_exact = 1'b0;
            abandon_all();
            window_free_until = at_edge + 3;
            close_free_until = at_edge + 4;
            busy_from = at_edge;
            busy_until_early = at_edge + CLEAR_EARLY;
            busy_until_late = at_edge + CLEAR_LATE;
            drain_edge = at_edge;
            busy_end = at_edge + DRAIN_END;

            if (at_edge - timestamp_edge >= 1 && at_edge - timestamp_edge <= 7) begin
              busy_end = timestamp_edge + TIMESTAMP_END;
            end
          end
        end

        8'h01, 8'h02, 8'h03, 8'h04, 8'h05: begin
          if (busy == -1) begin
            fail("bench: a setting is written at the end of a clear");
          end

          if (!setting_open || (offset == 8'h01 && cfg_wdata[2:0] == 3'd7)) begin
            refused_flag = 1'b1;
            value = 16'h0001;
          end else begin
            case (offset)
              8'h01: bin_shift = cfg_wdata[2:0];
              8'h02: fe_lag = cfg_wdata[6:0];
              8'h03: win_lead = cfg_wdata[3:0];
              8'h04: search_lo = cfg_wdata[5:0];
              default: search_hi = cfg_wdata[5:0];
            endcase
          end
        end

        8'h06: begin
          if (cfg_wdata[2]) refused_flag = 1'b0;
          if (cfg_wdata[3]) gate_refused_flag = 1'b0;
        end

        8'h07, 8'h08, 8'h09: begin
          refused_flag = 1'b1;
          value = 16'h0001;
        end

        default: begin
          value = 16'h0002;
        end
      endcase
    end else begin
      case (offset)
        8'h00: value = {15'd0, enable_bit};
        8'h01: value = {13'd0, bin_shift};
        8'h02: value = {9'd0, fe_lag};
        8'h03: value = {12'd0, win_lead};
        8'h04: value = {10'd0, search_lo};
        8'h05: value = {10'd0, search_hi};
        8'h06: begin
          value = {12'd0, gate_refused_flag, refused_flag, busy == 1, enabled};

          if (busy == -1) begin
            mask[1:0] = 2'b00;
          end else if (draining && busy == 1) begin
            mask[0] = 1'b0;
          end

          if (busy_exact && draining) begin
            value[1] = at_edge < busy_end;
            mask[1] = 1'b1;
            drain_edges = at_edge - drain_edge;
          end
        end
        8'h07: begin
          value = events[15:0];
          if (!counters_exact) mask = '0;
        end
        8'h08: begin
          value = events[31:16];
          if (!counters_exact) mask = '0;
        end
        8'h09: begin
          value = unmatched > 65535 ? 16'hFFFF : unmatched[15:0];
          if (!counters_exact) mask = '0;
        end
        default: value = '0;
      endcase
    end

    answer_queue.push_back('{due: at_edge + 2, data: value, mask: mask, drain_edges: drain_edges});
  endfunction

  // END OF A CLEAR
  function automatic void clear_end(int at_edge);
    if (at_edge == busy_until_late) begin
      draining = 1'b0;

      if (enable_bit && !enabled) begin
        enabled = 1'b1;
        strobe_seen = 1'b0;
      end
    end
  endfunction

  // STROBE
  function automatic void strobe(int at_edge);
    previous_strobe_edge = strobe_edge;
    strobe_seen = 1'b1;
    strobe_edge = at_edge - 2;
    enabled_at_strobe = enabled;

    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_open[gate]) begin
        if (shot_index[gate] < (1 << open_exponent[gate])) begin
          shot_index[gate]++;
        end else if (!gate_waiting[gate]) begin
          gate_waiting[gate] = 1'b1;
        end else begin
          fail($sformatf("bench: gate %0d waits to close across two strobes", gate));
        end
      end else if (gate_pending[gate] && enabled) begin
        gate_open[gate] = 1'b1;
        gate_pending[gate] = 1'b0;
        open_start[gate] = pending_start[gate];
        open_exponent[gate] = pending_exponent[gate];
        shot_index[gate] = 1;
      end
    end
  endfunction

  // GATE WRITE
  function automatic void gate_write(int at_edge);
    int gate;
    int count;

    gate = int'(gate_index);
    count = count_at(at_edge);

    if (gate >= GATES) begin
      return;
    end

    if (gate_open[gate]) begin
      gate_refused_flag = 1'b1;
    end else if (!gate_enable) begin
      gate_pending[gate] = 1'b0;
    end else begin
      gate_pending[gate] = 1'b1;
      pending_start[gate] = gate_start;
      pending_exponent[gate] = clamp_exponent(gate_shots);

      if (enabled && enabled_at_strobe && strobe_seen && count <= 1023
          && count + WRITE_LEAD <= int'(gate_start[15:6]) - int'(win_lead)) begin
        gate_open[gate] = 1'b1;
        gate_pending[gate] = 1'b0;
        open_start[gate] = pending_start[gate];
        open_exponent[gate] = pending_exponent[gate];
        shot_index[gate] = 1;
      end
    end
  endfunction

  // TIMESTAMP
  function automatic void timestamp(int at_edge);
    int count;
    int taken;
    int bin;

    count = count_at(at_edge);
    taken = -1;

    for (int gate = 0; gate < GATES && taken < 0; gate++) begin
      if (gate_open[gate] && fe_ts >= open_start[gate] && int'(fe_ts) <= gate_end(open_start[gate])
          && (shot_index[gate] != 1 || count >= first_cycle(gate))
          && (shot_index[gate] != (1 << open_exponent[gate])
              || gate_count(gate, at_edge) <= ((last_cycle(gate) + int'(fe_lag)) < 3 ? 3 : last_cycle(gate) + int'(fe_lag)))) begin
        taken = gate;
      end
    end

    if (taken >= 0) begin
      bin = int'(fe_ts - open_start[taken]) >> bin_shift;
      if (histogram[taken][bin] < 65535) histogram[taken][bin]++;
      events++;
      timestamp_edge = at_edge;
    end else if (enabled) begin
      unmatched++;
    end
  endfunction

  // CLOSES
  function automatic void closes(int at_edge);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_open[gate] && shot_index[gate] == (1 << open_exponent[gate])
          && gate_count(gate, at_edge) == close_count(gate)) begin
        gate_open[gate] = 1'b0;
        gate_waiting[gate] = 1'b0;
        close_due[gate] = at_edge + 3;
        lane_queue[gate >= 16].push_back(scan_gate(gate));

        for (int bin = 0; bin < BINS; bin++) begin
          histogram[gate][bin] = 0;
        end
      end
    end
  endfunction

  // WINDOW ENABLE OF A CYCLE
  function automatic logic window_expected(int at_edge);
    int count;
    logic result;

    count = count_at(at_edge);
    result = 1'b0;

    if (enabled && strobe_seen && count >= ARM_FIRST && count <= 1023) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_open[gate] && !gate_waiting[gate] && count >= first_cycle(gate) - int'(win_lead)
            && count <= last_cycle(gate) - int'(win_lead)) begin
          result = 1'b1;
        end
      end
    end

    return result;
  endfunction

  // DWELL EDGES
  // A timestamp at the top of an open gate at counts first - 1 and first of its first shot, and
  // at the last three counts around last + FE_LAG of its last shot.
  function automatic int dwell_edge(int at_edge);
    int top;
    int last;
    int count;

    for (int gate = 0; gate < GATES; gate++) begin
      if (!gate_open[gate]) continue;

      top = gate_end(open_start[gate]);
      last = last_cycle(gate) + int'(fe_lag);
      count = gate_count(gate, at_edge);

      if (shot_index[gate] == 1 && (count == first_cycle(gate) - 1 || count == first_cycle(gate))) begin
        return top;
      end

      if (shot_index[gate] == (1 << open_exponent[gate])) begin
        if (count == last - 1) return top - (1 << bin_shift);
        if (count == last || count == last + 1) return top;
      end
    end

    return -1;
  endfunction

  // TRAFFIC
  // Each edge may bring one timestamp, drawn from the ranges set by the test, with a peak
  // timestamp for each range so that the reports have a clear line.
  int traffic_rate = 0;
  int traffic_low [$];
  int traffic_high [$];
  int traffic_peak [$];
  int traffic_first = 8;
  int traffic_last = 1000;
  int traffic_count;
  int traffic_pick;
  int traffic_pattern [$];
  int traffic_step = 0;
  logic traffic_any_count = 1'b0;
  logic traffic_edges = 1'b0;

  // CHECK AND MODEL, ONE EDGE AT A TIME
  // At each edge the outputs of the cycle just ended are judged against the model as it stood
  // after the previous edge, and then the inputs sampled at this edge are applied to the model.
  // A replayed case brings its own expected outputs instead of the model's.
  logic window_last = 1'b0;
  logic window_care = 1'b0;
  int   reset_edges = 0;

  always @(posedge clk) begin
    edge_number++;

    if (!rst_n) begin
      reset_edges++;
      model_reset(edge_number + 1);
      window_last = 1'b0;
    end else if (replaying) begin
      replay_window(edge_number - 1);
      check_outputs();
    end else begin
      window_care = edge_number - 1 >= window_free_until;
      check_outputs();
      apply_inputs();
    end

    if (reset_edges > 0 && rst_n && !reset_at_fall && pins_now() !== pins_at_fall) begin
      fail($sformatf("outputs changed between the falling edge and rising edge %0d", edge_number));
    end

    if (replaying) begin
      replay_drive(edge_number + 1);
    end else begin
      drive_traffic();
    end
  end

  // OUTPUTS HOLD BETWEEN RISING EDGES
  logic [121:0] pins_at_fall;
  logic         reset_at_fall = 1'b1;

  function automatic logic [121:0] pins_now();
    return {fe_win_en, close_valid, close_gate, peak_valid, peak_gate, peak_bin, peak_count, peak_left,
            peak_right, peak_floor, peak_total, cfg_rvalid, cfg_rdata};
  endfunction

  always @(negedge clk) begin
    pins_at_fall = pins_now();
    reset_at_fall = !rst_n;
  end

  task automatic drive_traffic();
    int edge_ts;

    traffic_count = count_at(edge_number + 1);
    edge_ts = traffic_edges ? dwell_edge(edge_number + 1) : -1;

    if (edge_ts >= 0) begin
      fe_ts_valid <= 1'b1;
      fe_ts <= 16'(edge_ts);
    end else if (traffic_rate > 0 && traffic_low.size() > 0
        && (traffic_any_count || (traffic_count >= traffic_first && traffic_count <= traffic_last))
        && $urandom_range(0, 99) < traffic_rate) begin
      traffic_pick = $urandom_range(0, traffic_low.size() - 1);
      fe_ts_valid <= 1'b1;

      if (traffic_pattern.size() > 0) begin
        fe_ts <= 16'(traffic_pattern[traffic_step % traffic_pattern.size()]);
        traffic_step++;
      end else if ($urandom_range(0, 2) == 0) begin
        fe_ts <= 16'(traffic_peak[traffic_pick]);
      end else begin
        fe_ts <= 16'($urandom_range(traffic_low[traffic_pick], traffic_high[traffic_pick]));
      end
    end else begin
      fe_ts_valid <= 1'b0;
    end
  endtask

  // REPLAYED CASE
  // pins0.hex of a case gives channel 0's pins as the reference model drove and expected them
  // inside the top, fe0.hex its timestamps and win0.hex its window enable.
  localparam int PINS_MAX    = 1 << 12;
  localparam int EVENTS_MAX  = 1 << 17;
  localparam int TOGGLES_MAX = 1 << 14;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam logic [7:0]  PIN_RESET = 8'h01;
  localparam logic [7:0]  PIN_SHOT  = 8'h02;
  localparam logic [7:0]  PIN_GATE  = 8'h03;
  localparam logic [7:0]  PIN_CFG   = 8'h04;
  localparam logic [7:0]  PIN_CLOSE = 8'h05;
  localparam logic [7:0]  PIN_END   = 8'h0F;

  logic [143:0] pin_entries [PINS_MAX];
  logic [47:0]  ts_entries [EVENTS_MAX];
  logic [47:0]  window_entries [TOGGLES_MAX];
  int           pin_index = 0;
  int           ts_index = 0;
  int           window_index = 0;
  int           release_edge = -1;
  int           replayed_events = 0;
  logic         replaying = 1'b0;
  logic         replay_done = 1'b0;

  function automatic void replay_load(string name);
    for (int index = 0; index < PINS_MAX; index++) pin_entries[index] = {END_MARK, 112'd0};
    for (int index = 0; index < EVENTS_MAX; index++) ts_entries[index] = {END_MARK, 16'd0};
    for (int index = 0; index < TOGGLES_MAX; index++) window_entries[index] = {END_MARK, 16'd0};

    $readmemh($sformatf("tests/cases/%s/pins0.hex", name), pin_entries);
    $readmemh($sformatf("tests/cases/%s/fe0.hex", name), ts_entries);
    $readmemh($sformatf("tests/cases/%s/win0.hex", name), window_entries);

    if (pin_entries[0][143:112] == END_MARK) begin
      fail($sformatf("no pin trace for test %s", name));
    end
  endfunction

  // The enable of a cycle is cared for from the edge that starts it.
  function automatic void replay_window(int cycle);
    while (window_entries[window_index][47:16] != END_MARK && window_entries[window_index][47:16] <= cycle) begin
      window_care = window_entries[window_index][8];
      window_last = window_entries[window_index][0];
      window_index++;
    end
  endfunction

  task automatic replay_drive(int next_edge);
    logic [31:0]  time_of;
    logic [7:0]   kind;
    logic [103:0] payload;

    shot <= 1'b0;
    gate_valid <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;

    if (next_edge == release_edge) begin
      rst_n <= 1'b1;
    end

    while (pin_entries[pin_index][143:112] != END_MARK && pin_entries[pin_index][143:112] <= next_edge) begin
      time_of = pin_entries[pin_index][143:112];
      kind = pin_entries[pin_index][111:104];
      payload = pin_entries[pin_index][103:0];
      pin_index++;

      if (time_of != next_edge) begin
        fail($sformatf("pin trace entry for edge %0d came late", time_of));
        continue;
      end

      case (kind)
        PIN_RESET: begin
          rst_n <= 1'b0;
          release_edge = next_edge + int'(payload[31:0]);
        end

        PIN_SHOT: shot <= 1'b1;

        PIN_GATE: begin
          gate_valid <= 1'b1;
          gate_enable <= payload[24];
          gate_index <= payload[23:19];
          gate_start <= payload[18:3];
          gate_shots <= payload[2:0];
        end

        // the answer to an access sampled at edge e is seen in cycle e + 2
        PIN_CFG: begin
          cfg_valid <= 1'b1;
          cfg_write <= payload[56];
          cfg_addr <= payload[55:48];
          cfg_wdata <= payload[47:32];
          answer_queue.push_back('{due: next_edge + 2, data: payload[15:0], mask: payload[31:16], drain_edges: -1});
        end

        PIN_CLOSE: begin
          close_due[payload[96:92]] = next_edge + 3;
          lane_queue[payload[96:92] >= 16].push_back(payload[96:0]);
        end

        PIN_END: replay_done = 1'b1;

        default: fail($sformatf("unknown pin trace entry %02h", kind));
      endcase
    end

    // idle timestamps are random, as from the front end
    while (ts_entries[ts_index][47:16] != END_MARK && ts_entries[ts_index][47:16] < next_edge) ts_index++;

    if (ts_entries[ts_index][47:16] == next_edge) begin
      fe_ts <= ts_entries[ts_index][15:0];
      fe_ts_valid <= 1'b1;
      replayed_events++;
      ts_index++;
    end else begin
      fe_ts <= 16'($urandom());
      fe_ts_valid <= 1'b0;
    end
  endtask

  function automatic void check_outputs();
    int cycle;
    int gate;
    peak_report_t expected;
    peak_report_t seen;
    answer_t answer;

    cycle = edge_number - 1;
    seen = {peak_gate, peak_bin, peak_count, peak_left, peak_right, peak_floor, peak_total};

    // window enable
    if (window_care && fe_win_en !== window_last) begin
      fail($sformatf("fe_win_en is %b in cycle %0d of the shot, expected %b", fe_win_en,
                     count_at(cycle), window_last));
    end

    // closes
    gate = next_close(cycle);

    if (cycle >= close_free_until) begin
      if (gate >= 0) begin
        if (close_valid !== 1'b1 || close_gate !== 5'(gate)) begin
          fail($sformatf("close of gate %0d expected in cycle %0d of the shot, seen close_valid %b gate %0d",
                         gate, count_at(cycle), close_valid, close_gate));
        end else begin
          closes_seen++;
        end

        close_due[gate] = -1;
      end else if (close_valid !== 1'b0) begin
        fail($sformatf("close_valid for gate %0d in cycle %0d of the shot, none expected", close_gate,
                       count_at(cycle)));
      end else if (close_gate !== '0) begin
        fail($sformatf("close_gate is %0d in cycle %0d of the shot without close_valid", close_gate,
                       count_at(cycle)));
      end
    end else if (close_valid === 1'b1 && close_due[close_gate] >= 0) begin
      close_due[close_gate] = -1;
    end

    // peak report
    if (peak_valid === 1'b1) begin
      if (report_offered) begin
        if (seen !== offered) begin
          fail($sformatf("held report changed from %s to gate %0d bin %0d", report_text(offered),
                         peak_gate, peak_bin));
        end
      end else if (taken_edge == cycle && seen === offered) begin
        fail($sformatf("report of gate %0d taken at edge %0d is offered again in the next cycle", peak_gate, cycle));
      end else begin
        if (lane_queue[peak_gate >= 16].size() == 0) begin
          fail($sformatf("peak report of gate %0d with no closed dwell waiting", peak_gate));
        end else begin
          expected = lane_queue[peak_gate >= 16].pop_front();

          if (seen !== expected) begin
            fail($sformatf("peak report %s, expected %s", report_text(seen), report_text(expected)));
          end
        end

        offered = seen;
        report_offered = 1'b1;
      end

      if (peak_ready) begin
        report_offered = 1'b0;
        last_taken = offered;
        taken_edge = edge_number;
        reports_taken++;
      end
    end else if (peak_valid !== 1'b0) begin
      fail("peak_valid is unknown");
    end else begin
      if (report_offered) begin
        fail($sformatf("held report %s withdrawn before peak_ready", report_text(offered)));
        report_offered = 1'b0;
      end

      if (seen !== last_taken) begin
        fail($sformatf("peak fields %s without peak_valid, the last report taken was %s", report_text(seen),
                       report_text(last_taken)));
      end
    end

    // register answers
    if (answer_queue.size() > 0 && answer_queue[0].due <= cycle) begin
      answer = answer_queue.pop_front();

      if (answer.drain_edges >= 0 && cfg_rvalid === 1'b1 && cfg_rdata[1] !== answer.data[1]) begin
        fail($sformatf("STATUS read %0d edges after a disable shows BUSY %b, BUSY 0 is due from %0d edges",
                       answer.drain_edges, cfg_rdata[1], busy_end - drain_edge));
      end else if (cfg_rvalid !== 1'b1 || ((cfg_rdata ^ answer.data) & answer.mask) !== 16'd0) begin
        fail($sformatf("register answer %b %h, expected %h under mask %h", cfg_rvalid, cfg_rdata,
                       answer.data, answer.mask));
      end
    end else if (cfg_rvalid !== 1'b0) begin
      fail($sformatf("cfg_rvalid with %h, no access waiting", cfg_rdata));
    end else if (cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata is %h without cfg_rvalid", cfg_rdata));
    end
  endfunction

  function automatic void apply_inputs();
    clear_end(edge_number);

    if (cfg_valid) register_access(edge_number);
    if (shot) strobe(edge_number);
    if (gate_valid) gate_write(edge_number);
    if (fe_ts_valid) timestamp(edge_number);
    closes(edge_number);

    window_last = window_expected(edge_number);

    // a report held across a drain keeps the clear waiting until it is taken
    if (draining && report_offered) begin
      busy_until_early = edge_number + CLEAR_EARLY;
      busy_until_late = edge_number + CLEAR_LATE;
    end
  endfunction

  function automatic void traffic_add(int low, int high, int peak);
    traffic_low.push_back(low);
    traffic_high.push_back(high);
    traffic_peak.push_back(peak);
  endfunction

  function automatic void traffic_stop();
    traffic_rate = 0;
    traffic_any_count = 1'b0;
    traffic_pattern.delete();
    traffic_low.delete();
    traffic_high.delete();
    traffic_peak.delete();
  endfunction

  // STIMULUS TASKS
  // Each task starts and ends just after a rising edge and drives with nonblocking assignments,
  // so a value set now is sampled at the next edge.
  int stimulus_count = COUNT_NONE;

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      if (stimulus_count < COUNT_NONE) stimulus_count++;
    end
  endtask

  // The strobe edge is the next edge, and shot is sampled two edges later.
  task automatic start_shot();
    stimulus_count = -1;
    step(2);
    shot <= 1'b1;
    step();
    shot <= 1'b0;
  endtask

  // Returns just before the edge of count k, so that a value driven now arrives at count k.
  task automatic until_count(int count);
    if (stimulus_count >= count) begin
      $display("ERROR: bench asks for count %0d at count %0d", count, stimulus_count);
      errors++;
    end

    while (stimulus_count < count - 1) step();
  endtask

  task automatic next_shot();
    until_count(SHOT_CYCLES);
    start_shot();
  endtask

  task automatic cfg_access(logic write, logic [7:0] address, logic [15:0] data = '0);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    step();
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic cfg_write_register(logic [7:0] address, logic [15:0] data);
    cfg_access(1'b1, address, data);
    step(3);
  endtask

  task automatic cfg_read_register(logic [7:0] address);
    cfg_access(1'b0, address);
    step(3);
  endtask

  task automatic write_gate(int gate, int start, int exponent, logic enable = 1'b1);
    gate_valid <= 1'b1;
    gate_index <= 5'(gate);
    gate_start <= 16'(start);
    gate_shots <= 3'(exponent);
    gate_enable <= enable;
    step();
    gate_valid <= 1'b0;
  endtask

  task automatic reset_partition(int edges);
    rst_n <= 1'b0;
    step(edges);
    rst_n <= 1'b1;
    stimulus_count = COUNT_NONE;
  endtask

  task automatic settings(int shift, int lag, int lead, int low, int high);
    cfg_write_register(8'h01, 16'(shift));
    cfg_write_register(8'h02, 16'(lag));
    cfg_write_register(8'h03, 16'(lead));
    cfg_write_register(8'h04, 16'(low));
    cfg_write_register(8'h05, 16'(high));
  endtask

  // Expected outputs still queued are finished before a run ends.
  task automatic drain_outputs();
    int waited;
    waited = 0;

    while ((closes_owed() > 0 || lane_queue[0].size() > 0 || lane_queue[1].size() > 0
            || answer_queue.size() > 0 || report_offered) && waited < 3000) begin
      step();
      waited++;
    end

    if (waited >= 3000) begin
      fail($sformatf("outputs still owed at the end: %0d closes, %0d and %0d reports, %0d answers",
                     closes_owed(), lane_queue[0].size(), lane_queue[1].size(), answer_queue.size()));
    end
  endtask

  // TESTS
  // TEST HELPERS
  function automatic void traffic_gate(int start, int width, int peak_bin_offset);
    traffic_add(start, start + width - 1, start + peak_bin_offset);
  endfunction

  // GATE WRITES AND REMOVAL
  // Bins of 4 LSBs make each gate 4 cycles long.
  task automatic test_remove();
    settings(2, 3, 2, 10, 50);
    cfg_write_register(8'h00, 16'd1);

    // every gate gets a pending dwell that is removed before the strobe
    for (int gate = 0; gate < GATES; gate++) begin
      write_gate(gate, (30 + 40 * gate) * 64, 2);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      write_gate(gate, (30 + 40 * gate) * 64, 2, 1'b0);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      traffic_gate((30 + 40 * gate) * 64, 256, 4 * gate);
    end

    traffic_rate = 70;
    start_shot();
    until_count(1050);
    traffic_stop();

    write_gate(2, 100 * 64, 2);
    write_gate(5, 200 * 64, 2);
    write_gate(9, 300 * 64, 3);
    write_gate(18, 400 * 64, 3);
    write_gate(20, 500 * 64, 1);
    write_gate(5, 200 * 64, 2, 1'b0);
    write_gate(9, 0, 0, 1'b0);
    write_gate(11, 0, 0, 1'b0);

    traffic_gate(100 * 64, 256, 4 * 37 + 1);
    traffic_gate(200 * 64, 256, 4 * 20);
    traffic_gate(300 * 64, 256, 4 * 30);
    traffic_gate(400 * 64, 256, 4 * 45 + 3);
    traffic_gate(500 * 64, 256, 4 * 12);
    traffic_gate(605 * 64, 256, 4 * 25);
    traffic_gate(620 * 64, 256, 4 * 26);
    traffic_gate(800 * 64, 256, 4 * 27);
    traffic_add(0, 65535, 7);
    traffic_rate = 70;

    // shot 1: refused writes to open dwells
    start_shot();
    until_count(50);
    write_gate(2, 700 * 64, 4, 1'b0);
    write_gate(18, 0, 0, 1'b0);
    write_gate(20, 900 * 64, 2);
    step(4);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0008);
    cfg_read_register(8'h06);

    // a write in time arms this shot, a late one waits and is then removed
    until_count(600);
    write_gate(7, 620 * 64, 2);
    write_gate(10, 605 * 64, 2);
    write_gate(12, 800 * 64, 2);
    until_count(700);
    write_gate(10, 605 * 64, 2, 1'b0);
    write_gate(12, 800 * 64, 2, 1'b0);
    step(4);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0008);

    // shot 2: a pending dwell written before the strobe and removed after it
    next_shot();
    until_count(300);
    write_gate(5, 200 * 64, 3);
    next_shot();
    until_count(150);
    write_gate(5, 0, 0, 1'b0);

    // shot 4 closes gates 2, 7, 12 and 20, whose reports are taken at once
    next_shot();
    next_shot();
    until_count(900);
    write_gate(2, 100 * 64, 2);
    write_gate(10, 605 * 64, 6);
    until_count(950);
    write_gate(10, 605 * 64, 6, 1'b0);

    // shots 5 to 8: gate 2 on its second buffer, gate 18 closes
    repeat (4) next_shot();
    until_count(1050);
    traffic_stop();
    step(20);
    cfg_read_register(8'h07);
    cfg_read_register(8'h08);
    cfg_read_register(8'h09);
    cfg_read_register(8'h06);
  endtask

  // ONE-EDGE RESETS IN MID-TRAFFIC
  task automatic first_access_after_reset(int gate, int start, int exponent);
    rst_n <= 1'b0;
    step();
    rst_n <= 1'b1;
    stimulus_count = COUNT_NONE;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= 8'h06;
    gate_valid <= 1'b1;
    gate_index <= 5'(gate);
    gate_start <= 16'(start);
    gate_shots <= 3'(exponent);
    gate_enable <= 1'b1;
    step();
    cfg_valid <= 1'b0;
    gate_valid <= 1'b0;
    step(3);
  endtask

  task automatic clear_after_reset();
    cfg_write_register(8'h00, 16'd1);
    cfg_write_register(8'h01, 16'd2);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0004);
    cfg_read_register(8'h00);
    step(380);
    traffic_stop();
    step(CLEAR_LATE - 380 + 10);
    cfg_read_register(8'h06);
    cfg_read_register(8'h07);
    cfg_read_register(8'h09);
  endtask

  task automatic test_reset();
    cfg_write_register(8'h00, 16'd1);
    write_gate(1, 200 * 64, 2);
    write_gate(17, 210 * 64, 2);
    write_gate(3, 300 * 64, 3);
    traffic_gate(200 * 64, 64, 33);
    traffic_gate(210 * 64, 64, 40);
    traffic_gate(300 * 64, 64, 20);
    traffic_add(0, 65535, 5);
    traffic_rate = 80;

    // reset while both lanes scan
    start_shot();
    repeat (3) next_shot();
    until_count(215);
    first_access_after_reset(1, 250 * 64, 2);
    traffic_gate(250 * 64, 64, 9);
    traffic_gate(200 * 64, 64, 33);
    traffic_rate = 80;
    clear_after_reset();

    // a clean first dwell on the gate written in the first cycle
    traffic_gate(250 * 64, 64, 9);
    traffic_gate(200 * 64, 64, 33);
    traffic_rate = 80;
    start_shot();
    repeat (3) next_shot();
    until_count(400);
    traffic_stop();
    step(20);
    cfg_read_register(8'h07);
    cfg_read_register(8'h08);
    cfg_read_register(8'h09);
    traffic_gate(200 * 64, 64, 33);
    traffic_gate(206 * 64, 64, 60);
    traffic_gate(210 * 64, 64, 50);
    traffic_rate = 80;

    // reset while a report is held and a close is on its way
    write_gate(1, 200 * 64, 2);
    write_gate(4, 206 * 64, 2);
    write_gate(19, 210 * 64, 2);
    next_shot();
    repeat (3) next_shot();
    ready_mode = READY_LOW;
    until_count(209);
    first_access_after_reset(19, 210 * 64, 2);
    ready_mode = READY_HIGH;
    traffic_gate(210 * 64, 64, 50);
    traffic_rate = 60;
    clear_after_reset();

    traffic_gate(210 * 64, 64, 50);
    traffic_rate = 60;
    start_shot();
    repeat (3) next_shot();
    until_count(300);
    traffic_stop();
    step(20);
    cfg_read_register(8'h07);
    cfg_read_register(8'h09);

    // reset in the clear
    reset_partition(2);
    step(200);
    first_access_after_reset(5, 400 * 64, 2);
    clear_after_reset();

    // reset while disabled, with every setting away from its reset value
    cfg_write_register(8'h00, 16'd0);
    step(CLEAR_LATE + 10);
    settings(3, 9, 2, 5, 40);
    write_gate(5, 400 * 64, 2);
    step(4);
    write_gate(6, 410 * 64, 3);
    first_access_after_reset(7, 420 * 64, 2);
    step(CLEAR_LATE + 10);
    read_registers();

    // the reset ended the pending dwell of gate 5, so only gate 7 opens, and at BIN_SHIFT 6 nothing
    // arms the first 64 cycles or takes timestamps 0 to 4,095
    settings(6, 0, 0, 0, 63);
    cfg_write_register(8'h00, 16'd1);
    traffic_add(0, 4095, 100);
    traffic_rate = 50;
    start_shot();
    until_count(1000);
    traffic_stop();
    read_registers();
    cfg_write_register(8'h00, 16'd0);
    step(CLEAR_LATE + 10);
    settings(0, 0, 0, 0, 63);

    // reset in a drain with timestamps in flight
    cfg_write_register(8'h00, 16'd1);
    write_gate(8, 150 * 64, 2);
    write_gate(20, 160 * 64, 2);
    traffic_gate(150 * 64, 64, 30);
    traffic_gate(160 * 64, 64, 31);
    traffic_rate = 100;
    start_shot();
    next_shot();
    until_count(500);
    cfg_access(1'b1, 8'h00, 16'd0);
    step(6);
    first_access_after_reset(8, 150 * 64, 2);
    clear_after_reset();
    traffic_gate(150 * 64, 64, 30);
    traffic_rate = 100;
    start_shot();
    repeat (3) next_shot();
    until_count(300);
    traffic_stop();
    step(20);
    read_registers();
  endtask

  task automatic read_registers();
    for (int offset = 0; offset < 10; offset++) begin
      cfg_access(1'b0, 8'(offset));
    end

    step(3);
  endtask

  // REPORT HANDSHAKE AND LANE ORDER
  // Gates 6, 2, 1 and 4 of lane 0 close in that order, the last two in one cycle, while gate 0
  // keeps taking timestamps into the memory that the lane scans.
  task automatic load_lanes();
    write_gate(6, 6200, 2);
    write_gate(2, 6300, 2);
    write_gate(1, 6432, 2);
    write_gate(4, 6464, 2);
    write_gate(17, 6300, 2);
    write_gate(20, 6464, 2);
  endtask

  task automatic test_ready();
    settings(1, 0, 0, 40, 20);
    cfg_write_register(8'h00, 16'd1);
    load_lanes();
    write_gate(0, 10000, 3);
    traffic_gate(6200, 128, 17);
    traffic_gate(6300, 128, 64);
    traffic_gate(6432, 128, 3);
    traffic_gate(6560, 32, 20);
    traffic_gate(10000, 128, 99);
    traffic_gate(10000, 128, 98);
    traffic_gate(10000, 128, 0);
    traffic_add(0, 65535, 12);
    traffic_rate = 90;

    ready_mode = READY_HIGH;
    start_shot();
    repeat (3) next_shot();
    until_count(700);
    load_lanes();

    ready_mode = READY_FIRST;
    repeat (4) next_shot();
    until_count(700);
    load_lanes();
    write_gate(0, 10000, 2);

    ready_mode = READY_RANDOM;
    repeat (4) next_shot();
    until_count(700);
    load_lanes();

    ready_mode = READY_ALTERNATE;
    repeat (4) next_shot();
    until_count(700);
    load_lanes();

    ready_mode = READY_LOW;
    repeat (4) next_shot();
    until_count(400);
    ready_mode = READY_FIRST;
    step(2);
    ready_mode = READY_HIGH;
    until_count(1050);
    traffic_stop();
    step(20);
    cfg_read_register(8'h07);
    cfg_read_register(8'h08);
    cfg_read_register(8'h09);

    // drain with a report held on the port
    ready_mode = READY_LOW;
    write_gate(5, 50 * 64, 2);
    write_gate(6, 60 * 64, 2);
    write_gate(21, 70 * 64, 2);
    traffic_gate(50 * 64, 64, 10);
    traffic_gate(60 * 64, 64, 11);
    traffic_gate(70 * 64, 64, 12);
    traffic_rate = 60;
    next_shot();
    repeat (3) next_shot();
    until_count(300);
    traffic_stop();
    cfg_write_register(8'h00, 16'd0);
    step(100);
    cfg_read_register(8'h06);
    cfg_write_register(8'h01, 16'd3);
    step(CLEAR_LATE);
    cfg_read_register(8'h06);
    ready_mode = READY_HIGH;
    step(10);
    ready_mode = READY_LOW;
    step(CLEAR_LATE + 10);
    cfg_read_register(8'h06);
    cfg_read_register(8'h00);
    cfg_write_register(8'h01, 16'd3);
    cfg_read_register(8'h01);
    ready_mode = READY_HIGH;
  endtask

  // REGISTERS, CLEAR AND DRAIN
  task automatic test_states();
    for (int offset = 0; offset < 12; offset++) begin
      cfg_access(1'b0, 8'(offset));
    end

    cfg_access(1'b0, 8'hFF);
    step(4);

    cfg_write_register(8'h01, 16'hFFF7);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0004);
    cfg_write_register(8'h07, 16'h1234);
    cfg_write_register(8'h09, 16'h1234);
    cfg_write_register(8'h0A, 16'h1234);
    cfg_write_register(8'h80, 16'h1234);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0004);
    settings(16'hFFF3, 16'hFF85, 16'hFFF3, 16'hFFC8, 16'hFFC4);

    for (int offset = 1; offset < 6; offset++) begin
      cfg_access(1'b0, 8'(offset));
    end

    step(4);
    settings(0, 2, 1, 0, 63);

    // drain in mid-traffic, into bin 0 of gates 0 and 16
    cfg_write_register(8'h00, 16'd1);
    cfg_read_register(8'h00);
    cfg_read_register(8'h06);
    cfg_write_register(8'h02, 16'd5);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0004);
    write_gate(0, 100 * 64, 3);
    write_gate(16, 120 * 64, 3);
    write_gate(8, 400 * 64, 2);
    traffic_add(100 * 64, 100 * 64 + 1, 100 * 64);
    traffic_add(120 * 64, 120 * 64 + 1, 120 * 64);
    traffic_add(0, 65535, 3);
    traffic_rate = 100;
    start_shot();
    next_shot();
    until_count(300);
    cfg_access(1'b1, 8'h00, 16'd0);
    step(20);
    cfg_read_register(8'h06);
    cfg_write_register(8'h03, 16'd3);
    cfg_read_register(8'h00);
    write_gate(0, 100 * 64, 2);
    write_gate(16, 120 * 64, 2);
    write_gate(8, 400 * 64, 2);
    write_gate(8, 400 * 64, 2, 1'b0);
    cfg_write_register(8'h00, 16'd1);
    next_shot();
    until_count(400);
    cfg_read_register(8'h06);
    traffic_stop();
    until_count(700);
    cfg_read_register(8'h06);
    cfg_read_register(8'h00);

    // clean dwells on both buffers of gates 0 and 16
    traffic_add(100 * 64, 100 * 64 + 63, 100 * 64 + 1);
    traffic_add(120 * 64, 120 * 64 + 63, 120 * 64 + 62);
    traffic_rate = 50;
    repeat (4) next_shot();
    until_count(600);
    write_gate(0, 100 * 64, 2);
    write_gate(16, 120 * 64, 2);
    repeat (4) next_shot();
    until_count(600);
    traffic_stop();

    // lane order with the memory under scan also taking timestamps
    load_lanes();
    write_gate(0, 10000, 3);
    traffic_gate(6200, 128, 17);
    traffic_gate(6300, 128, 64);
    traffic_gate(6432, 128, 3);
    traffic_gate(6560, 32, 20);
    traffic_gate(10000, 64, 40);
    traffic_gate(10000, 64, 0);
    traffic_rate = 90;
    repeat (4) next_shot();
    until_count(1050);
    traffic_stop();

    enable_in_shot();
  endtask

  // WRITES AFTER AN ENABLE IN MID-SHOT
  // Strobes come 1,024 cycles apart. The channel has not stayed enabled since the strobe of shot 0
  // of each case, so the dwell of cycle 900 takes shots 1 to 4 and closes at count 904 of shot 4.
  // Only the watched gate is open, so a shot with fe_win_en high is one of its armed shots.
  int watch_gate = -1;
  int watch_shot = 0;
  int watch_armed = 0;
  int watch_armed_shot = -1;
  int watch_close_shot = -1;
  int watch_close_count = -1;

  always @(negedge clk) begin
    if (watch_gate >= 0) begin
      if (fe_win_en === 1'b1 && watch_armed_shot != watch_shot) begin
        watch_armed++;
        watch_armed_shot = watch_shot;
      end

      if (close_valid === 1'b1 && close_gate === 5'(watch_gate)) begin
        watch_close_shot = watch_shot;
        watch_close_count = count_at(edge_number);
      end
    end
  end

  task automatic watch_dwell(string name, int gate);
    watch_gate = gate;
    watch_shot = 0;
    watch_armed = 0;
    watch_armed_shot = -1;
    watch_close_shot = -1;
    watch_close_count = -1;

    repeat (4) begin
      until_count(1024);
      start_shot();
      watch_shot++;
    end

    until_count(1000);

    if (watch_close_shot != 4 || watch_close_count != 904 || watch_armed != 4) begin
      fail($sformatf("enable in mid-shot (%s): gate %0d closed at count %0d of shot %0d after %0d armed shots, expected count 904 of shot 4 after 4",
                     name, gate, watch_close_count, watch_close_shot, watch_armed));
    end else begin
      $display("enable in mid-shot (%s): gate %0d closed at count 904 of shot 4 after 4 armed shots", name, gate);
    end

    watch_gate = -1;
  endtask

  task automatic enable_in_shot();
    cfg_write_register(8'h00, 16'd0);
    step(CLEAR_LATE + 10);
    settings(0, 0, 0, 0, 63);

    // enabled after the strobe
    start_shot();
    until_count(50);
    cfg_access(1'b1, 8'h00, 16'd1);
    until_count(60);
    write_gate(2, 900 * 64, 2);
    watch_dwell("a", 2);

    // disabled after the strobe and enabled after the clear
    until_count(1024);
    start_shot();
    until_count(30);
    cfg_access(1'b1, 8'h00, 16'd0);
    until_count(585);
    cfg_access(1'b1, 8'h00, 16'd1);
    until_count(590);
    write_gate(5, 900 * 64, 2);
    watch_dwell("b", 5);

    // enabled again during the drain, so from the end of the clear
    until_count(1024);
    start_shot();
    until_count(30);
    cfg_access(1'b1, 8'h00, 16'd0);
    cfg_access(1'b1, 8'h00, 16'd1);
    until_count(600);
    write_gate(5, 900 * 64, 2);
    watch_dwell("c", 5);

    // a dwell pending while disabled, and an enable sampled at count 3
    until_count(1024);
    start_shot();
    until_count(30);
    cfg_access(1'b1, 8'h00, 16'd0);
    until_count(600);
    write_gate(7, 900 * 64, 2);
    until_count(1024);
    start_shot();
    cfg_access(1'b1, 8'h00, 16'd1);
    watch_dwell("d", 7);
  endtask

  // SAME-BIN FORWARDING AT ONE EVENT A CYCLE
  // Bins of one LSB, so each gate spans one cycle of range and a pattern names exact bins. Gates 0
  // and 1 share memory 0 and gate 16 sits in memory 1. Every event of a pattern is one cycle
  // after the last, so the same word recurs at distances 1 to 4.
  localparam int FORWARD_GATE0  = 1000 * 64;
  localparam int FORWARD_GATE1  = 1001 * 64;
  localparam int FORWARD_GATE16 = 999 * 64;

  task automatic forward_dwell(int first_event, int exponent = 2);
    write_gate(0, FORWARD_GATE0, exponent);
    write_gate(1, FORWARD_GATE1, exponent == 6 ? 7 : exponent);
    write_gate(16, FORWARD_GATE16, exponent);
    traffic_add(0, 0, 0);
    traffic_rate = 100;

    if (first_event) begin
      start_shot();
    end else begin
      next_shot();
    end

    repeat ((1 << exponent) - 1) next_shot();
    until_count(1050);
    traffic_stop();
  endtask

  task automatic test_forward();
    int scan_pattern [$];

    settings(0, 20, 0, 0, 63);
    cfg_write_register(8'h00, 16'd1);

    // one bin, then both bins of one word
    traffic_pattern = '{FORWARD_GATE0 + 5};
    forward_dwell(1);
    traffic_pattern = '{FORWARD_GATE0 + 4, FORWARD_GATE0 + 5};
    forward_dwell(0);

    // two memories in turn, and three words at distance three
    traffic_pattern = '{FORWARD_GATE0 + 6, FORWARD_GATE16 + 6};
    forward_dwell(0);
    traffic_pattern = '{FORWARD_GATE0 + 8, FORWARD_GATE1 + 8, FORWARD_GATE16 + 9};
    forward_dwell(0);

    // distance four reads the word back from the memory
    traffic_pattern = '{FORWARD_GATE0 + 10, FORWARD_GATE1 + 10, FORWARD_GATE16 + 10, FORWARD_GATE16 + 11};
    forward_dwell(0);

    // mixed distances and the bins at both ends of the gates
    traffic_pattern = '{FORWARD_GATE0 + 12, FORWARD_GATE0 + 12, FORWARD_GATE0 + 13, FORWARD_GATE1 + 12,
                        FORWARD_GATE0 + 12, FORWARD_GATE16 + 12, FORWARD_GATE16 + 12, FORWARD_GATE0 + 13,
                        FORWARD_GATE0, FORWARD_GATE0 + 63, FORWARD_GATE1, FORWARD_GATE16 + 63};
    forward_dwell(0);

    // gate 2 closes early in memory 0, whose every cycle the accumulator takes until count 1000
    write_gate(2, 10 * 64, 2);
    traffic_pattern = '{FORWARD_GATE0 + 30, 10 * 64 + 3, FORWARD_GATE0 + 31, FORWARD_GATE1 + 31};
    forward_dwell(0);

    // Gate 17 closes early in the memory that gate 18 takes every fourth cycle, so lane 1 scans it in
    // the two free cycles of four. Both gates start on buffer 0 and keep one buffer, and a clear lost
    // to an increment would show two dwells later.
    for (int word = 0; word < 32; word++) begin
      scan_pattern.push_back(998 * 64 + 20);
      scan_pattern.push_back(FORWARD_GATE0 + 20);
      scan_pattern.push_back(FORWARD_GATE0 + 21);
      scan_pattern.push_back(10 * 64 + 2 * word + word % 2);
    end

    repeat (4) begin
      traffic_pattern = scan_pattern;
      write_gate(17, 10 * 64, 2);
      write_gate(18, 998 * 64, 2);
      forward_dwell(0);
    end

    // 64 shots into one bin of each half, which saturate at 65,535
    traffic_last = 1090;
    traffic_pattern = '{FORWARD_GATE0 + 41};
    forward_dwell(0, 6);
    traffic_pattern = '{FORWARD_GATE16 + 40};
    forward_dwell(0, 6);
    traffic_last = 1000;
  endtask

  // WINDOW ORDER IN BOTH LANES
  // Gates 4 and 12 close behind the scan of gate 3 with no gate between them waiting, so lane 0
  // queues the lower gate first. Lane 1 queues gates 22, 21 and 16 in that order, the higher gate
  // first. Each gate's traffic has lines at bins 0 and 63 and at both edges of the search window,
  // whose order changes from dwell to dwell.
  localparam int ORDER_GATES = 6;
  localparam int ORDER_GATE [ORDER_GATES] = '{3, 4, 12, 22, 21, 16};
  localparam int ORDER_CYCLE [ORDER_GATES] = '{500, 505, 510, 400, 405, 410};

  task automatic search_dwell(int low, int high, int dwell);
    if (dwell > 0) begin
      cfg_write_register(8'h00, 16'd0);
      step(CLEAR_LATE + 10);
    end

    settings(2, 6, 1, low, high);
    cfg_write_register(8'h00, 16'd1);

    for (int index = 0; index < ORDER_GATES; index++) begin
      int base;
      base = ORDER_CYCLE[index] * 64;
      write_gate(ORDER_GATE[index], base, 2);
      traffic_gate(base, 256, 0);
      traffic_gate(base, 256, 252 + index % 4);
      traffic_gate(base, 256, 4 * low + index % 4);
      traffic_gate(base, 256, 4 * high);
    end

    traffic_rate = 90;
    start_shot();
    repeat (3) next_shot();
    until_count(1050);
    traffic_stop();
    step(60);
  endtask

  task automatic test_order();
    search_dwell(10, 50, 0);
    search_dwell(40, 20, 1);
    search_dwell(33, 33, 2);
    search_dwell(63, 0, 3);
    search_dwell(0, 0, 4);
    search_dwell(63, 63, 5);
    search_dwell(0, 63, 6);
    ready_mode = READY_RANDOM;
    search_dwell(1, 62, 7);
    ready_mode = READY_HIGH;
  endtask

  // BURSTS AT THE CLEAR
  // Timestamps arrive in every cycle of a clear, with gates and the enable written meanwhile, and
  // stop only where the clear's end is not fixed.
  task automatic burst_in_clear(int edges);
    traffic_gate(200 * 64, 64, 20);
    traffic_gate(220 * 64, 64, 21);
    traffic_add(0, 65535, 7);
    traffic_any_count = 1'b1;
    traffic_rate = 100;
    step(edges);
    traffic_stop();
  endtask

  task automatic clear_dwell();
    traffic_gate(200 * 64, 64, 20);
    traffic_gate(220 * 64, 64, 21);
    traffic_pattern = '{200 * 64 + 20, 220 * 64 + 21, 200 * 64 + 20, 200 * 64 + 21, 220 * 64 + 5};
    traffic_rate = 100;
    start_shot();
    repeat (3) next_shot();
    until_count(1050);
    traffic_stop();
    step(20);
    read_registers();
  endtask

  localparam int TIMESTAMP_LEAD [4] = '{1, 2, 4, 7};

  task automatic test_clear();
    // in the clear after a reset
    reset_partition(2);
    step(3);
    cfg_write_register(8'h00, 16'd1);
    write_gate(2, 200 * 64, 2);
    write_gate(17, 220 * 64, 2);
    burst_in_clear(CLEAR_EARLY - 20);
    step(CLEAR_LATE - CLEAR_EARLY + 20);
    read_registers();
    clear_dwell();

    // in the clear of a drain that began with every stage of the accumulator full of one word
    write_gate(2, 200 * 64, 2);
    write_gate(17, 220 * 64, 2);
    traffic_pattern = '{200 * 64 + 20, 220 * 64 + 21, 200 * 64 + 21};
    traffic_add(0, 0, 0);
    traffic_rate = 100;
    start_shot();
    next_shot();
    until_count(600);
    cfg_access(1'b1, 8'h00, 16'd0);
    step(2);
    traffic_stop();
    cfg_write_register(8'h00, 16'd1);
    write_gate(2, 200 * 64, 2);
    write_gate(17, 220 * 64, 2);
    burst_in_clear(CLEAR_EARLY - 30);
    step(CLEAR_LATE - CLEAR_EARLY + 20);
    read_registers();
    clear_dwell();

    // in the clear of a drain that waits for a held report
    write_gate(2, 200 * 64, 2);
    write_gate(17, 220 * 64, 2);
    ready_mode = READY_LOW;
    traffic_gate(200 * 64, 64, 20);
    traffic_rate = 100;
    start_shot();
    repeat (3) next_shot();
    until_count(1050);
    step(40);
    cfg_access(1'b1, 8'h00, 16'd0);
    step(2);
    cfg_write_register(8'h00, 16'd1);
    write_gate(2, 200 * 64, 2);
    write_gate(17, 220 * 64, 2);
    step(50);
    ready_mode = READY_FIRST;
    burst_in_clear(CLEAR_EARLY - 30);
    ready_mode = READY_HIGH;
    step(CLEAR_LATE - CLEAR_EARLY + 20);
    clear_dwell();

    // end of a drain with one timestamp in flight, STATUS read in every cycle around it
    busy_exact = 1'b1;

    foreach (TIMESTAMP_LEAD[index]) begin
      cfg_write_register(8'h00, 16'd1);
      write_gate(0, 10 * 64, 2);
      traffic_pattern = '{10 * 64 + 5};
      traffic_add(10 * 64, 10 * 64, 10 * 64);
      traffic_first = 20;
      traffic_last = 20;
      traffic_rate = 100;
      start_shot();
      until_count(20 + TIMESTAMP_LEAD[index]);
      cfg_access(1'b1, 8'h00, 16'd0);
      traffic_stop();
      step(DRAIN_END - 8);

      repeat (16) begin
        cfg_access(1'b0, 8'h06);
      end

      step(CLEAR_LATE - DRAIN_END - 7);
    end

    busy_exact = 1'b0;
    traffic_first = 8;
    traffic_last = 1000;
  endtask

  // REGISTER READ-BACK
  task automatic test_registers();
    // every offset, one access a cycle
    for (int offset = 0; offset < 256; offset++) begin
      cfg_access(1'b0, 8'(offset));
    end

    // each setting with walking ones, read in the cycle after its write
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      for (int offset = 1; offset < 6; offset++) begin
        cfg_access(1'b1, 8'(offset), 16'(1 << bit_index) | 16'(bit_index % 7));
        cfg_access(1'b0, 8'(offset));
      end
    end

    // writes to read-only and unmapped offsets, and STATUS clears one flag at a time
    for (int offset = 6; offset < 256; offset += 7) begin
      cfg_access(1'b1, 8'(offset), 16'hFFF3);
      cfg_access(1'b0, 8'h06);
    end

    cfg_write_register(8'h01, 16'd7);
    cfg_write_register(8'h00, 16'd1);
    cfg_write_register(8'h00, 16'd1);
    cfg_write_register(8'h02, 16'd4);
    write_gate(0, 100 * 64, 2);
    write_gate(0, 100 * 64, 2, 1'b0);
    write_gate(0, 100 * 64, 2);
    traffic_gate(100 * 64, 64, 10);
    traffic_rate = 30;
    start_shot();
    until_count(200);
    write_gate(0, 120 * 64, 3);
    step(4);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0008);
    cfg_read_register(8'h06);
    cfg_write_register(8'h06, 16'h0004);
    cfg_read_register(8'h06);
    repeat (3) next_shot();
    until_count(1050);
    traffic_stop();
    step(20);
    read_registers();

    // 65,536 unmatched timestamps with no shot, so UNMATCHED saturates
    cfg_write_register(8'h00, 16'd0);
    step(CLEAR_LATE + 10);
    cfg_write_register(8'h00, 16'd1);
    traffic_add(0, 65535, 0);
    traffic_any_count = 1'b1;
    traffic_rate = 100;
    step(65600);
    traffic_stop();
    step(5);
    read_registers();
    cfg_write_register(8'h00, 16'd0);
    step(100);
    read_registers();
  endtask

  // EVERY GATE AT ITS EDGES
  // The second round's start of a gate is the first round's with every bit inverted below the
  // range end, and its odd gates start off the cycle grid as the even gates did before. Even gates
  // of the second round are written early enough to open in their shot, odd gates late in it, so
  // most of them wait for the next strobe.
  function automatic int edges_start(int gate, int round = 0);
    int start;
    start = (20 + 42 * gate) * 64 + (gate % 2) * 17;
    return round == 0 ? start : 16'hFFFF ^ start;
  endfunction

  task automatic test_gates();
    settings(2, 3, 2, 0, 63);
    cfg_write_register(8'h00, 16'd1);

    for (int gate = 0; gate < GATES; gate++) begin
      write_gate(gate, edges_start(gate), 2 + gate % 2);
      traffic_gate(edges_start(gate), 256, (7 * gate) % 64 * 4);
    end

    traffic_edges = 1'b1;
    traffic_rate = 40;
    start_shot();
    repeat (8) next_shot();
    until_count(10);

    traffic_low.delete();
    traffic_high.delete();
    traffic_peak.delete();

    for (int gate = 0; gate < GATES; gate++) begin
      traffic_gate(edges_start(gate, 1), 256, (5 * gate) % 64 * 4);
    end

    for (int gate = 0; gate < GATES; gate += 2) begin
      write_gate(gate, edges_start(gate, 1), 3);
    end

    until_count(500);

    for (int gate = 1; gate < GATES; gate += 2) begin
      write_gate(gate, edges_start(gate, 1), 2);
    end

    repeat (9) next_shot();
    until_count(1050);
    traffic_stop();
    traffic_edges = 1'b0;
    step(20);
    read_registers();

    far_dwells(6, 20, 0, '{1, 9, 17, 20}, '{1000 * 64, 1023 * 64, 961 * 64, 900 * 64});
    far_dwells(0, 9, 2, '{2, 5, 18}, '{1023 * 64 + 5, 1010 * 64 + 33, 1023 * 64});
    far_dwells(3, 127, 15, '{0, 16}, '{1020 * 64, 1016 * 64});
  endtask

  // DWELLS THAT CLOSE AFTER THE NEXT STROBE
  // Strobes come 1,024 cycles apart, so a dwell whose close count lies beyond 1,023 waits across the
  // fifth strobe and closes at its count from the strobe of its last shot. A gate whose range runs past
  // 65,535 has its last cycle cut to 1,023, which its close count then follows.
  task automatic far_dwells(int shift, int lag, int lead, int gates [$], int starts [$]);
    int width;

    cfg_write_register(8'h00, 16'd0);
    step(CLEAR_LATE + 10);
    settings(shift, lag, lead, 0, 63);
    cfg_write_register(8'h00, 16'd1);

    foreach (gates[index]) begin
      write_gate(gates[index], starts[index], 2);
      width = 64 << shift;
      if (starts[index] + width > 65536) width = 65536 - starts[index];
      traffic_gate(starts[index], width, width / 2);
    end

    traffic_edges = 1'b1;
    traffic_any_count = 1'b1;
    traffic_rate = 50;
    start_shot();

    repeat (4) begin
      until_count(1024);
      start_shot();
    end

    until_count(200);
    traffic_stop();
    traffic_edges = 1'b0;
    step(60);
    read_registers();
  endtask

  // CHANNEL 0 OF THE TOP'S WORKLOAD
  task automatic test_workload();
    replay_load("workload");
    replaying = 1'b1;

    while (!replay_done) step();

    if (ts_entries[ts_index][47:16] != END_MARK) begin
      fail($sformatf("timestamps of the case left over from edge %0d", ts_entries[ts_index][47:16]));
    end

    $display("timestamps %0d", replayed_events);
  endtask

  // RUN
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "remove";

    #1;
    rst_n = 1'b0;

    if (test_name == "workload") begin
      test_workload();
    end else begin
      step(3);
      rst_n <= 1'b1;
      step(CLEAR_LATE + 5);

      case (test_name)
        "remove": test_remove();
        "reset": test_reset();
        "ready": test_ready();
        "states": test_states();
        "forward": test_forward();
        "order": test_order();
        "gates": test_gates();
        "clear": test_clear();
        "registers": test_registers();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    drain_outputs();
    $display("closes %0d, reports %0d, resets %0d, edges %0d", closes_seen, reports_taken, reset_edges,
             edge_number);
    $display("FIGURE cycles %0d", edge_number);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end

    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR: watchdog after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
