// Top registers, status counters and the channel register bus to the partitions.
module register_file
  import hist_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // HOST ACCESS
  input  logic             register_valid,
  input  logic             register_write,
  input  logic [11:0]      register_address,
  input  logic [15:0]      register_write_data,
  output logic             register_done,
  output logic [3:0]       register_status,
  output logic [15:0]      register_read_data,

  // EVENTS AND STATE
  input  logic             clear_busy,
  input  logic             track_refused,
  input  logic             shot_skipped,
  input  logic             bad_packet,
  input  logic             report_sent,
  input  logic [2:0]       sector,
  input  logic [15:0]      shot_number,

  // SETTINGS
  output logic [7:0]       alpha,
  output logic [7:0]       beta,
  output logic [15:0]      innovation_low,
  output logic [15:0]      innovation_high,
  output logic [15:0]      detect_threshold,
  output logic [3:0]       miss_limit,
  output logic [3:0]       channel_enable,
  output logic [3:0]       channel_enabled,    // pulse, ENABLE went from 0 to 1
  output logic [3:0]       channel_disabled,   // pulse, ENABLE went from 1 to 0
  output logic [3:0][2:0]  bin_shift,

  // CHANNEL REGISTER BUS
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][15:0] cfg_rdata
);

  // ADDRESS DECODE
  logic       top_access;
  logic       channel_access;
  logic [1:0] channel;
  logic [3:0] channel_select;

  assign top_access = register_valid && register_address[11:8] == 4'h0;
  assign channel_access = register_valid && register_address[11:8] >= 4'h1 && register_address[11:8] <= 4'h4;
  assign channel = 2'(register_address[11:8] - 4'h1);
  assign channel_select = channel_access ? 4'(1 << channel) : 4'h0;

  // TOP REGISTERS
  logic [15:0] reports;
  logic [15:0] skipped;
  logic        track_refused_flag;
  logic        shot_skipped_flag;
  logic        bad_packet_flag;
  logic        top_write;
  logic [15:0] top_read_data;
  logic [3:0]  top_status;

  assign top_write = top_access && register_write;

  always_comb begin
    top_read_data = 16'h0000;
    top_status = STATUS_OK;
    case (register_address)
      REG_ID: begin
        top_read_data = ID_VALUE;
        top_status = register_write ? STATUS_REFUSED : STATUS_OK;
      end
      REG_ALPHA: top_read_data = {8'h00, alpha};
      REG_BETA: top_read_data = {8'h00, beta};
      REG_INNOV_LO: top_read_data = innovation_low;
      REG_INNOV_HI: top_read_data = innovation_high;
      REG_DETECT: top_read_data = detect_threshold;
      REG_MISS_LIMIT: top_read_data = {12'h000, miss_limit};
      REG_STATUS: begin
        top_read_data[ST_CLEAR_BUSY] = clear_busy;
        top_read_data[ST_TRACK_REFUSED] = track_refused_flag;
        top_read_data[ST_SHOT_SKIPPED] = shot_skipped_flag;
        top_read_data[ST_BAD_PACKET] = bad_packet_flag;
      end
      REG_SECTOR: begin
        top_read_data = {13'h0000, sector};
        top_status = register_write ? STATUS_REFUSED : STATUS_OK;
      end
      REG_SHOT: begin
        top_read_data = shot_number;
        top_status = register_write ? STATUS_REFUSED : STATUS_OK;
      end
      REG_REPORTS: begin
        top_read_data = reports;
        top_status = register_write ? STATUS_REFUSED : STATUS_OK;
      end
      REG_SKIPPED: begin
        top_read_data = skipped;
        top_status = register_write ? STATUS_REFUSED : STATUS_OK;
      end
      default: top_status = STATUS_BAD_ADDRESS;
    endcase
    if (top_status != STATUS_OK || register_write) begin
      top_read_data = 16'h0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= 8'h80;
      beta <= 8'h40;
      innovation_low <= 16'd4;
      innovation_high <= 16'd32;
      detect_threshold <= 16'd8;
      miss_limit <= 4'd3;
    end else if (top_write) begin
      case (register_address)
        REG_ALPHA: alpha <= register_write_data[7:0];
        REG_BETA: beta <= register_write_data[7:0];
        REG_INNOV_LO: innovation_low <= register_write_data;
        REG_INNOV_HI: innovation_high <= register_write_data;
        REG_DETECT: detect_threshold <= register_write_data;
        REG_MISS_LIMIT: miss_limit <= register_write_data[3:0];
        default: ;
      endcase
    end
  end

  // STATUS FLAGS AND COUNTERS
  // An event in the cycle of a clearing write sets its flag, so no event is lost.
  logic status_write;

  assign status_write = top_write && register_address == REG_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_refused_flag <= 1'b0;
      shot_skipped_flag <= 1'b0;
      bad_packet_flag <= 1'b0;
      reports <= '0;
      skipped <= '0;
    end else begin
      track_refused_flag <= track_refused || (track_refused_flag && !(status_write && register_write_data[ST_TRACK_REFUSED]));
      shot_skipped_flag <= shot_skipped || (shot_skipped_flag && !(status_write && register_write_data[ST_SHOT_SKIPPED]));
      bad_packet_flag <= bad_packet || (bad_packet_flag && !(status_write && register_write_data[ST_BAD_PACKET]));
      reports <= reports + 16'(report_sent);
      skipped <= skipped + 16'(shot_skipped && skipped != 16'hFFFF);
    end
  end

  // CHANNEL REGISTER BUS
  // One access is in flight at a time, so a single address and data register serves all four
  // partitions and the answer is taken from the channel that was addressed.
  logic             waiting;
  logic [1:0]       waiting_channel;
  logic [3:0]       answer_valid;
  logic [3:0][15:0] answer_data;
  logic             answer;
  logic [15:0]      answer_word;
  logic             answer_refused;
  logic             answer_bad_address;
  logic             channel_read_bad;
  logic [3:0]       channel_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      waiting <= 1'b0;
      waiting_channel <= '0;
    end else begin
      cfg_valid <= channel_select;
      if (channel_access) begin
        cfg_write <= register_write;
        cfg_addr <= register_address[7:0];
        cfg_wdata <= register_write_data;
        waiting_channel <= channel;
      end
      if (channel_access) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_data <= '0;
    end else begin
      answer_valid <= cfg_rvalid;
      answer_data <= cfg_rdata;
    end
  end

  assign answer = waiting && answer_valid[waiting_channel];
  assign answer_word = answer_data[waiting_channel];
  assign answer_refused = answer_word[CFG_ANS_REFUSED];
  assign answer_bad_address = answer_word[CFG_ANS_BAD_ADDRESS];
  assign channel_read_bad = cfg_addr > CH_UNMATCHED;

  always_comb begin
    if (cfg_write) begin
      channel_status = answer_bad_address ? STATUS_BAD_ADDRESS : answer_refused ? STATUS_REFUSED : STATUS_OK;
    end else begin
      channel_status = channel_read_bad ? STATUS_BAD_ADDRESS : STATUS_OK;
    end
  end

  // COPIES OF ENABLE AND BIN_SHIFT
  // They follow the answers of the channel, so a refused write never changes them.
  logic channel_write_done;

  assign channel_write_done = answer && cfg_write && channel_status == STATUS_OK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      channel_enabled <= '0;
      channel_disabled <= '0;
      bin_shift <= '0;
    end else begin
      channel_enabled <= '0;
      channel_disabled <= '0;
      if (channel_write_done && cfg_addr == CH_CTRL) begin
        channel_enable[waiting_channel] <= cfg_wdata[0];
        channel_enabled[waiting_channel] <= cfg_wdata[0] && !channel_enable[waiting_channel];
        channel_disabled[waiting_channel] <= !cfg_wdata[0] && channel_enable[waiting_channel];
      end
      if (channel_write_done && cfg_addr == CH_BIN_SHIFT) begin
        bin_shift[waiting_channel] <= cfg_wdata[2:0];
      end
    end
  end

  // ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_done <= 1'b0;
      register_status <= STATUS_OK;
      register_read_data <= '0;
    end else begin
      register_done <= (register_valid && !channel_access) || answer;
      if (top_access) begin
        register_status <= top_status;
        register_read_data <= top_read_data;
      end else if (answer) begin
        register_status <= channel_status;
        register_read_data <= cfg_write || channel_read_bad ? 16'h0000 : answer_word;
      end else if (register_valid) begin
        register_status <= STATUS_BAD_ADDRESS;
        register_read_data <= 16'h0000;
      end
    end
  end

endmodule
