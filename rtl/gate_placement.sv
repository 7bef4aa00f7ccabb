// Gate placement on a whole bin around the predicted range, held inside the timestamp range.
module gate_placement (
  input  logic [15:0] predicted,         // whole LSBs
  input  logic [2:0]  bin_shift,
  output logic [15:0] start
);

  logic [16:0] half_width;
  logic [16:0] centre;
  logic [15:0] offset;
  logic [15:0] aligned;
  logic [16:0] limit;

  assign half_width = 17'd32 << bin_shift;
  assign centre = {1'b0, predicted};
  assign offset = centre > half_width ? 16'(centre - half_width) : 16'd0;
  assign aligned = offset & ~((16'd1 << bin_shift) - 16'd1);
  assign limit = 17'h10000 - (17'd64 << bin_shift);
  assign start = {1'b0, aligned} > limit ? limit[15:0] : aligned;

endmodule
