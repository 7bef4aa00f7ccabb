// One range gate: its entry, the state of its dwell and its compares.
module gate_slot
  import hist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic                  load_open,
  input  logic                  load_late,
  input  logic                  remove,
  input  logic [TS_BITS-1:0]    load_start,
  input  logic [2:0]            load_exponent,
  input  logic                  abandon,
  input  logic                  enabled,
  input  logic [TS_BITS-1:0]    ts,
  input  logic [9:0]            range_mask,
  input  logic                  ts_valid,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [COUNT_BITS:0]   close_count,
  input  logic [COUNT_BITS:0]   wait_count,
  input  logic                  strobe,
  input  logic [9:0]            window_count,
  input  logic [10:0]           window_end,
  input  logic                  window_on,
  output logic                  hit,
  output logic                  hit_buffer,
  output logic                  closed,
  output logic                  closed_buffer,
  output logic                  window,
  output logic                  open,
  output logic [TS_BITS-1:0]    start
);

  // ENTRY
  logic       entry_clk;
  logic [2:0] exponent;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      exponent <= 3'(DWELL_EXP_MIN);
    end else begin
      start <= load_start;
      exponent <= load_exponent;
    end
  end

  // GATE GEOMETRY
  // The last cycle is first + 2^BIN_SHIFT - 1, one more for a start off the cycle grid, and at
  // most 1,023. The shared counts have 2^BIN_SHIFT - 1 or 2^BIN_SHIFT taken off and the cap
  // decided already, so the compares with the last cycle are made against {first, off_grid}.
  logic [9:0] first;
  logic       off_grid;

  assign first = start[15:6];
  assign off_grid = start[5:0] != 6'd0;

  // RANGE COMPARE
  // The gate holds t when t - start has no borrow and no bit at or above 6 + BIN_SHIFT.
  logic [TS_BITS:0] offset;
  logic             in_range;

  assign offset = {1'b0, ts} - {1'b0, start};
  assign in_range = !offset[TS_BITS] && ((offset[15:6] & range_mask) == 10'd0);

  // DWELL STATE
  logic       pending;
  logic       late;
  logic       first_shot;
  logic       last_shot;
  logic       waiting;
  logic       buffer;
  logic [5:0] shot_index;
  logic [5:0] shot_last;

  assign shot_last = 6'((7'd1 << exponent) - 7'd1);

  // ACCEPTANCE
  // A dwell opened by a write in the first cycles of a shot sees the previous shot's count until
  // edge 5, while its true count is still below first, so it takes nothing until then.
  logic accept;

  assign accept = open && (!first_shot || (!late && count >= {1'b0, first}));

  // CLOSE COMPARE
  logic [COUNT_BITS:0] close_source;
  logic                close_reached;
  logic                close_due;

  assign close_source = waiting ? wait_count : close_count;
  assign close_reached = close_source[11] || (!close_source[10] && {close_source[9:0], 1'b1} > {first, off_grid});
  assign close_due = open && last_shot && close_reached;

  // WINDOW COMPARE
  assign window = window_on
               && open
               && !waiting
               && window_count >= first
               && (window_end[10] || !({window_end[9:0], 1'b1} > {first, off_grid}));

  // STATE UPDATE
  // A strobe moves the dwell at edge 5 of the shot. A dwell written after the strobe and before
  // that edge is marked late, so the strobe does not count for it. A load never meets an open
  // dwell, whose writes are refused, and a load in the cycle of a disable stays pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      pending <= 1'b0;
      late <= 1'b0;
      first_shot <= 1'b0;
      last_shot <= 1'b0;
      waiting <= 1'b0;
      buffer <= 1'b0;
      shot_index <= '0;
    end else if (load) begin
      open <= load_open;
      pending <= !load_open;
      late <= load_late;
      first_shot <= 1'b1;
      last_shot <= 1'b0;
      waiting <= 1'b0;
      shot_index <= '0;
    end else if (abandon) begin
      open <= 1'b0;
      pending <= 1'b0;
      late <= 1'b0;
      waiting <= 1'b0;
    end else if (remove) begin
      pending <= 1'b0;
    end else if (close_due) begin
      open <= 1'b0;
      last_shot <= 1'b0;
      waiting <= 1'b0;
      buffer <= !buffer;
    end else if (strobe) begin
      late <= 1'b0;

      if (!late && open && !waiting) begin
        if (last_shot) begin
          waiting <= 1'b1;
        end else begin
          shot_index <= shot_index + 1'b1;
          first_shot <= 1'b0;
          last_shot <= (shot_index + 1'b1) == shot_last;
        end
      end

      if (!late && pending && enabled) begin
        open <= 1'b1;
        pending <= 1'b0;
        first_shot <= 1'b1;
        last_shot <= 1'b0;
        shot_index <= '0;
      end
    end
  end

  // MATCH AND CLOSE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      hit_buffer <= 1'b0;
      closed <= 1'b0;
      closed_buffer <= 1'b0;
    end else begin
      hit <= ts_valid && in_range && accept;
      hit_buffer <= buffer;
      closed <= close_due && !abandon;
      closed_buffer <= buffer;
    end
  end

endmodule
