// ============================================================================
//  bridgton_ess_tb.sv       Self-checking testbench of the shaper slice
// ============================================================================

`timescale 1ns/1ps

module bridgton_ess_tb;

  import ess_tb_pkg::*;

  // ==========================================================================
  //  Design ports
  // ==========================================================================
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

  // ==========================================================================
  //  Reset tracking
  // ==========================================================================
  // A reset level seen at a rising edge holds the ports off from that edge.
  // The two-flop synchronizer and the registered reset keep them off for
  // two more edges after the release, except in test mode, where the reset
  // port reaches the registers directly.
  logic core_reset_edge;
  logic core_hold;
  logic core_synced_hold;
  logic core_reset_before;
  logic reg_reset_edge;
  logic reg_hold;
  logic reg_reset_before;

  always @(posedge core_clk) begin
    core_cycle        = core_cycle + 1;
    core_synced_hold  = !core_rst_n || core_reset_edge || core_reset_before;
    core_reset_before = core_reset_edge;
    core_reset_edge   = !core_rst_n;
  end

  assign core_hold = test_mode ? core_reset_edge && !core_rst_n : core_synced_hold;

  // Macro read monitors take the reset state of the next rising edge from
  // here. They are armed once the reset has been seen at two edges, so that
  // reads left by a random start are not judged.
  always @(negedge core_clk) begin
    read_hold = core_hold;
    if (checks_on && core_reset_edge && core_reset_before) read_judged = 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle        = reg_cycle + 1;
    reg_hold         = !reg_rst_n || reg_reset_edge || reg_reset_before;
    reg_reset_before = reg_reset_edge;
    reg_reset_edge   = !reg_rst_n;
  end

  // ==========================================================================
  //  Stream and register agents
  // ==========================================================================
  ess_framer framer (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_hold       (core_hold),
    .core_reset_edge (core_reset_edge),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (in_ready)
  );

  ess_label_receiver receiver (
    .core_clk        (core_clk),
    .core_hold       (core_hold),
    .core_reset_edge (core_reset_edge),
    .out_data        (out_data),
    .out_sob         (out_sob),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

  ess_register_port regs (
    .reg_clk   (reg_clk),
    .reg_hold  (reg_hold),
    .any_reset (!core_rst_n || !reg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // ==========================================================================
  //  Clocks
  // ==========================================================================
  realtime core_period;
  realtime reg_period;
  realtime reg_phase;
  bit      clocks_on;
  int      seed;

  initial begin
    core_clk = 0;
    wait (clocks_on);
    forever begin
      #(core_period - core_period / 2.0) core_clk = 1;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    wait (clocks_on);
    #(reg_phase);
    forever begin
      #(reg_period - reg_period / 2.0) reg_clk = 1;
      #(reg_period / 2.0) reg_clk = 0;
    end
  end

  // ==========================================================================
  //  Resets
  // ==========================================================================
  realtime core_release_time;
  realtime reg_release_time;

  // Resets change early in the high phase, so the falling-edge samples of
  // the agents always see the level that the next rising edge will use.
  function automatic realtime core_skew();
    return core_period / 2.0 * random_range(10, 80) / 100.0;
  endfunction

  function automatic realtime reg_skew();
    return reg_period / 2.0 * random_range(10, 80) / 100.0;
  endfunction

  // The release keeps the phase of the assertion, so that a reset of n
  // cycles is exactly n periods long.
  realtime core_reset_skew;

  task automatic assert_core_reset();
    @(posedge core_clk);
    core_reset_skew = core_skew();
    #(core_reset_skew) core_rst_n = 0;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_reset_skew) core_rst_n = 1;
    core_release_time = $realtime;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic register_reset(int cycles);
    realtime skew;
    @(posedge reg_clk);
    skew = reg_skew();
    #(skew) reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(skew) reg_rst_n = 1;
    reg_release_time = $realtime;
  endtask

  // Both at once, each released after its own minimum length
  task automatic both_resets();
    realtime start;
    assert_core_reset();
    reg_rst_n = 0;
    start = $realtime;
    fork
      begin
        release_core_reset(4);
        expect_in_ready("after both resets");
      end
      begin
        #(4.0 * reg_period);
        @(posedge reg_clk);
        #(0.1 * reg_period) reg_rst_n = 1;
        reg_release_time = $realtime;
      end
    join
    if (reg_release_time - start < 4.0 * reg_period || core_release_time - start < 3.999 * core_period)
      report_error("bench reset shorter than its minimum length");
  endtask

  task automatic power_up();
    core_rst_n = 0;
    reg_rst_n  = 0;
    clocks_on  = 1;
    repeat (6) @(posedge reg_clk);
    checks_on = 1;
    core_reset_skew = core_skew();
    fork
      release_core_reset(1);
      begin
        @(posedge reg_clk);
        #(reg_skew()) reg_rst_n = 1;
        reg_release_time = $realtime;
      end
    join
    expect_in_ready("after power-up");
  endtask

  // in_ready rises within a few cycles once the core reset ends
  task automatic expect_in_ready(string what);
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge core_clk);
      if (framer.ready_seen === 1'b1) return;
    end
    report_error($sformatf("%s: in_ready is still 0 twelve cycles after the core reset ended", what));
  endtask

  // ==========================================================================
  //  Register access
  // ==========================================================================
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    if (address == REG_CONTROL && data[0] == 1'b0) shaper_drained = 0;
    regs.access(1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    regs.access(0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h (mask %h)",
                             what, address, data, expected, mask));
  endtask

  // Once drained, every handed-over block is out and no word follows
  task automatic wait_drained(string what);
    logic [31:0] status;
    bit          quiet;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        if (words_delivered % WINDOWS != 0)
          report_error($sformatf("%s: drained with a partial block, %0d label words", what, words_delivered));
        shaper_drained = 1;
        check_window_reads(what);
        quiet = quiet_output;
        quiet_output = 1;
        wait_core(60);
        quiet_output = quiet;
        return;
      end
    end
    report_error($sformatf("%s: STATUS.drained is not 1 after 200 reads", what));
  endtask

  task automatic pause_and_drain(string what);
    write_register(REG_CONTROL, 32'h1);
    wait_drained(what);
  endtask

  // Clearing pause must show as drained 0 before a later pause can drain
  task automatic resume(string what);
    logic [31:0] status;
    write_register(REG_CONTROL, 32'h0);
    for (int poll = 0; poll < 50; poll++) begin
      read_register(REG_STATUS, status);
      if (status[0] === 1'b0) return;
    end
    report_error($sformatf("%s: STATUS.drained stays 1 after pause was cleared", what));
  endtask

  task automatic select_table(int table_number, int address);
    write_register(REG_TABLE_SELECT, (32'(address) << 8) | 32'(table_number));
  endtask

  task automatic write_pair(logic [63:0] data);
    write_register(REG_DATA_LOW, data[31:0]);
    write_register(REG_DATA_HIGH, data[63:32]);
  endtask

  function automatic logic [63:0] load_word(int table_number, int address);
    if (table_number < ESS_N)
      return stage_image[table_number * STAGE_WORDS + address] ^ stage_flip[table_number * STAGE_WORDS + address];
    return thresh_image[(table_number - ESS_N) * THRESH_WORDS + address] ^
           thresh_flip[(table_number - ESS_N) * THRESH_WORDS + address];
  endfunction

  // Loads words first..first+count-1 of a table with one select
  task automatic load_table(int table_number, int first, int count, int select_offset = 0);
    select_table(table_number, first + select_offset);
    for (int address = first; address < first + count; address++) begin
      write_pair(load_word(table_number, address));
      hold_write(table_number, address, load_word(table_number, address));
    end
  endtask

  // A partial load writes stage words 0..23 and threshold words 0..118,
  // the only words that valid windows read.
  task automatic load_tables(bit full);
    for (int t = 0; t < ESS_N; t++)
      load_table(t, 0, full ? STAGE_WORDS : READ_ENERGIES);
    for (int q = 0; q < THRESH_MACROS; q++)
      load_table(ESS_N + q, 0, full ? THRESH_WORDS : ESS_THRESH_WORDS);
    expect_register(REG_STATUS, 32'h1, "after the table load");
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    for (int t = 0; t < TABLES; t++) begin
      read_register(REG_ERROR_COUNT + 8'(t), data);
      if (data !== 32'(expected_count[t]))
        report_error($sformatf("%s: ERROR_COUNT%0d reads %h, expected %h", what, t, data,
                               expected_count[t]));
    end
  endtask

  // A write that must be dropped leaves write_dropped set and the address stepped
  task automatic dropped_write(int table_number, int address, logic [63:0] data, string what);
    select_table(table_number, address);
    write_pair(data);
    expect_register(REG_TABLE_SELECT, ((32'(address + 1) % THRESH_WORDS) << 8) | 32'(table_number),
                    {what, ", address after a dropped write"});
    expect_register(REG_STATUS, 32'h2, {what, ", write_dropped"}, 32'h2);
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h0, {what, ", write_dropped after its clear"}, 32'hffff_fffe);
  endtask

  // ==========================================================================
  //  Traffic
  // ==========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_blocks(longint blocks, int gap_percent = 0);
    framer.gap_percent = gap_percent;
    framer.word_limit  = framer.words_for_blocks(blocks);
    framer.active      = 1;
  endtask

  task automatic run_blocks(longint blocks, string what, int gap_percent = 0);
    send_blocks(blocks, gap_percent);
    receiver.wait_blocks(blocks, 200 + 60 * int'(blocks - blocks_delivered), what);
  endtask

  // The packer holds exactly two blocks beyond those handed over
  task automatic expect_packer_full(string what);
    longint expected;
    int     steady = 0;
    for (int cycle = 0; cycle < 3000 && steady < 40; cycle++) begin
      @(negedge core_clk);
      steady = (framer.ready_seen === 1'b0) ? steady + 1 : 0;
    end
    expected = (longint'(ESS_BLOCK_BITS) * (blocks_delivered + 2)) / WORD_BITS;
    if (steady < 40)
      report_error($sformatf("%s: in_ready does not stay 0 with the packer full", what));
    else if (framer.words_sent != expected)
      report_error($sformatf("%s: the packer took %0d words with %0d blocks delivered, expected %0d",
                             what, framer.words_sent, blocks_delivered, expected));
  endtask

  function automatic int random_start();
    return 2 * random_range(0, ESS_CASE_BLOCKS / 2 - 1);
  endfunction

  // ==========================================================================
  //  Workload
  // ==========================================================================
  localparam int WORKLOAD_BLOCKS = 2 * ESS_CASE_BLOCKS;
  localparam int STEADY_MARGIN   = 16;

  task automatic test_workload();
    real rate;
    int  first;
    int  last;

    power_up();
    expect_register(REG_INFO, 32'(ESS_N), "INFO");
    wait_drained("after reset");
    load_tables(1);
    receiver.mode = receiver.READY_ON;
    resume("workload start");
    send_blocks(WORKLOAD_BLOCKS);
    while (words_delivered == 0) @(negedge core_clk);
    $display("FIGURE traffic_start_ns %0.3f", $realtime);
    receiver.wait_blocks(WORKLOAD_BLOCKS, 8 * WORKLOAD_BLOCKS + 2000, "workload");
    $display("FIGURE traffic_end_ns %0.3f", $realtime);

    first = STEADY_MARGIN;
    last  = WORKLOAD_BLOCKS - STEADY_MARGIN;
    if (first_label_edge.size() > last) begin
      rate = 100.0 * WINDOWS * (last - first) / real'(first_label_edge[last] - first_label_edge[first]);
      $display("FIGURE window_rate_pct %0.2f", rate);
      $display("FIGURE block_latency_cycles %0d", worst_latency);
      if (rate < 100.0)
        report_error($sformatf("steady window rate %0.2f%% is below one word per cycle", rate));
      if (worst_latency > 96)
        report_error($sformatf("worst block latency %0d cycles exceeds 96", worst_latency));
    end

    pause_and_drain("workload end");
    expect_register(REG_STATUS, 32'h1, "workload end");
    expect_register(REG_CONTROL, 32'h1, "workload end");
    check_counters("workload end");
    if (framer.ready_seen !== 1'b1) report_error("in_ready is 0 with an empty packer");
  endtask

  // ==========================================================================
  //  Back-pressure
  // ==========================================================================
  task automatic test_backpressure();
    longint edge_cycle;
    bit     seen;

    power_up();
    wait_drained("after reset");
    load_tables(0);
    resume("backpressure start");

    // An empty pipeline runs while out_ready is low
    receiver.mode = receiver.READY_OFF;
    send_blocks(1);
    framer.wait_words(framer.words_for_blocks(1), 200, "first block");
    edge_cycle = last_word_edge[0];
    seen = 0;
    while (!seen && core_cycle - edge_cycle <= 96) begin
      @(negedge core_clk);
      seen = out_valid === 1'b1;
    end
    if (!seen) report_error("no label word within 96 cycles of a block while out_ready is 0");
    wait_core(300);
    receiver.mode = receiver.READY_ON;
    receiver.wait_blocks(1, 200, "first block");

    // Mixed back-pressure and framer gaps
    send_blocks(200);
    for (int phase = 0; phase < 24; phase++) begin
      framer.gap_percent = random_range(0, 70);
      case (random_range(0, 3))
        0: begin receiver.mode = receiver.READY_RANDOM; receiver.ready_percent = random_range(5, 95); end
        1: receiver.mode = receiver.READY_BURSTS;
        2: receiver.mode = receiver.READY_ON;
        default: receiver.mode = receiver.READY_OFF;
      endcase
      wait_core(receiver.mode == receiver.READY_OFF ? random_range(20, 250) : random_range(100, 500));
    end
    receiver.mode = receiver.READY_ON;
    framer.gap_percent = 0;
    receiver.wait_blocks(200, 4000, "backpressure traffic");

    pause_and_drain("backpressure end");
    expect_register(REG_STATUS, 32'h1, "backpressure end");
    check_counters("backpressure end");
  endtask

  // ==========================================================================
  //  Receiver that waits for out_valid
  // ==========================================================================
  task automatic test_ready_after_valid();
    power_up();
    wait_drained("after reset");
    load_tables(0);
    resume("ready after valid");
    receiver.mode = receiver.READY_AFTER_VALID;
    run_blocks(60, "ready after valid");
    run_blocks(120, "ready after valid with gaps", 40);
    pause_and_drain("ready after valid end");
    check_counters("ready after valid end");
  endtask

  // ==========================================================================
  //  Core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [31:0] data;
    logic [63:0] word;
    realtime     release_time;

    power_up();
    wait_drained("after reset");
    load_tables(0);
    resume("core reset start");

    for (int round = 0; round < 8; round++) begin
      string what = $sformatf("core reset round %0d", round);
      framer.word_limit  = -1;
      framer.active      = 1;
      framer.gap_percent = (round % 3 == 1) ? random_range(10, 60) : 0;
      case (round % 4)
        0: receiver.mode = receiver.READY_ON;
        1: begin receiver.mode = receiver.READY_RANDOM; receiver.ready_percent = random_range(20, 80); end
        2: receiver.mode = receiver.READY_BURSTS;
        default: receiver.mode = receiver.READY_ON;
      endcase
      wait_core(random_range(20, 400));

      // Back-pressure with a frozen pipeline
      if (round % 4 == 3) begin
        receiver.mode = receiver.READY_OFF;
        wait_core(random_range(150, 300));
      end

      framer.offer_in_reset = round != 5;
      next_start_block = random_start();
      core_reset(4);

      // Round 5 holds in_valid low so that in_ready must rise alone
      expect_in_ready(what);
      framer.offer_in_reset = 1;
      receiver.mode = receiver.READY_ON;
      run_blocks(12, what);
      expect_register(REG_CONTROL, 32'h0, {what, ", pause kept"});
    end

    // Register accesses during a long core reset
    framer.active = 0;
    receiver.wait_blocks(blocks_delivered, 10, "idle");
    pause_and_drain("before the long core reset");

    // A core reset alone performs no table write. After a finished threshold
    // write, the select and the low data are moved to a word that every
    // block reads, so that a replayed write would show in the labels.
    word = load_word(ESS_N + 1, 40);
    select_table(ESS_N + 1, 40);
    write_pair(word);
    word = load_word(ESS_N, 0);
    select_table(ESS_N, 0);
    write_register(REG_DATA_LOW, ~word[31:0]);
    next_start_block = random_start();
    core_reset(4);
    expect_in_ready("core reset after a table write");
    wait_drained("after the core reset with a table write done");
    expect_register(REG_TABLE_SELECT, 32'(ESS_N), "TABLE_SELECT kept over a core reset");
    expect_register(REG_STATUS, 32'h1, "after the core reset with a table write done");
    next_start_block = random_start();
    assert_core_reset();
    for (int poll = 0; poll < 20; poll++) begin
      read_register(REG_STATUS, data);
      if (data[0] === 1'b0) break;
      if (poll == 19) report_error("STATUS.drained stays 1 while the core is in reset");
    end
    fork
      read_register(REG_ERROR_COUNT + 8'd7, data);
      release_core_reset(random_range(60, 90));
    join
    release_time = core_release_time;
    if (regs.ack_time < release_time)
      report_error("ERROR_COUNT7 is acknowledged while the core is in reset");
    if (data !== 32'h0) report_error($sformatf("ERROR_COUNT7 reads %h after a core reset", data));
    wait_drained("after the long core reset");
    expect_register(REG_CONTROL, 32'h1, "pause kept over a core reset");

    resume("after the long core reset");
    run_blocks(20, "after the long core reset");

    // Test mode bypasses the synchronizers
    test_mode = 1;
    framer.word_limit = -1;
    framer.active = 1;
    wait_core(random_range(50, 150));
    next_start_block = random_start();
    core_reset(4);
    expect_in_ready("core reset in test mode");
    run_blocks(12, "after a core reset in test mode");
    test_mode = 0;
    pause_and_drain("core reset end");
    check_counters("core reset end");
  endtask

  // ==========================================================================
  //  Register reset alone
  // ==========================================================================
  task automatic test_register_reset();
    logic [31:0] data;
    logic [63:0] word;
    longint      target;
    int          length;

    power_up();
    wait_drained("after reset");
    // Counters that count, so that reads across a reset show stale data
    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) stage_flip[r] = 64'h1 << 20;
    thresh_flip[0] = 64'h1 << 31;
    load_tables(0);
    resume("register reset start");

    // Mid-traffic: blocks in flight complete, later blocks wait
    receiver.mode = receiver.READY_RANDOM;
    receiver.ready_percent = 70;
    framer.gap_percent = 10;
    framer.word_limit = -1;
    framer.active = 1;
    wait_core(300);
    select_table(0, 5);
    write_register(REG_DATA_LOW, 32'h1234_5678);
    write_register(REG_DATA_HIGH, 32'h9abc_def0);
    expect_register(REG_STATUS, 32'h2, "write while shaping", 32'h2);
    expect_register(REG_TABLE_SELECT, 32'h0000_0600, "select before the reset");
    register_reset(4);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a register reset");
    expect_register(REG_STATUS, 32'h0, "STATUS after a register reset", 32'hffff_fffe);
    expect_register(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT after a register reset");
    expect_register(REG_DATA_LOW, 32'h0, "TABLE_DATA_LOW after a register reset");
    expect_register(REG_DATA_HIGH, 32'h0, "TABLE_DATA_HIGH after a register reset");
    expect_register(REG_INFO, 32'(ESS_N), "INFO after a register reset");
    wait_drained("after the register reset");
    if (words_delivered % WINDOWS != 0)
      report_error($sformatf("drained with a partial block, %0d label words", words_delivered));
    quiet_output = 1;
    framer.gap_percent = 0;
    expect_packer_full("after the register reset");
    check_counters("counters over a register reset");
    quiet_output = 0;
    resume("after the register reset");
    receiver.mode = receiver.READY_ON;
    target = blocks_delivered + 20;
    run_blocks(target, "after the register reset");

    // Reset in every cycle of accesses that cross to core_clk
    pause_and_drain("before the crossing accesses");
    word = load_word(ESS_N + 1, 40);
    select_table(ESS_N + 1, 40);
    write_pair(word);
    length = regs.access_cycles;
    for (int offset = 0; offset <= length + 1; offset++) begin
      select_table(ESS_N + 1, 40);
      write_register(REG_DATA_LOW, word[31:0]);
      fork
        write_register(REG_DATA_HIGH, word[63:32]);
        begin
          repeat (offset) @(posedge reg_clk);
          register_reset(4);
        end
      join
      wait_drained("threshold write cut by a register reset");
    end
    read_register(REG_ERROR_COUNT + 8'd16, data);
    length = regs.access_cycles;
    for (int offset = 0; offset <= length + 1; offset++) begin
      fork
        read_register(REG_ERROR_COUNT + 8'd16, data);
        begin
          repeat (offset) @(posedge reg_clk);
          register_reset(4);
        end
      join
      if (data !== 32'(expected_count[16]))
        report_error($sformatf("ERROR_COUNT16 cut by a register reset at cycle %0d reads %h, expected %h",
                               offset, data, expected_count[16]));
    end
    wait_drained("after the crossing accesses");
    write_register(REG_STATUS, 32'h2);
    select_table(ESS_N + 1, 40);
    write_pair(load_word(ESS_N + 1, 40));
    expect_register(REG_STATUS, 32'h1, "threshold write after the cut accesses");
    check_counters("after the crossing accesses");

    // Reset in the middle of a table load
    for (int pass = 0; pass < 2; pass++) begin
      int table_number = pass == 0 ? 5 : ESS_N + 2;
      int words = pass == 0 ? READ_ENERGIES : ESS_THRESH_WORDS;
      int cut = random_range(2, words - 2);
      select_table(table_number, 0);
      for (int address = 0; address < cut; address++) write_pair(load_word(table_number, address));
      fork
        write_pair(load_word(table_number, cut));
        begin
          repeat (random_range(0, 12)) @(posedge reg_clk);
          register_reset(4);
        end
      join
      wait_drained("after a load cut by a register reset");
      write_register(REG_STATUS, 32'h2);
      load_table(table_number, 0, words);
      expect_register(REG_STATUS, 32'h1, "reloaded table");
    end

    // A request raised during the reset is served after it
    fork
      register_reset(4);
      begin
        wait (reg_rst_n === 1'b0);
        read_register(REG_INFO, data);
      end
    join
    if (regs.ack_time < reg_release_time)
      report_error("a register read is acknowledged during the register reset");
    if (data !== 32'(ESS_N)) report_error($sformatf("INFO read across a reset gives %h", data));

    // An access in the first cycle after the reset
    register_reset(4);
    expect_register(REG_CONTROL, 32'h1, "first access after a register reset");

    // A write of pause held over a reset takes effect after it
    wait_drained("before the held write");
    fork
      register_reset(4);
      begin
        wait (reg_rst_n === 1'b0);
        write_register(REG_CONTROL, 32'h0);
      end
    join
    expect_register(REG_CONTROL, 32'h0, "CONTROL written across a register reset");
    target = blocks_delivered + 12;
    run_blocks(target, "after the held write");

    pause_and_drain("register reset end");
    check_counters("register reset end");
  endtask

  // ==========================================================================
  //  Both resets
  // ==========================================================================
  task automatic test_both_resets();
    // Random start: the registers hold whatever the simulator gave them
    core_rst_n = 1;
    reg_rst_n  = 1;
    clocks_on  = 1;
    receiver.mode = receiver.READY_RANDOM;
    fork
      both_resets();
      begin
        wait_core(3);
        checks_on = 1;
      end
    join
    framer.gap_percent = 0;
    framer.word_limit  = -1;
    framer.active      = 1;
    quiet_output       = 1;
    expect_register(REG_CONTROL, 32'h1, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h0, "STATUS reset value", 32'hffff_fffe);
    expect_register(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT reset value");
    expect_register(REG_DATA_LOW, 32'h0, "TABLE_DATA_LOW reset value");
    expect_register(REG_DATA_HIGH, 32'h0, "TABLE_DATA_HIGH reset value");
    expect_register(REG_INFO, 32'(ESS_N), "INFO reset value");
    wait_drained("after both resets");
    load_tables(0);
    expect_packer_full("paused after both resets");
    quiet_output = 0;
    resume("after both resets");
    receiver.mode = receiver.READY_RANDOM;
    receiver.ready_percent = 80;
    run_blocks(40, "after both resets");

    // Mid-traffic: power-up state with the tables kept
    framer.word_limit = -1;
    wait_core(random_range(50, 200));
    next_start_block = random_start();
    both_resets();
    quiet_output = 1;
    expect_register(REG_CONTROL, 32'h1, "CONTROL after both resets in traffic");
    wait_drained("after both resets in traffic");
    expect_packer_full("paused after both resets in traffic");
    quiet_output = 0;
    resume("after both resets in traffic");
    receiver.mode = receiver.READY_ON;
    run_blocks(30, "tables kept over both resets");
    pause_and_drain("both resets end");
    check_counters("both resets end");
  endtask

  // ==========================================================================
  //  Table writes that must be dropped
  // ==========================================================================
  localparam logic [63:0] GARBAGE = 64'h7fff_ffff_7fff_ffff;

  task automatic test_table_drop();
    logic [31:0] data;
    longint      target;

    power_up();
    wait_drained("after reset");
    load_tables(0);
    resume("table drop start");
    receiver.mode = receiver.READY_ON;
    framer.word_limit = -1;
    framer.active = 1;

    // While blocks are shaped
    wait_core(200);
    dropped_write(0, ESS_E_LO + random_range(0, 7), GARBAGE, "stage write while shaping");
    dropped_write(ESS_N, 0, GARBAGE, "threshold write while shaping");
    dropped_write(ESS_N + 3, 5, GARBAGE, "threshold write while shaping");
    dropped_write(random_range(TABLES, 31), random_range(0, THRESH_WORDS - 1), GARBAGE,
                  "empty table write while shaping");

    // During back-pressure
    receiver.mode = receiver.READY_OFF;
    wait_core(300);
    dropped_write(3, ESS_E_LO + 2, GARBAGE, "stage write during back-pressure");
    dropped_write(ESS_N + 1, 0, GARBAGE, "threshold write during back-pressure");
    dropped_write(random_range(TABLES, 31), THRESH_WORDS - 1, GARBAGE,
                  "empty table write during back-pressure");

    // While draining
    write_register(REG_CONTROL, 32'h1);
    expect_register(REG_STATUS, 32'h0, "draining with out_ready low", 32'h1);
    dropped_write(0, ESS_E_LO + 4, GARBAGE, "stage write while draining");
    dropped_write(ESS_N + 2, 0, GARBAGE, "threshold write while draining");
    dropped_write(random_range(TABLES, 31), random_range(0, THRESH_WORDS - 1), GARBAGE,
                  "empty table write while draining");
    receiver.mode = receiver.READY_ON;
    wait_drained("after the back-pressure");
    if (words_delivered % WINDOWS != 0)
      report_error($sformatf("drained with a partial block, %0d label words", words_delivered));
    select_table(0, ESS_E_LO);
    write_pair(load_word(0, ESS_E_LO));
    select_table(ESS_N, 0);
    write_pair(load_word(ESS_N, 0));
    expect_register(REG_STATUS, 32'h1, "accepted writes after draining");

    // Just after resume, and after pause is set again with blocks in flight
    write_register(REG_CONTROL, 32'h0);
    dropped_write(0, ESS_E_LO + 1, GARBAGE, "stage write just after resume");
    dropped_write(ESS_N, 0, GARBAGE, "threshold write just after resume");
    write_register(REG_CONTROL, 32'h1);
    dropped_write(0, ESS_E_LO + 3, GARBAGE, "stage write with a resume in flight");
    wait_drained("after the resume");
    resume("after the resume");

    // While the core is in reset
    pause_and_drain("before the core reset");
    next_start_block = random_start();
    assert_core_reset();
    for (int poll = 0; poll < 20; poll++) begin
      read_register(REG_STATUS, data);
      if (data[0] === 1'b0) break;
      if (poll == 19) report_error("STATUS.drained stays 1 while the core is in reset");
    end
    dropped_write(0, ESS_E_LO + 5, GARBAGE, "stage write in core reset");
    select_table(ESS_N + 1, 0);
    write_register(REG_DATA_LOW, GARBAGE[31:0]);
    fork
      write_register(REG_DATA_HIGH, GARBAGE[63:32]);
      release_core_reset(random_range(40, 80));
    join
    expect_register(REG_STATUS, 32'h2, "threshold write in core reset", 32'h2);
    write_register(REG_STATUS, 32'h2);
    wait_drained("after the core reset");

    // A second core reset must not perform the dropped write. The select is
    // moved to a word that every block reads, so that a write replayed from
    // the registers would show as well.
    select_table(ESS_N, 0);
    next_start_block = random_start();
    core_reset(4);
    expect_in_ready("core reset after a dropped write");
    wait_drained("after the core reset that follows a dropped write");
    expect_register(REG_STATUS, 32'h1, "after the core reset that follows a dropped write");

    // The tables are as loaded
    resume("table drop check");
    framer.word_limit = -1;
    target = blocks_delivered + 40;
    run_blocks(target, "tables after dropped writes");
    pause_and_drain("table drop end");
    expect_register(REG_STATUS, 32'h1, "table drop end");
    check_counters("table drop end");
  endtask

  // ==========================================================================
  //  Parity errors
  // ==========================================================================
  localparam int SATURATION_BLOCKS = (COUNT_MAX + 1) / WINDOWS + 16;

  task automatic test_parity();
    logic [31:0] data;
    longint      before_clear;
    longint      after_clear;
    longint      target;

    power_up();
    wait_drained("after reset");

    // Every window reads one of stage 0 words 16..23
    for (int r = ESS_E_LO; r < READ_ENERGIES; r++) stage_flip[r] = 64'h1 << 20;
    stage_flip[7 * STAGE_WORDS + 10]  = (64'h1 << 20) | (64'h1 << 41);
    stage_flip[11 * STAGE_WORDS + 6]  = 64'h1 << 41;
    stage_flip[15 * STAGE_WORDS + 1]  = 64'h1 << 62;
    thresh_flip[0 * THRESH_WORDS + 0]   = 64'h1 << 31;
    thresh_flip[1 * THRESH_WORDS + 30]  = (64'h1 << 31) | (64'h1 << 63);
    thresh_flip[2 * THRESH_WORDS + 9]   = 64'h1 << 31;
    thresh_flip[3 * THRESH_WORDS + 100] = 64'h1 << 63;
    load_tables(0);
    check_counters("before any window");

    resume("parity start");
    receiver.mode = receiver.READY_ON;
    run_blocks(60, "parity traffic");
    wait_core(500);
    check_counters("idle after traffic");
    pause_and_drain("parity drained");
    wait_core(300);
    check_counters("drained");

    // Back-pressure freezes reads, the counts stay once per window
    resume("parity back-pressure");
    receiver.mode = receiver.READY_BURSTS;
    run_blocks(120, "parity back-pressure", 30);
    receiver.mode = receiver.READY_ON;
    pause_and_drain("parity back-pressure");
    check_counters("after back-pressure");

    // Clear while drained
    write_register(REG_ERROR_COUNT + 8'd16, 32'hffff_ffff);
    expected_count[16] = 0;
    check_counters("after a clear");

    // Clear while the counter counts: bounded by the windows around the access
    resume("parity clear in traffic");
    framer.word_limit = -1;
    framer.active = 1;
    wait_core(200);
    before_clear = count_total[0];
    write_register(REG_ERROR_COUNT, 32'h0);
    wait_core(150);
    after_clear = count_total[0];
    target = blocks_delivered + 20;
    run_blocks(target, "parity clear in traffic");
    pause_and_drain("parity clear in traffic");
    read_register(REG_ERROR_COUNT, data);
    if (data > count_total[0] - before_clear || data < count_total[0] - after_clear)
      report_error($sformatf("ERROR_COUNT0 reads %0d after a clear in traffic, expected %0d to %0d",
                             data, count_total[0] - after_clear, count_total[0] - before_clear));
    expected_count[0] = int'(data);
    check_counters("after a clear in traffic");

    // A core reset clears every counter. A read issued during the reset is
    // answered only after it ends, with the cleared value.
    if (expected_count[0] == 0) report_error("ERROR_COUNT0 has not counted before the core reset");
    next_start_block = random_start();
    assert_core_reset();
    fork
      read_register(REG_ERROR_COUNT, data);
      release_core_reset(random_range(40, 80));
    join
    if (regs.ack_time < core_release_time)
      report_error("ERROR_COUNT0 is acknowledged while the core is in reset");
    if (data !== 32'h0) report_error($sformatf("ERROR_COUNT0 reads %h across a core reset", data));
    check_counters("after a core reset");
    wait_drained("after a core reset");

    // Saturation of the counter that every window reaches
    resume("parity saturation");
    receiver.mode = receiver.READY_ON;
    run_blocks(SATURATION_BLOCKS, "parity saturation");
    pause_and_drain("parity saturation");
    if (expected_count[0] != COUNT_MAX) report_error("saturation run too short");
    check_counters("saturated");
  endtask

  // ==========================================================================
  //  Pause
  // ==========================================================================
  task automatic test_pause();
    longint target;

    power_up();
    framer.word_limit = -1;
    framer.active = 1;
    quiet_output = 1;
    wait_drained("after reset");
    load_tables(0);
    expect_packer_full("paused after reset");
    quiet_output = 0;
    resume("pause start");
    receiver.mode = receiver.READY_ON;
    receiver.wait_blocks(10, 400, "after the first resume");

    // Pause in the middle of traffic
    wait_core(random_range(0, 20));
    write_register(REG_CONTROL, 32'h1);
    wait_drained("pause in traffic");
    if (words_delivered % WINDOWS != 0)
      report_error($sformatf("drained with a partial block, %0d label words", words_delivered));
    quiet_output = 1;
    expect_packer_full("pause in traffic");
    quiet_output = 0;
    resume("after the pause in traffic");

    // Partial block in the packer, idle framer
    target = last_word_edge.size() + 3;
    framer.word_limit = framer.words_for_blocks(target) + 2;
    receiver.wait_blocks(target, 400 + 60 * int'(target - blocks_delivered), "before the partial block");
    framer.wait_words(framer.word_limit, 200, "partial block");
    wait_core(50);
    write_register(REG_CONTROL, 32'h1);
    wait_drained("paused with a partial block");
    if (framer.ready_seen !== 1'b1) report_error("in_ready is 0 with room in the packer");
    if (blocks_delivered != target)
      report_error($sformatf("%0d blocks delivered with a partial block waiting, expected %0d",
                             blocks_delivered, target));

    // The framer fills the packer while tables are written
    quiet_output = 1;
    framer.word_limit = -1;
    load_table(2, 0, READ_ENERGIES);
    load_table(ESS_N + 3, 0, ESS_THRESH_WORDS);
    expect_register(REG_STATUS, 32'h1, "table writes while paused");
    expect_packer_full("paused with the framer running");
    quiet_output = 0;
    resume("after the table writes");
    target = blocks_delivered + 20;
    run_blocks(target, "after the table writes");

    // A core reset alone keeps the shaper paused
    framer.word_limit = -1;
    pause_and_drain("before the core reset");
    quiet_output = 1;
    next_start_block = random_start();
    core_reset(4);
    expect_in_ready("core reset while paused");
    expect_register(REG_CONTROL, 32'h1, "pause kept over a core reset");
    wait_drained("after the core reset while paused");
    expect_packer_full("after the core reset while paused");
    quiet_output = 0;
    resume("after the core reset while paused");
    run_blocks(30, "after the core reset while paused");
    pause_and_drain("pause end");
    expect_register(REG_STATUS, 32'h1, "pause end");
    check_counters("pause end");
  endtask

  // ==========================================================================
  //  Registers
  // ==========================================================================
  function automatic bit mapped(int address);
    return address <= REG_INFO || (address >= REG_ERROR_COUNT && address < REG_ERROR_COUNT + TABLES);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    int          energy;
    int          path [ESS_N];
    int          slack_address [WINDOWS];
    logic [31:0] words [WINDOWS];
    int          stage_reads [ESS_N][STAGE_WORDS];
    int          thresh_reads [THRESH_WORDS];
    int          busiest;
    longint      target;
    longint      limit;

    // Register domain first, core still in reset
    core_rst_n = 0;
    reg_rst_n  = 0;
    clocks_on  = 1;
    repeat (6) @(posedge reg_clk);
    checks_on = 1;
    @(posedge reg_clk);
    #(reg_skew()) reg_rst_n = 1;
    reg_release_time = $realtime;
    expect_register(REG_CONTROL, 32'h1, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h0, "STATUS with the core in reset");
    expect_register(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT reset value");
    expect_register(REG_DATA_LOW, 32'h0, "TABLE_DATA_LOW reset value");
    expect_register(REG_DATA_HIGH, 32'h0, "TABLE_DATA_HIGH reset value");
    expect_register(REG_INFO, 32'(ESS_N), "INFO reset value");
    core_reset_skew = core_skew();
    fork
      read_register(REG_ERROR_COUNT + 8'd5, data);
      release_core_reset(random_range(60, 100));
    join
    if (regs.ack_time < core_release_time)
      report_error("ERROR_COUNT5 is acknowledged while the core is in reset");
    if (data !== 32'h0) report_error($sformatf("ERROR_COUNT5 reads %h after reset", data));
    expect_in_ready("after the core reset");
    wait_drained("after reset");

    // Field widths and reserved bits
    write_register(REG_CONTROL, 32'hffff_fffe);
    expect_register(REG_CONTROL, 32'h0, "CONTROL written with pause 0");
    write_register(REG_CONTROL, 32'hffff_ffff);
    expect_register(REG_CONTROL, 32'h1, "CONTROL written with ones");
    wait_drained("after CONTROL writes");
    write_register(REG_TABLE_SELECT, 32'hffff_ffff);
    expect_register(REG_TABLE_SELECT, 32'h0000_7f1f, "TABLE_SELECT written with ones");
    write_register(REG_TABLE_SELECT, 32'h5a5a_5a5a);
    expect_register(REG_TABLE_SELECT, 32'h0000_5a1a, "TABLE_SELECT written with a pattern");
    write_register(REG_DATA_LOW, 32'ha5a5_a5a5);
    expect_register(REG_DATA_LOW, 32'ha5a5_a5a5, "TABLE_DATA_LOW");
    write_register(REG_DATA_LOW, 32'h5a5a_5a5a);
    expect_register(REG_DATA_LOW, 32'h5a5a_5a5a, "TABLE_DATA_LOW");
    write_register(REG_INFO, 32'hffff_ffff);
    expect_register(REG_INFO, 32'(ESS_N), "INFO after a write");
    write_register(REG_STATUS, 32'hffff_ffff);
    expect_register(REG_STATUS, 32'h1, "STATUS after a write of ones");

    // Address wrap on a table that writes nothing
    write_register(REG_TABLE_SELECT, 32'h0000_7f1f);
    write_register(REG_DATA_HIGH, 32'hc3c3_c3c3);
    expect_register(REG_DATA_HIGH, 32'hc3c3_c3c3, "TABLE_DATA_HIGH");
    expect_register(REG_TABLE_SELECT, 32'h0000_001f, "TABLE_SELECT wrap");
    write_register(REG_DATA_HIGH, 32'h3c3c_3c3c);
    expect_register(REG_TABLE_SELECT, 32'h0000_011f, "TABLE_SELECT step");
    expect_register(REG_DATA_LOW, 32'h5a5a_5a5a, "TABLE_DATA_LOW after a table write");
    expect_register(REG_STATUS, 32'h1, "table 31 write while drained");

    // write_dropped is set by a dropped write and cleared only by a one
    resume("register checks");
    select_table(0, 3);
    write_pair(GARBAGE);
    expect_register(REG_STATUS, 32'h2, "write_dropped set");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h2, "write_dropped after writing bit 0");
    write_register(REG_STATUS, 32'hffff_fffd);
    expect_register(REG_STATUS, 32'h2, "write_dropped after writing all but bit 1");
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h0, "write_dropped cleared");
    pause_and_drain("register checks");

    // One corrupted word per table, the word that the vectors read most.
    // The threshold macros take the four busiest words in turn, so that
    // no two of their counters count alike.
    foreach (stage_reads[p, r]) stage_reads[p][r] = 0;
    foreach (thresh_reads[a]) thresh_reads[a] = 0;
    for (int b = 0; b < ESS_CASE_BLOCKS; b++) begin
      for (int k = 0; k < WINDOWS; k++) words[k] = label_image[b * WINDOWS + k][31:0];
      block_slacks(words, slack_address);
      for (int k = 0; k < WINDOWS; k++) begin
        window_path(words[k], energy, path);
        for (int p = 0; p < ESS_N; p++) stage_reads[p][path[p]]++;
        thresh_reads[slack_address[k]]++;
      end
    end
    for (int p = 0; p < ESS_N; p++) begin
      busiest = 0;
      for (int r = 1; r < STAGE_WORDS; r++)
        if (stage_reads[p][r] > stage_reads[p][busiest]) busiest = r;
      stage_flip[p * STAGE_WORDS + busiest] = 64'h1 << (20 + 21 * (p % 3));
    end
    for (int q = 0; q < THRESH_MACROS; q++) begin
      busiest = 0;
      for (int a = 1; a < THRESH_WORDS; a++)
        if (thresh_reads[a] > thresh_reads[busiest]) busiest = a;
      thresh_flip[q * THRESH_WORDS + busiest] = 64'h1 << (31 + 32 * (q % 2));
      thresh_reads[busiest] = -1;
    end

    // Words 119 to 127 are never read, so bad parity there must not count
    for (int q = 0; q < THRESH_MACROS; q++)
      for (int a = ESS_THRESH_WORDS; a < THRESH_WORDS; a++)
        thresh_flip[q * THRESH_WORDS + a] = (64'h1 << 31) | (64'h1 << 63);

    // Stage table 3 is loaded through addresses with bit 6 set
    for (int t = 0; t < ESS_N; t++) begin
      load_table(t, 0, READ_ENERGIES, t == 3 ? STAGE_WORDS : 0);
      expect_register(REG_TABLE_SELECT, ((32'(READ_ENERGIES + (t == 3 ? STAGE_WORDS : 0))) << 8) | 32'(t),
                      "TABLE_SELECT after a stage load");
    end
    for (int q = 0; q < THRESH_MACROS; q++) load_table(ESS_N + q, 0, THRESH_WORDS);
    expect_register(REG_STATUS, 32'h1, "after the table load");

    // Tables 20 to 31 write nothing
    for (int t = TABLES; t < 32; t++) begin
      select_table(t, 0);
      for (int address = 0; address < READ_ENERGIES; address++) write_pair(GARBAGE);
      expect_register(REG_TABLE_SELECT, (32'(READ_ENERGIES) << 8) | 32'(t), "TABLE_SELECT on an empty table");
    end
    expect_register(REG_STATUS, 32'h1, "writes to tables 20 to 31");

    resume("register traffic");
    receiver.mode = receiver.READY_ON;
    run_blocks(ESS_CASE_BLOCKS / 4, "register traffic");
    pause_and_drain("register traffic");
    check_counters("after register traffic");
    for (int t = 0; t < TABLES; t++)
      if (expected_count[t] == 0)
        report_error($sformatf("ERROR_COUNT%0d has not counted, the register traffic is too short", t));

    // Accepted table writes leave every counter as it is
    for (int q = 0; q < THRESH_MACROS; q++) load_table(ESS_N + q, random_range(0, THRESH_WORDS - 3), 3);
    load_table(random_range(0, ESS_N - 1), ESS_E_LO, 2);
    expect_register(REG_STATUS, 32'h1, "table writes with the counters counted");
    check_counters("after table writes");

    // Unmapped addresses read 0 and keep every register
    write_register(REG_TABLE_SELECT, 32'h0000_331f);
    write_pair(64'h3c3c_3c3c_0bad_cafe);
    for (int address = 0; address < 256; address++)
      if (!mapped(address)) begin
        write_register(8'(address), 32'hffff_ffff);
        expect_register(8'(address), 32'h0, "unmapped address");
      end
    expect_register(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");
    expect_register(REG_STATUS, 32'h1, "STATUS after unmapped writes");
    expect_register(REG_TABLE_SELECT, 32'h0000_341f, "TABLE_SELECT after unmapped writes");
    expect_register(REG_DATA_LOW, 32'h0bad_cafe, "TABLE_DATA_LOW after unmapped writes");
    expect_register(REG_DATA_HIGH, 32'h3c3c_3c3c, "TABLE_DATA_HIGH after unmapped writes");
    check_counters("after unmapped writes");

    // A write clears one counter, which then counts again from 0. Traffic
    // follows each clear before any other core access, because a clear that
    // stays in force would only show while the counter should count.
    receiver.mode = receiver.READY_ON;
    for (int t = 0; t < TABLES; t++) begin
      string what = $sformatf("after clearing ERROR_COUNT%0d", t);
      write_register(REG_ERROR_COUNT + 8'(t), 32'(t) * 32'h0101_0101);
      expected_count[t] = 0;
      resume(what);
      target = blocks_delivered;
      limit  = blocks_delivered + 64;
      while (expected_count[t] < 2 && target < limit) begin
        target += 4;
        run_blocks(target, what);
      end
      pause_and_drain(what);
      check_counters(what);
      if (expected_count[t] < 2)
        report_error($sformatf("%s: the counter has not counted in 64 blocks", what));
    end
  endtask

  // ==========================================================================
  //  Run control
  // ==========================================================================
  real period_ns;
  int  watchdog_us;

  initial begin
    string name;
    logic [31:0] words [WINDOWS];
    block_t      index;
    string       fault;

    if (!$value$plusargs("test=%s", name)) name = "workload";
    core_rst_n  = name == "both_resets";
    reg_rst_n   = name == "both_resets";
    scan_en     = 0;
    test_mode   = 0;
    scan_in     = '0;
    clocks_on   = 0;
    core_cycle  = 0;
    reg_cycle   = 0;
    errors      = 0;
    checks_on   = 0;
    quiet_output = 0;
    next_start_block = 0;
    worst_latency    = 0;
    core_reset_edge   = 1;
    core_reset_before = 1;
    core_synced_hold  = 1;
    reg_reset_edge    = 1;
    reg_reset_before  = 1;
    reg_hold          = 1;
    core_release_time = 0;
    reg_release_time  = 0;
    restart_stream();
    foreach (count_total[t]) count_total[t] = 0;
    foreach (stage_flip[i])  stage_flip[i]  = '0;
    foreach (thresh_flip[i]) thresh_flip[i] = '0;
    foreach (stage_held[i])  stage_held[i]  = 'x;
    foreach (thresh_held[i]) thresh_held[i] = 'x;
    read_judged    = 0;
    read_hold      = 1;
    shaper_drained = 0;
    windows_taken  = 0;
    windows_lost   = 0;
    taken_base     = 0;
    lost_base      = 0;

    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
    read_checks = $test$plusargs("read_monitor");
    test_name = name;
    if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom());
    seed_random(seed);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.984;
    core_period = period_ns;
    reg_period  = 4.0 + 0.001 * random_range(-20, 20);
    reg_phase   = 0.001 * random_range(150, 3850);
    $display("NOTE test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns at %0.3f ns",
             name, seed, core_period, reg_period, reg_phase);

    $readmemh("tests/cases/ess_stage.hex", stage_image);
    $readmemh("tests/cases/ess_thresh.hex", thresh_image);
    $readmemh("tests/cases/ess_blocks.hex", block_image);
    $readmemh("tests/cases/ess_framer.hex", framer_image);
    $readmemh("tests/cases/ess_labels.hex", label_image);

    // The decoder must accept the model's own blocks
    for (int b = 0; b < ESS_CASE_BLOCKS; b += (name == "workload") ? 1 : 37) begin
      for (int k = 0; k < WINDOWS; k++) words[k] = label_image[b * WINDOWS + k][31:0];
      fault = decode_block(words, index);
      if (fault != "" || index !== block_image[b])
        report_error($sformatf("bench decoder rejects vector block %0d: %s", b, fault));
    end

    case (name)
      "workload":          test_workload();
      "backpressure":      test_backpressure();
      "ready_after_valid": test_ready_after_valid();
      "core_reset":        test_core_reset();
      "register_reset":    test_register_reset();
      "both_resets":       test_both_resets();
      "table_drop":        test_table_drop();
      "parity":            test_parity();
      "pause":             test_pause();
      "registers":         test_registers();
      default:             report_error($sformatf("unknown test %s", name));
    endcase

    wait_core(20);
    check_read_ports("end of run");
    $display("NOTE %0d core cycles, %0d reg cycles", core_cycle, reg_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // A hung run ends here. Register traffic sets about 150 us of every run,
  // the rest scales with the core clock.
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.984;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 150 + int'(250.0 * period);
    #(1000.0 * watchdog_us);
    $display("ERROR watchdog: run still going after %0d us, core cycle %0d, reg cycle %0d",
             watchdog_us, core_cycle, reg_cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
