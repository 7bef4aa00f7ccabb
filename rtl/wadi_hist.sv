// Four-channel tracking-gate histogram engine with its track table, filter and host link.
module wadi_hist
  import hist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRONT END
  input  logic [63:0] fe_ts,
  input  logic [3:0]  fe_ts_valid,
  output logic [3:0]  fe_win_en,
  input  logic        fe_shot,
  input  logic [11:0] fe_azimuth,

  // HOST LINK
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic [15:0] host_rx_data,
  input  logic        host_rx_valid,
  input  logic        host_rx_last,
  output logic        host_rx_ready,
  output logic [15:0] host_tx_data,
  output logic        host_tx_valid,
  output logic        host_tx_last,
  input  logic        host_tx_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  localparam int FIFO_ADDR_BITS = 4;

  // RESETS
  logic core_rst_n;
  logic core_link_rst_n;
  logic host_link_rst_n;
  logic host_rx_rst_n;
  logic transmit_rst_n;
  logic transmit_start_enable;
  logic transmit_busy;

  link_reset u_link_reset (
    .clk                   (clk),
    .host_clk              (host_clk),
    .rst_n                 (rst_n),
    .host_rst_n            (host_rst_n),
    .test_mode             (test_mode),
    .transmit_busy         (transmit_busy),
    .core_rst_n            (core_rst_n),
    .core_link_rst_n       (core_link_rst_n),
    .host_link_rst_n       (host_link_rst_n),
    .host_rx_rst_n         (host_rx_rst_n),
    .transmit_rst_n        (transmit_rst_n),
    .transmit_start_enable (transmit_start_enable)
  );

  // RESET COPIES
  // The core reset leaves its synchronizer through one flop for each partition and one for each
  // unit of the top, so that no reset net spans the band and each copy can sit among its loads.
  // Every copy asserts with the synchronizer and releases one cycle after it. In test mode the pin
  // drives them all, so that scan controls them.
  localparam int RESET_SHOT      = 4;
  localparam int RESET_REGISTERS = 5;
  localparam int RESET_GATES     = 6;
  localparam int RESET_SEQUENCER = 7;
  localparam int RESET_UPDATE    = 8;
  localparam int RESET_TABLE     = 9;
  localparam int RESET_REPORTS   = 10;
  localparam int RESET_COPIES    = 11;

  logic [RESET_COPIES-1:0] reset_copy_q;
  logic [RESET_COPIES-1:0] reset_copy_n;
  logic [3:0]              channel_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_copy_q <= '0;
    end else begin
      reset_copy_q <= '1;
    end
  end

  assign reset_copy_n = test_mode ? {RESET_COPIES{rst_n}} : reset_copy_q;
  assign channel_rst_n = reset_copy_n[3:0];

  // RECEIVE PATH
  logic                    receive_write_valid;
  logic                    receive_write_last;
  logic [15:0]             receive_write_data;
  logic [FIFO_ADDR_BITS:0] receive_write_pointer;
  logic [FIFO_ADDR_BITS:0] receive_read_pointer;
  logic                    receive_valid;
  logic                    receive_last;
  logic [15:0]             receive_data;
  logic                    receive_ready;
  logic                    unused_receive_busy;

  host_receiver #(.ADDR_BITS(FIFO_ADDR_BITS)) u_host_receiver (
    .host_clk           (host_clk),
    .host_link_rst_n    (host_link_rst_n),
    .host_rx_rst_n      (host_rx_rst_n),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_last       (host_rx_last),
    .host_rx_ready      (host_rx_ready),
    .write_valid        (receive_write_valid),
    .write_last         (receive_write_last),
    .write_data         (receive_write_data),
    .write_pointer      (receive_write_pointer),
    .write_read_pointer (receive_read_pointer)
  );

  async_fifo #(.DATA_BITS(16), .ADDR_BITS(FIFO_ADDR_BITS)) u_receive_fifo (
    .scan_en            (scan_en),
    .write_clk          (host_clk),
    .write_rst_n        (host_link_rst_n),
    .write_valid        (receive_write_valid),
    .write_last         (receive_write_last),
    .write_data         (receive_write_data),
    .write_pointer      (receive_write_pointer),
    .write_read_pointer (receive_read_pointer),
    .read_clk           (clk),
    .read_rst_n         (core_link_rst_n),
    .read_start_enable  (1'b1),
    .read_ready         (receive_ready),
    .read_valid         (receive_valid),
    .read_last          (receive_last),
    .read_data          (receive_data),
    .read_busy          (unused_receive_busy)
  );

  // REQUESTS
  logic      request_valid;
  request_t  request;
  logic      request_ready;

  packet_decoder u_packet_decoder (
    .clk           (clk),
    .rst_n         (core_link_rst_n),
    .scan_en       (scan_en),
    .read_valid    (receive_valid),
    .read_last     (receive_last),
    .read_data     (receive_data),
    .read_ready    (receive_ready),
    .request_valid (request_valid),
    .request       (request),
    .request_ready (request_ready)
  );

  logic         register_valid;
  logic         register_write;
  logic [11:0]  register_address;
  logic [15:0]  register_write_data;
  logic         register_done;
  logic [3:0]   register_status;
  logic [15:0]  register_read_data;
  logic         bad_packet;
  logic         host_track_valid;
  logic         host_track_write;
  logic [9:0]   host_track_index;
  logic [127:0] host_track_record;
  logic         host_track_grant;
  logic         host_track_refused;
  logic         host_track_data_valid;
  logic [1:0][127:0] bank_data;
  logic         response_valid;
  response_t    response;
  logic         response_ready;

  request_handler u_request_handler (
    .clk                 (clk),
    .rst_n               (core_link_rst_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request             (request),
    .request_ready       (request_ready),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_status     (register_status),
    .register_read_data  (register_read_data),
    .bad_packet          (bad_packet),
    .track_valid         (host_track_valid),
    .track_write         (host_track_write),
    .track_index         (host_track_index),
    .track_record        (host_track_record),
    .track_grant         (host_track_grant),
    .track_refused       (host_track_refused),
    .track_data_valid    (host_track_data_valid),
    .track_data          (bank_data[host_track_index[7]]),
    .response_valid      (response_valid),
    .response            (response),
    .response_ready      (response_ready)
  );

  // SHOTS
  logic [3:0]  channel_shot;
  logic        shot_skipped;
  logic        sector_load;
  logic [15:0] shot_number;
  logic [2:0]  sector;

  shot_port u_shot_port (
    .clk           (clk),
    .rst_n         (reset_copy_n[RESET_SHOT]),
    .fe_shot       (fe_shot),
    .fe_azimuth    (fe_azimuth),
    .channel_shot  (channel_shot),
    .shot_skipped  (shot_skipped),
    .sector_load   (sector_load),
    .shot_number   (shot_number),
    .sector        (sector)
  );

  // REGISTERS
  logic             clear_busy;
  logic             report_sent;
  logic [7:0]       alpha;
  logic [7:0]       beta;
  logic [15:0]      innovation_low;
  logic [15:0]      innovation_high;
  logic [15:0]      detect_threshold;
  logic [3:0]       miss_limit;
  logic [3:0]       channel_enable;
  logic [3:0]       channel_enabled;
  logic [3:0]       channel_disabled;
  logic [3:0][2:0]  bin_shift;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][15:0] cfg_rdata;

  register_file u_register_file (
    .clk                 (clk),
    .rst_n               (reset_copy_n[RESET_REGISTERS]),
    .register_valid      (register_valid),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_status     (register_status),
    .register_read_data  (register_read_data),
    .clear_busy          (clear_busy),
    .track_refused       (host_track_grant && host_track_refused),
    .shot_skipped        (shot_skipped),
    .bad_packet          (bad_packet),
    .report_sent         (report_sent),
    .sector              (sector),
    .shot_number         (shot_number),
    .alpha               (alpha),
    .beta                (beta),
    .innovation_low      (innovation_low),
    .innovation_high     (innovation_high),
    .detect_threshold    (detect_threshold),
    .miss_limit          (miss_limit),
    .channel_enable      (channel_enable),
    .channel_enabled     (channel_enabled),
    .channel_disabled    (channel_disabled),
    .bin_shift           (bin_shift),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata)
  );

  // GATE STATE AND SECTOR SEQUENCER
  logic [3:0]       close_valid;
  logic [3:0][4:0]  close_gate;
  logic [3:0][4:0]  lookup_gate;
  logic [3:0]       lookup_closed;
  logic [3:0][2:0]  lookup_sector;
  logic [3:0][7:0]  lookup_stamp;
  logic             host_held;
  logic             load_grant;
  logic [6:0]       load_gate;
  logic [2:0]       load_sector;
  logic             finish_valid;
  logic [6:0]       finish_gate;
  logic             finish_tracking;
  logic             reload_valid;
  logic [6:0]       reload_gate;
  logic [127:0]     idle;
  logic             pick_valid;
  logic [6:0]       pick_gate;
  logic             pick_taken;

  gate_state u_gate_state (
    .clk              (clk),
    .rst_n            (reset_copy_n[RESET_GATES]),
    .scan_en          (scan_en),
    .close_valid      (close_valid),
    .close_gate       (close_gate),
    .shot_low         (shot_number[7:0]),
    .channel_disabled (channel_disabled),
    .report_gate      (lookup_gate),
    .report_closed    (lookup_closed),
    .report_sector    (lookup_sector),
    .report_stamp     (lookup_stamp),
    .host_index       (host_track_index),
    .host_held        (host_held),
    .load_grant       (load_grant),
    .load_gate        (load_gate),
    .load_sector      (load_sector),
    .finish_valid     (finish_valid),
    .finish_gate      (finish_gate),
    .finish_tracking  (finish_tracking),
    .idle             (idle)
  );

  sector_sequencer u_sector_sequencer (
    .clk              (clk),
    .rst_n            (reset_copy_n[RESET_SEQUENCER]),
    .sector_load      (sector_load),
    .channel_enable   (channel_enable),
    .channel_enabled  (channel_enabled),
    .channel_disabled (channel_disabled),
    .idle             (idle),
    .reload_valid     (reload_valid),
    .reload_gate      (reload_gate),
    .pick_valid       (pick_valid),
    .pick_gate        (pick_gate),
    .pick_taken       (pick_taken)
  );

  // UPDATE PIPELINE
  logic [3:0]       peak_valid;
  logic [3:0][4:0]  peak_gate;
  logic [3:0][5:0]  peak_bin;
  logic [3:0][15:0] peak_count;
  logic [3:0][15:0] peak_left;
  logic [3:0][15:0] peak_right;
  logic [3:0][15:0] peak_floor;
  logic [3:0][21:0] peak_total;
  logic [3:0]       peak_ready;
  logic [3:0]       gate_valid;
  logic [3:0][4:0]  gate_index;
  logic [3:0][15:0] gate_start;
  logic [3:0][2:0]  gate_shots;
  logic             table_read_valid;
  logic             table_read_bank;
  logic [8:0]       table_read_address;
  logic             table_write_valid;
  logic             table_write_bank;
  logic [8:0]       table_write_address;
  logic [127:0]     table_write_data;
  logic             table_write_start_only;
  logic             reserve_valid;
  logic [TRACK_BITS-1:0] reserve_track;
  logic [5:0]       reserve_peak_bin;
  logic [15:0]      reserve_peak_count;
  logic [15:0]      reserve_peak_left;
  logic [15:0]      reserve_peak_right;
  logic [15:0]      reserve_peak_floor;
  logic [TOTAL_BITS-1:0] reserve_peak_total;
  logic [1:0]       reserve_slot;
  logic             queue_full;
  logic             fill_valid;
  logic [1:0]       fill_slot;
  logic             fill_void;
  logic [3:0]       fill_flags;
  logic [15:0]      fill_gate_start;
  logic [2:0]       fill_exponent;
  logic [2:0]       fill_exponent_next;
  logic [15:0]      fill_range;
  logic [15:0]      fill_rate;
  logic [15:0]      fill_shot;
  logic [1:0]       lookup_slot;
  logic [15:0]      lookup_peak_count;
  logic [15:0]      lookup_peak_floor;

  update_pipeline u_update_pipeline (
    .clk                (clk),
    .rst_n              (reset_copy_n[RESET_UPDATE]),
    .scan_en            (scan_en),
    .peak_valid         (peak_valid),
    .peak_gate          (peak_gate),
    .peak_bin           (peak_bin),
    .peak_count         (peak_count),
    .peak_left          (peak_left),
    .peak_right         (peak_right),
    .peak_floor         (peak_floor),
    .peak_total         (peak_total),
    .peak_ready         (peak_ready),
    .gate_valid         (gate_valid),
    .gate_index         (gate_index),
    .gate_start         (gate_start),
    .gate_shots         (gate_shots),
    .alpha              (alpha),
    .beta               (beta),
    .innovation_low     (innovation_low),
    .innovation_high    (innovation_high),
    .detect_threshold   (detect_threshold),
    .miss_limit         (miss_limit),
    .channel_enable     (channel_enable),
    .channel_disabled   (channel_disabled),
    .bin_shift          (bin_shift),
    .shot_number        (shot_number),
    .sector             (sector),
    .lookup_gate        (lookup_gate),
    .lookup_closed      (lookup_closed),
    .lookup_sector      (lookup_sector),
    .lookup_stamp       (lookup_stamp),
    .load_grant         (load_grant),
    .load_gate          (load_gate),
    .load_sector        (load_sector),
    .finish_valid       (finish_valid),
    .finish_gate        (finish_gate),
    .finish_tracking    (finish_tracking),
    .reload_valid       (reload_valid),
    .reload_gate        (reload_gate),
    .pick_valid         (pick_valid),
    .pick_gate          (pick_gate),
    .pick_taken         (pick_taken),
    .read_valid         (table_read_valid),
    .read_bank          (table_read_bank),
    .read_address       (table_read_address),
    .clear_busy         (clear_busy),
    .write_valid        (table_write_valid),
    .write_bank         (table_write_bank),
    .write_address      (table_write_address),
    .write_data         (table_write_data),
    .write_start_only   (table_write_start_only),
    .bank_data          (bank_data),
    .reserve_valid      (reserve_valid),
    .reserve_track      (reserve_track),
    .reserve_peak_bin   (reserve_peak_bin),
    .reserve_peak_count (reserve_peak_count),
    .reserve_peak_left  (reserve_peak_left),
    .reserve_peak_right (reserve_peak_right),
    .reserve_peak_floor (reserve_peak_floor),
    .reserve_peak_total (reserve_peak_total),
    .reserve_slot       (reserve_slot),
    .queue_full         (queue_full),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_void          (fill_void),
    .fill_flags         (fill_flags),
    .fill_gate_start    (fill_gate_start),
    .fill_exponent      (fill_exponent),
    .fill_exponent_next (fill_exponent_next),
    .fill_range         (fill_range),
    .fill_rate          (fill_rate),
    .fill_shot          (fill_shot),
    .lookup_slot        (lookup_slot),
    .lookup_peak_count  (lookup_peak_count),
    .lookup_peak_floor  (lookup_peak_floor)
  );

  // TRACK TABLE
  logic [3:0]       ram_read_enable;
  logic [3:0]       ram_write_enable;
  logic [3:0][8:0]  ram_address;
  logic [3:0][63:0] ram_write_data;
  logic [3:0][63:0] ram_write_mask;
  logic [3:0][63:0] ram_read_data;

  track_table u_track_table (
    .clk              (clk),
    .rst_n            (reset_copy_n[RESET_TABLE]),
    .scan_en          (scan_en),
    .clear_busy       (clear_busy),
    .read_valid       (table_read_valid),
    .read_bank        (table_read_bank),
    .read_address     (table_read_address),
    .write_valid      (table_write_valid),
    .write_bank       (table_write_bank),
    .write_address    (table_write_address),
    .write_data       (table_write_data),
    .write_start_only (table_write_start_only),
    .host_valid       (host_track_valid),
    .host_write       (host_track_write),
    .host_index       (host_track_index),
    .host_record      (host_track_record),
    .host_held        (host_held),
    .host_grant       (host_track_grant),
    .host_refused     (host_track_refused),
    .host_data_valid  (host_track_data_valid),
    .bank_data        (bank_data),
    .ram_read_enable  (ram_read_enable),
    .ram_write_enable (ram_write_enable),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data),
    .ram_write_mask   (ram_write_mask),
    .ram_read_data    (ram_read_data)
  );

  track_ram u_track_ram [3:0] (
    .clk          (clk),
    .read_enable  (ram_read_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data)
  );

  // REPORTS AND ANSWERS
  logic [1:0]          report_head;
  logic [2:0]          report_count;
  report_t [3:0]       report_entry;
  logic [3:0]          report_ready;
  logic [3:0]          report_void;
  logic                report_pop;

  report_queue u_report_queue (
    .clk                (clk),
    .rst_n              (reset_copy_n[RESET_REPORTS]),
    .scan_en            (scan_en),
    .reserve_valid      (reserve_valid),
    .reserve_track      (reserve_track),
    .reserve_peak_bin   (reserve_peak_bin),
    .reserve_peak_count (reserve_peak_count),
    .reserve_peak_left  (reserve_peak_left),
    .reserve_peak_right (reserve_peak_right),
    .reserve_peak_floor (reserve_peak_floor),
    .reserve_peak_total (reserve_peak_total),
    .reserve_slot       (reserve_slot),
    .full               (queue_full),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_void          (fill_void),
    .fill_flags         (fill_flags),
    .fill_gate_start    (fill_gate_start),
    .fill_exponent      (fill_exponent),
    .fill_exponent_next (fill_exponent_next),
    .fill_range         (fill_range),
    .fill_rate          (fill_rate),
    .fill_shot          (fill_shot),
    .lookup_slot        (lookup_slot),
    .lookup_peak_count  (lookup_peak_count),
    .lookup_peak_floor  (lookup_peak_floor),
    .head               (report_head),
    .count              (report_count),
    .entry              (report_entry),
    .entry_ready        (report_ready),
    .entry_void         (report_void),
    .pop                (report_pop)
  );

  // TRANSMIT PATH
  logic                    transmit_write_valid;
  logic                    transmit_write_last;
  logic [15:0]             transmit_write_data;
  logic [FIFO_ADDR_BITS:0] transmit_write_pointer;
  logic [FIFO_ADDR_BITS:0] transmit_read_pointer;
  logic                    transmit_write_run;
  logic                    transmit_write_rst_n;
  logic                    delivery_rst_n;

  // The encoder and the transmit writer take their reset through this synchronizer, so that a core
  // reset clears them all at one clk edge. Cleared one by one, the row enables could pass through
  // another row's value at an edge and rewrite a row of the packet being sent.
  sync_2ff u_transmit_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_link_rst_n),
    .data_out (transmit_write_run)
  );

  assign transmit_write_rst_n = test_mode ? rst_n : transmit_write_run;

  reset_sync u_delivery_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (delivery_rst_n)
  );

  packet_encoder #(.ADDR_BITS(FIFO_ADDR_BITS)) u_packet_encoder (
    .clk                (clk),
    .rst_n              (transmit_write_rst_n),
    .queue_rst_n        (reset_copy_n[RESET_REPORTS]),
    .host_clk           (host_clk),
    .delivery_rst_n     (delivery_rst_n),
    .transmit_rst_n     (transmit_rst_n),
    .transmit_enable    (transmit_start_enable),
    .transmit_valid     (host_tx_valid),
    .transmit_ready     (host_tx_ready),
    .transmit_last      (host_tx_last),
    .transmit_type      (host_tx_data[15:12]),
    .response_valid     (response_valid),
    .response           (response),
    .response_ready     (response_ready),
    .report_head        (report_head),
    .report_count       (report_count),
    .report_entry       (report_entry),
    .report_ready       (report_ready),
    .report_void        (report_void),
    .report_pop         (report_pop),
    .report_sent        (report_sent),
    .write_valid        (transmit_write_valid),
    .write_last         (transmit_write_last),
    .write_data         (transmit_write_data),
    .write_pointer      (transmit_write_pointer),
    .write_read_pointer (transmit_read_pointer)
  );

  // The FIFO's head register drives the host_tx pins, so a word leaves the FIFO only when the host
  // takes it.
  async_fifo #(.DATA_BITS(16), .ADDR_BITS(FIFO_ADDR_BITS)) u_transmit_fifo (
    .scan_en            (scan_en),
    .write_clk          (clk),
    .write_rst_n        (transmit_write_rst_n),
    .write_valid        (transmit_write_valid),
    .write_last         (transmit_write_last),
    .write_data         (transmit_write_data),
    .write_pointer      (transmit_write_pointer),
    .write_read_pointer (transmit_read_pointer),
    .read_clk           (host_clk),
    .read_rst_n         (transmit_rst_n),
    .read_start_enable  (transmit_start_enable),
    .read_ready         (host_tx_ready),
    .read_valid         (host_tx_valid),
    .read_last          (host_tx_last),
    .read_data          (host_tx_data),
    .read_busy          (transmit_busy)
  );

  // CHANNELS
  hist_channel u_channel0 (
    .clk         (clk),
    .rst_n       (channel_rst_n[0]),
    .fe_ts       (fe_ts[15:0]),
    .fe_ts_valid (fe_ts_valid[0]),
    .fe_win_en   (fe_win_en[0]),
    .shot        (channel_shot[0]),
    .gate_valid  (gate_valid[0]),
    .gate_index  (gate_index[0]),
    .gate_start  (gate_start[0]),
    .gate_shots  (gate_shots[0]),
    .gate_enable (1'b1),
    .close_valid (close_valid[0]),
    .close_gate  (close_gate[0]),
    .peak_valid  (peak_valid[0]),
    .peak_gate   (peak_gate[0]),
    .peak_bin    (peak_bin[0]),
    .peak_count  (peak_count[0]),
    .peak_left   (peak_left[0]),
    .peak_right  (peak_right[0]),
    .peak_floor  (peak_floor[0]),
    .peak_total  (peak_total[0]),
    .peak_ready  (peak_ready[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  hist_channel u_channel1 (
    .clk         (clk),
    .rst_n       (channel_rst_n[1]),
    .fe_ts       (fe_ts[31:16]),
    .fe_ts_valid (fe_ts_valid[1]),
    .fe_win_en   (fe_win_en[1]),
    .shot        (channel_shot[1]),
    .gate_valid  (gate_valid[1]),
    .gate_index  (gate_index[1]),
    .gate_start  (gate_start[1]),
    .gate_shots  (gate_shots[1]),
    .gate_enable (1'b1),
    .close_valid (close_valid[1]),
    .close_gate  (close_gate[1]),
    .peak_valid  (peak_valid[1]),
    .peak_gate   (peak_gate[1]),
    .peak_bin    (peak_bin[1]),
    .peak_count  (peak_count[1]),
    .peak_left   (peak_left[1]),
    .peak_right  (peak_right[1]),
    .peak_floor  (peak_floor[1]),
    .peak_total  (peak_total[1]),
    .peak_ready  (peak_ready[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  hist_channel u_channel2 (
    .clk         (clk),
    .rst_n       (channel_rst_n[2]),
    .fe_ts       (fe_ts[47:32]),
    .fe_ts_valid (fe_ts_valid[2]),
    .fe_win_en   (fe_win_en[2]),
    .shot        (channel_shot[2]),
    .gate_valid  (gate_valid[2]),
    .gate_index  (gate_index[2]),
    .gate_start  (gate_start[2]),
    .gate_shots  (gate_shots[2]),
    .gate_enable (1'b1),
    .close_valid (close_valid[2]),
    .close_gate  (close_gate[2]),
    .peak_valid  (peak_valid[2]),
    .peak_gate   (peak_gate[2]),
    .peak_bin    (peak_bin[2]),
    .peak_count  (peak_count[2]),
    .peak_left   (peak_left[2]),
    .peak_right  (peak_right[2]),
    .peak_floor  (peak_floor[2]),
    .peak_total  (peak_total[2]),
    .peak_ready  (peak_ready[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  hist_channel u_channel3 (
    .clk         (clk),
    .rst_n       (channel_rst_n[3]),
    .fe_ts       (fe_ts[63:48]),
    .fe_ts_valid (fe_ts_valid[3]),
    .fe_win_en   (fe_win_en[3]),
    .shot        (channel_shot[3]),
    .gate_valid  (gate_valid[3]),
    .gate_index  (gate_index[3]),
    .gate_start  (gate_start[3]),
    .gate_shots  (gate_shots[3]),
    .gate_enable (1'b1),
    .close_valid (close_valid[3]),
    .close_gate  (close_gate[3]),
    .peak_valid  (peak_valid[3]),
    .peak_gate   (peak_gate[3]),
    .peak_bin    (peak_bin[3]),
    .peak_count  (peak_count[3]),
    .peak_left   (peak_left[3]),
    .peak_right  (peak_right[3]),
    .peak_floor  (peak_floor[3]),
    .peak_total  (peak_total[3]),
    .peak_ready  (peak_ready[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // Chains 8 to 10 hold the top's own flops and are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[10:8];
  assign scan_out[10:8] = 3'b000;

endmodule
