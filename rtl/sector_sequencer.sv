// Sector sequencer that queues a track load for idle gates and hands them out lowest gate first.
module sector_sequencer
  import hist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sector_load,
  input  logic [3:0]   channel_enable,
  input  logic [3:0]   channel_enabled,
  input  logic [3:0]   channel_disabled,
  input  logic [127:0] idle,

  // LOAD AFTER AN UPDATE THAT FOUND A NEW SECTOR
  input  logic         reload_valid,
  input  logic [6:0]   reload_gate,

  // NEXT LOAD
  output logic         pick_valid,
  output logic [6:0]   pick_gate,
  input  logic         pick_taken
);

  logic [127:0] pending;
  logic [127:0] ready;

  // PENDING LOADS
  // A load stays pending only while its gate is idle, so a gate that a load has taken is never
  // loaded again by a mark made while that load waited.
  logic [127:0] taken_hit;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar gate = 0; gate < 32; gate++) begin : g_entry
      localparam int ENTRY = 32 * channel + gate;

      assign taken_hit[ENTRY] = pick_taken && pick_gate == 7'(ENTRY);

      if (gate < GATES) begin : g_used
        logic mark;
        logic reload_hit;

        assign mark = (sector_load && channel_enable[channel]) || channel_enabled[channel];
        assign reload_hit = reload_valid && reload_gate == 7'(ENTRY);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            pending[ENTRY] <= 1'b0;
          end else if (channel_disabled[channel]) begin
            pending[ENTRY] <= 1'b0;
          end else begin
            pending[ENTRY] <= reload_hit || ((pending[ENTRY] || mark) && idle[ENTRY] && !taken_hit[ENTRY]);
          end
        end
      end else begin : g_empty
        assign pending[ENTRY] = 1'b0;
      end

      assign ready[ENTRY] = pending[ENTRY] && idle[ENTRY];
    end
  end

  // LOWEST PENDING GATE
  // The pick is a register. The gate taken in this cycle is left out of the next pick, so it is
  // never offered twice.
  logic [127:0] candidates;
  logic [6:0]   lowest;

  assign candidates = ready & ~taken_hit;

  always_comb begin
    lowest = '0;
    for (int entry = 127; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        lowest = 7'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_gate <= '0;
    end else begin
      pick_valid <= |candidates;
      pick_gate <= lowest;
    end
  end

endmodule
