// Update pipeline that takes peak reports and track loads, filters them and writes record and gate.
module update_pipeline
  import hist_pkg::*;
#(
  parameter int PEAK_HOLD = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PEAK PORTS OF THE PARTITIONS
  input  logic [3:0]            peak_valid,
  input  logic [3:0][4:0]       peak_gate,
  input  logic [3:0][5:0]       peak_bin,
  input  logic [3:0][15:0]      peak_count,
  input  logic [3:0][15:0]      peak_left,
  input  logic [3:0][15:0]      peak_right,
  input  logic [3:0][15:0]      peak_floor,
  input  logic [3:0][21:0]      peak_total,
  output logic [3:0]            peak_ready,

  // GATE PORTS OF THE PARTITIONS
  output logic [3:0]            gate_valid,
  output logic [3:0][4:0]       gate_index,
  output logic [3:0][15:0]      gate_start,
  output logic [3:0][2:0]       gate_shots,

  // SETTINGS AND SHOT STATE
  input  logic [7:0]            alpha,
  input  logic [7:0]            beta,
  input  logic [15:0]           innovation_low,
  input  logic [15:0]           innovation_high,
  input  logic [15:0]           detect_threshold,
  input  logic [3:0]            miss_limit,
  input  logic [3:0]            channel_enable,
  input  logic [3:0]            channel_disabled,
  input  logic [3:0][2:0]       bin_shift,
  input  logic [15:0]           shot_number,
  input  logic [2:0]            sector,

  // GATE STATE
  output logic [3:0][4:0]       lookup_gate,
  input  logic [3:0]            lookup_closed,
  input  logic [3:0][2:0]       lookup_sector,
  input  logic [3:0][7:0]       lookup_stamp,
  output logic                  load_grant,
  output logic [6:0]            load_gate,
  output logic [2:0]            load_sector,
  output logic                  finish_valid,
  output logic [6:0]            finish_gate,
  output logic                  finish_tracking,
  output logic                  reload_valid,
  output logic [6:0]            reload_gate,

  // SECTOR SEQUENCER
  input  logic                  pick_valid,
  input  logic [6:0]            pick_gate,
  output logic                  pick_taken,

  // TRACK TABLE
  output logic                  read_valid,
  output logic                  read_bank,
  output logic [8:0]            read_address,
  input  logic                  clear_busy,
  output logic                  write_valid,
  output logic                  write_bank,
  output logic [8:0]            write_address,
  output logic [127:0]          write_data,
  output logic                  write_start_only,
  input  logic [1:0][127:0]     bank_data,

  // REPORT QUEUE
  output logic                  reserve_valid,
  output logic [TRACK_BITS-1:0] reserve_track,
  output logic [5:0]            reserve_peak_bin,
  output logic [15:0]           reserve_peak_count,
  output logic [15:0]           reserve_peak_left,
  output logic [15:0]           reserve_peak_right,
  output logic [15:0]           reserve_peak_floor,
  output logic [TOTAL_BITS-1:0] reserve_peak_total,
  input  logic [1:0]            reserve_slot,
  input  logic                  queue_full,
  output logic                  fill_valid,
  output logic [1:0]            fill_slot,
  output logic                  fill_void,
  output logic [3:0]            fill_flags,
  output logic [15:0]           fill_gate_start,
  output logic [2:0]            fill_exponent,
  output logic [2:0]            fill_exponent_next,
  output logic [15:0]           fill_range,
  output logic [15:0]           fill_rate,
  output logic [15:0]           fill_shot,
  output logic [1:0]            lookup_slot,
  input  logic [15:0]           lookup_peak_count,
  input  logic [15:0]           lookup_peak_floor
);

  typedef struct packed {
    logic       valid;
    logic       cancel;     // channel disabled in flight
    logic       load;
    logic [1:0] channel;
    logic [4:0] gate;
    logic [2:0] sector;     // sector of the record
    logic [1:0] slot;       // report queue slot of an update
  } control_t;

  // PEAK PORT REGISTERS
  logic [3:0]       peak_valid_in;
  logic [3:0][4:0]  peak_gate_in;
  logic [3:0][5:0]  peak_bin_in;
  logic [3:0][15:0] peak_count_in;
  logic [3:0][15:0] peak_left_in;
  logic [3:0][15:0] peak_right_in;
  logic [3:0][15:0] peak_floor_in;
  logic [3:0][21:0] peak_total_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_in <= '0;
    end else begin
      peak_valid_in <= peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_gate_in <= peak_gate;
    peak_bin_in <= peak_bin;
    peak_count_in <= peak_count;
    peak_left_in <= peak_left;
    peak_right_in <= peak_right;
    peak_floor_in <= peak_floor;
    peak_total_in <= peak_total;
  end

  assign lookup_gate = peak_gate;

  // READ SLOTS
  // Operations are accepted only in every other cycle. Their reads then reach the memories on
  // edges of one parity and their write-backs, thirteen edges later, on edges of the other, so a
  // read never meets a write-back, and the filter can share registers and multipliers between
  // stages.
  logic read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // ROUND ROBIN
  // peak_ready and peak_valid pass registers between the top and the partition, so a report stays
  // in view for up to PEAK_HOLD cycles after it was taken. The channel is skipped for that long,
  // and each take is a single pulse.
  logic [3:0][1:0] hold;
  logic [3:0]      update_ok;
  logic [3:0]      takeable;
  logic [1:0]      last_channel;
  logic [1:0]      chosen;
  logic            take;
  logic            update_free;
  logic            accept_update;
  logic            accept_load;
  logic [1:0]      pick_channel;

  assign update_free = read_slot && !clear_busy && !queue_full;

  for (genvar channel = 0; channel < 4; channel++) begin : g_candidate
    assign update_ok[channel] = channel_enable[channel] && lookup_closed[channel];
    assign takeable[channel] = peak_valid_in[channel] && hold[channel] == 2'd0
                            && (!update_ok[channel] || update_free);
  end

  always_comb begin
    chosen = last_channel;
    take = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!take && takeable[2'(last_channel + 2'(step))]) begin
        chosen = 2'(last_channel + 2'(step));
        take = 1'b1;
      end
    end
  end

  // A pick whose channel has been disabled since it was offered is taken and dropped.
  assign accept_update = take && update_ok[chosen];
  assign pick_channel = pick_gate[6:5];
  assign pick_taken = !accept_update && read_slot && !clear_busy && pick_valid;
  assign accept_load = pick_taken && channel_enable[pick_channel] && !channel_disabled[pick_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      last_channel <= '0;
      peak_ready <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (take && chosen == 2'(channel)) begin
          hold[channel] <= 2'(PEAK_HOLD);
        end else if (hold[channel] != 2'd0) begin
          hold[channel] <= hold[channel] - 1'b1;
        end
        peak_ready[channel] <= take && chosen == 2'(channel);
      end
      if (take) begin
        last_channel <= chosen;
      end
    end
  end

  // RESERVE A REPORT
  // Detection is decided for every channel beside the round robin, which then selects one bit.
  logic [3:0] channel_hit;

  for (genvar channel = 0; channel < 4; channel++) begin : g_detect
    logic [16:0] detect_level;

    assign detect_level = {1'b0, peak_floor_in[channel]} + {1'b0, detect_threshold};
    assign channel_hit[channel] = {1'b0, peak_count_in[channel]} >= detect_level;
  end

  assign reserve_valid = accept_update;
  assign reserve_track = {lookup_sector[chosen], chosen, peak_gate_in[chosen]};
  assign reserve_peak_bin = peak_bin_in[chosen];
  assign reserve_peak_count = peak_count_in[chosen];
  assign reserve_peak_left = peak_left_in[chosen];
  assign reserve_peak_right = peak_right_in[chosen];
  assign reserve_peak_floor = peak_floor_in[chosen];
  assign reserve_peak_total = peak_total_in[chosen];

  // RECORD READ
  // The read goes to the track table's memory registers in the cycle of the accept. A load reads
  // the record of the sector current at its accept, and the gate becomes tracking there.
  logic       accept;
  logic [1:0] accept_channel;
  logic [4:0] accept_gate;
  logic [2:0] accept_sector;

  assign accept = accept_update || accept_load;
  assign accept_channel = accept_update ? chosen : pick_channel;
  assign accept_gate = accept_update ? peak_gate_in[chosen] : pick_gate[4:0];
  assign accept_sector = accept_update ? lookup_sector[chosen] : sector;

  assign read_valid = accept;
  assign read_bank = accept_sector[0];
  assign read_address = {accept_sector[2:1], accept_channel, accept_gate};

  assign load_grant = accept_load;
  assign load_gate = pick_gate;
  assign load_sector = sector;

  // REQUEST, ACCESS, CAPTURE AND RECORD STAGES
  // The memory samples the request at the end of the access stage and its output is captured
  // beside it at the end of the capture stage. The record stage carries the captured record
  // across the band to the filter. The stamp, hit and peak bin are held for two cycles at a time,
  // since operations come at most every other cycle.
  control_t   request;
  control_t   access;
  control_t   capture;
  control_t   record_stage;
  logic [7:0] request_stamp;
  logic       request_hit;
  logic [5:0] request_bin;
  logic [7:0] capture_stamp;
  logic       capture_hit;
  logic [5:0] capture_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      access <= '0;
      capture <= '0;
      record_stage <= '0;
    end else begin
      request.valid <= accept;
      request.cancel <= 1'b0;
      request.load <= accept_load;
      request.channel <= accept_channel;
      request.gate <= accept_gate;
      request.sector <= accept_sector;
      request.slot <= reserve_slot;
      access <= request;
      access.cancel <= request.cancel || channel_disabled[request.channel];
      capture <= access;
      capture.cancel <= access.cancel || channel_disabled[access.channel];
      record_stage <= capture;
      record_stage.cancel <= capture.cancel || channel_disabled[capture.channel];
    end
  end

  logic request_clk;
  logic capture_clk;
  logic record_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (accept_update),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_stamp <= lookup_stamp[chosen];
    request_hit <= channel_hit[chosen];
    request_bin <= peak_bin_in[chosen];
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (access.valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_stamp <= request_stamp;
    capture_hit <= request_hit;
    capture_bin <= request_bin;
  end

  // The shot number is taken as the record is captured. An update rebuilds S_close from its
  // stamp, which holds for 255 shots after the close.
  logic [127:0] record;
  logic [15:0]  shot_base;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (capture.valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= bank_data[capture.sector[0]];
    shot_base <= capture.load ? shot_number : shot_number - {8'h00, shot_number[7:0] - capture_stamp};
  end

  // FILTER
  control_t [9:1] control;
  logic [8:0]     stage_enable;
  logic           record_valid;
  logic           hit;
  logic           drop;
  logic [2:0]     exponent;
  logic [2:0]     exponent_next;
  logic [3:0]     misses_next;
  logic [11:0]    hits_next;
  logic [15:0]    centre;
  logic [15:0]    start;
  logic [23:0]    range_next;
  logic [19:0]    rate_next;
  logic [15:0]    start_next;

  assign stage_enable[0] = record_stage.valid;

  for (genvar stage = 1; stage < 9; stage++) begin : g_stage_enable
    assign stage_enable[stage] = control[stage].valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control[1] <= record_stage;
      control[1].cancel <= record_stage.cancel || channel_disabled[record_stage.channel];
      for (int stage = 2; stage < 10; stage++) begin
        control[stage] <= control[stage-1];
        control[stage].cancel <= control[stage-1].cancel || channel_disabled[control[stage-1].channel];
      end
    end
  end

  alpha_beta_filter u_filter (
    .clk             (clk),
    .scan_en         (scan_en),
    .stage_enable    (stage_enable),
    .load            (record_stage.load),
    .hit             (capture_hit),
    .record          (record),
    .shot_base       (shot_base),
    .peak_bin        (capture_bin),
    .bin_shift       (bin_shift[record_stage.channel]),
    .alpha           (alpha),
    .beta            (beta),
    .innovation_low  (innovation_low),
    .innovation_high (innovation_high),
    .miss_limit      (miss_limit),
    .record_valid    (record_valid),
    .hit_out         (hit),
    .drop            (drop),
    .exponent        (exponent),
    .exponent_next   (exponent_next),
    .misses_next     (misses_next),
    .hits_next       (hits_next),
    .centre          (centre),
    .start           (start),
    .range_next      (range_next),
    .rate_next       (rate_next),
    .start_next      (start_next)
  );

  // CHECKS
  // Operations must stand in filter stages of one parity, since stages two apart share registers.
  // The check starts once the reset has been seen at an edge, since a simulation that starts with
  // the reset already low sees no reset edge and judges the first edge from a random state.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert ((stage_enable & 9'b101010101) == 9'b000000000 || (stage_enable & 9'b010101010) == 9'b000000000)
        else $error("update_pipeline: operations in filter stages of both parities");
    end
  end
`endif

  // FINISH
  // The last stage loads the record write-back into the track table's memory registers and the
  // gate port registers, which are the top's side of the crossing into the partition.
  control_t    final_stage;
  logic        final_cancel;
  logic        live;
  logic        same_sector;
  logic        gate_write;
  logic [15:0] shot_close;

  assign final_stage = control[9];
  assign final_cancel = final_stage.cancel || channel_disabled[final_stage.channel];
  assign live = final_stage.valid && !final_cancel;
  assign same_sector = final_stage.sector == sector;

  assign gate_write = live && (final_stage.load ? record_valid : !drop && same_sector);

  assign write_valid = live && (!final_stage.load || record_valid);
  assign write_bank = final_stage.sector[0];
  assign write_address = {final_stage.sector[2:1], final_stage.channel, final_stage.gate};
  assign write_start_only = final_stage.load;
  assign lookup_slot = final_stage.slot;

  assign write_data[REC_VALID] = !drop;
  assign write_data[REC_EXP_LO +: 3] = exponent_next;
  assign write_data[REC_MISSES_LO +: 4] = misses_next;
  assign write_data[REC_TLAST_LO +: 16] = centre;
  assign write_data[REC_RANGE_LO +: 24] = range_next;
  assign write_data[REC_RATE_LO +: 20] = rate_next;
  assign write_data[REC_START_LO +: 16] = start_next;
  assign write_data[REC_PEAK_LO +: 16] = lookup_peak_count;
  assign write_data[REC_FLOOR_LO +: 16] = lookup_peak_floor;
  assign write_data[REC_HITS_LO +: 12] = hits_next;

  assign finish_valid = live;
  assign finish_gate = {final_stage.channel, final_stage.gate};
  assign finish_tracking = gate_write;
  assign reload_valid = live && !final_stage.load && !drop && !same_sector;
  assign reload_gate = finish_gate;

  assign shot_close = centre + (16'd1 << (exponent - 3'd1));

  assign fill_valid = final_stage.valid && !final_stage.load;
  assign fill_slot = final_stage.slot;
  assign fill_void = final_cancel;
  always_comb begin
    fill_flags = 4'h0;
    fill_flags[FLAG_HIT] = hit;
    fill_flags[FLAG_DROPPED] = drop;
    fill_flags[FLAG_SECTOR] = reload_valid;
  end
  assign fill_gate_start = start;
  assign fill_exponent = exponent;
  // A dropped track reports the exponent of its last dwell, while its record keeps n'.
  assign fill_exponent_next = drop ? exponent : exponent_next;
  assign fill_range = range_next[23:8];
  assign fill_rate = rate_next[19:4];
  assign fill_shot = shot_close;

  // GATE PORT REGISTERS
  for (genvar channel = 0; channel < 4; channel++) begin : g_gate_port
    logic        write_here;
    logic        port_clk;
    logic [4:0]  index_held;
    logic [15:0] start_held;
    logic [2:0]  shots_held;

    assign write_here = gate_write && final_stage.channel == 2'(channel);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_valid[channel] <= 1'b0;
      end else begin
        gate_valid[channel] <= write_here;
      end
    end

    clock_gate u_port_gate (
      .clk       (clk),
      .enable    (write_here),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      index_held <= final_stage.gate;
      start_held <= start_next;
      shots_held <= exponent_next;
    end

    assign gate_index[channel] = index_held;
    assign gate_start[channel] = start_held;
    assign gate_shots[channel] = shots_held;
  end

endmodule
