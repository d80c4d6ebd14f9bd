// ==============================================================================
//  reset_x_tb.sv                known outputs after reset from an X start
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES   = 4;
  localparam int WATCH_CYCLES   = 400;
  localparam int FRAMER_WORDS   = 16;
  localparam logic [7:0] READS [5] = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h20};

  // ----------------------------------------------------------------------------
  //  Design
  // ----------------------------------------------------------------------------
  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_sob;
  logic        out_valid;
  logic        out_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bridgton_ess dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_sob    (out_sob),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  //  Clocks
  // ----------------------------------------------------------------------------
  real core_period_ns;
  real reg_period_ns;
  bit  ready_level;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = 0.984;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
    if (!$value$plusargs("out_ready=%b", ready_level)) ready_level = 1'b0;
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    // reg_clk starts a third of a period late, so that the first edges of the
    // two clocks do not coincide
    fork
      forever #(core_period_ns / 2) core_clk = !core_clk;
      begin
        #(reg_period_ns / 3);
        forever #(reg_period_ns / 2) reg_clk = !reg_clk;
      end
    join_none
  end

  // ----------------------------------------------------------------------------
  //  Output watch
  // ----------------------------------------------------------------------------
  // Control outputs are judged at every falling edge of their clock once their
  // domain's reset port is released, data outputs while their valid is 1.
  bit core_released;
  bit reg_released;
  int core_samples;
  int reg_samples;
  int unknown;
  int reads_done;
  int unknown_by_port [string];

  // The first sample of each port is reported, the rest counted.
  function automatic void flag(string name, string value);
    if (!unknown_by_port.exists(name)) begin
      unknown_by_port[name] = 0;
      $error("FAIL reset X: %0s is %0s at %t, after reset", name, value, $realtime);
    end
    unknown_by_port[name]++;
    unknown++;
  endfunction

  always @(negedge core_clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(in_ready))  flag("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) flag("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_sob))   flag("out_sob", $sformatf("%b", out_sob));
      if (out_valid === 1'b1 && $isunknown(out_data)) flag("out_data", $sformatf("%b", out_data));
      if (reg_released && $isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_released) begin
      reg_samples++;
      if ($isunknown(cfg_ack)) flag("cfg_ack", $sformatf("%b", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) flag("cfg_rdata", $sformatf("%b", cfg_rdata));
    end
  end

  // ----------------------------------------------------------------------------
  //  Reset and traffic
  // ----------------------------------------------------------------------------
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    in_data    = '0;
    in_valid   = 1'b0;
    out_ready  = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    #0.001;
    out_ready = ready_level;

    // Each reset is released half a period after its fourth rising edge.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(core_period_ns / 2) core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(reg_period_ns / 2) reg_rst_n = 1'b1;
        reg_released = 1'b1;
      end
    join

    // The shaper is paused after reset, so framer words stay in the packer
    // and no table is read.
    fork
      begin
        for (int word = 0; word < FRAMER_WORDS; word++) begin
          @(negedge core_clk);
          in_data  = $urandom;
          in_valid = 1'b1;
        end
        @(negedge core_clk) in_valid = 1'b0;
      end
      foreach (READS[index]) read(READS[index]);
    join

    repeat (WATCH_CYCLES) @(negedge core_clk);
    judge();
    $finish;
  end

  // Four-phase read, bounded so that a missing acknowledge fails the run
  task automatic read(logic [7:0] address);
    @(negedge reg_clk);
    cfg_addr = address;
    cfg_we   = 1'b0;
    cfg_req  = 1'b1;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++) @(negedge reg_clk);
    if (cfg_ack !== 1'b1) begin
      flag($sformatf("cfg_ack of a read of 0x%02h", address), "never 1");
    end else begin
      reads_done++;
    end
    cfg_req = 1'b0;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b0; cycle++) @(negedge reg_clk);
  endtask

  task automatic judge();
    if (!core_samples || !reg_samples || reads_done != $size(READS)) begin
      $error("FAIL reset X: watched %0d core and %0d reg samples, %0d of %0d reads", core_samples,
             reg_samples, reads_done, $size(READS));
    end else if (unknown) begin
      foreach (unknown_by_port[name]) $error("FAIL reset X: %0s unknown in %0d samples", name, unknown_by_port[name]);
      $error("FAIL reset X: %0d unknown samples after reset, out_ready %0b", unknown, ready_level);
    end else begin
      $display("PASS reset X: out_ready %0b, no X or Z in %0d core and %0d reg samples, %0d reads",
               ready_level, core_samples, reg_samples, reads_done);
    end
  endtask

endmodule
