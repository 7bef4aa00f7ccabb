// Front-end pin registers and the copies of the timestamp and the shot counts.
module channel_frontend
  import hist_pkg::*;
#(
  parameter int GROUPS = (GATES + 3) / 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [TS_BITS-1:0]                fe_ts,
  input  logic                              fe_ts_valid,
  input  logic                              shot,
  input  logic                              enabled,
  input  logic [2:0]                        bin_shift,
  input  logic [6:0]                        fe_lag,
  input  logic [3:0]                        win_lead,
  output logic [GROUPS-1:0][TS_BITS-1:0]    group_ts,
  output logic [GROUPS-1:0]                 group_valid,
  output logic [GROUPS-1:0][COUNT_BITS-1:0] group_count,
  output logic [GROUPS-1:0][COUNT_BITS:0]   group_close_count,
  output logic [GROUPS-1:0][COUNT_BITS:0]   group_wait_count,
  output logic [GROUPS-1:0]                 group_strobe,
  output logic [GROUPS-1:0][9:0]            group_window_count,
  output logic [GROUPS-1:0][10:0]           group_window_end,
  output logic [GROUPS-1:0]                 group_window_on,
  output logic [11:0]                       match_ts,
  output logic                              match_valid,
  output logic [COUNT_BITS-1:0]             shot_count,
  output logic                              strobe_in_flight
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // PIN REGISTERS
  logic [TS_BITS-1:0] pin_ts;
  logic               pin_valid;
  logic               pin_shot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ts <= '0;
      pin_valid <= 1'b0;
      pin_shot <= 1'b0;
    end else begin
      pin_ts <= fe_ts;
      pin_valid <= fe_ts_valid;
      pin_shot <= shot;
    end
  end

  // SHOT COUNTS
  // The shot pin is sampled at edge 2, so the count is loaded with 3 at edge 3. The previous
  // count carries the last shot's count on past the strobe for dwells that close after it.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] previous;
  logic [COUNT_BITS-1:0] previous_next;
  logic [COUNT_BITS-1:0] window_count;
  logic [COUNT_BITS-1:0] window_next;
  logic                  window_on;

  always_comb begin
    count_next = (count == COUNT_MAX) ? count : count + 1'b1;
    previous_next = (previous == COUNT_MAX) ? previous : previous + 1'b1;
    window_next = (window_count == COUNT_MAX) ? window_count : window_count + 1'b1;

    if (pin_shot) begin
      previous_next = count_next;
      count_next = COUNT_BITS'(3);
      window_next = COUNT_BITS'(6) + COUNT_BITS'(win_lead);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= COUNT_MAX;
      previous <= COUNT_MAX;
      window_count <= COUNT_MAX;
      window_on <= 1'b0;
    end else begin
      count <= count_next;
      previous <= previous_next;
      window_count <= window_next;
      window_on <= enabled && (pin_shot || (window_on && count < COUNT_BITS'(1020)));
    end
  end

  assign shot_count = pin_shot ? COUNT_BITS'(2) : count;

  // CLOSE AND WINDOW-END COUNTS
  // The close count is the shot count less FE_LAG and less 2^BIN_SHIFT - 1, the window end the
  // window count less 2^BIN_SHIFT. The close counts go to the gates as {past, below, count[9:0]},
  // where below means less than zero and past means at or beyond the cap of the last cycle at
  // 1,023. The window counts need no such flags while the window is on.
  logic [5:0]            span_mask;
  logic [COUNT_BITS+1:0] close_lag;
  logic [COUNT_BITS+1:0] wait_lag;
  logic [COUNT_BITS+1:0] close_span;
  logic [COUNT_BITS+1:0] wait_span;
  logic [COUNT_BITS:0]   close_count;
  logic [COUNT_BITS:0]   wait_count;
  logic [COUNT_BITS+1:0] window_span;
  logic [10:0]           window_end;
  logic                  window_ok;

  assign span_mask = 6'((7'd1 << bin_shift) - 7'd1);
  assign close_lag = {2'b00, count} - (COUNT_BITS + 2)'(fe_lag);
  assign wait_lag = {2'b00, previous} - (COUNT_BITS + 2)'(fe_lag);
  assign close_span = close_lag - (COUNT_BITS + 2)'(span_mask);
  assign wait_span = wait_lag - (COUNT_BITS + 2)'(span_mask);
  assign window_span = {2'b00, window_count} - (COUNT_BITS + 2)'({1'b0, span_mask} + 7'd1);

  assign close_count[11] = $signed(close_lag) >= 13'sd1023 || $signed(close_span) >= 13'sd1024;
  assign close_count[10] = close_span[COUNT_BITS+1];
  assign close_count[9:0] = close_span[9:0];
  assign wait_count[11] = $signed(wait_lag) >= 13'sd1023 || $signed(wait_span) >= 13'sd1024;
  assign wait_count[10] = wait_span[COUNT_BITS+1];
  assign wait_count[9:0] = wait_span[9:0];
  assign window_end[10] = window_span[COUNT_BITS+1];
  assign window_end[9:0] = window_span[9:0];
  assign window_ok = window_on && !window_count[10];

  // FIRST COPIES
  logic [1:0][TS_BITS-1:0]     copy_ts;
  logic [1:0]                  copy_valid;
  logic [1:0][COUNT_BITS-1:0]  copy_count;
  logic [1:0][COUNT_BITS:0]    copy_close_count;
  logic [1:0][COUNT_BITS:0]    copy_wait_count;
  logic [1:0]                  copy_strobe;
  logic [1:0][9:0]             copy_window_count;
  logic [1:0][10:0]            copy_window_end;
  logic [1:0]                  copy_window_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_ts <= '0;
      copy_valid <= '0;
      copy_count <= {2{COUNT_MAX}};
      copy_close_count <= '0;
      copy_wait_count <= '0;
      copy_strobe <= '0;
      copy_window_count <= '0;
      copy_window_end <= '0;
      copy_window_on <= '0;
    end else begin
      for (int copy = 0; copy < 2; copy++) begin
        copy_ts[copy] <= pin_ts;
        copy_valid[copy] <= pin_valid;
        copy_count[copy] <= count;
        copy_close_count[copy] <= close_count;
        copy_wait_count[copy] <= wait_count;
        copy_strobe[copy] <= pin_shot;
        copy_window_count[copy] <= window_count[9:0];
        copy_window_end[copy] <= window_end;
        copy_window_on[copy] <= window_ok;
      end
    end
  end

  assign strobe_in_flight = pin_shot || copy_strobe[0];

  // GROUP COPIES
  // One copy for each group of four gates, and one more of the timestamp for the encoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ts <= '0;
      group_valid <= '0;
      group_count <= {GROUPS{COUNT_MAX}};
      group_close_count <= '0;
      group_wait_count <= '0;
      group_strobe <= '0;
      group_window_count <= '0;
      group_window_end <= '0;
      group_window_on <= '0;
      match_ts <= '0;
      match_valid <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_ts[group] <= copy_ts[(2 * group) / GROUPS];
        group_valid[group] <= copy_valid[(2 * group) / GROUPS];
        group_count[group] <= copy_count[(2 * group) / GROUPS];
        group_close_count[group] <= copy_close_count[(2 * group) / GROUPS];
        group_wait_count[group] <= copy_wait_count[(2 * group) / GROUPS];
        group_strobe[group] <= copy_strobe[(2 * group) / GROUPS];
        group_window_count[group] <= copy_window_count[(2 * group) / GROUPS];
        group_window_end[group] <= copy_window_end[(2 * group) / GROUPS];
        group_window_on[group] <= copy_window_on[(2 * group) / GROUPS];
      end
      match_ts <= copy_ts[1][11:0];
      match_valid <= copy_valid[1];
    end
  end

endmodule
