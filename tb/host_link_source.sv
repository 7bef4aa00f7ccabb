// Host side of the receive link: offers queued words with valid and last.
`timescale 1ns/1ps
module host_link_source (
  input  logic        host_clk,
  output logic [15:0] data,
  output logic        valid,
  output logic        last,
  input  logic        ready
);

  logic [16:0] queue [$];
  int          gap_percent = 0;
  int          offer_limit = -1;  // words still offered before the source holds, -1 for no hold
  logic        taken = 1'b0;

  initial begin
    data = 16'h0000;
    valid = 1'b0;
    last = 1'b0;
  end

  task automatic push(input logic [15:0] word, input logic is_last);
    queue.push_back({is_last, word});
  endtask

  function automatic int unsigned pending();
    return queue.size() + (valid ? 1 : 0);
  endfunction

  // ABORT OF A CUT PACKET
  // The rest of the packet under way, or the next packet if none has started, is dropped.
  task automatic abort();
    logic done;
    done = 1'b0;
    if (valid) begin
      done = last;
      valid = 1'b0;
    end
    while (!done && queue.size() > 0) begin
      done = queue[0][16];
      void'(queue.pop_front());
    end
  endtask

  // TRANSFER
  logic trace = 1'b0;

  initial trace = $test$plusargs("trace_link");

  always @(posedge host_clk) begin
    taken <= valid && ready;
    if (trace && valid && ready)
      $display("host_rx %04h%s at %0t", data, last ? " last" : "", $time);
    if (trace && valid && !ready && taken)
      $display("host_rx_ready low with %04h offered at %0t", data, $time);
  end

  // OFFER
  always @(negedge host_clk) begin
    if (taken)
      valid = 1'b0;
    if (!valid && queue.size() > 0 && offer_limit != 0 && $urandom_range(99) >= gap_percent) begin
      {last, data} = queue.pop_front();
      valid = 1'b1;
      if (offer_limit > 0)
        offer_limit--;
    end
    if (!valid) begin
      data = 16'($urandom());
      last = 1'($urandom());
    end
  end

endmodule
