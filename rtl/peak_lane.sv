// Peak search over the closed dwells of one half of the gates, in closing order.
module peak_lane
  import hist_pkg::*;
#(
  parameter bit LANE = 1'b0,
  parameter int SIZE = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  abandon,
  input  logic [SIZE-1:0]       closed,
  input  logic [SIZE-1:0]       closed_buffer,
  input  logic [SIZE-1:0]       hit,
  input  logic [SIZE-1:0]       hit_buffer,
  input  logic [2:0]            stage_valid,
  input  logic [2:0][5:0]       stage_tag,
  input  logic [1:0]            memory_used,
  input  logic [1:0][31:0]      capture,
  input  logic [5:0]            search_lo,
  input  logic [5:0]            search_hi,
  input  logic                  grant,
  output logic                  read_enable,
  output logic                  clear_enable,
  output logic                  buffer,
  output logic [8:0]            read_address,
  output logic [8:0]            clear_address,
  output logic                  report_valid,
  output logic [GATE_BITS-1:0]  report_gate,
  output logic [5:0]            report_bin,
  output logic [15:0]           report_count,
  output logic [15:0]           report_left,
  output logic [15:0]           report_right,
  output logic [TOTAL_BITS-1:0] report_total
);

  localparam int PAIRS = SIZE * (SIZE - 1) / 2;

  function automatic int pair(input int lower, input int upper);
    return lower * SIZE - (lower * (lower + 1)) / 2 + (upper - lower - 1);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DONE
  } lane_state_t;

  lane_state_t state;

  // CLOSE QUEUE
  // For i < j, older[pair(i, j)] is set when gate i closed before gate j or in the same cycle.
  logic [SIZE-1:0]  pending;
  logic [SIZE-1:0]  queued_buffer;
  logic [PAIRS-1:0] older;
  logic [SIZE-1:0]  head;

  always_comb begin
    for (int gate = 0; gate < SIZE; gate++) begin
      head[gate] = pending[gate];

      for (int other = 0; other < SIZE; other++) begin
        if (other < gate) begin
          if (pending[other] && older[pair(other, gate)]) begin
            head[gate] = 1'b0;
          end
        end else if (other > gate) begin
          if (pending[other] && !older[pair(gate, other)]) begin
            head[gate] = 1'b0;
          end
        end
      end
    end
  end

  // HEAD OF THE QUEUE
  logic [3:0] head_gate;
  logic       head_buffer;
  logic       head_in_flight;
  logic       start;

  always_comb begin
    head_gate = '0;
    head_buffer = 1'b0;

    for (int gate = 0; gate < SIZE; gate++) begin
      if (head[gate]) begin
        head_gate = head_gate | 4'(gate);
      end
      head_buffer = head_buffer | (head[gate] & queued_buffer[gate]);
    end

    head_in_flight = |(head & hit & ~(hit_buffer ^ {SIZE{head_buffer}}));

    for (int stage = 0; stage < 3; stage++) begin
      if (stage_valid[stage] && stage_tag[stage] == {head_buffer, LANE, head_gate}) begin
        head_in_flight = 1'b1;
      end
    end
  end

  // A dwell is scanned only once its last matched event has been written.
  assign start = state == IDLE && (|head) && !head_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      queued_buffer <= '0;
      older <= '0;
    end else if (abandon) begin
      pending <= '0;
    end else begin
      for (int gate = 0; gate < SIZE; gate++) begin
        if (closed[gate]) begin
          pending[gate] <= 1'b1;
          queued_buffer[gate] <= closed_buffer[gate];
        end else if (start && head[gate]) begin
          pending[gate] <= 1'b0;
        end
      end

      for (int lower = 0; lower < SIZE; lower++) begin
        for (int upper = lower + 1; upper < SIZE; upper++) begin
          if (closed[upper]) begin
            older[pair(lower, upper)] <= 1'b1;
          end else if (closed[lower]) begin
            older[pair(lower, upper)] <= 1'b0;
          end
        end
      end
    end
  end

  // SCAN
  // One step reads word step and clears word step - 3. A step waits in any cycle in which the
  // accumulator uses the memory.
  logic [3:0] gate;
  logic [5:0] step;
  logic       stall;
  logic       advance;
  logic [4:0] clear_word;

  assign stall = memory_used[buffer];
  assign advance = state == SCAN && step < 6'd35 && !stall;
  assign clear_word = 5'(step - 6'd3);

  assign read_enable = advance && step < 6'd32;
  assign clear_enable = advance && step >= 6'd3;
  assign read_address = {gate, step[4:0]};
  assign clear_address = {gate, clear_word};

  // READ TAGS
  // Read data returns three cycles after the request, in the capture register of the memory.
  logic       tag1_valid;
  logic [4:0] tag1_word;
  logic       tag2_valid;
  logic [4:0] tag2_word;
  logic       tag3_valid;
  logic [4:0] tag3_word;

  // SEARCH WINDOW
  logic whole_gate;
  logic in_window_even;
  logic in_window_odd;

  assign whole_gate = search_lo > search_hi;
  assign in_window_even = whole_gate || ({tag3_word, 1'b0} >= search_lo && {tag3_word, 1'b0} <= search_hi);
  assign in_window_odd = whole_gate || ({tag3_word, 1'b1} >= search_lo && {tag3_word, 1'b1} <= search_hi);

  // WORD STAGE
  // The word is registered straight from the capture register beside its memory and compared in
  // the next cycle.
  logic        word_valid;
  logic [4:0]  word;
  logic        window_even;
  logic        window_odd;
  logic [15:0] word_even;
  logic [15:0] word_odd;

  // RUNNING PEAK
  logic [15:0]           peak_count;
  logic [5:0]            peak_bin;
  logic [15:0]           peak_left;
  logic [15:0]           peak_right;
  logic                  have_peak;
  logic                  right_pending;
  logic [15:0]           previous_odd;
  logic [TOTAL_BITS-1:0] total;
  logic [15:0]           left_of_even;

  // CANDIDATE
  // Both bins are compared with each other and with the running peak in parallel. Word 0 is the
  // first word of every scan, so the running values from the last scan are ignored there instead
  // of being cleared at the start, which keeps the start off the datapath registers.
  logic        first_word;
  logic        peak_seen;
  logic        right_open;
  logic        take_odd;
  logic        even_beats_peak;
  logic        odd_beats_peak;
  logic        replace;
  logic [15:0] candidate_count;

  assign first_word = word == 5'd0;
  assign peak_seen = have_peak && !first_word;
  assign right_open = right_pending && !first_word;
  assign take_odd = window_odd && (!window_even || word_odd > word_even);
  assign even_beats_peak = window_even && (!peak_seen || word_even > peak_count);
  assign odd_beats_peak = window_odd && (!peak_seen || word_odd > peak_count);
  assign replace = take_odd ? odd_beats_peak : even_beats_peak;
  assign candidate_count = take_odd ? word_odd : word_even;
  assign left_of_even = first_word ? 16'd0 : previous_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gate <= '0;
      buffer <= 1'b0;
      step <= '0;
      tag1_valid <= 1'b0;
      tag1_word <= '0;
      tag2_valid <= 1'b0;
      tag2_word <= '0;
      tag3_valid <= 1'b0;
      tag3_word <= '0;
      word_valid <= 1'b0;
      word <= '0;
      window_even <= 1'b0;
      window_odd <= 1'b0;
      word_even <= '0;
      word_odd <= '0;
      peak_count <= '0;
      peak_bin <= '0;
      peak_left <= '0;
      peak_right <= '0;
      have_peak <= 1'b0;
      right_pending <= 1'b0;
      previous_odd <= '0;
      total <= '0;
    end else if (abandon) begin
      state <= IDLE;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      tag1_valid <= read_enable;
      tag1_word <= step[4:0];
      tag2_valid <= tag1_valid;
      tag2_word <= tag1_word;
      tag3_valid <= tag2_valid;
      tag3_word <= tag2_word;

      word_valid <= tag3_valid;
      word <= tag3_word;
      window_even <= in_window_even;
      window_odd <= in_window_odd;
      word_even <= capture[buffer][15:0];
      word_odd <= capture[buffer][31:16];

      if (word_valid) begin
        total <= (first_word ? '0 : total) + TOTAL_BITS'(word_even) + TOTAL_BITS'(word_odd);
        previous_odd <= word_odd;

        if (replace) begin
          have_peak <= 1'b1;
          peak_count <= candidate_count;
          peak_bin <= {word, take_odd};
          peak_left <= take_odd ? word_even : left_of_even;
          peak_right <= take_odd ? 16'd0 : word_odd;
          right_pending <= take_odd;
        end else begin
          have_peak <= peak_seen;
          right_pending <= 1'b0;

          if (right_open) begin
            peak_right <= word_even;
          end
        end
      end

      if (advance) begin
        step <= step + 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            gate <= head_gate;
            buffer <= head_buffer;
            step <= '0;
          end
        end
        // The read of step 31 leads step 35 by at least four cycles, so the last word and the clear
        // of step 34 both land at the edge that ends the scan.
        SCAN: begin
          if (step == 6'd35) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REPORT
  assign report_valid = state == DONE;
  assign report_gate = {LANE, gate};
  assign report_bin = peak_bin;
  assign report_count = peak_count;
  assign report_left = peak_left;
  assign report_right = peak_right;
  assign report_total = total;

endmodule
