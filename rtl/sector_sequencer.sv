// Sector sequencer that queues a track load for idle gates and offers them lowest gate first.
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
  logic [127:0] picked;

  // PENDING LOADS
  // A load stays pending only while its gate is idle, so a gate that a load has taken is never
  // loaded again by a mark made while that load waited.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar gate = 0; gate < 32; gate++) begin : g_entry
      localparam int ENTRY = 32 * channel + gate;

      assign picked[ENTRY] = pick_valid && pick_gate == 7'(ENTRY);

      if (gate < GATES) begin : g_used
        logic mark;
        logic reload_hit;
        logic taken_hit;

        assign mark = (sector_load && channel_enable[channel]) || channel_enabled[channel];
        assign reload_hit = reload_valid && reload_gate == 7'(ENTRY);
        assign taken_hit = pick_taken && picked[ENTRY];

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            pending[ENTRY] <= 1'b0;
          end else if (channel_disabled[channel]) begin
            pending[ENTRY] <= 1'b0;
          end else begin
            pending[ENTRY] <= reload_hit || ((pending[ENTRY] || mark) && idle[ENTRY] && !taken_hit);
          end
        end
      end else begin : g_empty
        assign pending[ENTRY] = 1'b0;
      end

      assign ready[ENTRY] = pending[ENTRY] && idle[ENTRY];
    end
  end

  // LOWEST PENDING GATE
  // The search leaves out the gate on offer, taken or not, so it never waits for the take. It
  // runs first within each group of eight gates and then across the groups, a shallow tree
  // rather than a chain over all gates.
  localparam int GROUPS = 16;

  logic [127:0]           candidates;
  logic [GROUPS-1:0]      group_found;
  logic [GROUPS-1:0][2:0] group_first;
  logic                   next_valid;
  logic [6:0]             next_gate;

  assign candidates = ready & ~picked;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [7:0] members;

    assign members = candidates[8*group +: 8];
    assign group_found[group] = |members;

    always_comb begin
      group_first[group] = 3'd0;
      for (int member = 7; member >= 0; member--) begin
        if (members[member]) begin
          group_first[group] = 3'(member);
        end
      end
    end
  end

  always_comb begin
    next_valid = 1'b0;
    next_gate = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group]) begin
        next_valid = 1'b1;
        next_gate = {4'(group), group_first[group]};
      end
    end
  end

  // OFFER
  // The gate on offer stays until it is taken. It stays idle meanwhile, since only its own load
  // makes it tracking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_gate <= '0;
    end else if (!pick_valid || pick_taken) begin
      pick_valid <= next_valid;
      pick_gate <= next_gate;
    end
  end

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
      assert (!pick_valid || idle[pick_gate])
        else $error("sector_sequencer: the gate on offer is no longer idle");
    end
  end
`endif

endmodule
