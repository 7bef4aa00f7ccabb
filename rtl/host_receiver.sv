// Host receive port with pin registers, a packet length guard and receive FIFO flow control.
module host_receiver #(
  parameter int ADDR_BITS = 4,
  parameter int MAX_WORDS = 10
) (
  input  logic               host_clk,
  input  logic               host_link_rst_n,
  input  logic               host_rx_rst_n,

  // PINS
  input  logic [15:0]        host_rx_data,
  input  logic               host_rx_valid,
  input  logic               host_rx_last,
  output logic               host_rx_ready,

  // RECEIVE FIFO
  output logic               write_valid,
  output logic               write_last,
  output logic [15:0]        write_data,
  input  logic [ADDR_BITS:0] write_pointer,
  input  logic [ADDR_BITS:0] write_read_pointer
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int COUNT_BITS = 4;

  // PIN REGISTERS
  logic [15:0] data_pin;
  logic        last_pin;
  logic        taken;
  logic        moved;
  logic        drop_pin;

  assign moved = host_rx_valid && host_rx_ready;

  always_ff @(posedge host_clk) begin
    data_pin <= host_rx_data;
    last_pin <= host_rx_last;
  end

  always_ff @(posedge host_clk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= moved;
    end
  end

  // PACKET CUT BY A RESET
  // A core reset does not reach the host, which goes on with the packet that the reset cut. The
  // host's packet position is therefore kept under the host reset alone, and after a link reset the
  // words up to that packet's last are taken and dropped.
  logic in_packet;
  logic resuming;

  always_ff @(posedge host_clk or negedge host_rx_rst_n) begin
    if (!host_rx_rst_n) begin
      in_packet <= 1'b0;
    end else if (moved) begin
      in_packet <= !host_rx_last;
    end
  end

  always_ff @(posedge host_clk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      resuming <= 1'b1;
    end else if (moved) begin
      resuming <= resuming && in_packet && !host_rx_last;
    end
  end

  always_ff @(posedge host_clk) begin
    drop_pin <= resuming && in_packet;
  end

  // LENGTH GUARD
  // No request is longer than nine words. The words of a longer packet after the first MAX_WORDS
  // are dropped, and its last word closes it, so that it always fits the FIFO and is answered as
  // too long only once it has ended. A reset before that drops it like any other cut packet.
  logic [COUNT_BITS-1:0] word_count;
  logic                  discarding;
  logic                  full_length;

  assign full_length = word_count == COUNT_BITS'(MAX_WORDS - 1);

  always_ff @(posedge host_clk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      word_count <= '0;
      discarding <= 1'b0;
    end else if (taken && !drop_pin) begin
      if (last_pin) begin
        word_count <= '0;
        discarding <= 1'b0;
      end else if (!discarding && full_length) begin
        word_count <= '0;
        discarding <= 1'b1;
      end else if (!discarding) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  assign write_valid = taken && !drop_pin && (!discarding || last_pin);
  assign write_last = last_pin;
  assign write_data = data_pin;

  // FLOW CONTROL
  // Ready is a register, so it must leave room for the word in the pin register and for one more
  // word taken at the next edge.
  logic [ADDR_BITS:0]   used;
  logic [ADDR_BITS+1:0] committed;

  assign used = write_pointer - write_read_pointer;
  assign committed = {1'b0, used} + (ADDR_BITS + 2)'(taken) + (ADDR_BITS + 2)'(host_rx_ready);

  always_ff @(posedge host_clk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      host_rx_ready <= 1'b0;
    end else begin
      host_rx_ready <= committed < (ADDR_BITS + 2)'(DEPTH);
    end
  end

endmodule
