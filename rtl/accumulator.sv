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
  output logic [1:0]           write_valid,
  output logic [1:0]           write_buffer,
  output logic [1:0][8:0]      write_address,
  output logic [1:0][31:0]     write_data,
  output logic [1:0]           write_half,
  output logic [3:0]           memory_used,
  output logic [2:0]           stage_valid,
  output logic [2:0][5:0]      stage_tag,
  output logic                 busy
);

  // The word address is {buffer, gate, bin[5:1]}. Bits 10:9 select the memory and bits 8:0
  // address it. Memories 0 and 2 (gates 0 to 15) form side 0 and memories 1 and 3 side 1, and
  // each side has an increment of its own beside its memories.

  // MATCH STAGE
  logic [10:0] word0;
  logic        half0;

  assign word0 = {event_buffer, event_gate, event_bin[5:1]};
  assign half0 = event_bin[0];

  // READ STAGE
  logic        valid1;
  logic [10:0] word1;
  logic        half1;

  // MEMORY READ STAGE
  logic        valid2;
  logic [10:0] word2;
  logic        half2;
  logic [1:0]  near2;
  logic [1:0]  middle2;
  logic [1:0]  far2;

  // INCREMENT STAGE
  // Each side's registers take only the events of that side, for its datapath and memory ports.
  logic             valid3;
  logic [10:0]      word3;
  logic [1:0]       side_valid3;
  logic [1:0]       side_buffer3;
  logic [1:0][8:0]  side_address3;
  logic [1:0]       side_half3;
  logic [1:0]       side_forward3;
  logic [1:0][31:0] forward_data3;

  // WRITE STAGE
  logic             valid4;
  logic [10:0]      word4;
  logic [1:0][31:0] data4;

  // WRITTEN STAGE
  logic [1:0][31:0] data5;

  // READ REQUEST
  // The memory wrapper registers every pin, so this read is made at the second edge from now,
  // the edge at which the write of the increment stage lands. A read of that word is dropped,
  // and the event takes the word from the written stage instead.
  assign read_valid = event_valid && !(valid3 && word3 == word0);
  assign read_memory = word0[10:9];
  assign read_address = word0[8:0];

  // INCREMENT
  // Both halves are incremented where their bits lie, and the bit mask writes the one addressed.
  // The forwarded word keeps the other half as read.
  logic [1:0][31:0] new_data;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [31:0] base;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] low_next;
    logic [15:0] high_next;

    always_comb begin
      base = side_forward3[side] ? forward_data3[side] : capture[{side_buffer3[side], 1'(side)}];
      low = base[15:0];
      high = base[31:16];
      low_next = (low == 16'hFFFF) ? low : low + 1'b1;
      high_next = (high == 16'hFFFF) ? high : high + 1'b1;
      new_data[side] = side_half3[side] ? {high_next, low} : {high, low_next};
      write_data[side] = {high_next, low_next};
    end
  end

  assign write_valid = side_valid3;
  assign write_buffer = side_buffer3;
  assign write_address = side_address3;
  assign write_half = side_half3;

  // FORWARDING
  // An event takes the whole word of the nearest event ahead of it on the same word. The event
  // one ahead is in the increment stage, two ahead in the write stage and three ahead in the
  // written stage. The match is found in the read stage and registered for each side.
  logic near1;
  logic middle1;
  logic far1;

  assign near1 = valid2 && word2 == word1;
  assign middle1 = valid3 && word3 == word1;
  assign far1 = valid4 && word4 == word1;

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      word1 <= '0;
      half1 <= 1'b0;
      valid2 <= 1'b0;
      word2 <= '0;
      half2 <= 1'b0;
      near2 <= '0;
      middle2 <= '0;
      far2 <= '0;
      valid3 <= 1'b0;
      word3 <= '0;
      side_valid3 <= '0;
      side_buffer3 <= '0;
      side_address3 <= '0;
      side_half3 <= '0;
      side_forward3 <= '0;
      forward_data3 <= '0;
      valid4 <= 1'b0;
      word4 <= '0;
      data4 <= '0;
      data5 <= '0;
    end else begin
      valid1 <= event_valid;
      word1 <= word0;
      half1 <= half0;

      valid2 <= valid1;
      word2 <= word1;
      half2 <= half1;

      for (int side = 0; side < 2; side++) begin
        near2[side] <= near1 && word1[9] == 1'(side);
        middle2[side] <= middle1 && word1[9] == 1'(side);
        far2[side] <= far1 && word1[9] == 1'(side);
      end

      valid3 <= valid2;
      word3 <= word2;

      for (int side = 0; side < 2; side++) begin
        side_valid3[side] <= valid2 && word2[9] == 1'(side);
        side_forward3[side] <= near2[side] || middle2[side] || far2[side];

        if (word2[9] == 1'(side)) begin
          side_buffer3[side] <= word2[10];
          side_address3[side] <= word2[8:0];
          side_half3[side] <= half2;
        end

        if (near2[side]) begin
          forward_data3[side] <= new_data[side];
        end else if (middle2[side]) begin
          forward_data3[side] <= data4[side];
        end else if (far2[side]) begin
          forward_data3[side] <= data5[side];
        end
      end

      valid4 <= valid3;
      word4 <= word3;
      data4 <= new_data;

      data5 <= data4;
    end
  end

  // MEMORY USE
  // The lanes keep off a memory whose port registers the accumulator loads in this cycle.
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      memory_used[memory] = (event_valid && word0[10:9] == 2'(memory)) || (valid3 && word3[10:9] == 2'(memory));
    end
  end

  // EVENTS IN FLIGHT
  // {buffer, gate} of the events whose write could land at or after the first read of a scan
  // that starts now. A scan's first read is made at the third edge after its start.
  assign stage_valid = {valid2, valid1, event_valid};
  assign stage_tag = {word2[10:5], word1[10:5], word0[10:5]};
  assign busy = event_valid || valid1 || valid2 || valid3 || valid4;

endmodule
