// Nine-stage alpha-beta range and rate filter with the dwell controller, for updates and loads.
module alpha_beta_filter
  import hist_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [8:0]          stage_enable,    // an operation enters stage k+1, at most every other cycle

  // STAGE 1 INPUTS
  input  logic                load,            // a track load, else an update from a peak report
  input  logic                hit,
  input  logic [127:0]        record,
  input  logic [15:0]         shot_base,       // S_close of an update, S of a load
  input  logic [5:0]          peak_bin,
  input  logic [2:0]          bin_shift,

  // SETTINGS
  input  logic [7:0]          alpha,
  input  logic [7:0]          beta,
  input  logic [15:0]         innovation_low,
  input  logic [15:0]         innovation_high,
  input  logic [3:0]          miss_limit,

  // STAGE 9 OUTPUTS
  output logic                record_valid,
  output logic                hit_out,
  output logic                drop,
  output logic [2:0]          exponent,
  output logic [2:0]          exponent_next,
  output logic [3:0]          misses_next,
  output logic [11:0]         hits_next,
  output logic [15:0]         centre,          // t_c of an update
  output logic [15:0]         start,           // gate start of the reported dwell
  output logic [23:0]         range_next,
  output logic [19:0]         rate_next,
  output logic [15:0]         start_next       // gate start of the next dwell
);

  function automatic logic [23:0] clamp_unsigned_24(input logic signed [34:0] value);
    if (value < 0) begin
      return 24'h000000;
    end else if (value > 35'sh0FFFFFF) begin
      return 24'hFFFFFF;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [19:0] clamp_signed_20(input logic signed [33:0] value);
    if (value < -34'sh80000) begin
      return 20'h80000;
    end else if (value > 34'sh7FFFF) begin
      return 20'h7FFFF;
    end else begin
      return value[19:0];
    end
  endfunction

  // REGISTER SHARING
  // Operations enter stage 1 an even number of cycles apart, at least two, so every operation in
  // the pipeline stands in a stage of the same parity. A register loaded as an operation enters
  // stage k keeps its value until that operation enters stage k + 2. Fields that pass through
  // unchanged are therefore registered only at every other stage, and stages an odd number apart
  // share a multiplier whose operands are registers of their own. The update pipeline asserts the
  // parity rule.

  // STAGE CLOCKS
  logic [8:0] stage_clk;
  logic       wide_clk;
  logic       product_clk;
  logic       gain_clk;

  for (genvar stage = 0; stage < 9; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  clock_gate u_wide_gate (
    .clk       (clk),
    .enable    (stage_enable[0] || stage_enable[5]),
    .scan_en   (scan_en),
    .gated_clk (wide_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_enable[1] || stage_enable[6]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (stage_enable[3] || stage_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  // SHARED MULTIPLIERS
  // The wide multiplier forms rate times elapsed shots in stage 2 and the beta term times the
  // reciprocal in stage 7. The 26 by 17 bit product does not fit one cycle, so it is made as two
  // halves split at bit 8 of the second operand and summed by the stage that uses it. Each half
  // has a copy of the first operand of its own, which halves the fanout of those registers. The
  // gain multiplier forms alpha times the innovation in stage 5, with the prediction added at
  // 2^8 so that stage 6 only clamps, and beta times the innovation in stage 6.
  logic signed [25:0] wide_operand_high;
  logic signed [25:0] wide_operand_low;
  logic [16:0]        wide_multiplier;
  logic signed [35:0] wide_high;
  logic signed [34:0] wide_low;
  logic signed [35:0] product_high;
  logic signed [34:0] product_low;
  logic [7:0]         gain;
  logic               gain_alpha;
  logic [23:0]        s4_prediction;
  logic signed [25:0] s4_innovation;
  logic signed [34:0] gain_addend;
  logic signed [34:0] gain_product;
  logic signed [25:0] gain_term;

  assign wide_high = wide_operand_high * $signed({1'b0, wide_multiplier[16:8]});
  assign wide_low = wide_operand_low * $signed({1'b0, wide_multiplier[7:0]});

  always_ff @(posedge product_clk) begin
    product_high <= wide_high;
    product_low <= wide_low;
  end

  assign gain_addend = gain_alpha ? $signed({3'b000, s4_prediction, 8'h00}) : 35'sd0;
  assign gain_product = $signed({1'b0, gain}) * s4_innovation + gain_addend;
  assign gain_term = 26'(gain_product >>> 8);

  // STAGE 1: ELAPSED SHOTS AND MEASUREMENT
  logic        record_valid_in;
  logic [2:0]  exponent_in;
  logic [2:0]  exponent_clamped;
  logic [3:0]  misses_in;
  logic [15:0] last_centre;
  logic [23:0] range_in;
  logic [19:0] rate_in;
  logic [15:0] start_in;
  logic [11:0] hits_in;
  logic [15:0] half_dwell;
  logic [15:0] half_step;
  logic [15:0] reference;
  logic [15:0] elapsed_raw;
  logic [15:0] elapsed;
  logic [24:0] measurement;

  assign record_valid_in = record[REC_VALID];
  assign exponent_in = record[REC_EXP_LO +: 3];
  assign misses_in = record[REC_MISSES_LO +: 4];
  assign last_centre = record[REC_TLAST_LO +: 16];
  assign range_in = record[REC_RANGE_LO +: 24];
  assign rate_in = record[REC_RATE_LO +: 20];
  assign start_in = record[REC_START_LO +: 16];
  assign hits_in = record[REC_HITS_LO +: 12];

  // A record written by the host may hold any exponent, which is held to 2 to 6 as the partition
  // holds gate_shots.
  assign exponent_clamped = exponent_in < 3'(DWELL_EXP_MIN) ? 3'(DWELL_EXP_MIN)
                          : exponent_in > 3'(DWELL_EXP_MAX) ? 3'(DWELL_EXP_MAX)
                          : exponent_in;
  assign half_dwell = 16'd1 << (exponent_clamped - 3'd1);
  assign half_step = load ? half_dwell : -half_dwell;
  assign reference = shot_base + half_step;
  assign elapsed_raw = shot_base + half_step - last_centre;
  assign elapsed = !load && elapsed_raw == 16'd0 ? 16'd1 : elapsed_raw;
  assign measurement = {1'b0, start_in, 8'h00} + (25'({peak_bin, 1'b1}) << ({1'b0, bin_shift} + 4'd7));

  logic        s1_load;
  logic        s1_hit;
  logic        s1_record_valid;
  logic [2:0]  s1_exponent;
  logic [3:0]  s1_misses;
  logic [11:0] s1_hits;
  logic [15:0] s1_reference;
  logic [23:0] s1_range;
  logic [19:0] s1_rate;
  logic [24:0] s1_measurement;
  logic [15:0] s1_start;
  logic [2:0]  s1_bin_shift;

  always_ff @(posedge stage_clk[0]) begin
    s1_load <= load;
    s1_hit <= hit && !load;
    s1_record_valid <= record_valid_in;
    s1_exponent <= exponent_clamped;
    s1_misses <= misses_in;
    s1_hits <= hits_in;
    s1_reference <= reference;
    s1_range <= range_in;
    s1_rate <= rate_in;
    s1_measurement <= measurement;
    s1_start <= start_in;
    s1_bin_shift <= bin_shift;
  end

  // STAGE 2: RATE TIMES ELAPSED SHOTS, RECIPROCAL
  // The wide operands take the rate and the elapsed shots here, and the beta term and the
  // reciprocal as the operation enters stage 6.
  logic [15:0] s1_elapsed;
  logic [16:0] inverse;
  logic [16:0] s3_inverse;
  logic [16:0] s5_inverse;

  always_ff @(posedge wide_clk) begin
    if (stage_enable[0]) begin
      wide_operand_high <= 26'($signed(rate_in));
      wide_operand_low <= 26'($signed(rate_in));
      wide_multiplier <= {1'b0, elapsed};
    end else begin
      wide_operand_high <= gain_term;
      wide_operand_low <= gain_term;
      wide_multiplier <= s5_inverse;
    end
  end

  // The reciprocal takes a copy of the elapsed shots of its own, away from the multiplier's fanout.
  always_ff @(posedge stage_clk[0]) begin
    s1_elapsed <= elapsed;
  end

  // The reciprocal normalizes in stage 2 and looks up in stage 3.
  reciprocal u_reciprocal (
    .clk     (stage_clk[1]),
    .elapsed (s1_elapsed),
    .value   (inverse)
  );

  // STAGE 3: PREDICTION AND INNOVATION SUMS
  // floor(v * T / 16) is (v * T[15:8]) * 16 + floor(v * T[7:0] / 16). The two halves join the
  // range in one sum, and the innovation of an unclamped prediction is formed beside it from the
  // same operands. The innovation of a prediction clamped high is formed here too, so that stage 4
  // only selects.
  logic signed [33:0] motion_high;
  logic signed [33:0] motion_low;
  logic signed [34:0] prediction_sum;
  logic signed [25:0] innovation_sum;
  logic signed [25:0] innovation_ceiling;

  assign motion_high = 34'(product_high) <<< 4;
  assign motion_low = 34'(product_low >>> 4);
  assign prediction_sum = 35'($signed({1'b0, s1_range})) + 35'(motion_high) + 35'(motion_low);
  assign innovation_sum = 26'(s1_measurement) - 26'(s1_range) - 26'(motion_high) - 26'(motion_low);
  assign innovation_ceiling = $signed({1'b0, s1_measurement}) - 26'sh0FFFFFF;

  logic               s3_load;
  logic               s3_hit;
  logic               s3_record_valid;
  logic [2:0]         s3_exponent;
  logic [3:0]         s3_misses;
  logic [11:0]        s3_hits;
  logic [15:0]        s3_reference;
  logic [19:0]        s3_rate;
  logic [15:0]        s3_start;
  logic [2:0]         s3_bin_shift;
  logic signed [34:0] s3_prediction_sum;
  logic signed [25:0] s3_innovation_sum;
  logic signed [25:0] s3_innovation_floor;
  logic signed [25:0] s3_innovation_ceiling;

  always_ff @(posedge stage_clk[2]) begin
    s3_load <= s1_load;
    s3_hit <= s1_hit;
    s3_record_valid <= s1_record_valid;
    s3_exponent <= s1_exponent;
    s3_misses <= s1_misses;
    s3_hits <= s1_hits;
    s3_reference <= s1_reference;
    s3_rate <= s1_rate;
    s3_start <= s1_start;
    s3_bin_shift <= s1_bin_shift;
    s3_prediction_sum <= prediction_sum;
    s3_innovation_sum <= innovation_sum;
    s3_innovation_floor <= 26'($signed({1'b0, s1_measurement}));
    s3_innovation_ceiling <= innovation_ceiling;
    s3_inverse <= inverse;
  end

  // STAGE 4: CLAMPED PREDICTION, INNOVATION AND ITS SIZE
  // floor(|e| / 256) > INNOV_HI holds exactly when e >= (INNOV_HI + 1) * 256 or e <= -(INNOV_HI + 1)
  // * 256, and floor(|e| / 256) < INNOV_LO exactly when -INNOV_LO * 256 < e < INNOV_LO * 256. The
  // four compares stand side by side, so the stage forms no magnitude.
  logic [23:0]        prediction;
  logic signed [25:0] innovation;
  logic signed [26:0] high_bound;
  logic signed [26:0] low_bound;
  logic               above;
  logic               below;

  always_comb begin
    if (s3_prediction_sum < 0) begin
      prediction = 24'h000000;
      innovation = s3_innovation_floor;
    end else if (s3_prediction_sum > 35'sh0FFFFFF) begin
      prediction = 24'hFFFFFF;
      innovation = s3_innovation_ceiling;
    end else begin
      prediction = s3_prediction_sum[23:0];
      innovation = s3_innovation_sum;
    end
  end

  assign high_bound = $signed({3'b000, innovation_high, 8'h00}) + 27'sd256;
  assign low_bound = $signed({3'b000, innovation_low, 8'h00});
  assign above = 27'(innovation) >= high_bound || 27'(innovation) <= -high_bound;
  assign below = 27'(innovation) < low_bound && 27'(innovation) > -low_bound;

  logic s4_above;
  logic s4_below;

  always_ff @(posedge stage_clk[3]) begin
    s4_prediction <= prediction;
    s4_innovation <= innovation;
    s4_above <= above;
    s4_below <= below;
  end

  // The gain is alpha while the operation is in stage 5 and beta while it is in stage 6.
  always_ff @(posedge gain_clk) begin
    gain <= stage_enable[3] ? alpha : beta;
    gain_alpha <= stage_enable[3];
  end

  // STAGE 5: DWELL CONTROLLER AND ALPHA TERM
  logic [2:0]  dwell_exponent;
  logic [3:0]  dwell_misses;
  logic [11:0] dwell_hits;
  logic        dwell_drop;

  dwell_controller u_dwell_controller (
    .load          (s3_load),
    .hit           (s3_hit),
    .above         (s4_above),
    .below         (s4_below),
    .exponent      (s3_exponent),
    .misses        (s3_misses),
    .hits          (s3_hits),
    .miss_limit    (miss_limit),
    .exponent_next (dwell_exponent),
    .misses_next   (dwell_misses),
    .hits_next     (dwell_hits),
    .drop          (dwell_drop)
  );

  logic               s5_load;
  logic               s5_hit;
  logic               s5_record_valid;
  logic [2:0]         s5_exponent;
  logic [15:0]        s5_reference;
  logic [19:0]        s5_rate;
  logic [15:0]        s5_start;
  logic [2:0]         s5_bin_shift;
  logic [2:0]         s5_exponent_next;
  logic [3:0]         s5_misses_next;
  logic [11:0]        s5_hits_next;
  logic               s5_drop;
  logic signed [34:0] s5_alpha_sum;

  always_ff @(posedge stage_clk[4]) begin
    s5_load <= s3_load;
    s5_hit <= s3_hit;
    s5_record_valid <= s3_record_valid;
    s5_exponent <= s3_exponent;
    s5_reference <= s3_reference;
    s5_rate <= s3_rate;
    s5_start <= s3_start;
    s5_bin_shift <= s3_bin_shift;
    s5_exponent_next <= dwell_exponent;
    s5_misses_next <= dwell_misses;
    s5_hits_next <= dwell_hits;
    s5_drop <= dwell_drop;
    s5_alpha_sum <= gain_product;
    s5_inverse <= s3_inverse;
  end

  // STAGE 6: RANGE UPDATE AND BETA TERM
  // r' = p + floor(ALPHA * e / 256) is floor((p * 256 + ALPHA * e) / 256), which stage 5 summed.
  logic [23:0] s6_range;

  always_ff @(posedge stage_clk[5]) begin
    s6_range <= s5_hit ? clamp_unsigned_24(s5_alpha_sum >>> 8) : s4_prediction;
  end

  // STAGE 7: RATE PRODUCT IN TWO HALVES
  logic        s7_load;
  logic        s7_hit;
  logic        s7_record_valid;
  logic [2:0]  s7_exponent;
  logic [15:0] s7_reference;
  logic [19:0] s7_rate;
  logic [15:0] s7_start;
  logic [2:0]  s7_bin_shift;
  logic [2:0]  s7_exponent_next;
  logic [3:0]  s7_misses_next;
  logic [11:0] s7_hits_next;
  logic        s7_drop;

  always_ff @(posedge stage_clk[6]) begin
    s7_load <= s5_load;
    s7_hit <= s5_hit;
    s7_record_valid <= s5_record_valid;
    s7_exponent <= s5_exponent;
    s7_reference <= s5_reference;
    s7_rate <= s5_rate;
    s7_start <= s5_start;
    s7_bin_shift <= s5_bin_shift;
    s7_exponent_next <= s5_exponent_next;
    s7_misses_next <= s5_misses_next;
    s7_hits_next <= s5_hits_next;
    s7_drop <= s5_drop;
  end

  // STAGE 8: RATE SUM
  // The old rate joins the two halves of the product at 2^12, where the division by 4096 leaves
  // it whole, so one three-input sum serves the step and the update. It is clamped here, since
  // stage 9 has the two shifts and sums of the prediction after it.
  logic signed [45:0] rate_sum;
  logic [19:0]        s8_rate_clamped;
  logic [23:0]        s8_range;
  logic signed [30:0] s8_range_less_half;

  assign rate_sum = (46'($signed(s7_rate)) <<< 12) + (46'(product_high) <<< 8) + 46'(product_low);

  always_ff @(posedge stage_clk[7]) begin
    s8_rate_clamped <= clamp_signed_20(34'(rate_sum >>> 12));
    s8_range <= s6_range;
    s8_range_less_half <= (31'($signed({1'b0, s6_range})) <<< 4) - (31'(17'd32 << s7_bin_shift) <<< 12);
  end

  // STAGE 9: PREDICTION AND CENTRING OF THE NEXT DWELL
  // The next centre is 2^(n-1) + 2^(n'-1) shots on, so the product is two shifts, summed with the
  // range at 2^4. A load predicts nothing further, its prediction was made in stage 3. The half
  // gate width comes off at 2^12, where the prediction is whole LSBs. Stage 8 forms the range less
  // the half width, so that this stage forms both sums side by side and selects.
  logic [19:0]        rate_update;
  logic signed [30:0] next_first;
  logic signed [30:0] next_second;
  logic signed [30:0] next_sum;
  logic signed [30:0] next_offset_sum;
  logic [16:0]        half_width;
  logic [15:0]        offset;

  assign rate_update = s7_hit ? s8_rate_clamped : s7_rate;
  assign next_first = s7_load ? 31'sd0 : 31'($signed(rate_update)) <<< (s7_exponent - 3'd1);
  assign next_second = s7_load ? 31'sd0 : 31'($signed(rate_update)) <<< (s7_exponent_next - 3'd1);
  assign next_sum = (31'($signed({1'b0, s8_range})) <<< 4) + next_first + next_second;
  assign half_width = 17'd32 << s7_bin_shift;
  assign next_offset_sum = s8_range_less_half + next_first + next_second;

  always_comb begin
    if (next_sum < 0) begin
      offset = 16'd0;
    end else if (next_sum > 31'sh0FFFFFFF) begin
      offset = 16'(17'h0FFFF - half_width);
    end else if (next_offset_sum < 0) begin
      offset = 16'd0;
    end else begin
      offset = next_offset_sum[27:12];
    end
  end

  logic [15:0] offset_held;
  logic [2:0]  bin_shift_held;

  always_ff @(posedge stage_clk[8]) begin
    record_valid <= s7_record_valid;
    hit_out <= s7_hit;
    drop <= s7_drop;
    exponent <= s7_exponent;
    exponent_next <= s7_exponent_next;
    misses_next <= s7_misses_next;
    hits_next <= s7_hits_next;
    centre <= s7_reference;
    start <= s7_start;
    range_next <= s8_range;
    rate_next <= rate_update;
    offset_held <= offset;
    bin_shift_held <= s7_bin_shift;
  end

  gate_placement u_placement (
    .offset    (offset_held),
    .bin_shift (bin_shift_held),
    .start     (start_next)
  );

endmodule
