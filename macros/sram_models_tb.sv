// ----------------------------------------------------------------------
// sram_models_tb.sv  Testbench of the SRAM behavioural models
// ----------------------------------------------------------------------

// The models carry no timescale of their own, so they are included here
// under the testbench's, as the simulation flow does.
`timescale 1ns/1ps
`include "sram_1r1w_64x64_2clk.sv"
`include "sram_1r1w_128x64.sv"

module sram_models_tb;

  // clocks
  logic core_clk;
  logic reg_clk;

  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
  end

  always #0.492 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;

  // two-clock macro
  logic        stage_rce = 1'b0;
  logic [5:0]  stage_raddr = '0;
  logic [63:0] stage_rdata;
  logic        stage_wce = 1'b0;
  logic [5:0]  stage_waddr = '0;
  logic [63:0] stage_wdata = '0;

  sram_1r1w_64x64_2clk stage (
    .rclk  (core_clk),
    .rce   (stage_rce),
    .raddr (stage_raddr),
    .rdata (stage_rdata),
    .wclk  (reg_clk),
    .wce   (stage_wce),
    .waddr (stage_waddr),
    .wdata (stage_wdata)
  );

  // one-clock macro
  logic        thresh_rce = 1'b0;
  logic [6:0]  thresh_raddr = '0;
  logic [63:0] thresh_rdata;
  logic        thresh_wce = 1'b0;
  logic [6:0]  thresh_waddr = '0;
  logic [63:0] thresh_wdata = '0;

  sram_1r1w_128x64 thresh (
    .rclk  (core_clk),
    .rce   (thresh_rce),
    .raddr (thresh_raddr),
    .rdata (thresh_rdata),
    .wclk  (core_clk),
    .wce   (thresh_wce),
    .waddr (thresh_waddr),
    .wdata (thresh_wdata)
  );

  // checks
  int passed = 0;
  int failed = 0;

  // Never driven, so it reads X only in a four-state simulator.
  logic four_state_probe;

  function automatic logic [63:0] word_of(input int seed, input int address);
    return {32'(seed * 32'h9e37_79b9 + address), 32'(address * 32'h85eb_ca6b ^ seed)};
  endfunction

  task automatic expect_word(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
    end
  endtask

  task automatic expect_flag(input string what, input bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // two-clock macro: write on reg_clk, read on core_clk
  task automatic test_stage();

    // power-up content
    @(negedge core_clk);
    stage_rce = 1'b1;
    stage_raddr = 6'd3;
    @(posedge core_clk);
    #0.3;
    if ($isunknown(four_state_probe)) begin
      expect_flag("stage: unwritten word reads X", $isunknown(stage_rdata));
    end

    // fill
    for (int address = 0; address < 64; address++) begin
      @(negedge reg_clk);
      stage_wce = 1'b1;
      stage_waddr = 6'(address);
      stage_wdata = word_of(1, address);
    end
    @(negedge reg_clk);
    stage_wce = 1'b0;

    // read back
    for (int address = 0; address < 64; address++) begin
      @(negedge core_clk);
      stage_raddr = 6'(address);
      @(posedge core_clk);
      #0.3;
      expect_word($sformatf("stage: word %0d", address), stage_rdata, word_of(1, address));
    end

    // read enable low holds the data
    @(negedge core_clk);
    stage_rce = 1'b0;
    stage_raddr = 6'd5;
    repeat (3) @(posedge core_clk);
    #0.3;
    expect_word("stage: hold with rce low", stage_rdata, word_of(1, 63));

    // write enable low leaves the word
    @(negedge reg_clk);
    stage_waddr = 6'd5;
    stage_wdata = ~word_of(1, 5);
    @(negedge reg_clk);
    @(negedge core_clk);
    stage_rce = 1'b1;
    @(posedge core_clk);
    #0.3;
    expect_word("stage: no write with wce low", stage_rdata, word_of(1, 5));
    stage_rce = 1'b0;
  endtask

  // one-clock macro: same-edge read and write
  task automatic test_thresh();
    for (int address = 0; address < 128; address++) begin
      @(negedge core_clk);
      thresh_wce = 1'b1;
      thresh_waddr = 7'(address);
      thresh_wdata = word_of(2, address);
    end

    // read and write word 77 on one edge
    @(negedge core_clk);
    thresh_wce = 1'b1;
    thresh_waddr = 7'd77;
    thresh_wdata = word_of(3, 77);
    thresh_rce = 1'b1;
    thresh_raddr = 7'd77;
    @(posedge core_clk);
    #0.3;
    expect_word("thresh: same-edge read returns the old word", thresh_rdata, word_of(2, 77));

    @(negedge core_clk);
    thresh_wce = 1'b0;
    @(posedge core_clk);
    #0.3;
    expect_word("thresh: next read returns the new word", thresh_rdata, word_of(3, 77));

    // last and first words
    @(negedge core_clk);
    thresh_raddr = 7'd127;
    @(posedge core_clk);
    #0.3;
    expect_word("thresh: word 127", thresh_rdata, word_of(2, 127));
    @(negedge core_clk);
    thresh_raddr = 7'd0;
    @(posedge core_clk);
    #0.3;
    expect_word("thresh: word 0", thresh_rdata, word_of(2, 0));
    thresh_rce = 1'b0;
  endtask

  initial begin
    test_stage();
    test_thresh();
    $display("sram_models_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sram_models_tb: model checks failed");
    end
    $finish;
  end

endmodule
