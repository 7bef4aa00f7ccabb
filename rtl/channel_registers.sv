// Channel register port, settings, counters and the enable, drain and clear sequence.
module channel_registers
  import hist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,
  input  logic        event_counted,
  input  logic        unmatched,
  input  logic        gate_refused,
  input  logic        drained,
  input  logic        clear_active,
  input  logic        clear_done,
  output logic        clear_start,
  output logic        enabled,
  output logic        abandon,
  output logic [2:0]  bin_shift,
  output logic [6:0]  fe_lag,
  output logic [3:0]  win_lead,
  output logic [5:0]  search_lo,
  output logic [5:0]  search_hi
);

  typedef enum logic [1:0] {
    CLEARING,
    DISABLED,
    ENABLED,
    DRAINING
  } channel_state_t;

  channel_state_t state;

  // PIN REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // DECODE
  logic write;
  logic setting;
  logic read_only;
  logic known;
  logic idle;
  logic refused;
  logic setting_write;

  assign write = request_valid && request_write;
  assign idle = state == DISABLED;
  assign setting = request_address >= CH_BIN_SHIFT && request_address <= CH_SEARCH_HI;
  assign read_only = request_address >= CH_EVENTS_LO && request_address <= CH_UNMATCHED;
  assign known = setting || read_only || request_address == CH_CTRL || request_address == CH_STATUS;
  assign refused = read_only
                || (setting && !idle)
                || (request_address == CH_BIN_SHIFT && request_data[2:0] == 3'd7);
  assign setting_write = write && setting && !refused;

  // SETTINGS
  // The gate also opens during reset. The partition's reset comes from a top flop that can power up
  // low, and then the asynchronous reset sees no falling edge in simulation.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (setting_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_shift <= '0;
      fe_lag <= '0;
      win_lead <= '0;
      search_lo <= '0;
      search_hi <= 6'd63;
    end else begin
      if (request_address == CH_BIN_SHIFT) begin
        bin_shift <= request_data[2:0];
      end
      if (request_address == CH_FE_LAG) begin
        fe_lag <= request_data[6:0];
      end
      if (request_address == CH_WIN_LEAD) begin
        win_lead <= request_data[3:0];
      end
      if (request_address == CH_SEARCH_LO) begin
        search_lo <= request_data[5:0];
      end
      if (request_address == CH_SEARCH_HI) begin
        search_hi <= request_data[5:0];
      end
    end
  end

  // CONTROL AND STATE
  // A disable abandons every dwell, waits until the offered report is taken and the accumulator
  // is empty, and then clears the memories as after a reset.
  logic enable;
  logic enable_write;

  assign enable_write = write && request_address == CH_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEARING;
      enable <= 1'b0;
      abandon <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      abandon <= 1'b0;
      clear_start <= 1'b0;

      if (enable_write) begin
        enable <= request_data[0];
      end

      case (state)
        CLEARING: begin
          if (clear_done && (enable_write ? request_data[0] : enable)) begin
            state <= ENABLED;
          end else if (clear_done) begin
            state <= DISABLED;
          end
        end
        DISABLED: begin
          if (enable_write && request_data[0]) begin
            state <= ENABLED;
          end
        end
        ENABLED: begin
          if (enable_write && !request_data[0]) begin
            state <= DRAINING;
            abandon <= 1'b1;
          end
        end
        DRAINING: begin
          if (drained && !abandon && !clear_active) begin
            state <= CLEARING;
            clear_start <= 1'b1;
          end
        end
        default: begin
          state <= CLEARING;
        end
      endcase
    end
  end

  assign enabled = state == ENABLED;

  // STATUS AND COUNTERS
  logic        status_refused;
  logic        status_gate_refused;
  logic [31:0] events;
  logic [15:0] unmatched_count;
  logic        status_write;

  assign status_write = write && request_address == CH_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
      status_gate_refused <= 1'b0;
      events <= '0;
      unmatched_count <= '0;
    end else begin
      if (write && refused) begin
        status_refused <= 1'b1;
      end else if (status_write && request_data[CH_ST_REFUSED]) begin
        status_refused <= 1'b0;
      end

      if (gate_refused) begin
        status_gate_refused <= 1'b1;
      end else if (status_write && request_data[CH_ST_GATE_REFUSED]) begin
        status_gate_refused <= 1'b0;
      end

      if (event_counted) begin
        events <= events + 1'b1;
      end

      if (unmatched && unmatched_count != 16'hFFFF) begin
        unmatched_count <= unmatched_count + 1'b1;
      end
    end
  end

  // READ DATA
  logic [15:0] status;
  logic [15:0] read_data;

  always_comb begin
    status = '0;
    status[CH_ST_ENABLED] = state == ENABLED;
    status[CH_ST_BUSY] = state == CLEARING || state == DRAINING;
    status[CH_ST_REFUSED] = status_refused;
    status[CH_ST_GATE_REFUSED] = status_gate_refused;

    case (request_address)
      CH_CTRL: read_data = {15'd0, enable};
      CH_BIN_SHIFT: read_data = {13'd0, bin_shift};
      CH_FE_LAG: read_data = {9'd0, fe_lag};
      CH_WIN_LEAD: read_data = {12'd0, win_lead};
      CH_SEARCH_LO: read_data = {10'd0, search_lo};
      CH_SEARCH_HI: read_data = {10'd0, search_hi};
      CH_STATUS: read_data = status;
      CH_EVENTS_LO: read_data = events[15:0];
      CH_EVENTS_HI: read_data = events[31:16];
      CH_UNMATCHED: read_data = unmatched_count;
      default: read_data = '0;
    endcase

    if (request_write) begin
      read_data = '0;
      read_data[CFG_ANS_REFUSED] = known && refused;
      read_data[CFG_ANS_BAD_ADDRESS] = !known;
    end
  end

  // ANSWER
  logic        answer_valid;
  logic [15:0] answer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      answer_valid <= request_valid;
      answer_data <= request_valid ? read_data : 16'd0;
      cfg_rvalid <= answer_valid;
      cfg_rdata <= answer_data;
    end
  end

endmodule
