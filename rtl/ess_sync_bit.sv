// ============================================================================
//  ess_sync_bit.sv         Two flip-flop synchronizer for one level
// ============================================================================

module ess_sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture  <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      capture  <= async_in;
      sync_out <= capture;
    end
  end

endmodule
