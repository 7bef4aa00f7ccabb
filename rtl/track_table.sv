// Track table control for two banks of 128-bit records, with its clear, bank arbiters and memory registers.
module track_table
  import hist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  clear_busy,

  // UPDATE PIPELINE READ, NEVER DURING THE CLEAR
  input  logic                  read_valid,
  input  logic                  read_bank,
  input  logic [8:0]            read_address,

  // UPDATE PIPELINE WRITE, NEVER IN THE CYCLE OF A READ
  input  logic                  write_valid,
  input  logic                  write_bank,
  input  logic [8:0]            write_address,
  input  logic [127:0]          write_data,
  input  logic                  write_start_only,

  // HOST
  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [9:0]            host_index,
  input  logic [127:0]          host_record,
  input  logic                  host_held,
  output logic                  host_grant,
  output logic                  host_refused,
  output logic                  host_data_valid,

  // READ REGISTERS
  output logic [1:0][127:0]     bank_data,

  // MEMORIES, BANK b HALF h AT INDEX 2b+h
  output logic [3:0]            ram_read_enable,
  output logic [3:0]            ram_write_enable,
  output logic [3:0][8:0]       ram_address,
  output logic [3:0][63:0]      ram_write_data,
  output logic [3:0][63:0]      ram_write_mask,
  input  logic [3:0][63:0]      ram_read_data
);

  localparam logic [63:0] START_MASK = 64'((64'h1 << 16) - 1) << (REC_START_LO - 64);

  // CHECKS
  // A check starts once the reset has been seen at an edge, since a simulation that starts with
  // the reset already low sees no reset edge and judges the first edge from a random state.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(read_valid && (write_valid || clear_busy)))
        else $error("track_table: a read meets a write-back or the clear");
    end
  end
`endif

  // CLEAR
  logic [8:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_busy <= 1'b1;
    end else if (clear_busy) begin
      clear_count <= clear_count + 1'b1;
      clear_busy <= clear_count != 9'(CLEAR_CYCLES - 1);
    end
  end

  // ARBITRATION
  // Per bank: the clear, then the update's write-back, then its read, then the host. One write
  // data register serves both banks, so the host waits out every write-back.
  logic       host_bank;
  logic [8:0] host_address;
  logic       host_blocked;
  logic       host_access;

  assign host_bank = host_index[7];
  assign host_address = {host_index[9:8], host_index[6:0]};
  assign host_blocked = clear_busy || write_valid || (read_valid && read_bank == host_bank);
  assign host_grant = host_valid && !host_blocked;
  assign host_refused = host_write && host_held;
  assign host_access = host_grant && !host_refused;

  // WRITE DATA REGISTER
  // The memories stand at the two ends of the band, so every memory input comes from a register
  // and its wire has a cycle of its own.
  logic         data_load;
  logic         data_clk;
  logic [127:0] data_held;

  assign data_load = clear_busy || write_valid || (host_access && host_write);

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (clear_busy) begin
      data_held <= '0;
    end else if (write_valid) begin
      data_held <= write_data;
    end else begin
      data_held <= host_record;
    end
  end

  // BANKS
  logic [1:0] bank_read;
  logic [1:0] bank_read_done;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        update_write;
    logic        update_read;
    logic        host_here;
    logic        low_write;
    logic        high_write;
    logic        any_read;
    logic        start_only;
    logic [8:0]  address;
    logic        low_write_held;
    logic        high_write_held;
    logic        read_held;
    logic        start_only_held;
    logic [8:0]  address_held;
    logic [127:0] macro_data;
    logic        capture_clk;
    logic [127:0] captured;

    assign update_write = write_valid && write_bank == 1'(bank);
    assign update_read = read_valid && read_bank == 1'(bank);
    assign host_here = host_access && host_bank == 1'(bank);

    always_comb begin
      if (clear_busy) begin
        address = clear_count;
        low_write = 1'b1;
        high_write = 1'b1;
        start_only = 1'b0;
        any_read = 1'b0;
      end else if (update_write) begin
        address = write_address;
        low_write = !write_start_only;
        high_write = 1'b1;
        start_only = write_start_only;
        any_read = 1'b0;
      end else if (update_read) begin
        address = read_address;
        low_write = 1'b0;
        high_write = 1'b0;
        start_only = 1'b0;
        any_read = 1'b1;
      end else begin
        address = host_address;
        low_write = host_here && host_write;
        high_write = host_here && host_write;
        start_only = 1'b0;
        any_read = host_here && !host_write;
      end
    end

    // MEMORY REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_write_held <= 1'b0;
        high_write_held <= 1'b0;
        read_held <= 1'b0;
      end else begin
        low_write_held <= low_write;
        high_write_held <= high_write;
        read_held <= any_read;
      end
    end

    always_ff @(posedge clk) begin
      address_held <= address;
      start_only_held <= start_only;
    end

    assign bank_read[bank] = read_held;

    assign ram_read_enable[2*bank] = read_held;
    assign ram_read_enable[2*bank+1] = read_held;
    assign ram_write_enable[2*bank] = low_write_held;
    assign ram_write_enable[2*bank+1] = high_write_held;
    assign ram_address[2*bank] = address_held;
    assign ram_address[2*bank+1] = address_held;
    assign ram_write_data[2*bank] = data_held[63:0];
    assign ram_write_data[2*bank+1] = data_held[127:64];
    assign ram_write_mask[2*bank] = '1;
    assign ram_write_mask[2*bank+1] = start_only_held ? START_MASK : '1;
    assign macro_data = {ram_read_data[2*bank+1], ram_read_data[2*bank]};

    // READ REGISTERS
    // The macro's clock-to-output is 6.6 ns at the slow corner, so its data is captured by these
    // flops beside the pins in the cycle after the access and used one cycle later.
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (bank_read_done[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_data;
    end

    assign bank_data[bank] = captured;
  end

  // HOST READ DATA
  // A host read is registered, sampled by the memory and captured, so its data stands in the read
  // register three cycles after the grant.
  logic [2:0] host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_done <= '0;
      host_read <= '0;
    end else begin
      bank_read_done <= bank_read;
      host_read <= {host_read[1:0], host_access && !host_write};
    end
  end

  assign host_data_valid = host_read[2];

endmodule
