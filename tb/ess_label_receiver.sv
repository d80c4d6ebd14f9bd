// ============================================================================
//  ess_label_receiver.sv    Label stream receiver and checker
// ============================================================================

`timescale 1ns/1ps

module ess_label_receiver
  import ess_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_hold,
  input  logic        core_reset_edge,
  input  logic [31:0] out_data,
  input  logic        out_sob,
  input  logic        out_valid,
  output logic        out_ready
);

  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_BURSTS, READY_AFTER_VALID} ready_mode_t;

  // Set by the test
  ready_mode_t mode;
  int          ready_percent;

  // Stream state
  int          start_block;
  bit          pending;
  bit          last_valid;
  logic [31:0] last_data;
  logic        last_sob;
  logic [31:0] block_words [WINDOWS];
  bit          block_good;
  int          slack;
  int          burst_left;
  bit          burst_level;
  int          ready_delay;
  bit          ready_level;
  bit          reset_seen;

  initial begin
    mode          = READY_ON;
    ready_percent = 50;
    start_block   = 0;
    pending       = 0;
    last_valid    = 0;
    last_data     = '0;
    last_sob      = 0;
    block_good    = 1;
    slack         = ESS_S0;
    burst_left    = 0;
    burst_level   = 0;
    ready_delay   = 0;
    ready_level   = 0;
    reset_seen    = 0;
    out_ready     = 0;
    foreach (block_words[k]) block_words[k] = '0;
  end

  // ==========================================================================
  //  Word and block checks
  // ==========================================================================
  function automatic void finish_block(longint block, int vector);
    int     energy = 0;
    int     squares = 0;
    block_t index;
    string  fault;
    for (int k = 0; k < WINDOWS; k++)
      for (int p = 0; p < ESS_N; p++) begin
        energy  += label_cost(block_words[k][2 * p +: 2]);
        squares += (2 * block_words[k][2 * p +: 2] + 1) * (2 * block_words[k][2 * p +: 2] + 1);
      end
    if (energy > ESS_E_MAX || squares > SQUARE_LIMIT)
      report_error($sformatf("block %0d energy %0d and squares %0d exceed %0d and %0d",
                             block, energy, squares, ESS_E_MAX, SQUARE_LIMIT));
    if (block_good) begin
      fault = decode_block(block_words, index);
      if (fault != "")
        report_error($sformatf("block %0d (vector %0d) does not decode: %s", block, vector, fault));
      else if (index !== block_image[vector])
        report_error($sformatf("block %0d decodes to %h, not %h", block, index, block_image[vector]));
    end
    if (block < last_word_edge.size() && core_cycle - last_word_edge[block] > worst_latency)
      worst_latency = int'(core_cycle - last_word_edge[block]);
    blocks_delivered++;
    block_good = 1;
  endfunction

  function automatic void take_word(logic [31:0] data, logic sob);
    longint      block  = words_delivered / WINDOWS;
    int          window = int'(words_delivered % WINDOWS);
    int          vector = vector_block(start_block, block);
    logic [32:0] wanted = label_image[vector * WINDOWS + window];

    if (block >= last_word_edge.size())
      report_error($sformatf("label word %0d of block %0d arrives before the block's last framer word (%0d blocks in)",
                             window, block, last_word_edge.size()));
    if ({sob, data} !== wanted) begin
      report_error($sformatf("block %0d window %0d (vector %0d): out_sob %b out_data %h, expected %b %h",
                             block, window, vector, sob, data, wanted[32], wanted[31:0]));
      block_good = 0;
    end

    if (window == 0) begin
      first_label_edge.push_back(core_cycle);
      slack = ESS_S0;
    end
    block_words[window] = data;
    count_window(data, thresh_address(window, slack));
    begin
      int energy;
      int address [ESS_N];
      window_path(data, energy, address);
      slack -= energy - ESS_E_LO;
      if (window < WINDOWS - 1 && slack > ESS_SMAX[window + 1]) slack = ESS_SMAX[window + 1];
      if (slack < ESS_SMIN[(window + 1) % WINDOWS]) slack = ESS_SMIN[(window + 1) % WINDOWS];
    end
    words_delivered++;
    windows_taken++;
    if (window == WINDOWS - 1) finish_block(block, vector);
  endfunction

  // ==========================================================================
  //  Sample, check and drive at the falling edge
  // ==========================================================================
  always @(negedge core_clk) begin
    bit transferred;
    bit ready_next;

    transferred = pending;
    if (pending) take_word(last_data, last_sob);
    pending = 0;

    // Every window of a block that was sent and not delivered may have read
    // some macros before the reset discarded it
    if (core_reset_edge && !reset_seen)
      windows_lost += WINDOWS * last_word_edge.size() > words_delivered ?
                      WINDOWS * last_word_edge.size() - words_delivered : 0;
    reset_seen = core_reset_edge;

    if (core_reset_edge) begin
      start_block = next_start_block;
      restart_stream();
      block_good = 1;
    end

    if (checks_on) begin
      if (core_hold && out_valid !== 1'b0)
        report_error($sformatf("out_valid is %b while the core reset is in effect", out_valid));
      else if (out_valid !== 1'b0 && out_valid !== 1'b1)
        report_error("out_valid is unknown");
      else if (last_valid && !transferred && !core_reset_edge &&
               (out_valid !== 1'b1 || out_data !== last_data || out_sob !== last_sob))
        report_error($sformatf("label word changed before its transfer: valid %b sob %b data %h, held %b %h",
                               out_valid, out_sob, out_data, last_sob, last_data));
      if (quiet_output && out_valid === 1'b1)
        report_error("out_valid rises while no block may be shaped");
    end

    // Ready for the next edge
    case (mode)
      READY_ON:     ready_next = 1;
      READY_OFF:    ready_next = 0;
      READY_RANDOM: ready_next = chance(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left  = burst_level ? random_range(1, 40) : random_range(1, 80);
        end
        burst_left--;
        ready_next = burst_level;
      end
      default: begin
        // Ready rises only once out_valid has been seen
        if (transferred) ready_delay = random_range(0, 3);
        ready_next = 0;
        if (out_valid === 1'b1) begin
          if (ready_level && !transferred) ready_next = 1;
          else if (ready_delay == 0)       ready_next = 1;
          else                             ready_delay--;
        end
      end
    endcase
    ready_level = ready_next;
    out_ready <= ready_next;

    last_valid = out_valid === 1'b1 && !core_hold;
    last_data  = out_data;
    last_sob   = out_sob;
    pending    = last_valid && ready_next;
  end

  task automatic wait_blocks(longint count, int limit_cycles, string what);
    longint start = core_cycle;
    while (blocks_delivered < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: %0d of %0d blocks delivered after %0d cycles",
                               what, blocks_delivered, count, limit_cycles));
        return;
      end
    end
  endtask

endmodule
