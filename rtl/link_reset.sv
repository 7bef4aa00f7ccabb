// Reset synchronizers of both clock domains and the reset sequence of the host link.
module link_reset (
  input  logic clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic host_rst_n,
  input  logic test_mode,
  input  logic transmit_busy,           // host_clk, a packet is on its way out
  output logic core_rst_n,              // clk, everything of the core
  output logic core_link_rst_n,         // clk, receive reader, transmit writer, decoder, encoder
  output logic host_link_rst_n,         // host_clk, receiver and receive writer
  output logic host_rx_rst_n,           // host_clk, the host's packet position, host reset alone
  output logic transmit_rst_n,          // host_clk, transmit reader
  output logic transmit_start_enable    // host_clk, the transmitter may start a packet
);

  // SYNCHRONIZERS
  logic host_rst_n_core;
  logic host_rst_n_host;
  logic core_rst_n_host;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_host_reset_core_sync (
    .clk       (clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n_core)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n_host)
  );

  reset_sync u_core_reset_host_sync (
    .clk       (host_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_host)
  );

  // HOST SIDE
  // A core reset is sampled as data, so that the transmitter stops starting packets within one
  // cycle and before the transmit writer's reset can reach the reader through its two-flop
  // synchronizer. The packet already started is sent, and then the reader is reset once.
  // The start enable also takes the synchronizer's output, which clears at once, because with
  // host_clk stopped during the reset the sampled flag is still stale at the first edge.
  logic host_side_rst_n;
  logic core_down;
  logic flush_pending;
  logic flush_now;
  logic transmit_run;
  logic host_ready;
  logic core_link_up;
  logic host_link_run;
  logic core_link_run;

  assign host_side_rst_n = host_rst_n_host && core_rst_n_host;
  assign flush_now = flush_pending && !transmit_busy && !core_down;

  always_ff @(posedge host_clk or negedge host_rst_n_host) begin
    if (!host_rst_n_host) begin
      core_down <= 1'b0;
      flush_pending <= 1'b0;
      transmit_run <= 1'b0;
    end else begin
      core_down <= !core_rst_n_host;
      flush_pending <= core_down || (flush_pending && !flush_now);
      transmit_run <= !flush_now;
    end
  end

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= !core_down && !flush_pending;
    end
  end

  sync_2ff u_core_link_sync (
    .clk      (host_clk),
    .rst_n    (host_side_rst_n),
    .data_in  (core_link_run),
    .data_out (core_link_up)
  );

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_link_run <= 1'b0;
    end else begin
      host_link_run <= core_link_up && host_ready;
    end
  end

  // CORE SIDE
  // A host reset reaches the core's link logic through this flop, so it asserts synchronously
  // and the register file and report queue, which stay out of reset, see no truncated strobe.
  logic host_ready_core;

  sync_2ff u_host_ready_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (host_ready),
    .data_out (host_ready_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_link_run <= 1'b0;
    end else begin
      core_link_run <= host_rst_n_core && host_ready_core;
    end
  end

  // OUTPUTS
  // In test mode the pins drive every generated reset, so scan controls them.
  assign core_link_rst_n = test_mode ? rst_n : core_link_run;
  assign host_link_rst_n = test_mode ? host_rst_n : host_link_run;
  assign transmit_rst_n = test_mode ? host_rst_n : transmit_run;
  assign host_rx_rst_n = host_rst_n_host;
  assign transmit_start_enable = core_rst_n_host && !core_down && !flush_pending;

endmodule
