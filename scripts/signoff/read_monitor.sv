// ============================================================================
//  read_monitor.sv          read enable monitor bound to every macro
// ============================================================================

`timescale 1ns/1ps

module ess_read_monitor
  import ess_tb_pkg::*;
#(
  parameter int ADDRESS_BITS = 6
) (
  input logic                    read_clock,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address
);

  int slot;

  initial slot = add_read_port($sformatf("%m"), 1 << ADDRESS_BITS);

  // Sampled at the read edge, as the macro model samples its pins
  always @(posedge read_clock) begin
    if (read_judged) begin
      if (read_enable !== 1'b0 && read_enable !== 1'b1)
        report_error($sformatf("%m: read enable is %b; %s", read_enable, READ_RULE));
      else if (read_enable) begin
        read_count[slot]++;
        if (read_hold)
          report_error($sformatf("%m: word %0d read while the core reset is in effect; %s",
                                 read_address, READ_RULE));
        else if (shaper_drained)
          report_error($sformatf("%m: word %0d read while the shaper is drained; %s",
                                 read_address, READ_RULE));
      end
    end
  end

endmodule

// ============================================================================
//  Bindings
// ============================================================================
// The model modules keep their names and pins in every netlist, so the
// monitors find all 20 macros without naming the design's hierarchy.
bind sram_1r1w_64x64_2clk ess_read_monitor #(
  .ADDRESS_BITS (6)
) read_monitor (
  .read_clock   (rclk),
  .read_enable  (rce),
  .read_address (raddr)
);

bind sram_1r1w_128x64 ess_read_monitor #(
  .ADDRESS_BITS (7)
) read_monitor (
  .read_clock   (rclk),
  .read_enable  (rce),
  .read_address (raddr)
);
