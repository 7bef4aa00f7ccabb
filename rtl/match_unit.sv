// Priority encoder from gate hits to the histogram event of the accepted gate.
module match_unit
  import hist_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [GATES-1:0]              hit,
  input  logic [GATES-1:0]              hit_buffer,
  input  logic [GATES-1:0][TS_BITS-1:0] start,
  input  logic [11:0]                   match_ts,
  input  logic                          match_valid,
  input  logic [2:0]                    bin_shift,
  input  logic                          enabled,
  output logic                          event_valid,
  output logic                          event_buffer,
  output logic [GATE_BITS-1:0]          event_gate,
  output logic [5:0]                    event_bin,
  output logic                          unmatched
);

  // COMPARE STAGE TIMESTAMP
  logic [11:0] ts;
  logic        ts_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts <= '0;
      ts_valid <= 1'b0;
    end else begin
      ts <= match_ts;
      ts_valid <= match_valid;
    end
  end

  // LOWEST HIT
  logic [GATES-1:0]     lowest;
  logic [GATE_BITS-1:0] gate;
  logic [TS_BITS-1:0]   gate_start;
  logic                 buffer;

  assign lowest = hit & (~hit + 1'b1);

  always_comb begin
    gate = '0;
    gate_start = '0;
    buffer = 1'b0;

    for (int index = 0; index < GATES; index++) begin
      if (lowest[index]) begin
        gate = gate | GATE_BITS'(index);
      end
      gate_start = gate_start | (start[index] & {TS_BITS{lowest[index]}});
      buffer = buffer | (hit_buffer[index] & lowest[index]);
    end
  end

  // BIN
  logic [11:0] offset;
  logic [5:0]  scaled;

  assign offset = ts - gate_start[11:0];
  assign scaled = 6'(offset >> bin_shift);

  // EVENT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_buffer <= 1'b0;
      event_gate <= '0;
      event_bin <= '0;
      unmatched <= 1'b0;
    end else begin
      event_valid <= |hit;
      event_buffer <= buffer;
      event_gate <= gate;
      event_bin <= scaled;
      unmatched <= enabled && ts_valid && !(|hit);
    end
  end

endmodule
