// ============================================================================
//  ess_register_port.sv     Register port requester and handshake checker
// ============================================================================

`timescale 1ns/1ps

module ess_register_port
  import ess_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_hold,
  input  logic        any_reset,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  typedef enum int {PORT_IDLE, PORT_REQUEST, PORT_RELEASE} port_phase_t;

  port_phase_t phase;
  int          access_cycles;
  int          ack_cycles;
  bit          disturbed;
  realtime     ack_time;
  int          ack_limit;

  initial begin
    phase         = PORT_IDLE;
    access_cycles = 0;
    ack_cycles    = 0;
    disturbed     = 0;
    ack_time      = 0;
    ack_limit     = 400;
    cfg_req       = 0;
    cfg_we        = 0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
  end

  // ==========================================================================
  //  Four-phase access
  // ==========================================================================
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    longint start;
    longint first;
    read_data = 'x;
    @(negedge reg_clk);
    phase      = PORT_REQUEST;
    start      = reg_cycle;
    first      = reg_cycle;
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;

    disturbed = any_reset;
    do begin
      @(negedge reg_clk);
      disturbed |= any_reset;
    end while (cfg_ack !== 1'b1 && reg_cycle - start < ack_limit);
    ack_cycles = int'(reg_cycle - first);
    if (cfg_ack !== 1'b1) begin
      report_error($sformatf("no cfg_ack for %s of address %h within %0d reg_clk cycles",
                             write ? "a write" : "a read", address, ack_limit));
      cfg_req <= 1'b0;
      phase    = PORT_IDLE;
      return;
    end
    read_data = cfg_rdata;
    ack_time  = $realtime;

    // Register-clock accesses answer within a few cycles, core accesses
    // within about ten
    if (!disturbed && ack_cycles > ((address == 8'h04 || (address >= 8'h20 && address < 8'h34)) ? 40 : 8))
      report_error($sformatf("access of address %h acknowledged after %0d reg_clk cycles", address, ack_cycles));
    phase     = PORT_RELEASE;
    cfg_req  <= 1'b0;

    // The address and data may change once the request is down
    @(negedge reg_clk);
    cfg_we    <= next_random();
    cfg_addr  <= next_random();
    cfg_wdata <= next_random();
    start = reg_cycle;
    while (cfg_ack !== 1'b0 && reg_cycle - start < ack_limit) @(negedge reg_clk);
    if (cfg_ack !== 1'b0)
      report_error($sformatf("cfg_ack stays high after the request of address %h ended", address));
    phase         = PORT_IDLE;
    access_cycles = int'(reg_cycle - first);
  endtask

  // ==========================================================================
  //  Handshake checks
  // ==========================================================================
  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (reg_hold && cfg_ack !== 1'b0)
        report_error($sformatf("cfg_ack is %b while the register reset is in effect", cfg_ack));
      else if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        report_error("cfg_ack is unknown");
      else if (cfg_ack === 1'b1 && phase == PORT_IDLE)
        report_error("cfg_ack is high with no request");
    end
  end

endmodule
