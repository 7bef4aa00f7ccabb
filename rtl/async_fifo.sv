// Dual-clock packet FIFO with Gray-coded pointers that shows its reader whole packets only.
module async_fifo #(
  parameter int DATA_BITS = 16,
  parameter int ADDR_BITS = 4
) (
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_valid,
  input  logic                 write_last,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [ADDR_BITS:0]   write_pointer,       // words written since reset
  output logic [ADDR_BITS:0]   write_read_pointer,  // words taken by the reader, as the writer sees them

  // READ SIDE
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_start_enable,   // a new packet may start
  input  logic                 read_ready,
  output logic                 read_valid,
  output logic                 read_last,
  output logic [DATA_BITS-1:0] read_data,
  output logic                 read_busy            // a started packet has words left
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // STORAGE
  logic [DATA_BITS:0] words [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic               row_clk;
    logic [DATA_BITS:0] row_word;

    clock_gate u_row_gate (
      .clk       (write_clk),
      .enable    (write_valid && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= {write_last, write_data};
    end

    assign words[row] = row_word;
  end

  // WRITE POINTERS
  logic [POINTER_BITS-1:0] written_packets;
  logic [POINTER_BITS-1:0] written_packets_gray;
  logic [POINTER_BITS-1:0] written_packets_next;

  assign written_packets_next = written_packets + POINTER_BITS'(write_valid && write_last);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      written_packets <= '0;
      written_packets_gray <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      written_packets <= written_packets_next;
      written_packets_gray <= to_gray(written_packets_next);
    end
  end

  // READ POINTER INTO THE WRITE DOMAIN
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_sync;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_sync)
  );

  assign write_read_pointer = from_gray(read_pointer_gray_sync);

  // PACKET COUNT INTO THE READ DOMAIN
  logic [POINTER_BITS-1:0] written_packets_gray_sync;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_packet_count_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (written_packets_gray),
    .data_out (written_packets_gray_sync)
  );

  // READ SIDE
  // The head register is the output. A word leaves the FIFO, and its slot is freed, only when the
  // head is taken, so the pointer seen by the writer counts words that have left the block.
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] started_packets;
  logic [ADDR_BITS-1:0]    fetch_pointer;
  logic                    in_packet;
  logic                    head_valid;
  logic [DATA_BITS:0]      head_word;
  logic [DATA_BITS:0]      fetch_word;
  logic                    consume;
  logic                    head_free;
  logic                    packet_waiting;
  logic                    fetch;

  assign consume = head_valid && read_ready;
  assign head_free = !head_valid || consume;
  assign packet_waiting = read_start_enable && to_gray(started_packets) != written_packets_gray_sync;
  assign fetch = head_free && (in_packet || packet_waiting);
  assign fetch_word = words[fetch_pointer];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      started_packets <= '0;
      fetch_pointer <= '0;
      in_packet <= 1'b0;
      head_valid <= 1'b0;
      head_word <= '0;
    end else begin
      if (fetch) begin
        head_valid <= 1'b1;
        head_word <= fetch_word;
        fetch_pointer <= fetch_pointer + 1'b1;
        in_packet <= !fetch_word[DATA_BITS];
      end else if (consume) begin
        head_valid <= 1'b0;
      end

      if (fetch && !in_packet) begin
        started_packets <= started_packets + 1'b1;
      end

      if (consume) begin
        read_pointer <= read_pointer + 1'b1;
        read_pointer_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  assign read_valid = head_valid;
  assign read_last = head_word[DATA_BITS];
  assign read_data = head_word[DATA_BITS-1:0];
  assign read_busy = head_valid || in_packet;

endmodule
