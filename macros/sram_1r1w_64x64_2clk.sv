// ----------------------------------------------------------------------
// sram_1r1w_64x64_2clk.sv  Behavioural model, 64x64 two-clock SRAM
// ----------------------------------------------------------------------

module sram_1r1w_64x64_2clk (
  // read port, core_clk
  input  logic        rclk,
  input  logic        rce,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // write port, reg_clk
  input  logic        wclk,
  input  logic        wce,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // array, undefined at power-up
  logic [63:0] mem [0:63];

  // A read that overlaps a write of the same word returns the old word when
  // both edges fall in one time step, and the new word once the write edge
  // is earlier. The design never reads a word while it is written.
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
