// Host side of the transmit link: takes words with random stalls and collects packets.
`timescale 1ns/1ps
module host_link_sink (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic [15:0] data,
  input  logic        valid,
  input  logic        last,
  output logic        ready
);

  logic [15:0] words [$];
  logic [15:0] packets [$][$];
  int          stall_percent = 0;
  logic        hold = 1'b0;        // ready forced low
  logic        hold_armed = 1'b0;  // hold after the first word of the next packet
  int unsigned errors = 0;
  int unsigned words_taken = 0;
  logic        offered = 1'b0;
  logic [16:0] offered_word = '0;

  logic        trace = 1'b0;

  initial begin
    ready = 1'b0;
    trace = $test$plusargs("trace_link");
  end

  function automatic int unsigned count();
    return packets.size();
  endfunction

  // TAKE
  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      words.delete();
      offered = 1'b0;
    end else begin
      if (offered && !valid) begin
        $display("BENCH ERROR host_tx_valid fell before its word %h moved (time %0t)", offered_word[15:0], $time);
        errors++;
      end
      if (offered && valid && {last, data} != offered_word) begin
        $display("BENCH ERROR host_tx word changed from %h to %h before it moved (time %0t)",
                 offered_word, {last, data}, $time);
        errors++;
      end
      if (trace && valid && ready)
        $display("host_tx %04h%s at %0t", data, last ? " last" : "", $time);
      if (valid && ready) begin
        words.push_back(data);
        words_taken++;
        offered = 1'b0;
        if (hold_armed && words.size() == 1) begin
          hold_armed = 1'b0;
          hold = 1'b1;
        end
        if (last) begin
          packets.push_back(words);
          words.delete();
        end
      end else if (valid) begin
        offered = 1'b1;
        offered_word = {last, data};
      end
    end
  end

  // STALLS
  always @(negedge host_clk)
    ready = !hold && ($urandom_range(99) >= stall_percent);

endmodule
