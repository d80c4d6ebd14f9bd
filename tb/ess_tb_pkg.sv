// ============================================================================
//  ess_tb_pkg.sv        Testbench tables, decoder and shared records
// ============================================================================

`timescale 1ns/1ps

package ess_tb_pkg;

`include "tests/cases/ess_params.svh"

  // ==========================================================================
  //  Sizes
  // ==========================================================================
  localparam int WINDOWS        = 8;
  localparam int STAGE_WORDS    = 64;
  localparam int THRESH_WORDS   = 128;
  localparam int THRESH_MACROS  = 4;
  localparam int TABLES         = 20;
  localparam int WORD_BITS      = 32;
  localparam int READ_ENERGIES  = ESS_E_LO + 8;
  localparam int COUNT_MAX      = 'hffff;
  localparam int SQUARE_LIMIT   = 8 * ESS_E_MAX + 8 * ESS_N;

  typedef logic [255:0]              wide_t;
  typedef logic [ESS_BLOCK_BITS-1:0] block_t;

  // Register map
  localparam logic [7:0] REG_CONTROL      = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h01;
  localparam logic [7:0] REG_TABLE_SELECT = 8'h02;
  localparam logic [7:0] REG_DATA_LOW     = 8'h03;
  localparam logic [7:0] REG_DATA_HIGH    = 8'h04;
  localparam logic [7:0] REG_INFO         = 8'h05;
  localparam logic [7:0] REG_ERROR_COUNT  = 8'h20;

  // ==========================================================================
  //  Model images
  // ==========================================================================
  logic [63:0] stage_image  [ESS_N * STAGE_WORDS];
  logic [63:0] thresh_image [THRESH_MACROS * THRESH_WORDS];
  block_t      block_image  [ESS_CASE_BLOCKS];
  logic [31:0] framer_image [ESS_CASE_FRAMER_WORDS];
  logic [32:0] label_image  [ESS_CASE_LABEL_WORDS];

  // Words that the design is expected to hold, set by accepted writes
  logic [63:0] stage_held  [ESS_N * STAGE_WORDS];
  logic [63:0] thresh_held [THRESH_MACROS * THRESH_WORDS];

  // Bits inverted when the tables are loaded
  logic [63:0] stage_flip  [ESS_N * STAGE_WORDS];
  logic [63:0] thresh_flip [THRESH_MACROS * THRESH_WORDS];

  // ==========================================================================
  //  Run state shared by the bench modules
  // ==========================================================================
  longint core_cycle;
  longint reg_cycle;
  int     errors;
  int     error_limit = 12;
  string  test_name;
  bit     checks_on;

  // Stream records, restarted by every core reset
  int     next_start_block;
  longint last_word_edge [$];
  longint blocks_delivered;
  longint words_delivered;
  longint first_label_edge [$];
  int     worst_latency;
  bit     quiet_output;

  // Parity error counters as the delivered windows predict them
  int     expected_count [TABLES];
  longint count_total    [TABLES];

  // Macro reads, one entry for each bound monitor. The monitors are bound by
  // the read check outside this bench, which sets +read_monitor.
  bit     read_checks;
  string  read_name  [$];
  int     read_words [$];
  longint read_count [$];
  longint read_base  [$];
  bit     read_judged;
  bit     read_hold;
  bit     shaper_drained;

  // Windows delivered and windows lost to core resets, never restarted
  longint windows_taken;
  longint windows_lost;
  longint taken_base;
  longint lost_base;

  // ==========================================================================
  //  Reporting
  // ==========================================================================
  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns) %s: %s", core_cycle, $realtime, test_name, text);
    if (errors >= error_limit) begin
      $display("ERROR too many errors, run stopped");
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  //  Macro reads
  // ==========================================================================
  localparam string READ_RULE = {"a macro is read only for a valid window in a cycle that is not frozen, ",
                                 "once per window, and never during a reset or while the shaper is drained"};

  function automatic int add_read_port(string name, int words);
    read_name.push_back(name);
    read_words.push_back(words);
    read_count.push_back(0);
    read_base.push_back(0);
    return read_name.size() - 1;
  endfunction

  // Without a monitor on each of the 20 macros the read rule is unchecked
  function automatic void check_read_ports(string what);
    int stage_ports  = 0;
    int thresh_ports = 0;
    if (!read_checks) return;
    foreach (read_words[m]) begin
      if (read_words[m] == STAGE_WORDS) stage_ports++;
      if (read_words[m] == THRESH_WORDS) thresh_ports++;
    end
    if (stage_ports != ESS_N || thresh_ports != THRESH_MACROS || read_words.size() != TABLES)
      report_error($sformatf("%s: read monitors on %0d stage and %0d threshold macros, expected %0d and %0d",
                             what, stage_ports, thresh_ports, ESS_N, THRESH_MACROS));
    if (!read_judged) report_error($sformatf("%s: the macro read monitors were never armed", what));
  endfunction

  // Called once the shaper is drained, so every window read since the last
  // call has been delivered or lost to a core reset. A lost window may have
  // read some macros and not others, so only then is a range allowed.
  function automatic void check_window_reads(string what);
    longint taken = windows_taken - taken_base;
    longint lost  = windows_lost - lost_base;
    longint reads;
    if (!read_checks) return;
    check_read_ports(what);
    foreach (read_count[m]) begin
      reads = read_count[m] - read_base[m];
      if (reads < taken || reads > taken + lost)
        report_error($sformatf("%s: %s made %0d reads for %0d valid windows%s; %s", what, read_name[m], reads,
                               taken, lost > 0 ? $sformatf(" and %0d lost to core resets", lost) : "",
                               READ_RULE));
      read_base[m] = read_count[m];
    end
    taken_base = windows_taken;
    lost_base  = windows_lost;
  endfunction

  // ==========================================================================
  //  Random numbers
  // ==========================================================================
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 32'h1;
    repeat (8) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  //  Table fields
  // ==========================================================================
  function automatic int label_cost(logic [1:0] label);
    case (label)
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 3;
      default: return 6;
    endcase
  endfunction

  function automatic longint stage_count(int stage, int energy, int field);
    logic [63:0] word;
    logic [20:0] count;
    if (field == 0) return 0;
    word  = stage_image[stage * STAGE_WORDS + energy];
    count = word[21 * (field - 1) +: 21];
    return longint'(count[15:0]) << count[19:16];
  endfunction

  function automatic bit stage_parity_error(logic [63:0] word);
    return (^word[20:0]) | (^word[41:21]) | (^word[62:42]);
  endfunction

  function automatic bit thresh_parity_error(logic [63:0] word);
    return (^word[31:0]) | (^word[63:32]);
  endfunction

  function automatic int thresh_address(int window, int slack);
    return ESS_OFFSET[window] + slack - ESS_SMIN[window];
  endfunction

  function automatic wide_t threshold(int window, int slack, int class_index);
    wide_t word;
    int    address;
    if (class_index == 0) return '0;
    address = thresh_address(window, slack);
    for (int q = 0; q < THRESH_MACROS; q++)
      word[64 * q +: 64] = thresh_image[q * THRESH_WORDS + address];
    return wide_t'(word[32 * (class_index - 1) +: 31]) << ESS_F[window];
  endfunction

  // ==========================================================================
  //  Window paths
  // ==========================================================================
  // Stage read addresses of a window, from its labels alone
  function automatic void window_path(logic [31:0] labels, output int energy,
                                      output int address [ESS_N]);
    int remaining;
    energy = 0;
    for (int p = 0; p < ESS_N; p++) energy += label_cost(labels[2 * p +: 2]);
    remaining = energy;
    for (int p = 0; p < ESS_N; p++) begin
      address[p] = remaining;
      remaining -= label_cost(labels[2 * p +: 2]);
    end
  endfunction

  // ==========================================================================
  //  Block decoder
  // ==========================================================================
  // Rebuilds the block index from the labels and checks that the encoder
  // would have made the same choices at every window and stage. Returns an
  // empty string when the block is a valid code word of the index.
  function automatic string decode_block(logic [31:0] words [WINDOWS],
                                         output block_t index);
    int     energy  [WINDOWS];
    int     slack   [WINDOWS + 1];
    int     klass   [WINDOWS];
    longint rank    [WINDOWS];
    int     address [ESS_N];
    longint part    [ESS_N];
    longint residual;
    wide_t  value;
    wide_t  upper;
    int     label;

    index    = '0;
    slack[0] = ESS_S0;
    for (int k = 0; k < WINDOWS; k++) begin
      window_path(words[k], energy[k], address);
      klass[k] = energy[k] - ESS_E_LO;
      if (klass[k] < 0 || klass[k] > 7)
        return $sformatf("window %0d energy %0d is outside the classes", k, energy[k]);
      if (slack[k] - klass[k] < 0)
        return $sformatf("window %0d class %0d exceeds slack %0d", k, klass[k], slack[k]);
      slack[k + 1] = slack[k] - klass[k];
      if (k < WINDOWS - 1 && slack[k + 1] > ESS_SMAX[k + 1]) slack[k + 1] = ESS_SMAX[k + 1];

      // Rank within the energy, with the encoder's choice checked per stage
      for (int p = 0; p < ESS_N; p++) begin
        label   = words[k][2 * p +: 2];
        part[p] = stage_count(p, address[p], label);
      end
      residual = 0;
      for (int p = ESS_N - 1; p >= 0; p--) begin
        residual += part[p];
        label = words[k][2 * p +: 2];
        if (label < 3 && residual >= stage_count(p, address[p], label + 1))
          return $sformatf("window %0d stage %0d rank %0d is beyond label %0d", k, p, residual, label);
      end
      rank[k] = residual;
      if (rank[k] >= (longint'(1) << ESS_M[klass[k]]))
        return $sformatf("window %0d rank %0d needs more than %0d bits", k, rank[k], ESS_M[klass[k]]);
    end

    // Residual index from the last window back
    value = '0;
    for (int k = WINDOWS - 1; k >= 0; k--) begin
      value = threshold(k, slack[k], klass[k]) + (value << ESS_M[klass[k]]) + wide_t'(rank[k]);
      upper = threshold(k, slack[k], klass[k] + 1);
      if (klass[k] == 7) upper = threshold(k, slack[k], 8);
      if (value >= upper)
        return $sformatf("window %0d residual is beyond class %0d", k, klass[k]);
    end
    if (value >> ESS_BLOCK_BITS != 0) return "index is wider than a block";
    index = value[ESS_BLOCK_BITS-1:0];
    return "";
  endfunction

  // Threshold addresses that the windows of a block read
  function automatic void block_slacks(logic [31:0] words [WINDOWS], output int address [WINDOWS]);
    int slack = ESS_S0;
    int energy;
    int stages [ESS_N];
    for (int k = 0; k < WINDOWS; k++) begin
      address[k] = thresh_address(k, slack);
      window_path(words[k], energy, stages);
      slack -= energy - ESS_E_LO;
      if (k < WINDOWS - 1 && slack > ESS_SMAX[k + 1]) slack = ESS_SMAX[k + 1];
      if (slack < 0) slack = 0;
    end
  endfunction

  // ==========================================================================
  //  Stream layout
  // ==========================================================================
  // Word of a stream that carries the last bit of block b
  function automatic longint last_word_of_block(longint block);
    return (block * ESS_BLOCK_BITS + ESS_BLOCK_BITS - 1) / WORD_BITS;
  endfunction

  function automatic int vector_block(int start, longint block);
    return int'((longint'(start) + block) % ESS_CASE_BLOCKS);
  endfunction

  // Even vector blocks start on a word boundary
  function automatic int start_word(int start);
    return (start * ESS_BLOCK_BITS) / WORD_BITS;
  endfunction

  function automatic void restart_stream();
    first_label_edge.delete();
    blocks_delivered = 0;
    words_delivered  = 0;
    foreach (expected_count[t]) expected_count[t] = 0;
  endfunction

  // Accepted table writes update the held images
  function automatic void hold_write(int table_number, int address, logic [63:0] data);
    if (table_number < ESS_N)
      stage_held[table_number * STAGE_WORDS + (address % STAGE_WORDS)] = data;
    else if (table_number < TABLES)
      thresh_held[(table_number - ESS_N) * THRESH_WORDS + address] = data;
  endfunction

  // Counts that one delivered window adds
  function automatic void count_window(logic [31:0] labels, int thresh_word);
    int energy;
    int address [ESS_N];
    window_path(labels, energy, address);
    for (int p = 0; p < ESS_N; p++)
      if (energy >= 0 && address[p] < STAGE_WORDS &&
          stage_parity_error(stage_held[p * STAGE_WORDS + address[p]])) begin
        count_total[p]++;
        if (expected_count[p] < COUNT_MAX) expected_count[p]++;
      end
    for (int q = 0; q < THRESH_MACROS; q++)
      if (thresh_parity_error(thresh_held[q * THRESH_WORDS + thresh_word])) begin
        count_total[ESS_N + q]++;
        if (expected_count[ESS_N + q] < COUNT_MAX) expected_count[ESS_N + q]++;
      end
  endfunction

endpackage
