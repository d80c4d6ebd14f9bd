// ============================================================================
//  ess_reset_sync.sv       Reset synchronizer with scan test bypass
// ============================================================================

module ess_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic capture;
  logic settled;
  logic aligned;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b1;
      settled <= 1'b1;
    end else begin
      capture <= 1'b0;
      settled <= capture;
    end
  end

  always_ff @(posedge clk) begin
    aligned <= settled;
  end

  assign rst = test_mode ? !rst_n : aligned;

endmodule
