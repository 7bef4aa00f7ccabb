// Close port: one dwell close a cycle, lowest gate first.
module close_control
  import hist_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 abandon,
  input  logic [GATES-1:0]     closed,
  output logic                 close_valid,
  output logic [GATE_BITS-1:0] close_gate
);

  logic [GATES-1:0]     waiting;
  logic [GATES-1:0]     candidates;
  logic [GATES-1:0]     lowest;
  logic [GATE_BITS-1:0] gate;

  assign candidates = waiting | closed;
  assign lowest = candidates & (~candidates + 1'b1);

  always_comb begin
    gate = '0;

    for (int index = 0; index < GATES; index++) begin
      if (lowest[index]) begin
        gate = gate | GATE_BITS'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      close_valid <= 1'b0;
      close_gate <= '0;
    end else if (abandon) begin
      waiting <= '0;
      close_valid <= 1'b0;
    end else begin
      waiting <= candidates & ~lowest;
      close_valid <= |candidates;
      close_gate <= gate;
    end
  end

endmodule
