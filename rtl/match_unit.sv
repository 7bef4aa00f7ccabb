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
  // A tree of priority multiplexers takes the lowest hit gate's number, start and buffer in five
  // levels, so the choice does not wait for a carry chain across the gates.
  localparam int LEVELS = GATE_BITS;
  localparam int LEAVES = 1 << LEVELS;

  logic [LEVELS:0][LEAVES-1:0]                node_hit;
  logic [LEVELS:0][LEAVES-1:0][GATE_BITS-1:0] node_gate;
  logic [LEVELS:0][LEAVES-1:0][11:0]          node_start;
  logic [LEVELS:0][LEAVES-1:0]                node_buffer;
  logic [GATE_BITS-1:0]                       gate;
  logic [11:0]                                gate_start;
  logic                                       buffer;

  always_comb begin
    node_hit = '0;
    node_gate = '0;
    node_start = '0;
    node_buffer = '0;

    for (int leaf = 0; leaf < GATES; leaf++) begin
      node_hit[0][leaf] = hit[leaf];
      node_gate[0][leaf] = GATE_BITS'(leaf);
      node_start[0][leaf] = start[leaf][11:0];
      node_buffer[0][leaf] = hit_buffer[leaf];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        node_hit[level][node] = node_hit[level-1][2*node] || node_hit[level-1][2*node+1];

        if (node_hit[level-1][2*node]) begin
          node_gate[level][node] = node_gate[level-1][2*node];
          node_start[level][node] = node_start[level-1][2*node];
          node_buffer[level][node] = node_buffer[level-1][2*node];
        end else begin
          node_gate[level][node] = node_gate[level-1][2*node+1];
          node_start[level][node] = node_start[level-1][2*node+1];
          node_buffer[level][node] = node_buffer[level-1][2*node+1];
        end
      end
    end

    gate = node_gate[LEVELS][0];
    gate_start = node_start[LEVELS][0];
    buffer = node_buffer[LEVELS][0];
  end

  // BIN
  logic [11:0] offset;
  logic [5:0]  scaled;

  assign offset = ts - gate_start;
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
      event_valid <= node_hit[LEVELS][0];
      event_buffer <= buffer;
      event_gate <= gate;
      event_bin <= scaled;
      unmatched <= enabled && ts_valid && !(|hit);
    end
  end

endmodule
