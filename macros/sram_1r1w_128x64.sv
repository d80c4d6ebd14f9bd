// ----------------------------------------------------------------------
// sram_1r1w_128x64.sv  Behavioural model, 128x64 one-clock SRAM
// ----------------------------------------------------------------------

module sram_1r1w_128x64 (
  // read port, core_clk
  input  logic        rclk,
  input  logic        rce,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // write port, core_clk
  input  logic        wclk,
  input  logic        wce,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // array, undefined at power-up
  logic [63:0] mem [0:127];

  // Both ports take their edge from core_clk, so a read and a write of the
  // same word on one edge return the old word.
  always_ff @(posedge rclk) begin
    if (rce) begin
      rdata <= mem[raddr];
    end
  end

  always_ff @(posedge wclk) begin
    if (wce) begin
      mem[waddr] <= wdata;
    end
  end

endmodule
