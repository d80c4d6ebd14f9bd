// ============================================================================
//  ess_error_counter.sv    Saturating parity error counter of one table
// ============================================================================

module ess_error_counter
  import ess_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        increment,
  output logic [ERROR_COUNT_BITS-1:0] count
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (increment && count != '1) begin
      count <= count + 1'b1;
    end
  end

endmodule
