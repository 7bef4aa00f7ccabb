// Two-port 512x32 histogram memory with registered pins, read on port A and written on port B.
module hist_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [1:0]  write_halves
);

  // PIN REGISTERS
  // Every input pin of the memory is driven by a register of its own beside it, so a request
  // reaches the memory one edge after it is presented. Each bit-mask register drives four pins
  // of one half, which keeps its fanout within the limit. The copies of the two halves alternate
  // in the register, since synthesis folds equal top bits of a register into one.
  logic        pin_read;
  logic [8:0]  pin_read_address;
  logic        pin_write;
  logic [8:0]  pin_write_address;
  logic [31:0] pin_write_data;
  logic [7:0]  pin_mask;
  logic [31:0] bit_mask;
  logic [31:0] macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_read <= 1'b0;
      pin_read_address <= '0;
      pin_write <= 1'b0;
      pin_write_address <= '0;
      pin_write_data <= '0;
      pin_mask <= '0;
    end else begin
      pin_read <= read_enable;
      pin_read_address <= read_address;
      pin_write <= write_enable;
      pin_write_address <= write_address;
      pin_write_data <= write_data;
      pin_mask <= {4{write_halves}};
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_mask
    assign bit_mask[bit_index] = pin_mask[2 * ((bit_index % 16) / 4) + bit_index / 16];
  end

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_read),
    .A_WEN       (1'b0),
    .A_REN       (pin_read),
    .A_ADDR      (pin_read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (pin_write),
    .B_WEN       (pin_write),
    .B_REN       (1'b0),
    .B_ADDR      (pin_write_address),
    .B_DIN       (pin_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  // Read data is registered beside the memory in the cycle after its read, since the memory's
  // clock-to-output leaves no time for logic ahead of the register. It is ready at the third
  // edge after the request.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= pin_read;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // PORT CONFLICT
  // The macro has no arbitration between its ports, so a read of the word being written
  // on the same edge returns undefined data in silicon while the model returns the old word.
  // The check starts once the reset has been seen at an edge, since a simulation that starts with
  // the reset already low sees no reset edge and judges the first edge from a random state.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed && pin_read && pin_write) begin
      assert (pin_read_address != pin_write_address)
        else $error("hist_ram: port A reads word %0d while port B writes it", pin_read_address);
    end
  end
`endif

endmodule
