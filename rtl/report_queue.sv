// Four-deep queue of track reports, reserved when an update starts and filled when it ends.
module report_queue
  import hist_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // RESERVE, WITH THE FIELDS OF THE PEAK REPORT
  input  logic                    reserve_valid,
  input  logic [TRACK_BITS-1:0]   reserve_track,
  input  logic [5:0]              reserve_peak_bin,
  input  logic [15:0]             reserve_peak_count,
  input  logic [15:0]             reserve_peak_left,
  input  logic [15:0]             reserve_peak_right,
  input  logic [15:0]             reserve_peak_floor,
  input  logic [TOTAL_BITS-1:0]   reserve_peak_total,
  output logic [1:0]              reserve_slot,
  output logic                    full,

  // FILL, WITH THE RESULT OF THE UPDATE
  input  logic                    fill_valid,
  input  logic [1:0]              fill_slot,
  input  logic                    fill_void,
  input  logic [3:0]              fill_flags,
  input  logic [TS_BITS-1:0]      fill_gate_start,
  input  logic [2:0]              fill_exponent,
  input  logic [2:0]              fill_exponent_next,
  input  logic [15:0]             fill_range,
  input  logic [15:0]             fill_rate,
  input  logic [SHOT_BITS-1:0]    fill_shot,

  // PEAK FIELDS FOR THE RECORD WRITE-BACK
  input  logic [1:0]              lookup_slot,
  output logic [15:0]             lookup_peak_count,
  output logic [15:0]             lookup_peak_floor,

  // ENCODER
  output logic [1:0]              head,
  output logic [2:0]              count,
  output report_t [SLOTS-1:0]     entry,
  output logic [SLOTS-1:0]        entry_ready,
  output logic [SLOTS-1:0]        entry_void,
  input  logic                    pop
);

  logic [1:0] tail;
  logic [2:0] count_next;

  // POINTERS
  // The full flag is a register of its own, since it gates the update pipeline's accept.
  assign count_next = count + 3'(reserve_valid) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(reserve_valid);
      count <= count_next;
      full <= count_next == 3'(SLOTS);
    end
  end

  assign reserve_slot = tail;

  // SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic reserve_hit;
    logic fill_hit;
    logic reserve_clk;
    logic fill_clk;

    assign reserve_hit = reserve_valid && tail == 2'(slot);
    assign fill_hit = fill_valid && fill_slot == 2'(slot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_ready[slot] <= 1'b0;
        entry_void[slot] <= 1'b0;
      end else if (reserve_hit) begin
        entry_ready[slot] <= 1'b0;
        entry_void[slot] <= 1'b0;
      end else if (fill_hit) begin
        entry_ready[slot] <= !fill_void;
        entry_void[slot] <= fill_void;
      end
    end

    clock_gate u_reserve_gate (
      .clk       (clk),
      .enable    (reserve_hit),
      .scan_en   (scan_en),
      .gated_clk (reserve_clk)
    );

    logic [TRACK_BITS-1:0] track;
    logic [5:0]            peak_bin;
    logic [15:0]           peak_count;
    logic [15:0]           peak_left;
    logic [15:0]           peak_right;
    logic [15:0]           peak_floor;
    logic [TOTAL_BITS-1:0] peak_total;
    logic [3:0]            flags;
    logic [TS_BITS-1:0]    gate_start;
    logic [2:0]            exponent;
    logic [2:0]            exponent_next;
    logic [15:0]           range;
    logic [15:0]           rate;
    logic [SHOT_BITS-1:0]  shot;

    always_ff @(posedge reserve_clk) begin
      track <= reserve_track;
      peak_bin <= reserve_peak_bin;
      peak_count <= reserve_peak_count;
      peak_left <= reserve_peak_left;
      peak_right <= reserve_peak_right;
      peak_floor <= reserve_peak_floor;
      peak_total <= reserve_peak_total;
    end

    clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill_hit),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      flags <= fill_flags;
      gate_start <= fill_gate_start;
      exponent <= fill_exponent;
      exponent_next <= fill_exponent_next;
      range <= fill_range;
      rate <= fill_rate;
      shot <= fill_shot;
    end

    assign entry[slot] = '{
      flags:         flags,
      track:         track,
      gate_start:    gate_start,
      peak_bin:      peak_bin,
      exponent:      exponent,
      exponent_next: exponent_next,
      peak_count:    peak_count,
      peak_left:     peak_left,
      peak_right:    peak_right,
      peak_floor:    peak_floor,
      peak_total:    peak_total,
      range:         range,
      rate:          rate,
      shot:          shot
    };
  end

  assign lookup_peak_count = entry[lookup_slot].peak_count;
  assign lookup_peak_floor = entry[lookup_slot].peak_floor;

endmodule
