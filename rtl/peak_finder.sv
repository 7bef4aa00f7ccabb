// Two peak lanes sharing the peak report port in turn.
module peak_finder
  import hist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  abandon,
  input  logic [GATES-1:0]      closed,
  input  logic [GATES-1:0]      closed_buffer,
  input  logic [GATES-1:0]      hit,
  input  logic [GATES-1:0]      hit_buffer,
  input  logic [2:0]            stage_valid,
  input  logic [2:0][5:0]       stage_tag,
  input  logic [3:0]            memory_used,
  input  logic [3:0][31:0]      capture,
  input  logic [5:0]            search_lo,
  input  logic [5:0]            search_hi,
  output logic [1:0]            read_enable,
  output logic [1:0]            clear_enable,
  output logic [1:0]            buffer,
  output logic [1:0][8:0]       read_address,
  output logic [1:0][8:0]       clear_address,
  output logic                  peak_valid,
  output logic [GATE_BITS-1:0]  peak_gate,
  output logic [5:0]            peak_bin,
  output logic [15:0]           peak_count,
  output logic [15:0]           peak_left,
  output logic [15:0]           peak_right,
  output logic [15:0]           peak_floor,
  output logic [TOTAL_BITS-1:0] peak_total,
  input  logic                  peak_ready
);

  // LANES
  // Lane l owns gates 16l to 16l+15, whose buffers sit in memories l and l+2. The table
  // has GATES between 17 and 32.
  logic [1:0]                       report_valid;
  logic [1:0][GATE_BITS-1:0]        report_gate;
  logic [1:0][5:0]                  report_bin;
  logic [1:0][15:0]                 report_count;
  logic [1:0][15:0]                 report_left;
  logic [1:0][15:0]                 report_right;
  logic [1:0][TOTAL_BITS-1:0]       report_total;
  logic [1:0]                       grant;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int SIZE = (lane == 0) ? ((GATES < 16) ? GATES : 16) : GATES - 16;

    peak_lane #(
      .LANE (lane[0]),
      .SIZE (SIZE)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .abandon       (abandon),
      .closed        (closed[16*lane +: SIZE]),
      .closed_buffer (closed_buffer[16*lane +: SIZE]),
      .hit           (hit[16*lane +: SIZE]),
      .hit_buffer    (hit_buffer[16*lane +: SIZE]),
      .stage_valid   (stage_valid),
      .stage_tag     (stage_tag),
      .memory_used   ({memory_used[2 + lane], memory_used[lane]}),
      .capture       ({capture[2 + lane], capture[lane]}),
      .search_lo     (search_lo),
      .search_hi     (search_hi),
      .grant         (grant[lane]),
      .read_enable   (read_enable[lane]),
      .clear_enable  (clear_enable[lane]),
      .buffer        (buffer[lane]),
      .read_address  (read_address[lane]),
      .clear_address (clear_address[lane]),
      .report_valid  (report_valid[lane]),
      .report_gate   (report_gate[lane]),
      .report_bin    (report_bin[lane]),
      .report_count  (report_count[lane]),
      .report_left   (report_left[lane]),
      .report_right  (report_right[lane]),
      .report_total  (report_total[lane])
    );
  end

  // ROUND ROBIN
  // peak_ready is the one north input used before a register: a report leaves at the edge where
  // peak_valid and peak_ready are both high, and the next report takes the output register there.
  logic free;
  logic last_lane;
  logic chosen;

  assign free = !peak_valid || peak_ready;
  assign chosen = (report_valid == 2'b11) ? !last_lane : report_valid[1];
  assign grant[0] = free && report_valid[0] && !chosen;
  assign grant[1] = free && report_valid[1] && chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      last_lane <= 1'b1;
    end else begin
      if (free) begin
        peak_valid <= |report_valid;
      end

      if (|grant) begin
        last_lane <= chosen;
      end
    end
  end

  // NOISE FLOOR
  logic [TOTAL_BITS-1:0] rest;
  logic [15:0]           floor_count;

  assign rest = report_total[chosen]
              - TOTAL_BITS'(report_count[chosen])
              - TOTAL_BITS'(report_left[chosen])
              - TOTAL_BITS'(report_right[chosen]);
  assign floor_count = 16'(rest >> 6);

  // OUTPUT REGISTER
  logic report_clk;

  clock_gate u_report_gate (
    .clk       (clk),
    .enable    (|grant),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_gate <= '0;
      peak_bin <= '0;
      peak_count <= '0;
      peak_left <= '0;
      peak_right <= '0;
      peak_floor <= '0;
      peak_total <= '0;
    end else begin
      peak_gate <= report_gate[chosen];
      peak_bin <= report_bin[chosen];
      peak_count <= report_count[chosen];
      peak_left <= report_left[chosen];
      peak_right <= report_right[chosen];
      peak_floor <= floor_count;
      peak_total <= report_total[chosen];
    end
  end

endmodule
