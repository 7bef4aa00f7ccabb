// Window-enable register at the front-end pin.
module window_enable
  import hist_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enabled,
  input  logic [GATES-1:0] window,
  output logic             fe_win_en
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_win_en <= 1'b0;
    end else begin
      fe_win_en <= enabled && (|window);
    end
  end

endmodule
