// ============================================================================
//  ess_drain_monitor.sv    Tracks label words owed for blocks handed over
// ============================================================================

module ess_drain_monitor
  import ess_pkg::*;
#(
  parameter int N = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic pause,
  input  logic block_take,
  input  logic pop,
  output logic drained
);

  localparam int OUTSTANDING_BITS = outstanding_bits(N);

  logic [OUTSTANDING_BITS-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      drained     <= 1'b0;
    end else begin
      outstanding <= outstanding
                   + (block_take ? OUTSTANDING_BITS'(words_per_block(N)) : '0)
                   - OUTSTANDING_BITS'(pop);
      drained     <= pause && outstanding == '0;
    end
  end

endmodule
