// ============================================================================
//  ess_stall_control.sv    Pipeline stall register and clock gate enable
// ============================================================================

module ess_stall_control
  import ess_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SKID_DEPTH-1:0] occupied,
  input  logic                  push,
  output logic                  run,
  output logic                  gate_enable
);

  logic stall;

  // A registered stall freezes the pipeline from the next edge on, and the
  // pipeline may still push a word at that edge. The stall is raised when the
  // buffer has no free entry after this edge, not counting a word that leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= occupied[SKID_DEPTH-1] || (occupied[SKID_DEPTH-2] && push);
    end
  end

  // Held off with the clock gates open in reset
  assign run         = !stall && !rst;
  assign gate_enable = !stall || rst;

endmodule
