// ============================================================================
//  ess_framer.sv        Framer stream driver for the shaper testbench
// ============================================================================

`timescale 1ns/1ps

module ess_framer
  import ess_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_hold,
  input  logic        core_reset_edge,
  output logic [31:0] in_data,
  output logic        in_valid,
  input  logic        in_ready
);

  // Set by the test
  bit     active;
  int     gap_percent;
  int     decoy_percent;
  longint word_limit;
  bit     offer_in_reset;

  // Stream state
  int     start_block;
  longint words_sent;
  bit     pending;
  bit     ready_seen;

  initial begin
    active         = 0;
    gap_percent    = 0;
    decoy_percent  = 25;
    word_limit     = -1;
    offer_in_reset = 1;
    start_block    = 0;
    words_sent     = 0;
    pending        = 0;
    ready_seen     = 0;
    in_valid       = 0;
    in_data        = '0;
  end

  function automatic logic [31:0] stream_word(longint word);
    return framer_image[int'((longint'(start_word(start_block)) + word) % ESS_CASE_FRAMER_WORDS)];
  endfunction

  // Word count that completes the first `blocks` blocks of the stream
  function automatic longint words_for_blocks(longint blocks);
    return blocks == 0 ? 0 : last_word_of_block(blocks - 1) + 1;
  endfunction

  // ==========================================================================
  //  Drive and account at the falling edge
  // ==========================================================================
  always @(negedge core_clk) begin
    // Transfer made at the last rising edge
    if (pending) begin
      if (last_word_of_block(last_word_edge.size()) == words_sent)
        last_word_edge.push_back(core_cycle);
      words_sent++;
    end
    pending = 0;

    // The stream restarts with the release, which always falls in the
    // high phase, so the next edge can already take its first word
    if (core_reset_edge && core_rst_n === 1'b1) begin
      start_block = next_start_block;
      words_sent  = 0;
      last_word_edge.delete();
    end

    ready_seen = in_ready;
    if (checks_on && core_hold && in_ready !== 1'b0)
      report_error($sformatf("in_ready is %b while the core reset is in effect", in_ready));
    else if (checks_on && in_ready !== 1'b0 && in_ready !== 1'b1)
      report_error("in_ready is unknown");

    // Next offer. While in_ready is low the next edge takes nothing, so a
    // valid word of noise may stand there instead of the stream.
    if (active && (offer_in_reset || !core_hold) && in_ready === 1'b0 && chance(decoy_percent)) begin
      in_valid <= 1'b1;
      in_data  <= next_random();
    end else if (active && (word_limit < 0 || words_sent < word_limit) &&
                 (offer_in_reset || !core_hold) && !chance(gap_percent)) begin
      in_valid <= 1'b1;
      in_data  <= stream_word(words_sent);
      pending   = in_ready === 1'b1;
    end else begin
      in_valid <= 1'b0;
      in_data  <= next_random();
    end
  end

  task automatic wait_words(longint count, int limit_cycles, string what);
    longint start = core_cycle;
    while (words_sent < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: %0d of %0d framer words taken after %0d cycles",
                               what, words_sent, count, limit_cycles));
        return;
      end
    end
  endtask

endmodule
