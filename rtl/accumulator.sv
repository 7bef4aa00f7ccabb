// Read-modify-write of histogram bins with whole-word forwarding.
module accumulator
  import hist_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 event_valid,
  input  logic                 event_buffer,
  input  logic [GATE_BITS-1:0] event_gate,
  input  logic [5:0]           event_bin,
  input  logic [3:0][31:0]     capture,
  output logic                 read_valid,
  output logic [1:0]           read_memory,
  output logic [8:0]           read_address,
  output logic                 write_valid,
  output logic [1:0]           write_memory,
  output logic [8:0]           write_address,
  output logic [31:0]          write_data,
  output logic [31:0]          write_mask,
  output logic [3:0]           memory_used,
  output logic [2:0]           stage_valid,
  output logic [2:0][5:0]      stage_tag
);

  // The word address is {buffer, gate, bin[5:1]}. Bits 10:9 select the memory and bits 8:0
  // address it.

  // READ STAGE
  logic [10:0] word0;
  logic        half0;

  assign word0 = {event_buffer, event_gate, event_bin[5:1]};
  assign half0 = event_bin[0];

  // CAPTURE STAGE
  logic        valid1;
  logic [10:0] word1;
  logic        half1;

  // INCREMENT STAGE
  logic        valid2;
  logic [10:0] word2;
  logic        half2;
  logic        forward2;
  logic [31:0] forward_data2;

  // WRITTEN STAGE
  logic        valid3;
  logic [10:0] word3;
  logic [31:0] data3;

  // READ REQUEST
  // A read of the word that the increment stage writes on the same edge is dropped, and that
  // event takes the written word from the written stage instead.
  assign read_valid = event_valid && !(valid2 && word2 == word0);
  assign read_memory = word0[10:9];
  assign read_address = word0[8:0];

  // INCREMENT
  logic [31:0] base;
  logic [15:0] old_count;
  logic [15:0] new_count;
  logic [31:0] new_data;

  always_comb begin
    base = forward2 ? forward_data2 : capture[word2[10:9]];
    old_count = half2 ? base[31:16] : base[15:0];
    new_count = (old_count == 16'hFFFF) ? old_count : old_count + 1'b1;
    new_data = half2 ? {new_count, base[15:0]} : {base[31:16], new_count};
  end

  assign write_valid = valid2;
  assign write_memory = word2[10:9];
  assign write_address = word2[8:0];
  assign write_data = new_data;
  assign write_mask = half2 ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // PIPELINE
  // Whole words are forwarded from the increment stage to the event one behind it, and from the
  // written stage to the event two behind, whose read was dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      word1 <= '0;
      half1 <= 1'b0;
      valid2 <= 1'b0;
      word2 <= '0;
      half2 <= 1'b0;
      forward2 <= 1'b0;
      forward_data2 <= '0;
      valid3 <= 1'b0;
      word3 <= '0;
      data3 <= '0;
    end else begin
      valid1 <= event_valid;
      word1 <= word0;
      half1 <= half0;

      valid2 <= valid1;
      word2 <= word1;
      half2 <= half1;

      if (valid2 && word2 == word1) begin
        forward2 <= 1'b1;
        forward_data2 <= new_data;
      end else if (valid3 && word3 == word1) begin
        forward2 <= 1'b1;
        forward_data2 <= data3;
      end else begin
        forward2 <= 1'b0;
      end

      valid3 <= valid2;
      word3 <= word2;
      data3 <= new_data;
    end
  end

  // MEMORY USE
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_used[memory] = (event_valid && word0[10:9] == 2'(memory)) || (valid2 && word2[10:9] == 2'(memory));
    end
  end

  // EVENTS IN FLIGHT
  // {buffer, gate} of the events between the match register and the write
  assign stage_valid = {valid2, valid1, event_valid};
  assign stage_tag = {word2[10:5], word1[10:5], word0[10:5]};

endmodule
