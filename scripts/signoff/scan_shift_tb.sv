// ==============================================================================
//  scan_shift_tb.sv             scan shift through every chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_WINDOW = 16384;
  localparam int MIN_TAIL   = 128;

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
  //  Settings
  // ----------------------------------------------------------------------------
  real  period_ns;
  int   window;
  int   listed [CHAINS];
  bit   stimulus [CHAINS][MAX_WINDOW];
  logic response [CHAINS][MAX_WINDOW];

  initial begin
    int longest;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), listed[chain])) begin
        $error("FAIL scan shift: no listed length for chain %0d (+chain%0d=N)", chain, chain);
        $finish;
      end
      longest = listed[chain] > longest ? listed[chain] : longest;
    end
    // The window leaves room for chains longer than listed, so that a
    // wrong length is found and reported rather than cut off.
    if (!$value$plusargs("window=%d", window)) window = 2 * longest + MIN_TAIL;
    if (window > MAX_WINDOW) begin
      $error("FAIL scan shift: window of %0d cycles exceeds %0d", window, MAX_WINDOW);
      $finish;
    end
  end

  // ----------------------------------------------------------------------------
  //  Shift
  // ----------------------------------------------------------------------------
  // Both clocks run in phase. Each chain stays in one domain, so the phase
  // between them does not matter to a shift. Inputs change on the falling
  // edge and scan_out is sampled there, half a period after the last shift.
  initial begin
    core_clk   = 1'b1;
    reg_clk    = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    in_data    = '0;
    in_valid   = 1'b0;
    out_ready  = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    scan_in    = '0;

    #0.001;
    for (int cycle = 0; cycle < window; cycle++) begin
      #(period_ns / 2);
      core_clk = 1'b0;
      reg_clk  = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        stimulus[chain][cycle] = $urandom_range(1);
        scan_in[chain]         = stimulus[chain][cycle];
      end
      #(period_ns / 2);
      core_clk = 1'b1;
      reg_clk  = 1'b1;
    end

    judge();
    $finish;
  end

  // ----------------------------------------------------------------------------
  //  Chain lengths and inversion
  // ----------------------------------------------------------------------------
  // A chain of L flip-flops gives out[t] = in[t - L], inverted when L is odd,
  // because every SDFH stage drives the next from QN. The length is the
  // smallest delay under which every later sample matches.
  function automatic int measure(int chain, output bit inverted);
    for (int delay = 1; delay + MIN_TAIL <= window; delay++) begin
      logic first;
      bit   matched;

      first = response[chain][delay];
      if ($isunknown(first)) continue;
      inverted = first ^ stimulus[chain][0];
      matched  = 1'b1;
      for (int cycle = delay; cycle < window && matched; cycle++) begin
        if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted)) matched = 1'b0;
      end
      if (matched) return delay;
    end
    return -1;
  endfunction

  task automatic judge();
    int    failed;
    int    total;
    string lengths;

    failed  = 0;
    total   = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    inverted;
      int    length;
      string problem;

      length  = measure(chain, inverted);
      problem = "";
      if (length < 0) begin
        problem = $sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d cycles", chain, chain,
                            window - MIN_TAIL);
      end else if (length != listed[chain]) begin
        problem = $sformatf("%0d flip-flops, listed %0d", length, listed[chain]);
      end else if (inverted != length[0]) begin
        problem = $sformatf("%0d flip-flops but %0s", length, inverted ? "inverting" : "not inverting");
      end

      if (problem == "") begin
        $display("scan chain %0d: %0d flip-flops, %0s, as listed", chain, length,
                 inverted ? "inverting" : "not inverting");
        total += length;
      end else begin
        $error("FAIL scan chain %0d: %0s", chain, problem);
        failed++;
      end
      lengths = {lengths, $sformatf(" %0d", length)};
    end

    if (failed) begin
      $error("FAIL scan shift: %0d of %0d chains wrong, lengths%0s", failed, CHAINS, lengths);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flip-flops, lengths%0s, %0d cycles at %.1f ns",
               CHAINS, total, lengths, window, period_ns);
    end
  endtask

endmodule
