// Dwell controller that halves or doubles the dwell from the innovation and counts misses.
module dwell_controller
  import hist_pkg::*;
(
  input  logic        load,              // a track load keeps the record's dwell and counts
  input  logic        hit,
  input  logic        above,             // innovation above INNOV_HI
  input  logic        below,             // innovation below INNOV_LO
  input  logic [2:0]  exponent,
  input  logic [3:0]  misses,
  input  logic [11:0] hits,
  input  logic [3:0]  miss_limit,
  output logic [2:0]  exponent_next,
  output logic [3:0]  misses_next,
  output logic [11:0] hits_next,
  output logic        drop
);

  logic [2:0] exponent_down;
  logic [2:0] exponent_up;
  logic [4:0] misses_count;
  logic [3:0] miss_bound;

  assign exponent_down = exponent > 3'(DWELL_EXP_MIN) ? exponent - 3'd1 : 3'(DWELL_EXP_MIN);
  assign exponent_up = exponent < 3'(DWELL_EXP_MAX) ? exponent + 3'd1 : 3'(DWELL_EXP_MAX);
  assign misses_count = {1'b0, misses} + 5'd1;
  assign miss_bound = miss_limit == 4'd0 ? 4'd1 : miss_limit;

  always_comb begin
    exponent_next = exponent;
    misses_next = misses;
    hits_next = hits;
    drop = 1'b0;
    if (load) begin
      exponent_next = exponent;
    end else if (!hit) begin
      drop = misses_count >= {1'b0, miss_bound};
      misses_next = drop ? 4'd0 : misses_count[3:0];
      exponent_next = exponent_down;
    end else begin
      misses_next = 4'd0;
      hits_next = hits == 12'hFFF ? hits : hits + 12'd1;
      if (above) begin
        exponent_next = exponent_down;
      end else if (below) begin
        exponent_next = exponent_up;
      end
    end
  end

endmodule
