// Zeroing of every histogram word after a reset or a drain.
module hist_clear
  import hist_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active,
  output logic [8:0] address,
  output logic       done
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      address <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (active) begin
        address <= address + 1'b1;

        if (address == 9'(CLEAR_CYCLES - 1)) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end else if (start) begin
        active <= 1'b1;
        address <= '0;
      end
    end
  end

endmodule
