// Reciprocal of the elapsed shots from a 32-entry table, close to 2^16 / T and exact for powers of two.
module reciprocal (
  input  logic        clk,               // loads the normalized elapsed shots
  input  logic [15:0] elapsed,
  output logic [16:0] value              // from the elapsed shots of the last load
);

  // TABLE
  // Entry i is round(2^21 / m) for m = 32 + i, which is floor((floor(2^22 / m) + 1) / 2).
  typedef logic [31:0][16:0] table_t;

  function automatic table_t make_table();
    table_t result;
    for (int index = 0; index < 32; index++) begin
      result[index] = 17'(((1 << 22) / (32 + index) + 1) / 2);
    end
    return result;
  endfunction

  localparam table_t TABLE = make_table();

  // NORMALIZE
  logic [3:0]  exponent;
  logic [4:0]  fraction;                // m - 32
  logic [16:0] entry;

  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (elapsed[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  always_comb begin
    if (exponent >= 4'd5) begin
      fraction = 5'(elapsed >> (exponent - 4'd5));
    end else begin
      fraction = 5'(elapsed << (4'd5 - exponent));
    end
  end

  // LOOKUP AND SCALE
  // The table and the final shift take the cycle after the normalization.
  logic [3:0] exponent_held;
  logic [4:0] fraction_held;

  always_ff @(posedge clk) begin
    exponent_held <= exponent;
    fraction_held <= fraction;
  end

  assign entry = TABLE[fraction_held];

  assign value = entry >> exponent_held;

endmodule
