// Four-state reset run of wadi_hist from unknown flops and memories.
`timescale 1ns/1ps
module fourstate_tb;

  localparam real CLK_HALF       = 4.255;
  localparam real HOST_HALF      = 10.0;
  localparam int  RESET_CYCLES   = 24;       // core cycles with both resets low
  localparam int  WORDS          = 512;
  localparam int  SHOTS          = 5;
  localparam int  SHOT_CYCLES    = 1100;
  localparam int  TS_FIRST       = 250;      // counts of the shot at which timestamps arrive
  localparam int  TS_LAST        = 256;
  localparam int  TIMEOUT_CYCLES = 12000;
  localparam int  ERRORS_SHOWN   = 20;
  localparam int  ERRORS_MAX     = 200;

  // CLOCKS
  // The host clock starts at an offset that is no multiple of the core period, and the two periods
  // are not related by a small ratio, so the phase between them walks through the run.
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #3.1;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // DUT
  // Data inputs are unknown whenever their valid or strobe is low, and scan_in is unknown in
  // functional mode, so that no output can depend on them.
  logic        rst_n = 1'bx;
  logic        host_rst_n = 1'bx;
  logic [63:0] fe_ts = 'x;
  logic [3:0]  fe_ts_valid = '0;
  logic [3:0]  fe_win_en;
  logic        fe_shot = 1'b0;
  logic [11:0] fe_azimuth = 'x;
  logic [15:0] host_rx_data = 'x;
  logic        host_rx_valid = 1'b0;
  logic        host_rx_last = 1'bx;
  logic        host_rx_ready;
  logic [15:0] host_tx_data;
  logic        host_tx_valid;
  logic        host_tx_last;
  logic        host_tx_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_in = 'x;
  logic [10:0] scan_out;

  wadi_hist dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_ts         (fe_ts),
    .fe_ts_valid   (fe_ts_valid),
    .fe_win_en     (fe_win_en),
    .fe_shot       (fe_shot),
    .fe_azimuth    (fe_azimuth),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_last  (host_rx_last),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_last  (host_tx_last),
    .host_tx_ready (host_tx_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors = 0;
  logic checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("error at %0.1f ns: %s", $realtime, message);
    if (errors == ERRORS_MAX)
      finish();
  endtask

  // OUTPUT CHECKS
  // Every output is sampled at each rising edge of its clock from the release of the core reset
  // to the end of the run.
  int unsigned clk_cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned win_en_cycles = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (checking) begin
      if ($isunknown(fe_win_en))
        fail($sformatf("unknown fe_win_en %b", fe_win_en));
      if (fe_win_en[0] === 1'b1)
        win_en_cycles++;
      if (scan_out !== '0)
        fail($sformatf("scan_out %b is not tied low", scan_out));
    end
  end

  always @(posedge host_clk) begin
    if (checking) begin
      if ($isunknown(host_rx_ready))
        fail("unknown host_rx_ready");
      if ($isunknown(host_tx_valid))
        fail("unknown host_tx_valid");
      if ($isunknown(host_tx_last))
        fail("unknown host_tx_last");
      if (host_tx_valid === 1'b1 && $isunknown(host_tx_data))
        fail($sformatf("unknown host_tx_data %h with host_tx_valid high", host_tx_data));
    end
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    fail($sformatf("time-out after %0d core cycles", TIMEOUT_CYCLES));
    finish();
  end

  // MEMORY CONTENTS
  // The paths are those of the flat netlist that the run simulates, and the arrays are those of
  // the kit's functional memory models.
  int unsigned unknown;
  int unsigned known;

  task automatic tally(input logic [63:0] word);
    if ($isunknown(word))
      unknown++;
    else
      known++;
  endtask

  task automatic count_words();
    unknown = 0;
    known = 0;
    for (int word = 0; word < WORDS; word++) begin
      tally(dut.\u_channel0.u_hist_ram[0].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel0.u_hist_ram[1].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel0.u_hist_ram[2].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel0.u_hist_ram[3].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel1.u_hist_ram[0].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel1.u_hist_ram[1].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel1.u_hist_ram[2].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel1.u_hist_ram[3].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel2.u_hist_ram[0].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel2.u_hist_ram[1].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel2.u_hist_ram[2].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel2.u_hist_ram[3].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel3.u_hist_ram[0].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel3.u_hist_ram[1].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel3.u_hist_ram[2].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_channel3.u_hist_ram[3].u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
      tally(dut.\u_track_ram[0].u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      tally(dut.\u_track_ram[1].u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      tally(dut.\u_track_ram[2].u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
      tally(dut.\u_track_ram[3].u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]);
    end
  endtask

  // HOST RECEIVE LINK
  task automatic send_word(input logic [15:0] word, input logic is_last);
    host_rx_data = word;
    host_rx_last = is_last;
    host_rx_valid = 1'b1;
    forever begin
      @(posedge host_clk);
      if (host_rx_ready === 1'b1)
        break;
    end
    @(negedge host_clk);
    host_rx_valid = 1'b0;
    host_rx_data = 'x;
    host_rx_last = 1'bx;
  endtask

  logic [15:0] request [0:8];

  task automatic send_packet(input int length);
    @(negedge host_clk);
    for (int i = 0; i < length; i++)
      send_word(request[i], i == length - 1);
  endtask

  // HOST TRANSMIT LINK
  logic [16:0] received [$];
  int          packets_received = 0;

  always @(posedge host_clk) begin
    if (host_tx_valid === 1'b1 && host_tx_ready) begin
      received.push_back({host_tx_last, host_tx_data});
      if (host_tx_last === 1'b1)
        packets_received++;
    end
  end

  logic [15:0] packet [0:15];
  int          packet_length;
  int          packets_taken = 0;

  task automatic take_packet(input string name, input int length);
    logic [16:0] word;

    wait (packets_received > packets_taken);
    packets_taken++;
    packet_length = 0;
    forever begin
      word = received.pop_front();
      if (packet_length < 16)
        packet[packet_length] = word[15:0];
      packet_length++;
      if (word[16] === 1'b1)
        break;
    end
    if (packet_length != length)
      fail($sformatf("%s answer has %0d words, not %0d", name, packet_length, length));
    for (int i = 0; i < packet_length && i < 16; i++) begin
      if ($isunknown(packet[i]))
        fail($sformatf("%s answer word %0d is unknown (%h)", name, i, packet[i]));
    end
  endtask

  task automatic expect_word(input string name, input int index, input logic [15:0] expected);
    if (packet[index] !== expected)
      fail($sformatf("%s answer word %0d is %h, not %h", name, index, packet[index], expected));
  endtask

  // FRONT END
  task automatic run_shot();
    @(negedge clk);
    fe_shot = 1'b1;
    fe_azimuth = 12'h000;
    @(negedge clk);
    fe_shot = 1'b0;
    fe_azimuth = 'x;
    for (int count = 1; count < SHOT_CYCLES; count++) begin
      if (count >= TS_FIRST && count <= TS_LAST) begin
        fe_ts = {4{16'h4000}};
        fe_ts_valid = 4'hF;
      end else begin
        fe_ts = 'x;
        fe_ts_valid = 4'h0;
      end
      @(negedge clk);
    end
  endtask

  // RESULT
  task automatic finish();
    $display("fourstate_tb: %0d core cycles after the release, fe_win_en[0] high in %0d, %0d errors",
             clk_cycle - release_cycle, win_en_cycles, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish(0);
  endtask

  // SEQUENCE
  initial begin
    string vcd;

    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, fourstate_tb);
    end

    #0.5;
    count_words();
    $display("memories at power-up: %0d of %0d words unknown", unknown, unknown + known);
    if (known != 0)
      fail($sformatf("%0d memory words are known at power-up, the models must start unknown", known));

    // RESETS
    // Both resets fall from unknown, which is an edge, and are released apart, between edges.
    #0.5;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    checking = 1'b1;
    release_cycle = clk_cycle;
    repeat (5) @(posedge host_clk);
    #2.9;
    host_rst_n = 1'b1;

    // REGISTER READ
    request[0] = 16'h2000;
    send_packet(1);
    take_packet("ID read", 3);
    expect_word("ID read", 0, 16'h9000);
    expect_word("ID read", 1, 16'h0000);
    expect_word("ID read", 2, 16'h5748);
    $display("ID read answered %0d core cycles after the release", clk_cycle - release_cycle);

    // TRACK READ
    // Track requests wait for the clear, so this answer also marks its end.
    request[0] = 16'h4000;
    send_packet(1);
    take_packet("track read", 10);
    expect_word("track read", 0, 16'hB000);
    expect_word("track read", 1, 16'h0000);
    for (int i = 2; i < 10; i++)
      expect_word("track read", i, 16'h0000);
    $display("track read answered %0d core cycles after the release", clk_cycle - release_cycle);

    // STATE AFTER THE CLEAR
    request[0] = 16'h2106;
    send_packet(1);
    take_packet("channel 0 STATUS read", 3);
    expect_word("channel 0 STATUS read", 0, 16'h9000);
    expect_word("channel 0 STATUS read", 1, 16'h0106);
    expect_word("channel 0 STATUS read", 2, 16'h0000);

    count_words();
    $display("memories after the clear: %0d of %0d words unknown", unknown, unknown + known);
    if (unknown != 0)
      fail($sformatf("%0d memory words are still unknown after the clear", unknown));

    // ONE TRACKED GATE
    // A valid record of channel 0 gate 0 at range 0x4000, dwell 4 shots, rate 0, is loaded when the
    // channel is enabled. The gate then covers 0x3FE0 to 0x401F, so it arms fe_win_en[0] at cycles
    // 255 and 256, takes the timestamps of every shot, and reports once after four shots.
    request[0] = 16'h3000;
    request[1] = 16'h0005;
    request[2] = 16'h0000;
    request[3] = 16'h4000;
    for (int i = 4; i < 9; i++)
      request[i] = 16'h0000;
    send_packet(9);
    take_packet("track write", 2);
    expect_word("track write", 0, 16'hA000);
    expect_word("track write", 1, 16'h0000);

    request[0] = 16'h1100;
    request[1] = 16'h0001;
    send_packet(2);
    take_packet("CTRL write", 2);
    expect_word("CTRL write", 0, 16'h8000);
    expect_word("CTRL write", 1, 16'h0100);

    for (int shot = 0; shot < SHOTS; shot++)
      run_shot();

    take_packet("track report", 13);
    if (packet[0][15:12] !== 4'hC)
      fail($sformatf("track report header is %h", packet[0]));
    $display("track report %h %h %h %0d core cycles after the release", packet[0], packet[1], packet[2],
             clk_cycle - release_cycle);
    if (win_en_cycles == 0)
      fail("fe_win_en[0] never rose, so the loaded gate was not exercised");

    repeat (100) @(posedge host_clk);
    finish();
  end

endmodule
