// Front end of one receive channel: drives its timestamps and checks its window enable every cycle.
`timescale 1ns/1ps
module front_end_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  int unsigned cycle,
  input  logic        running,
  output logic [15:0] ts,
  output logic        ts_valid,
  input  logic        win_en
);

  localparam int EVENTS_MAX  = 1 << 17;
  localparam int TOGGLES_MAX = 1 << 14;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  logic [47:0] events [0:EVENTS_MAX-1];
  logic [47:0] toggles [0:TOGGLES_MAX-1];
  int unsigned event_index = 0;
  int unsigned toggle_index = 0;
  logic        expect_value = 1'b0;
  logic        expect_care = 1'b0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned sent = 0;
  int unsigned high_cycles = 0;

  // CASE FILES
  initial begin
    string test;
    for (int i = 0; i < EVENTS_MAX; i++)
      events[i] = {END_MARK, 16'h0000};
    for (int i = 0; i < TOGGLES_MAX; i++)
      toggles[i] = {END_MARK, 16'h0000};
    if (!$value$plusargs("test=%s", test))
      test = "none";
    $readmemh($sformatf("tests/cases/%s/fe%0d.hex", test, CHANNEL), events);
    $readmemh($sformatf("tests/cases/%s/win%0d.hex", test, CHANNEL), toggles);
    ts = 16'h0000;
    ts_valid = 1'b0;
  end

  // CHECK, THEN DRIVE THE NEXT EDGE
  always @(negedge clk) begin
    if (running) begin
      while (toggles[toggle_index][47:16] != END_MARK && toggles[toggle_index][47:16] <= cycle) begin
        expect_care = toggles[toggle_index][8];
        expect_value = toggles[toggle_index][0];
        toggle_index++;
      end
      if (expect_care) begin
        checked++;
        if (win_en !== expect_value) begin
          errors++;
          if (errors <= 10)
            $display("BENCH ERROR fe_win_en[%0d] in cycle %0d: expected %0b, got %0b",
                     CHANNEL, cycle, expect_value, win_en);
        end
      end
      if (win_en === 1'b1)
        high_cycles++;
    end

    while (events[event_index][47:16] != END_MARK && events[event_index][47:16] <= cycle)
      event_index++;
    if (running && events[event_index][47:16] == cycle + 1) begin
      ts = events[event_index][15:0];
      ts_valid = 1'b1;
      sent++;
      event_index++;
    end else begin
      ts = 16'($urandom());
      ts_valid = 1'b0;
    end
  end

endmodule
