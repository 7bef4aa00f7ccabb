// Seven-stage alpha-beta range and rate filter with the dwell controller, for updates and loads.
module alpha_beta_filter
  import hist_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [6:0]          stage_enable,    // an operation enters stage k+1, never two 1 or 3 apart

  // STAGE 1 INPUTS
  input  logic                load,            // a track load, else an update from a peak report
  input  logic                hit,
  input  logic [127:0]        record,
  input  logic [7:0]          stamp,           // S[7:0] at the close
  input  logic [15:0]         shot_number,
  input  logic [5:0]          peak_bin,
  input  logic [2:0]          bin_shift,

  // SETTINGS
  input  logic [7:0]          alpha,
  input  logic [7:0]          beta,
  input  logic [15:0]         innovation_low,
  input  logic [15:0]         innovation_high,
  input  logic [3:0]          miss_limit,

  // STAGE 7 OUTPUTS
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
  output logic [15:0]         predicted_next   // whole LSBs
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

  // STAGE CLOCKS
  logic [6:0] stage_clk;

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // SHARED MULTIPLIERS
  // Operations enter at least two cycles apart and an even number of cycles apart, so stages 2
  // and 5 never hold an operation together, nor do stages 4 and 5. Stage 5 takes the product
  // when it holds one. The 26 by 17 bit product does not fit one cycle, so it is made as two
  // halves split at bit 8 of the second operand and summed in the next stage.
  logic               stage5_busy;
  logic signed [25:0] wide_operand;
  logic [16:0]        wide_multiplier;
  logic signed [35:0] wide_high;
  logic signed [34:0] wide_low;
  logic [7:0]         gain;
  logic signed [25:0] gain_operand;
  logic signed [34:0] gain_product;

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
  logic [15:0] shot_close;
  logic [15:0] reference;
  logic [15:0] elapsed_raw;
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
  assign shot_close = shot_number - {8'h00, shot_number[7:0] - stamp};
  assign reference = load ? shot_number + half_dwell : shot_close - half_dwell;
  assign elapsed_raw = reference - last_centre;
  assign measurement = {1'b0, start_in, 8'h00} + (25'({peak_bin, 1'b1}) << ({1'b0, bin_shift} + 4'd7));

  logic        s1_load;
  logic        s1_hit;
  logic        s1_record_valid;
  logic [2:0]  s1_exponent;
  logic [3:0]  s1_misses;
  logic [11:0] s1_hits;
  logic [15:0] s1_reference;
  logic [15:0] s1_elapsed;
  logic [23:0] s1_range;
  logic [19:0] s1_rate;
  logic [24:0] s1_measurement;
  logic [15:0] s1_start;

  always_ff @(posedge stage_clk[0]) begin
    s1_load <= load;
    s1_hit <= hit && !load;
    s1_record_valid <= record_valid_in;
    s1_exponent <= exponent_clamped;
    s1_misses <= misses_in;
    s1_hits <= hits_in;
    s1_reference <= reference;
    s1_elapsed <= !load && elapsed_raw == 16'd0 ? 16'd1 : elapsed_raw;
    s1_range <= range_in;
    s1_rate <= rate_in;
    s1_measurement <= measurement;
    s1_start <= start_in;
  end

  // STAGE 2: RATE TIMES ELAPSED SHOTS, RECIPROCAL
  logic [16:0]        inverse;

  reciprocal u_reciprocal (
    .elapsed (s1_elapsed),
    .value   (inverse)
  );

  logic               s2_load;
  logic               s2_hit;
  logic               s2_record_valid;
  logic [2:0]         s2_exponent;
  logic [3:0]         s2_misses;
  logic [11:0]        s2_hits;
  logic [15:0]        s2_reference;
  logic [23:0]        s2_range;
  logic [19:0]        s2_rate;
  logic [24:0]        s2_measurement;
  logic [15:0]        s2_start;
  logic signed [28:0] s2_motion_high;    // rate times elapsed[15:8]
  logic signed [27:0] s2_motion_low;     // rate times elapsed[7:0]
  logic [16:0]        s2_inverse;

  always_ff @(posedge stage_clk[1]) begin
    s2_load <= s1_load;
    s2_hit <= s1_hit;
    s2_record_valid <= s1_record_valid;
    s2_exponent <= s1_exponent;
    s2_misses <= s1_misses;
    s2_hits <= s1_hits;
    s2_reference <= s1_reference;
    s2_range <= s1_range;
    s2_rate <= s1_rate;
    s2_measurement <= s1_measurement;
    s2_start <= s1_start;
    s2_motion_high <= 29'(wide_high);
    s2_motion_low <= 28'(wide_low);
    s2_inverse <= inverse;
  end

  // STAGE 3: PREDICTION AND INNOVATION
  // floor(v * T / 16) is (v * T[15:8]) * 16 + floor(v * T[7:0] / 16). The innovation of an
  // unclamped prediction is formed beside the prediction, from the same operands, so that the
  // stage holds one carry chain and a select.
  logic signed [33:0] motion;
  logic signed [34:0] prediction_sum;
  logic signed [25:0] innovation_sum;
  logic               prediction_low;
  logic               prediction_high;
  logic [23:0]        prediction;
  logic signed [25:0] innovation;

  assign motion = (34'(s2_motion_high) <<< 4) + 34'(s2_motion_low >>> 4);
  assign prediction_sum = 35'($signed({1'b0, s2_range})) + 35'(motion);
  assign innovation_sum = 26'(s2_measurement) - 26'(s2_range) - 26'(motion);
  assign prediction_low = prediction_sum < 0;
  assign prediction_high = prediction_sum > 35'sh0FFFFFF;

  always_comb begin
    if (prediction_low) begin
      prediction = 24'h000000;
      innovation = 26'($signed({1'b0, s2_measurement}));
    end else if (prediction_high) begin
      prediction = 24'hFFFFFF;
      innovation = $signed({1'b0, s2_measurement}) - 26'sh0FFFFFF;
    end else begin
      prediction = prediction_sum[23:0];
      innovation = innovation_sum;
    end
  end

  logic               s3_load;
  logic               s3_hit;
  logic               s3_record_valid;
  logic [2:0]         s3_exponent;
  logic [3:0]         s3_misses;
  logic [11:0]        s3_hits;
  logic [15:0]        s3_reference;
  logic [19:0]        s3_rate;
  logic [15:0]        s3_start;
  logic [16:0]        s3_inverse;
  logic [23:0]        s3_prediction;
  logic signed [25:0] s3_innovation;

  always_ff @(posedge stage_clk[2]) begin
    s3_load <= s2_load;
    s3_hit <= s2_hit;
    s3_record_valid <= s2_record_valid;
    s3_exponent <= s2_exponent;
    s3_misses <= s2_misses;
    s3_hits <= s2_hits;
    s3_reference <= s2_reference;
    s3_rate <= s2_rate;
    s3_start <= s2_start;
    s3_inverse <= s2_inverse;
    s3_prediction <= prediction;
    s3_innovation <= innovation;
  end

  // STAGE 4: DWELL CONTROLLER AND GAINS
  logic [25:0]        innovation_size;
  logic [16:0]        magnitude;
  logic [2:0]         dwell_exponent;
  logic [3:0]         dwell_misses;
  logic [11:0]        dwell_hits;
  logic               dwell_drop;

  assign innovation_size = s3_innovation < 0 ? 26'(-s3_innovation) : 26'(s3_innovation);
  assign magnitude = 17'(innovation_size >> 8);

  dwell_controller u_dwell_controller (
    .load            (s3_load),
    .hit             (s3_hit),
    .magnitude       (magnitude),
    .exponent        (s3_exponent),
    .misses          (s3_misses),
    .hits            (s3_hits),
    .innovation_low  (innovation_low),
    .innovation_high (innovation_high),
    .miss_limit      (miss_limit),
    .exponent_next   (dwell_exponent),
    .misses_next     (dwell_misses),
    .hits_next       (dwell_hits),
    .drop            (dwell_drop)
  );

  logic               s4_load;
  logic               s4_hit;
  logic               s4_record_valid;
  logic [2:0]         s4_exponent;
  logic [2:0]         s4_exponent_next;
  logic [3:0]         s4_misses_next;
  logic [11:0]        s4_hits_next;
  logic               s4_drop;
  logic [15:0]        s4_reference;
  logic [19:0]        s4_rate;
  logic [15:0]        s4_start;
  logic [16:0]        s4_inverse;
  logic [23:0]        s4_prediction;
  logic signed [25:0] s4_innovation;
  logic signed [25:0] s4_beta_term;

  always_ff @(posedge stage_clk[3]) begin
    s4_load <= s3_load;
    s4_hit <= s3_hit;
    s4_record_valid <= s3_record_valid;
    s4_exponent <= s3_exponent;
    s4_exponent_next <= dwell_exponent;
    s4_misses_next <= dwell_misses;
    s4_hits_next <= dwell_hits;
    s4_drop <= dwell_drop;
    s4_reference <= s3_reference;
    s4_rate <= s3_rate;
    s4_start <= s3_start;
    s4_inverse <= s3_inverse;
    s4_prediction <= s3_prediction;
    s4_innovation <= s3_innovation;
    s4_beta_term <= 26'(gain_product >>> 8);
  end

  // STAGE 5: RATE PRODUCT IN TWO HALVES, ALPHA GAIN
  // The multiplier operands of stages 2, 4 and 5 are chosen here, where all of them exist.
  assign stage5_busy = stage_enable[4];
  assign wide_operand = stage5_busy ? s4_beta_term : 26'($signed(s1_rate));
  assign wide_multiplier = stage5_busy ? s4_inverse : {1'b0, s1_elapsed};
  assign wide_high = wide_operand * $signed({1'b0, wide_multiplier[16:8]});
  assign wide_low = wide_operand * $signed({1'b0, wide_multiplier[7:0]});
  assign gain = stage5_busy ? alpha : beta;
  assign gain_operand = stage5_busy ? s4_innovation : s3_innovation;
  assign gain_product = $signed({1'b0, gain}) * gain_operand;

  always_ff @(posedge clk) begin
    assert (!(stage_enable[4] && (stage_enable[1] || stage_enable[3])))
      else $error("alpha_beta_filter: two stages claim a shared multiplier");
  end

  logic               s5_load;
  logic               s5_hit;
  logic               s5_record_valid;
  logic [2:0]         s5_exponent;
  logic [2:0]         s5_exponent_next;
  logic [3:0]         s5_misses_next;
  logic [11:0]        s5_hits_next;
  logic               s5_drop;
  logic [15:0]        s5_reference;
  logic [19:0]        s5_rate;
  logic [15:0]        s5_start;
  logic [23:0]        s5_prediction;
  logic signed [25:0] s5_alpha_term;
  logic signed [35:0] s5_rate_high;
  logic signed [34:0] s5_rate_low;

  always_ff @(posedge stage_clk[4]) begin
    s5_load <= s4_load;
    s5_hit <= s4_hit;
    s5_record_valid <= s4_record_valid;
    s5_exponent <= s4_exponent;
    s5_exponent_next <= s4_exponent_next;
    s5_misses_next <= s4_misses_next;
    s5_hits_next <= s4_hits_next;
    s5_drop <= s4_drop;
    s5_reference <= s4_reference;
    s5_rate <= s4_rate;
    s5_start <= s4_start;
    s5_prediction <= s4_prediction;
    s5_alpha_term <= 26'(gain_product >>> 8);
    s5_rate_high <= wide_high;
    s5_rate_low <= wide_low;
  end

  // STAGE 6: RANGE AND RATE UPDATE
  // The old rate joins the two halves of the product at 2^12, where the division by 4096 leaves
  // it whole, so one three-input sum serves the step and the update.
  logic [23:0]        range_update;
  logic signed [45:0] rate_sum;
  logic signed [33:0] rate_candidate;
  logic [19:0]        rate_update;

  assign range_update = s5_hit ? clamp_unsigned_24(35'($signed({1'b0, s5_prediction})) + 35'(s5_alpha_term)) : s5_prediction;
  assign rate_sum = (46'($signed(s5_rate)) <<< 12) + (46'(s5_rate_high) <<< 8) + 46'(s5_rate_low);
  assign rate_candidate = 34'(rate_sum >>> 12);
  assign rate_update = s5_hit ? clamp_signed_20(rate_candidate) : s5_rate;

  logic        s6_load;
  logic        s6_hit;
  logic        s6_record_valid;
  logic [2:0]  s6_exponent;
  logic [2:0]  s6_exponent_next;
  logic [3:0]  s6_misses_next;
  logic [11:0] s6_hits_next;
  logic        s6_drop;
  logic [15:0] s6_reference;
  logic [15:0] s6_start;
  logic [23:0] s6_range;
  logic [19:0] s6_rate;

  always_ff @(posedge stage_clk[5]) begin
    s6_load <= s5_load;
    s6_hit <= s5_hit;
    s6_record_valid <= s5_record_valid;
    s6_exponent <= s5_exponent;
    s6_exponent_next <= s5_exponent_next;
    s6_misses_next <= s5_misses_next;
    s6_hits_next <= s5_hits_next;
    s6_drop <= s5_drop;
    s6_reference <= s5_reference;
    s6_start <= s5_start;
    s6_range <= range_update;
    s6_rate <= rate_update;
  end

  // STAGE 7: PREDICTION FOR THE NEXT DWELL
  // The next centre is 2^(n-1) + 2^(n'-1) shots on, so the product is two shifts, summed with the
  // range at 2^4. A load predicts nothing further, its prediction was made in stage 3.
  logic signed [30:0] next_first;
  logic signed [30:0] next_second;
  logic signed [30:0] next_sum;
  logic [15:0]        next_prediction;

  assign next_first = s6_load ? 31'sd0 : 31'($signed(s6_rate)) <<< (s6_exponent - 3'd1);
  assign next_second = s6_load ? 31'sd0 : 31'($signed(s6_rate)) <<< (s6_exponent_next - 3'd1);
  assign next_sum = (31'($signed({1'b0, s6_range})) <<< 4) + next_first + next_second;
  assign next_prediction = 16'(clamp_unsigned_24(35'(next_sum >>> 4)) >> 8);

  always_ff @(posedge stage_clk[6]) begin
    record_valid <= s6_record_valid;
    hit_out <= s6_hit;
    drop <= s6_drop;
    exponent <= s6_exponent;
    exponent_next <= s6_exponent_next;
    misses_next <= s6_misses_next;
    hits_next <= s6_hits_next;
    centre <= s6_reference;
    start <= s6_start;
    range_next <= s6_range;
    rate_next <= s6_rate;
    predicted_next <= next_prediction;
  end

endmodule
