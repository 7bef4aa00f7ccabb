// State, held sector and close stamp of every gate of the four channels, with the close port registers.
module gate_state
  import hist_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CLOSE PORTS OF THE PARTITIONS
  input  logic [3:0]           close_valid,
  input  logic [3:0][4:0]      close_gate,
  input  logic [7:0]           shot_low,
  input  logic [3:0]           channel_disabled,

  // REPORT LOOKUP, ONE PER CHANNEL, ONE CYCLE LATER
  input  logic [3:0][4:0]      report_gate,
  output logic [3:0]           report_closed,
  output logic [3:0][2:0]      report_sector,
  output logic [3:0][7:0]      report_stamp,

  // HOST LOOKUP
  input  logic [9:0]           host_index,
  output logic                 host_held,

  // LOAD GRANT
  input  logic                 load_grant,
  input  logic [6:0]           load_gate,
  input  logic [2:0]           load_sector,

  // END OF AN UPDATE OR LOAD
  input  logic                 finish_valid,
  input  logic [6:0]           finish_gate,
  input  logic                 finish_tracking,

  output logic [127:0]         idle             // {channel, gate}, never set for an empty place
);

  // CLOSE PORT REGISTERS
  logic [3:0]      close_valid_in;
  logic [3:0][4:0] close_gate_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid_in <= '0;
      close_gate_in <= '0;
    end else begin
      close_valid_in <= close_valid;
      close_gate_in <= close_gate;
    end
  end

  // ENTRIES
  // Entries are indexed {channel, gate} like the track index, so gates GATES to 31 of each channel
  // are empty places.
  logic [127:0]      tracking;
  logic [127:0]      closed;
  logic [127:0][2:0] held_sector;
  logic [127:0][7:0] stamp;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar gate = 0; gate < 32; gate++) begin : g_entry
      localparam int ENTRY = 32 * channel + gate;

      if (gate < GATES) begin : g_used
        logic       close_hit;
        logic       grant_hit;
        logic       finish_hit;
        logic       stamp_clk;
        logic [2:0] entry_sector;
        logic [7:0] entry_stamp;

        assign close_hit = close_valid_in[channel] && close_gate_in[channel] == 5'(gate) && tracking[ENTRY];
        assign grant_hit = load_grant && load_gate == 7'(ENTRY);
        assign finish_hit = finish_valid && finish_gate == 7'(ENTRY);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            tracking[ENTRY] <= 1'b0;
            closed[ENTRY] <= 1'b0;
          end else if (channel_disabled[channel]) begin
            tracking[ENTRY] <= 1'b0;
            closed[ENTRY] <= 1'b0;
          end else if (finish_hit) begin
            tracking[ENTRY] <= finish_tracking;
            closed[ENTRY] <= 1'b0;
          end else if (grant_hit) begin
            tracking[ENTRY] <= 1'b1;
            closed[ENTRY] <= 1'b0;
          end else if (close_hit) begin
            tracking[ENTRY] <= 1'b0;
            closed[ENTRY] <= 1'b1;
          end
        end

        // The sector is loaded at a grant and the stamp at a close. A grant also loads a stamp,
        // which no one reads before the gate closes.
        clock_gate u_stamp_gate (
          .clk       (clk),
          .enable    (grant_hit || close_hit),
          .scan_en   (scan_en),
          .gated_clk (stamp_clk)
        );

        always_ff @(posedge stamp_clk) begin
          if (grant_hit) begin
            entry_sector <= load_sector;
          end
          entry_stamp <= shot_low;
        end

        assign held_sector[ENTRY] = entry_sector;
        assign stamp[ENTRY] = entry_stamp;
        assign idle[ENTRY] = !tracking[ENTRY] && !closed[ENTRY];
      end else begin : g_empty
        assign tracking[ENTRY] = 1'b0;
        assign closed[ENTRY] = 1'b0;
        assign held_sector[ENTRY] = 3'd0;
        assign stamp[ENTRY] = 8'd0;
        assign idle[ENTRY] = 1'b0;
      end
    end
  end

  // REPORT LOOKUPS
  // Each lookup takes the gate from the partition's peak port and is registered beside the peak
  // port registers, so its result stands with the report one cycle later. A closed gate changes
  // only through its own update, which this report starts, or through a disable, which the update
  // pipeline sees in the channel's enable.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lookup
    logic [6:0] entry;

    assign entry = {2'(channel), report_gate[channel]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_closed[channel] <= 1'b0;
      end else begin
        report_closed[channel] <= closed[entry];
      end
    end

    always_ff @(posedge clk) begin
      report_sector[channel] <= held_sector[entry];
      report_stamp[channel] <= stamp[entry];
    end
  end

  assign host_held = (tracking[host_index[6:0]] || closed[host_index[6:0]]) && held_sector[host_index[6:0]] == host_index[9:7];

endmodule
