// Gate start on a whole bin at or below an offset, held inside the timestamp range.
module gate_placement (
  input  logic [15:0] offset,            // predicted centre less half the gate width, at least 0
  input  logic [2:0]  bin_shift,
  output logic [15:0] start
);

  logic [15:0] aligned;
  logic [16:0] limit;

  assign aligned = offset & ~((16'd1 << bin_shift) - 16'd1);
  assign limit = 17'h10000 - (17'd64 << bin_shift);
  assign start = {1'b0, aligned} > limit ? limit[15:0] : aligned;

endmodule
