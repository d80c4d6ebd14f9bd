// ==============================================================================
//  reset_x_tb.sv                reset from an X start and the test bypass
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES   = 4;
  localparam int TOGETHER_EDGES = 2;
  localparam int WATCH_CYCLES   = 400;
  localparam int FRAMER_WORDS   = 16;
  localparam logic [7:0] READS [5] = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h20};

  // Register map and packer room of the interface description, sections 3.2
  // and 4, for n = 16
  localparam logic [7:0]  CONTROL        = 8'h00;
  localparam logic [7:0]  TABLE_SELECT   = 8'h02;
  localparam logic [7:0]  TABLE_DATA_LOW = 8'h03;
  localparam logic [31:0] SELECT_VALUE   = 32'h0000_2a13;
  localparam logic [31:0] DATA_VALUE     = 32'h5a3c_96e1;
  localparam int          PACKER_WORDS   = 13;
  localparam int          EARLY_WORDS    = 3;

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
  bit  watch_scan_out;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = 0.984;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
    if (!$value$plusargs("out_ready=%b", ready_level)) ready_level = 1'b0;
    if (!$value$plusargs("watch_scan_out=%b", watch_scan_out)) watch_scan_out = 1'b1;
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
  // After scan stitching scan_out is the last flop of each chain, which holds
  // data without reset in functional operation. Runs on a stitched netlist
  // pass +watch_scan_out=0 to leave it unjudged.
  string test;
  string verdict;
  bit    core_released;
  bit    reg_released;
  int    core_samples;
  int    reg_samples;
  int    unknown;
  int    reads_done;
  int    checks;
  int    misses;
  int    unknown_by_port [string];

  // The first sample of each port is reported, the rest counted.
  function automatic void flag(string name, string value);
    if (!unknown_by_port.exists(name)) begin
      unknown_by_port[name] = 0;
      $error("FAIL %0s: %0s is %0s at %t, after reset", verdict, name, value, $realtime);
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
      if (watch_scan_out && reg_released && $isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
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
  //  Test selection
  // ----------------------------------------------------------------------------
  // x_start releases both resets through the synchronizers, reset_bypass
  // works with test_mode at 1 throughout.
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "x_start";
    verdict    = test == "reset_bypass" ? "reset bypass" : "reset X";
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = test == "reset_bypass";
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

    case (test)
      "x_start":      x_start();
      "reset_bypass": reset_bypass();
      default:        $error("FAIL reset X: no test named %0s", test);
    endcase
    $finish;
  end

  // ----------------------------------------------------------------------------
  //  Reset from an X start
  // ----------------------------------------------------------------------------
  task automatic x_start();
    release_both();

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
  endtask

  // Each reset is released half a period after its fourth rising edge. Both
  // asserted together, core_rst_n is also held until reg_clk has risen twice,
  // because the register domain's access request is unknown until its
  // clock-aligned reset has acted (interface description, section 6).
  int reg_edges;

  always @(posedge reg_clk) reg_edges++;

  task automatic release_both();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        while (reg_edges < TOGETHER_EDGES) @(posedge core_clk);
        #(core_period_ns / 2) core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(reg_period_ns / 2) reg_rst_n = 1'b1;
        reg_released = 1'b1;
      end
    join
  endtask

  // ----------------------------------------------------------------------------
  //  Reset through the test_mode bypass
  // ----------------------------------------------------------------------------
  // Each step is judged before the clock edge that the synchronizer would
  // need, so a reset that still runs through it fails here.
  task automatic reset_bypass();
    int taken;

    release_both();

    // Register values and a partial block that a reset must clear or keep
    write_register(TABLE_SELECT, SELECT_VALUE);
    write_register(TABLE_DATA_LOW, DATA_VALUE);
    read_expect(TABLE_SELECT, SELECT_VALUE, "after its write");
    read_expect(TABLE_DATA_LOW, DATA_VALUE, "after its write");
    push_words(EARLY_WORDS, taken);
    verify(taken == EARLY_WORDS && in_ready === 1'b1,
           $sformatf("the packer took %0d of %0d words, in_ready %b", taken, EARLY_WORDS, in_ready));

    // Core reset alone
    @(negedge core_clk) core_rst_n = 1'b0;
    #(core_period_ns / 4);
    verify(in_ready === 1'b0 && out_valid === 1'b0,
           $sformatf("in_ready %b, out_valid %b before any core_clk edge after core_rst_n fell", in_ready, out_valid));
    repeat (RESET_CYCLES) @(posedge core_clk);
    read_expect(TABLE_DATA_LOW, DATA_VALUE, "during the core reset");
    @(negedge core_clk) core_rst_n = 1'b1;
    #(core_period_ns / 4);
    verify(in_ready === 1'b1, $sformatf("in_ready %b before any core_clk edge after core_rst_n rose", in_ready));
    read_expect(TABLE_SELECT, SELECT_VALUE, "after the core reset");
    read_expect(TABLE_DATA_LOW, DATA_VALUE, "after the core reset");
    push_words(PACKER_WORDS + 1, taken);
    verify(taken == PACKER_WORDS,
           $sformatf("the packer took %0d words after the core reset, %0d when empty", taken, PACKER_WORDS));

    // Register reset alone, with an acknowledged read held and the packer full
    @(negedge reg_clk);
    cfg_addr = TABLE_DATA_LOW;
    cfg_we   = 1'b0;
    cfg_req  = 1'b1;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++) @(negedge reg_clk);
    verify(cfg_ack === 1'b1 && cfg_rdata === DATA_VALUE,
           $sformatf("a read of 0x%02h gives cfg_ack %b, data 0x%08h", TABLE_DATA_LOW, cfg_ack, cfg_rdata));
    @(negedge reg_clk) reg_rst_n = 1'b0;
    #(reg_period_ns / 4);
    verify(cfg_ack === 1'b0, $sformatf("cfg_ack %b before any reg_clk edge after reg_rst_n fell", cfg_ack));
    cfg_req = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // A read raised with the release is served at the first reg_clk edge.
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cfg_req   = 1'b1;
    @(negedge reg_clk);
    verify(cfg_ack === 1'b1 && cfg_rdata === '0,
           $sformatf("cfg_ack %b, data 0x%08h one reg_clk edge after reg_rst_n rose", cfg_ack, cfg_rdata));
    cfg_req = 1'b0;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b0; cycle++) @(negedge reg_clk);
    read_expect(TABLE_SELECT, '0, "after the register reset");
    read_expect(CONTROL, 32'h1, "after the register reset");
    push_words(1, taken);
    verify(taken == 0 && in_ready === 1'b0,
           $sformatf("the packer took %0d words after the register reset, in_ready %b", taken, in_ready));

    repeat (WATCH_CYCLES) @(negedge core_clk);
    judge();
  endtask

  function automatic void verify(bit ok, string text);
    checks++;
    if (!ok) begin
      misses++;
      $error("FAIL reset bypass: %0s, at %t", text, $realtime);
    end
  endfunction

  // Framer words offered while in_ready is 1, at most limit
  task automatic push_words(input int limit, output int taken);
    taken = 0;
    forever begin
      @(negedge core_clk);
      if (in_ready !== 1'b1 || taken == limit) break;
      in_data  = $urandom;
      in_valid = 1'b1;
      taken++;
    end
    in_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  //  Register port
  // ----------------------------------------------------------------------------
  // Four-phase access, bounded so that a missing acknowledge is seen
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit acknowledged);
    @(negedge reg_clk);
    cfg_addr  = address;
    cfg_we    = write;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++) @(negedge reg_clk);
    acknowledged = cfg_ack === 1'b1;
    value        = cfg_rdata;
    cfg_req      = 1'b0;
    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b0; cycle++) @(negedge reg_clk);
  endtask

  task automatic read(logic [7:0] address);
    logic [31:0] value;
    bit          acknowledged;

    access(1'b0, address, '0, value, acknowledged);
    if (acknowledged) begin
      reads_done++;
    end else begin
      flag($sformatf("cfg_ack of a read of 0x%02h", address), "never 1");
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          acknowledged;

    access(1'b1, address, data, value, acknowledged);
    verify(acknowledged, $sformatf("no acknowledge of a write of 0x%02h", address));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string when);
    logic [31:0] value;
    bit          acknowledged;

    access(1'b0, address, '0, value, acknowledged);
    verify(acknowledged && value === expected,
           $sformatf("register 0x%02h reads %0s %0s, 0x%08h expected", address,
                     acknowledged ? $sformatf("0x%08h", value) : "without acknowledge", when, expected));
  endtask

  // ----------------------------------------------------------------------------
  //  Verdict
  // ----------------------------------------------------------------------------
  task automatic judge();
    string unjudged = watch_scan_out ? "" : ", scan_out unjudged";

    if (!core_samples || !reg_samples || (test == "x_start" && reads_done != $size(READS))) begin
      $error("FAIL %0s: watched %0d core and %0d reg samples, %0d of %0d reads", verdict, core_samples,
             reg_samples, reads_done, $size(READS));
    end else if (unknown || misses) begin
      foreach (unknown_by_port[name]) $error("FAIL %0s: %0s unknown in %0d samples", verdict, name, unknown_by_port[name]);
      $error("FAIL %0s: %0d unknown samples after reset, %0d of %0d checks missed, out_ready %0b", verdict,
             unknown, misses, checks, ready_level);
    end else if (test == "x_start") begin
      $display("PASS reset X: out_ready %0b, no X or Z in %0d core and %0d reg samples, %0d reads%0s",
               ready_level, core_samples, reg_samples, reads_done, unjudged);
    end else begin
      $display("PASS reset bypass: test_mode 1, %0d checks, no X or Z in %0d core and %0d reg samples%0s",
               checks, core_samples, reg_samples, unjudged);
    end
  endtask

endmodule
