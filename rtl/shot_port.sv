// Shot strobe and azimuth port with the strobe filter, shot number, sector and partition strobes.
module shot_port
  import hist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        fe_shot,
  input  logic [11:0] fe_azimuth,

  // PARTITION STROBES
  output logic [3:0]  channel_shot,

  // SHOT STATE
  output logic        shot_skipped,    // pulse for an ignored strobe
  output logic        sector_load,     // pulse, first accepted strobe or a new sector
  output logic [15:0] shot_number,
  output logic [2:0]  sector
);

  // PIN REGISTERS
  // Only the sector bits of the azimuth are used.
  logic       shot_pin;
  logic [2:0] sector_pin;
  logic [8:0] unused_azimuth;

  assign unused_azimuth = fe_azimuth[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_pin <= 1'b0;
      sector_pin <= '0;
    end else begin
      shot_pin <= fe_shot;
      sector_pin <= fe_azimuth[11:9];
    end
  end

  // STROBE FILTER
  // The interval count reads k in cycle k after an accepted strobe and stops at SHOT_INTERVAL_MIN.
  // It starts there after reset, so the first strobe is always accepted.
  logic [10:0] interval;
  logic        accept;
  logic        first;

  assign accept = shot_pin && interval[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 11'(SHOT_INTERVAL_MIN);
      first <= 1'b1;
      shot_skipped <= 1'b0;
      sector_load <= 1'b0;
      shot_number <= 16'hFFFF;
      sector <= '0;
    end else begin
      if (accept) begin
        interval <= 11'd1;
      end else if (!interval[10]) begin
        interval <= interval + 1'b1;
      end
      if (accept) begin
        first <= 1'b0;
        shot_number <= shot_number + 1'b1;
        sector <= sector_pin;
      end
      shot_skipped <= shot_pin && !accept;
      sector_load <= accept && (first || sector_pin != sector);
    end
  end

  // STRIP REGISTERS
  // One flop per partition, placed in the strip under it, so that all four shot pins see the
  // accepted strobe at edge 2 of the shot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_shot <= '0;
    end else begin
      channel_shot <= {4{accept}};
    end
  end

endmodule
