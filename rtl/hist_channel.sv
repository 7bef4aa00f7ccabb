// Histogram channel partition: range gates, accumulator, peak finder and channel registers.
module hist_channel
  import hist_pkg::*;
(
  input  logic [TS_BITS-1:0]    fe_ts,
  input  logic                  fe_ts_valid,
  output logic                  fe_win_en,
  input  logic                  shot,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_valid,
  input  logic [GATE_BITS-1:0]  gate_index,
  input  logic [TS_BITS-1:0]    gate_start,
  input  logic [2:0]            gate_shots,
  input  logic                  gate_enable,
  output logic                  close_valid,
  output logic [GATE_BITS-1:0]  close_gate,
  output logic                  peak_valid,
  output logic [GATE_BITS-1:0]  peak_gate,
  output logic [5:0]            peak_bin,
  output logic [15:0]           peak_count,
  output logic [15:0]           peak_left,
  output logic [15:0]           peak_right,
  output logic [15:0]           peak_floor,
  output logic [TOTAL_BITS-1:0] peak_total,
  input  logic                  peak_ready,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [15:0]           cfg_rdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // Chains are stitched in the netlist.
  assign scan_out = 2'b00;

  // CHANNEL REGISTERS
  logic       enabled;
  logic       abandon;
  logic [2:0] bin_shift;
  logic [6:0] fe_lag;
  logic [3:0] win_lead;
  logic [5:0] search_lo;
  logic [5:0] search_hi;
  logic       event_valid;
  logic       unmatched;
  logic       gate_refused;
  logic       drained;
  logic       clear_active;
  logic       clear_done;
  logic       clear_start;
  logic [8:0] clear_address;

  channel_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .event_counted (event_valid),
    .unmatched     (unmatched),
    .gate_refused  (gate_refused),
    .drained       (drained),
    .clear_active  (clear_active),
    .clear_done    (clear_done),
    .clear_start   (clear_start),
    .enabled       (enabled),
    .abandon       (abandon),
    .bin_shift     (bin_shift),
    .fe_lag        (fe_lag),
    .win_lead      (win_lead),
    .search_lo     (search_lo),
    .search_hi     (search_hi)
  );

  hist_clear u_clear (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (clear_start),
    .active  (clear_active),
    .address (clear_address),
    .done    (clear_done)
  );

  // FRONT END
  // One copy of the timestamp and counts for each group of four gates
  localparam int GROUPS = (GATES + 3) / 4;

  logic [GROUPS-1:0][TS_BITS-1:0]    group_ts;
  logic [GROUPS-1:0]                 group_valid;
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_count;
  logic [GROUPS-1:0][COUNT_BITS:0]   group_close_count;
  logic [GROUPS-1:0][COUNT_BITS:0]   group_wait_count;
  logic [GROUPS-1:0]                 group_strobe;
  logic [GROUPS-1:0][9:0]            group_window_count;
  logic [GROUPS-1:0][10:0]           group_window_end;
  logic [GROUPS-1:0]                 group_window_on;
  logic [11:0]                match_ts;
  logic                       match_valid;
  logic [COUNT_BITS-1:0]      shot_count;
  logic                       strobe_in_flight;

  channel_frontend #(
    .GROUPS (GROUPS)
  ) u_frontend (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_ts              (fe_ts),
    .fe_ts_valid        (fe_ts_valid),
    .shot               (shot),
    .enabled            (enabled),
    .bin_shift          (bin_shift),
    .fe_lag             (fe_lag),
    .win_lead           (win_lead),
    .group_ts           (group_ts),
    .group_valid        (group_valid),
    .group_count        (group_count),
    .group_close_count  (group_close_count),
    .group_wait_count   (group_wait_count),
    .group_strobe       (group_strobe),
    .group_window_count (group_window_count),
    .group_window_end   (group_window_end),
    .group_window_on    (group_window_on),
    .match_ts           (match_ts),
    .match_valid        (match_valid),
    .shot_count         (shot_count),
    .strobe_in_flight   (strobe_in_flight)
  );

  // GATE TABLE
  logic [GATES-1:0]              hit;
  logic [GATES-1:0]              hit_buffer;
  logic [GATES-1:0]              closed;
  logic [GATES-1:0]              closed_buffer;
  logic [GATES-1:0]              window;
  logic [GATES-1:0][TS_BITS-1:0] start;

  gate_table #(
    .GROUPS (GROUPS)
  ) u_gates (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .gate_valid         (gate_valid),
    .gate_index         (gate_index),
    .gate_start         (gate_start),
    .gate_shots         (gate_shots),
    .gate_enable        (gate_enable),
    .enabled            (enabled),
    .bin_shift          (bin_shift),
    .abandon            (abandon),
    .win_lead           (win_lead),
    .shot_count         (shot_count),
    .strobe_in_flight   (strobe_in_flight),
    .group_ts           (group_ts),
    .group_valid        (group_valid),
    .group_count        (group_count),
    .group_close_count  (group_close_count),
    .group_wait_count   (group_wait_count),
    .group_strobe       (group_strobe),
    .group_window_count (group_window_count),
    .group_window_end   (group_window_end),
    .group_window_on    (group_window_on),
    .hit                (hit),
    .hit_buffer         (hit_buffer),
    .closed             (closed),
    .closed_buffer      (closed_buffer),
    .window             (window),
    .start              (start),
    .gate_refused       (gate_refused)
  );

  window_enable u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .enabled   (enabled),
    .window    (window),
    .fe_win_en (fe_win_en)
  );

  close_control u_close (
    .clk         (clk),
    .rst_n       (rst_n),
    .abandon     (abandon),
    .closed      (closed),
    .close_valid (close_valid),
    .close_gate  (close_gate)
  );

  // MATCH
  logic                 event_buffer;
  logic [GATE_BITS-1:0] event_gate;
  logic [5:0]           event_bin;

  match_unit u_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit          (hit),
    .hit_buffer   (hit_buffer),
    .start        (start),
    .match_ts     (match_ts),
    .match_valid  (match_valid),
    .bin_shift    (bin_shift),
    .enabled      (enabled),
    .event_valid  (event_valid),
    .event_buffer (event_buffer),
    .event_gate   (event_gate),
    .event_bin    (event_bin),
    .unmatched    (unmatched)
  );

  // ACCUMULATOR
  logic [3:0][31:0] capture;
  logic             add_read;
  logic [1:0]       add_read_memory;
  logic [8:0]       add_read_address;
  logic [1:0]       add_write;
  logic [1:0]       add_write_buffer;
  logic [1:0][8:0]  add_write_address;
  logic [1:0][31:0] add_write_data;
  logic [1:0]       add_write_half;
  logic [3:0]       memory_used;
  logic [2:0]       stage_valid;
  logic [2:0][5:0]  stage_tag;
  logic             add_busy;

  accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_buffer  (event_buffer),
    .event_gate    (event_gate),
    .event_bin     (event_bin),
    .capture       (capture),
    .read_valid    (add_read),
    .read_memory   (add_read_memory),
    .read_address  (add_read_address),
    .write_valid   (add_write),
    .write_buffer  (add_write_buffer),
    .write_address (add_write_address),
    .write_data    (add_write_data),
    .write_half    (add_write_half),
    .memory_used   (memory_used),
    .stage_valid   (stage_valid),
    .stage_tag     (stage_tag),
    .busy          (add_busy)
  );

  // PEAK FINDER
  logic [1:0]      lane_read;
  logic [1:0]      lane_clear;
  logic [1:0]      lane_buffer;
  logic [1:0][8:0] lane_read_address;
  logic [1:0][8:0] lane_clear_address;

  peak_finder u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abandon       (abandon),
    .closed        (closed),
    .closed_buffer (closed_buffer),
    .hit           (hit),
    .hit_buffer    (hit_buffer),
    .stage_valid   (stage_valid),
    .stage_tag     (stage_tag),
    .memory_used   (memory_used),
    .capture       (capture),
    .search_lo     (search_lo),
    .search_hi     (search_hi),
    .read_enable   (lane_read),
    .clear_enable  (lane_clear),
    .buffer        (lane_buffer),
    .read_address  (lane_read_address),
    .clear_address (lane_clear_address),
    .peak_valid    (peak_valid),
    .peak_gate     (peak_gate),
    .peak_bin      (peak_bin),
    .peak_count    (peak_count),
    .peak_left     (peak_left),
    .peak_right    (peak_right),
    .peak_floor    (peak_floor),
    .peak_total    (peak_total),
    .peak_ready    (peak_ready)
  );

  assign drained = !peak_valid && !(|hit) && !add_busy;

  // MEMORY PORTS
  // Memory m holds buffer m[1] of gates 16 m[0] to 16 m[0] + 15. The accumulator has priority on
  // both ports, and the lanes keep off a memory in any cycle the accumulator uses it.
  logic [3:0]       ram_read;
  logic [3:0][8:0]  ram_read_address;
  logic [3:0]       ram_write;
  logic [3:0][8:0]  ram_write_address;
  logic [3:0][31:0] ram_write_data;
  logic [3:0][1:0]  ram_write_halves;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      logic accumulator_read;
      logic accumulator_write;
      logic lane_here;

      accumulator_read = add_read && add_read_memory == 2'(memory);
      accumulator_write = add_write[memory % 2] && add_write_buffer[memory % 2] == 1'(memory / 2);
      lane_here = lane_buffer[memory % 2] == 1'(memory / 2);

      ram_read[memory] = accumulator_read || (lane_here && lane_read[memory % 2]);
      ram_read_address[memory] = accumulator_read ? add_read_address : lane_read_address[memory % 2];

      ram_write[memory] = clear_active || accumulator_write || (lane_here && lane_clear[memory % 2]);
      ram_write_address[memory] = lane_clear_address[memory % 2];
      ram_write_data[memory] = 32'd0;
      ram_write_halves[memory] = 2'b11;

      if (clear_active) begin
        ram_write_address[memory] = clear_address;
      end else if (accumulator_write) begin
        ram_write_address[memory] = add_write_address[memory % 2];
        ram_write_data[memory] = add_write_data[memory % 2];
        ram_write_halves[memory] = add_write_half[memory % 2] ? 2'b10 : 2'b01;
      end
    end
  end

  hist_ram u_hist_ram [3:0] (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (capture),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_halves  (ram_write_halves)
  );

endmodule
