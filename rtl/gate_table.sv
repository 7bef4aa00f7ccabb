// Gate write port and the table of range gates.
module gate_table
  import hist_pkg::*;
#(
  parameter int GROUPS = (GATES + 3) / 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              gate_valid,
  input  logic [GATE_BITS-1:0]              gate_index,
  input  logic [TS_BITS-1:0]                gate_start,
  input  logic [2:0]                        gate_shots,
  input  logic                              gate_enable,
  input  logic                              enabled,
  input  logic [2:0]                        bin_shift,
  input  logic                              abandon,
  input  logic [3:0]                        win_lead,
  input  logic [COUNT_BITS-1:0]             shot_count,
  input  logic                              strobe_in_flight,
  input  logic [GROUPS-1:0][TS_BITS-1:0]    group_ts,
  input  logic [GROUPS-1:0]                 group_valid,
  input  logic [GROUPS-1:0][COUNT_BITS-1:0] group_count,
  input  logic [GROUPS-1:0][COUNT_BITS:0]   group_close_count,
  input  logic [GROUPS-1:0][COUNT_BITS:0]   group_wait_count,
  input  logic [GROUPS-1:0]                 group_strobe,
  input  logic [GROUPS-1:0][9:0]            group_window_count,
  input  logic [GROUPS-1:0][10:0]           group_window_end,
  input  logic [GROUPS-1:0]                 group_window_on,
  output logic [GATES-1:0]                  hit,
  output logic [GATES-1:0]                  hit_buffer,
  output logic [GATES-1:0]                  closed,
  output logic [GATES-1:0]                  closed_buffer,
  output logic [GATES-1:0]                  window,
  output logic [GATES-1:0][TS_BITS-1:0]     start,
  output logic                              gate_refused
);

  // PIN REGISTERS
  logic                 pin_valid;
  logic [GATE_BITS-1:0] pin_index;
  logic [TS_BITS-1:0]   pin_start;
  logic [2:0]           pin_shots;
  logic                 pin_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_index <= '0;
      pin_start <= '0;
      pin_shots <= '0;
      pin_enable <= 1'b0;
    end else begin
      pin_valid <= gate_valid;
      pin_index <= gate_index;
      pin_start <= gate_start;
      pin_shots <= gate_shots;
      pin_enable <= gate_enable;
    end
  end

  // WRITE PREPARATION
  logic                 prepared_valid;
  logic [GATE_BITS-1:0] prepared_index;
  logic [TS_BITS-1:0]   prepared_start;
  logic [2:0]           prepared_exponent;
  logic                 prepared_enable;
  logic signed [12:0]   prepared_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
      prepared_index <= '0;
      prepared_start <= '0;
      prepared_exponent <= 3'(DWELL_EXP_MIN);
      prepared_enable <= 1'b0;
      prepared_limit <= '0;
    end else begin
      prepared_valid <= pin_valid;
      prepared_index <= pin_index;
      prepared_start <= pin_start;
      prepared_enable <= pin_enable;
      prepared_limit <= $signed({3'b000, pin_start[15:6]}) - $signed({9'd0, win_lead}) - 13'(GATE_WRITE_LEAD);

      if (pin_shots < 3'(DWELL_EXP_MIN)) begin
        prepared_exponent <= 3'(DWELL_EXP_MIN);
      end else if (pin_shots > 3'(DWELL_EXP_MAX)) begin
        prepared_exponent <= 3'(DWELL_EXP_MAX);
      end else begin
        prepared_exponent <= pin_shots;
      end
    end
  end

  // ENABLED SINCE THE STROBE
  // The shot count reads 2 only in the cycle of the strobe at the pin registers. A channel enabled
  // later in the shot has no window until the next strobe, so its writes and pending dwells wait.
  logic strobe_now;
  logic enabled_since_strobe;

  assign strobe_now = shot_count == COUNT_BITS'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_since_strobe <= 1'b0;
    end else begin
      enabled_since_strobe <= enabled && (strobe_now || enabled_since_strobe);
    end
  end

  // WRITE DECISION
  // The decision is made two cycles after sampling, the first cycle in which the partition knows
  // of a strobe sampled at the top's pins in the sampling cycle. The limit is the last sampling
  // count at which the write still arms its gate in the current shot, and never above 1,023.
  // The gate number is decoded into one register for each gate, which stands beside its gate.
  logic [GATES-1:0]     selected;
  logic [TS_BITS-1:0]   write_start;
  logic [2:0]           write_exponent;
  logic                 write_enable;
  logic signed [12:0]   write_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
      write_start <= '0;
      write_exponent <= 3'(DWELL_EXP_MIN);
      write_enable <= 1'b0;
      write_limit <= '0;
    end else begin
      for (int gate = 0; gate < GATES; gate++) begin
        selected[gate] <= prepared_valid && prepared_index == GATE_BITS'(gate);
      end

      write_start <= prepared_start;
      write_exponent <= prepared_exponent;
      write_enable <= prepared_enable;
      write_limit <= prepared_limit;
    end
  end

  localparam int DECISION_DELAY = 2;

  logic [GATES-1:0]      open;
  logic [COUNT_BITS-1:0] sample_count;
  logic                  immediate;
  logic [GATES-1:0]      load;
  logic [GATES-1:0]      remove;

  assign sample_count = shot_count - COUNT_BITS'(DECISION_DELAY);
  assign immediate = enabled
                  && (strobe_now || enabled_since_strobe)
                  && $signed({2'b00, sample_count}) <= write_limit;

  // Each gate checks its own dwell, so no choice among the gates lies on the path of the load.
  always_comb begin
    for (int gate = 0; gate < GATES; gate++) begin
      load[gate] = selected[gate] && !open[gate] && write_enable;
      remove[gate] = selected[gate] && !open[gate] && !write_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_refused <= 1'b0;
    end else begin
      gate_refused <= |(selected & open);
    end
  end

  // SETTINGS
  logic [9:0] range_mask;

  assign range_mask = 10'h3FF << bin_shift;

  // GATES
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    gate_slot u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (load[gate]),
      .load_open     (immediate),
      .load_late     (strobe_in_flight),
      .remove        (remove[gate]),
      .load_start    (write_start),
      .load_exponent (write_exponent),
      .abandon       (abandon),
      .enabled       (enabled_since_strobe),
      .ts            (group_ts[gate / 4]),
      .range_mask    (range_mask),
      .ts_valid      (group_valid[gate / 4]),
      .count         (group_count[gate / 4]),
      .close_count   (group_close_count[gate / 4]),
      .wait_count    (group_wait_count[gate / 4]),
      .strobe        (group_strobe[gate / 4]),
      .window_count  (group_window_count[gate / 4]),
      .window_end    (group_window_end[gate / 4]),
      .window_on     (group_window_on[gate / 4]),
      .hit           (hit[gate]),
      .hit_buffer    (hit_buffer[gate]),
      .closed        (closed[gate]),
      .closed_buffer (closed_buffer[gate]),
      .window        (window[gate]),
      .open          (open[gate]),
      .start         (start[gate])
    );
  end

endmodule
