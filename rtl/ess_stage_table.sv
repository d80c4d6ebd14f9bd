// ============================================================================
//  ess_stage_table.sv      Stage count table macro, 64 words of 64 bits
// ============================================================================

module ess_stage_table
  import ess_pkg::*;
(
  input  logic                          read_clk,
  input  logic                          read,
  input  logic [STAGE_ADDRESS_BITS-1:0] read_address,
  output logic [STAGE_WORD_BITS-1:0]    read_data,
  input  logic                          write_clk,
  input  logic                          write,
  input  logic [STAGE_ADDRESS_BITS-1:0] write_address,
  input  logic [TABLE_DATA_BITS-1:0]    write_data
);

  // Bit 63 of a word is reserved
  logic unused_reserved;

  sram_1r1w_64x64_2clk u_sram (
    .rclk  (read_clk),
    .rce   (read),
    .raddr (read_address),
    .rdata ({unused_reserved, read_data}),
    .wclk  (write_clk),
    .wce   (write),
    .waddr (write_address),
    .wdata (write_data)
  );

endmodule
