// ============================================================================
//  ess_threshold_table.sv  Threshold table macro, 128 words of 64 bits
// ============================================================================

module ess_threshold_table
  import ess_pkg::*;
(
  input  logic                              clk,
  input  logic                              read,
  input  logic [THRESHOLD_ADDRESS_BITS-1:0] read_address,
  output logic [TABLE_DATA_BITS-1:0]        read_data,
  input  logic                              write,
  input  logic [THRESHOLD_ADDRESS_BITS-1:0] write_address,
  input  logic [TABLE_DATA_BITS-1:0]        write_data
);

  sram_1r1w_128x64 u_sram (
    .rclk  (clk),
    .rce   (read),
    .raddr (read_address),
    .rdata (read_data),
    .wclk  (clk),
    .wce   (write),
    .waddr (write_address),
    .wdata (write_data)
  );

endmodule
