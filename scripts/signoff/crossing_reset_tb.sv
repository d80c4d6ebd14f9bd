// ==============================================================================
//  crossing_reset_tb.sv         resets against the register crossings
// ==============================================================================

`timescale 1ns/1ps

module crossing_reset_tb;

  localparam int RESET_CYCLES   = 4;
  localparam int LONGEST_RESET  = 11;
  localparam int READ_STEPS     = 16;
  localparam int READ_WINDOW    = 4;
  localparam int FOLLOW_READS   = 3;
  localparam int ACCESS_LIMIT   = 400;
  localparam int POLL_LIMIT     = 100;
  localparam int REPORTED       = 8;

  // Register map of the interface description, section 3.2
  localparam logic [7:0]  CONTROL         = 8'h00;
  localparam logic [7:0]  STATUS          = 8'h01;
  localparam logic [7:0]  TABLE_SELECT    = 8'h02;
  localparam logic [7:0]  TABLE_DATA_LOW  = 8'h03;
  localparam logic [7:0]  TABLE_DATA_HIGH = 8'h04;
  localparam logic [7:0]  ERROR_COUNT0    = 8'h20;
  localparam logic [31:0] THRESHOLD_TABLE = 32'h0000_0010;
  localparam logic [31:0] DATA_LOW        = 32'h3c5a_0f96;
  localparam logic [31:0] DATA_HIGH       = 32'h81e7_24db;
  localparam logic [15:0] OLD_COUNT       = 16'h00a5;

  typedef enum int {COUNT_READ, COUNT_CLEAR, THRESHOLD_WRITE} kind_t;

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
  // Delays are kept in whole picoseconds, so that the phase steps are exact.
  real core_period_ns;
  real reg_period_ns;
  int  core_period_ps;
  int  reg_period_ps;
  int  phase_step_ps;
  int  drain_phase_step_ps;
  int  reg_phase_ps;
  bit  align_pending;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) core_period_ns = 0.984;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
    if (!$value$plusargs("phase_step_ps=%d", phase_step_ps)) phase_step_ps = 16;
    if (!$value$plusargs("drain_phase_step_ps=%d", drain_phase_step_ps)) drain_phase_step_ps = 16;
    core_period_ps = 2 * $rtoi(core_period_ns * 500.0 + 0.5);
    reg_period_ps  = 2 * $rtoi(reg_period_ns * 500.0 + 0.5);
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    fork
      forever #(core_period_ps / 2000.0) core_clk = !core_clk;
      begin
        #(reg_period_ps / 3000.0);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ps / 2000.0);
          reg_clk = 1'b0;
          #(reg_period_ps / 2000.0);
          if (align_pending) begin
            @(posedge core_clk);
            if (reg_phase_ps > 0) #(reg_phase_ps / 1000.0);
            align_pending = 1'b0;
          end
        end
      end
    join_none
  end

  // The next reg_clk rising edge comes phase_ps after a core_clk rising edge.
  // This stretches one low phase of reg_clk, so it is done only while the
  // register port is idle.
  task automatic align_reg_clk(int phase_ps);
    reg_phase_ps  = phase_ps;
    align_pending = 1'b1;
    wait (!align_pending);
  endtask

  // ----------------------------------------------------------------------------
  //  Verdict bookkeeping
  // ----------------------------------------------------------------------------
  string test;
  string scenario;
  int    scenarios;
  int    misses;
  int    missed_scenarios;
  bit    scenario_missed;
  int    misses_by_rule [int];

  // Rules
  //   1   drained reads 0 after a core reset with CONTROL.pause 0
  //   2   a core access is performed once, never at an edge of the core reset
  //   3   the response holds from the acknowledge's rise to its load
  //   4   write_dropped matches a threshold write that the core did not write
  //   5   a table write dropped in reg_clk is not written and sets write_dropped
  //   6   an accepted table write is written once and exactly, unless it met the core reset
  //   7   write_dropped and the table word agree with the write's outcome
  //   8   a register reset leaves a core access performed at most once, with its held data
  //   9   the core's acknowledge falls within four core_clk edges of the request
  //   10  cfg_ack stays 0 after a register reset until a new cfg_req
  //   11  the accesses that follow the resets complete normally
  //   12  no X on cfg_ack, in_ready or out_valid
  //   13  with both resets a core access is performed at most once, never in the core reset

  // First misses of each rule in full
  function automatic void miss(int rule, string text);
    if (!misses_by_rule.exists(rule)) misses_by_rule[rule] = 0;
    if (misses_by_rule[rule] < REPORTED)
      $display("FAIL reset crossing: %0s, %0s, %0s, at %t", rule_name(rule), scenario, text, $realtime);
    misses_by_rule[rule]++;
    misses++;
    scenario_missed = 1'b1;
  endfunction

  function automatic string rule_name(int rule);
    return rule ? $sformatf("rule %0d", rule) : "setup";
  endfunction

  function automatic void begin_scenario(string name);
    scenario        = name;
    scenario_missed = 1'b0;
    scenarios++;
  endfunction

  function automatic void end_scenario();
    if (scenario_missed) missed_scenarios++;
  endfunction

  // ----------------------------------------------------------------------------
  //  Register port
  // ----------------------------------------------------------------------------
  // The request is driven with a nonblocking assignment, so that a raise at
  // the time of a reg_clk edge is taken after that edge.
  event request_raised;
  bit   acknowledge_quiet;

  task automatic raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    cfg_addr  <= address;
    cfg_we    <= write;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    acknowledge_quiet = 1'b0;
    -> request_raised;
  endtask

  task automatic complete(output logic [31:0] value, output bit acknowledged);
    for (int cycle = 0; cycle < ACCESS_LIMIT && cfg_ack !== 1'b1; cycle++) @(negedge reg_clk);
    acknowledged = cfg_ack === 1'b1;
    value        = cfg_rdata;
    cfg_req     <= 1'b0;
    for (int cycle = 0; cycle < ACCESS_LIMIT && cfg_ack !== 1'b0; cycle++) @(negedge reg_clk);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit acknowledged);
    @(negedge reg_clk);
    raise(write, address, data);
    complete(value, acknowledged);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          acknowledged;

    access(1'b1, address, data, value, acknowledged);
    if (!acknowledged) miss(0, $sformatf("no acknowledge of a write of 0x%02h", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;

    access(1'b0, address, '0, value, acknowledged);
    if (!acknowledged) miss(0, $sformatf("no acknowledge of a read of 0x%02h", address));
  endtask

  // Poll until drained
  task automatic wait_drained();
    logic [31:0] status;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(STATUS, status);
      if (status[0] === 1'b1) return;
    end
    miss(0, $sformatf("STATUS reads 0x%08h, drained never 1", status));
  endtask

  // ----------------------------------------------------------------------------
  //  Core reset
  // ----------------------------------------------------------------------------
  // Low between falling core_clk edges
  task automatic core_reset(int cycles);
    @(negedge core_clk) core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk) core_rst_n <= 1'b1;
  endtask

  // Until the clock-aligned reset has fallen
  task automatic wait_core_released();
    @(negedge core_clk);
    for (int cycle = 0; cycle < 16 && dut.core_rst !== 1'b0; cycle++) @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // ----------------------------------------------------------------------------
  //  Drained after a core reset alone
  // ----------------------------------------------------------------------------
  task automatic drained_after_core_reset();
    logic [31:0] value;
    int          reads;
    int          scenarios_before = scenarios;

    scenario = "drained setup";
    write_register(CONTROL, 32'h0);
    repeat (50) @(negedge reg_clk);
    read_register(CONTROL, value);
    if (value !== 32'h0) miss(0, $sformatf("CONTROL reads 0x%08h after its write of 0", value));

    // Reads swept over four reg_clk cycles after the release
    for (int cycles = RESET_CYCLES; cycles <= LONGEST_RESET; cycles++) begin
      for (int phase = 0; phase < core_period_ps; phase += drain_phase_step_ps) begin
        for (int step = 0; step < READ_WINDOW * READ_STEPS; step++) begin
          int offset_ps = (step * reg_period_ps + READ_STEPS / 2) / READ_STEPS;
          bit acknowledged;

          begin_scenario($sformatf("drained, reset %0d core_clk cycles, reg_clk phase %0d ps, read at +%0d ps",
                                   cycles, phase, offset_ps));
          align_reg_clk(phase);
          core_reset(cycles);
          #(offset_ps / 1000.0);
          raise(1'b0, STATUS, '0);
          complete(value, acknowledged);
          judge_status(value, acknowledged, 0);
          for (int follow = 1; follow <= FOLLOW_READS; follow++) begin
            access(1'b0, STATUS, '0, value, acknowledged);
            judge_status(value, acknowledged, follow);
          end
          reads += FOLLOW_READS + 1;
          end_scenario();
        end
      end
    end

    $display("drained after core reset: %0d scenarios, %0d STATUS reads", scenarios - scenarios_before, reads);
  endtask

  task automatic judge_status(logic [31:0] value, bit acknowledged, int follow);
    if (!acknowledged)
      miss(1, $sformatf("STATUS read %0d not acknowledged", follow));
    else if (value[0] !== 1'b0)
      miss(1, $sformatf("STATUS read %0d gives 0x%08h, drained %b with CONTROL.pause 0", follow, value, value[0]));
  endtask

  // ----------------------------------------------------------------------------
  //  Access monitors
  // ----------------------------------------------------------------------------
  // Run totals
  string       access_selection;
  int          access_reset_cycles;
  int          old_reads;
  int          zero_reads;
  int          written;
  int          dropped_in_core;
  int          dropped_in_register;
  int          loads_in_reset;

  // White-box counts of one access
  bit          watching;
  int          requests;
  int          performs;
  int          macro_writes;
  int          acknowledge_rises;
  int          loads;
  bit          response_moved;
  bit          perform_seen;
  bit          request_before;
  bit          acknowledge_before;
  logic [15:0] performed_response;
  logic [15:0] risen_response;
  logic [15:0] loaded_response;
  bit          reset_started;
  bit          reset_at_last_edge;

  task automatic clear_monitors();
    requests           = 0;
    performs           = 0;
    macro_writes       = 0;
    acknowledge_rises  = 0;
    loads              = 0;
    response_moved     = 1'b0;
    perform_seen       = 1'b0;
    request_before     = dut.request_reg === 1'b1;
    acknowledge_before = dut.u_core_access.acknowledge === 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (watching) begin
      if (dut.u_core_access.perform === 1'b1) begin
        performs++;
        perform_seen = 1'b1;
        if (dut.core_rst !== 1'b0)
          miss(2, $sformatf("an access is performed at a core_clk edge with the core reset at %b", dut.core_rst));
        else if (reset_at_last_edge && dut.threshold_write !== '0)
          miss(4, "a threshold write is written in the first core_clk cycle after the core reset");
      end else if (dut.u_core_access.perform !== 1'b0) begin
        miss(2, $sformatf("perform is %b", dut.u_core_access.perform));
      end
      if (dut.threshold_write !== '0) begin
        macro_writes++;
        if (dut.threshold_write !== 4'b0001)
          miss(4, $sformatf("macro write enables %b for table 16", dut.threshold_write));
      end
    end
    reset_at_last_edge = dut.core_rst !== 1'b0;
  end

  // Sampled after the edge, so the response and acknowledge are the new ones
  always @(negedge core_clk) begin
    if (watching) begin
      if (perform_seen) begin
        performed_response = dut.u_core_access.response;
        perform_seen       = 1'b0;
      end
      if (dut.u_core_access.acknowledge === 1'b1 && !acknowledge_before) begin
        acknowledge_rises++;
        if (acknowledge_rises == 1) risen_response = dut.u_core_access.response;
      end
      if (acknowledge_rises > 0 && loads == 0 && dut.u_core_access.response !== risen_response && !response_moved) begin
        response_moved = 1'b1;
        miss(3, $sformatf("response changes from 0x%04h to 0x%04h after the acknowledge rose, before the load",
                          risen_response, dut.u_core_access.response));
      end
      acknowledge_before = dut.u_core_access.acknowledge === 1'b1;
    end
  end

  // Load of cfg_rdata from the response
  always @(posedge reg_clk) begin
    if (watching && dut.request_reg === 1'b1 && dut.acknowledge_reg === 1'b1) begin
      loads++;
      loaded_response = dut.u_core_access.response;
      if (core_rst_n !== 1'b1 || dut.core_rst !== 1'b0) loads_in_reset++;
      if (acknowledge_rises == 0)
        miss(3, "the register domain loads a response that the core has not acknowledged");
      else if (loaded_response !== risen_response)
        miss(3, $sformatf("the register domain loads 0x%04h, the acknowledge rose with 0x%04h",
                          loaded_response, risen_response));
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      if (dut.request_reg === 1'b1 && !request_before) requests++;
      request_before = dut.request_reg === 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  //  Core accesses against a core reset
  // ----------------------------------------------------------------------------
  function automatic string kind_name(kind_t kind);
    case (kind)
      COUNT_READ:  return "ERROR_COUNT0 read";
      COUNT_CLEAR: return "ERROR_COUNT0 clear";
      default:     return "threshold write";
    endcase
  endfunction

  task automatic kinds_selected(ref kind_t kinds [$]);
    if (!$value$plusargs("access=%s", access_selection)) access_selection = "all";
    if (access_selection == "all" || access_selection == "read")  kinds.push_back(COUNT_READ);
    if (access_selection == "all" || access_selection == "clear") kinds.push_back(COUNT_CLEAR);
    if (access_selection == "all" || access_selection == "write") kinds.push_back(THRESHOLD_WRITE);
    if (kinds.size() == 0) miss(0, $sformatf("no access kind named %0s", access_selection));
  endtask

  task automatic access_core_reset();
    kind_t kinds [$];
    int    scenarios_before = scenarios;

    if (!$value$plusargs("access_reset_cycles=%d", access_reset_cycles)) access_reset_cycles = RESET_CYCLES;
    kinds_selected(kinds);

    scenario = "access setup";
    write_register(TABLE_SELECT, THRESHOLD_TABLE);
    write_register(TABLE_DATA_LOW, DATA_LOW);
    wait_drained();

    foreach (kinds[index]) begin
      for (int phase = 0; phase < core_period_ps; phase += phase_step_ps) begin
        bit ended = 1'b0;

        for (int cycle = -1; !ended && cycle < ACCESS_LIMIT; cycle++) begin
          access_scenario(kinds[index], phase, cycle, ended);
        end
      end
    end

    $display("accesses against core reset: %0d scenarios, core reset %0d cycles, %0d reads of the old count and %0d of 0, %0d threshold writes written, %0d dropped in the core and %0d in the register domain, %0d responses taken during the core reset",
             scenarios - scenarios_before, access_reset_cycles, old_reads, zero_reads, written, dropped_in_core,
             dropped_in_register, loads_in_reset);
  endtask

  // The reset begins at the falling core_clk edge of the given cycle after
  // cfg_req rose, and a cycle of -1 gives the access without a reset. An
  // access that was over before that cycle sets ended and is not counted.
  task automatic access_scenario(input kind_t kind, input int phase, input int cycle, output bit ended);
    logic [31:0] value;
    logic [31:0] status;
    bit          acknowledged;
    bit          write   = kind != COUNT_READ;
    logic [7:0]  address = kind == THRESHOLD_WRITE ? TABLE_DATA_HIGH : ERROR_COUNT0;
    logic [31:0] data    = kind == THRESHOLD_WRITE ? DATA_HIGH : 32'h0;

    ended = 1'b0;

    // Starting state
    if (kind == THRESHOLD_WRITE) wait_drained();
    @(negedge core_clk);
    force dut.u_core_access.gen_error_count[0].gen_present.u_counter.count = OLD_COUNT;
    @(negedge core_clk);
    release dut.u_core_access.gen_error_count[0].gen_present.u_counter.count;
    align_reg_clk(phase);

    // Access with a reset in one of its cycles
    begin_scenario($sformatf("%0s, reg_clk phase %0d ps, core reset at cycle %0d", kind_name(kind), phase, cycle));
    clear_monitors();
    reset_started = 1'b0;
    watching      = 1'b1;
    fork
      begin
        @(negedge reg_clk);
        raise(write, address, data);
        complete(value, acknowledged);
      end
      if (cycle >= 0) begin
        bit acknowledge_up = 1'b0;
        bit access_ended   = 1'b0;

        @(request_raised);
        for (int count = 0; count <= cycle && !access_ended; count++) begin
          @(negedge core_clk);
          if (cfg_ack === 1'b1) acknowledge_up = 1'b1;
          else if (acknowledge_up) access_ended = 1'b1;
        end
        if (!access_ended) begin
          reset_started = 1'b1;
          core_rst_n   <= 1'b0;
          repeat (access_reset_cycles) @(posedge core_clk);
          @(negedge core_clk) core_rst_n <= 1'b1;
        end
      end
    join
    if (cycle >= 0 && !reset_started) begin
      watching = 1'b0;
      ended    = 1'b1;
      scenarios--;
      return;
    end
    wait_core_released();
    for (int wait_cycle = 0; wait_cycle < 64 && (dut.request_reg !== 1'b0 || dut.u_core_access.acknowledge !== 1'b0);
         wait_cycle++) @(negedge core_clk);
    repeat (4) @(negedge reg_clk);
    watching = 1'b0;

    // Judgement
    if (!acknowledged) miss(2, "cfg_ack never rises");
    if (kind != THRESHOLD_WRITE && requests != 1)
      miss(2, $sformatf("%0d requests reach the core domain", requests));
    if (performs != requests)
      miss(2, $sformatf("%0d performs for %0d requests to the core domain", performs, requests));
    if (requests > 0 && loads != 1)
      miss(3, $sformatf("the register domain loads %0d responses", loads));
    if (dut.request_reg !== 1'b0 || dut.u_core_access.acknowledge !== 1'b0)
      miss(2, $sformatf("request %b and acknowledge %b after the access", dut.request_reg,
                        dut.u_core_access.acknowledge));

    case (kind)
      COUNT_READ: begin
        if (value === 32'(OLD_COUNT)) old_reads++;
        if (value === 32'h0) zero_reads++;
        if (value !== 32'(OLD_COUNT) && value !== 32'h0)
          miss(3, $sformatf("ERROR_COUNT0 reads 0x%08h, 0x%08h or 0 expected", value, 32'(OLD_COUNT)));
        else if (performs == 1 && value !== 32'(performed_response))
          miss(2, $sformatf("ERROR_COUNT0 reads 0x%08h, the core performed it with 0x%04h", value,
                            performed_response));
      end
      COUNT_CLEAR: begin
        if (dut.u_core_access.gen_error_count[0].gen_present.u_counter.count !== '0)
          miss(2, $sformatf("ERROR_COUNT0 is 0x%04h after its clear",
                            dut.u_core_access.gen_error_count[0].gen_present.u_counter.count));
      end
      THRESHOLD_WRITE: begin
        if (macro_writes > 1)
          miss(2, $sformatf("the macro is written %0d times", macro_writes));
        if (requests == 0) dropped_in_register++;
        else if (macro_writes == 0) dropped_in_core++;
        else written++;
        wait_drained();
        read_register(STATUS, status);
        if (status[1] !== (macro_writes == 0))
          miss(4, $sformatf("STATUS.write_dropped %b, the core wrote the macro %0d times", status[1], macro_writes));
        if (status[1] !== 1'b0) write_register(STATUS, 32'h2);
      end
    endcase
    end_scenario();
  endtask

  // ----------------------------------------------------------------------------
  //  Table and access trace
  // ----------------------------------------------------------------------------
  localparam int STAGE_TABLES      = 16;
  localparam int THRESHOLD_TABLES  = 4;
  localparam int STAGE_WORDS       = 64;
  localparam int THRESHOLD_WORDS   = 128;
  localparam int WRITE_EDGES       = 6;
  localparam int DRAINED_EDGES     = 5;
  localparam int RESET_STEPS       = 4;
  localparam int QUIET_CYCLES      = 8;
  localparam int ACKNOWLEDGE_EDGES = 4;

  typedef enum int {ARRIVED_NEVER, ARRIVED_RUNNING, ARRIVED_IN_RESET, ARRIVED_AT_RESET_END} arrival_t;

  // Word of each table at the probed address
  int         probe_address;
  wire [63:0] table_word [STAGE_TABLES + THRESHOLD_TABLES];

  for (genvar p = 0; p < STAGE_TABLES; p++) begin : gen_stage_probe
    assign table_word[p] = dut.gen_stage[p].u_table.u_sram.mem[probe_address[5:0]];
  end
  for (genvar q = 0; q < THRESHOLD_TABLES; q++) begin : gen_threshold_probe
    assign table_word[STAGE_TABLES + q] = dut.gen_threshold[q].u_table.u_sram.mem[probe_address[6:0]];
  end

  // Expected write and the rules that its checks report under
  bit          tracing;
  int          target_table;
  int          target_address;
  logic [63:0] target_word;
  int          write_rule;
  int          perform_rule;
  bit          acknowledge_rule_on;
  bit          x_watch;
  bit          x_seen;

  // Counts of one scenario
  int          table_writes;
  int          trace_requests;
  int          trace_performs;
  bit          trace_request_before;
  arrival_t    arrival;
  bit          core_reset_last_edge;
  int          reg_edges;
  int          fall_edge;
  bit          core_fell;
  bit          start_seen;
  int          start_edge;
  logic        start_drained;
  logic        start_allowed;
  bit          drained_low_seen;
  bit          acknowledge_rose;
  bit          acknowledge_fell;
  realtime     last_core_rise;
  bit          acknowledge_fall_pending;
  int          edges_since_request_fell;

  function automatic void clear_trace();
    table_writes         = 0;
    trace_requests       = 0;
    trace_performs       = 0;
    trace_request_before = dut.request_reg === 1'b1;
    arrival              = ARRIVED_NEVER;
    core_fell            = 1'b0;
    start_seen           = 1'b0;
    drained_low_seen     = 1'b0;
    acknowledge_rose     = 1'b0;
    acknowledge_fell     = 1'b0;
    x_seen               = 1'b0;
  endfunction

  function automatic void set_target(int table_number, int address, logic [63:0] word, int rule);
    target_table   = table_number;
    target_address = address;
    target_word    = word;
    write_rule     = rule;
  endfunction

  function automatic void check_table_write(int table_number, int address, logic [63:0] word, string port);
    table_writes++;
    if (table_number != target_table || address != target_address)
      miss(write_rule, $sformatf("the %0s writes table %0d word %0d, table %0d word %0d given", port,
                                 table_number, address, target_table, target_address));
    else if (word !== target_word)
      miss(write_rule, $sformatf("the %0s writes 0x%016h, 0x%016h given", port, word, target_word));
    if (table_writes == 2)
      miss(write_rule, $sformatf("the %0s writes table %0d word %0d a second time", port, table_number, address));
  endfunction

  function automatic int lowest_bit(logic [31:0] bits);
    for (int index = 0; index < 32; index++) if (bits[index] === 1'b1) return index;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    if (tracing) begin
      if (dut.u_core_access.perform === 1'b1) begin
        trace_performs++;
        if (dut.core_rst !== 1'b0)
          miss(perform_rule, $sformatf("an access is performed at a core_clk edge with the core reset at %b",
                                       dut.core_rst));
        if (dut.request_core !== 1'b1)
          miss(perform_rule, "an access is performed with the request low in the core domain");
      end else if (dut.u_core_access.perform !== 1'b0) begin
        miss(perform_rule, $sformatf("perform is %b", dut.u_core_access.perform));
      end
      if (arrival == ARRIVED_NEVER && dut.request_core === 1'b1 && dut.u_core_access.acknowledge === 1'b0)
        arrival = dut.core_rst !== 1'b0 ? ARRIVED_IN_RESET
                : core_reset_last_edge  ? ARRIVED_AT_RESET_END : ARRIVED_RUNNING;
      if (dut.threshold_write !== '0) begin
        if ($countones(dut.threshold_write) != 1 || $isunknown(dut.threshold_write))
          miss(write_rule, $sformatf("threshold write enables %b", dut.threshold_write));
        if (dut.core_rst !== 1'b0)
          miss(write_rule, "a threshold macro is written at a core_clk edge with the core reset asserted");
        check_table_write(STAGE_TABLES + lowest_bit(32'(dut.threshold_write)), int'(dut.table_address),
                          dut.table_data, "threshold write port");
      end
    end
    core_reset_last_edge = dut.core_rst !== 1'b0;
    last_core_rise       = $realtime;
    if (acknowledge_fall_pending) edges_since_request_fell++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (tracing) begin
      if (dut.stage_write !== '0) begin
        if ($countones(dut.stage_write) != 1 || $isunknown(dut.stage_write))
          miss(write_rule, $sformatf("stage write enables %b", dut.stage_write));
        check_table_write(lowest_bit(32'(dut.stage_write)), int'(dut.table_address[5:0]), dut.table_data,
                          "stage write port");
      end
      if (!start_seen && dut.u_register_block.start === 1'b1 && dut.u_register_block.table_write === 1'b1) begin
        start_seen    = 1'b1;
        start_edge    = reg_edges;
        start_drained = dut.drained_reg;
        start_allowed = dut.u_register_block.write_allowed;
      end
      if (core_fell && reg_edges - fall_edge <= DRAINED_EDGES && dut.drained_reg === 1'b0)
        drained_low_seen = 1'b1;
    end
  end

  always @(negedge core_rst_n) begin
    fall_edge = reg_edges;
    core_fell = 1'b1;
  end

  always @(negedge reg_clk) begin
    if (tracing) begin
      if (dut.request_reg === 1'b1 && !trace_request_before) trace_requests++;
      trace_request_before = dut.request_reg === 1'b1;
    end
    if (acknowledge_quiet && cfg_ack !== 1'b0) begin
      miss(10, $sformatf("cfg_ack is %b after the register reset, with no new cfg_req", cfg_ack));
      acknowledge_quiet = 1'b0;
    end
    if (x_watch && !x_seen && $isunknown(cfg_ack)) begin
      miss(12, $sformatf("cfg_ack is %b", cfg_ack));
      x_seen = 1'b1;
    end
  end

  always @(cfg_ack) begin
    if (cfg_ack === 1'b1) acknowledge_rose = 1'b1;
    else if (acknowledge_rose) acknowledge_fell = 1'b1;
  end

  // A fall at the time of a core_clk edge is sampled after that edge, which
  // then counts as the first.
  always @(negedge dut.request_reg) begin
    if (tracing && acknowledge_rule_on && !acknowledge_fall_pending) begin
      acknowledge_fall_pending = 1'b1;
      edges_since_request_fell = last_core_rise == $realtime;
    end
  end

  always @(negedge core_clk) begin
    if (acknowledge_fall_pending) begin
      if (dut.u_core_access.acknowledge === 1'b0) begin
        acknowledge_fall_pending = 1'b0;
      end else if (edges_since_request_fell >= ACKNOWLEDGE_EDGES) begin
        miss(9, $sformatf("the core's acknowledge is %b %0d core_clk edges after the request fell",
                          dut.u_core_access.acknowledge, edges_since_request_fell));
        acknowledge_fall_pending = 1'b0;
      end
    end
    if (x_watch && !x_seen && ($isunknown(in_ready) || $isunknown(out_valid))) begin
      miss(12, $sformatf("in_ready is %b and out_valid %b", in_ready, out_valid));
      x_seen = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  //  Register reset
  // ----------------------------------------------------------------------------
  // Asserted at once and released at a falling reg_clk edge, after at least
  // the given number of cycles both in time and in rising edges. A reg_clk
  // edge at the time of the assertion samples reg_rst_n high, so it is not
  // the reset's first edge.
  task automatic register_reset(int cycles);
    realtime start = $realtime;

    reg_rst_n <= 1'b0;
    do @(posedge reg_clk); while ($realtime == start);
    acknowledge_quiet = 1'b1;
    repeat (cycles - 1) @(posedge reg_clk);
    while ($realtime - start < cycles * reg_period_ps / 1000.0) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n <= 1'b1;
  endtask

  // Asserted at once and held for at least the given number of cycles, for
  // the caller to release
  task automatic hold_core_reset(int cycles);
    realtime start = $realtime;

    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    while ($realtime - start < cycles * core_period_ps / 1000.0) @(posedge core_clk);
  endtask

  // The requester shares the register reset. It holds the request through
  // the reset and drops it when reg_rst_n rises, so a request is never
  // served again after the reset.
  task automatic request_across_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                      output logic [31:0] value, output bit acknowledged);
    bit reset_seen = 1'b0;

    value        = 'x;
    acknowledged = 1'b0;
    raise(write, address, data);
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reset_seen = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1) break;
    end
    if (!reset_seen) begin
      acknowledged = cfg_ack === 1'b1;
      value        = cfg_rdata;
      cfg_req     <= 1'b0;
      for (int cycle = 0; cycle < ACCESS_LIMIT && cfg_ack !== 1'b0 && reg_rst_n === 1'b1; cycle++)
        @(negedge reg_clk);
    end
    wait (reg_rst_n === 1'b1);
    cfg_req <= 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  //  Table word helpers
  // ----------------------------------------------------------------------------
  function automatic logic [63:0] scenario_word(int number);
    return {DATA_HIGH ^ (32'(number) * 32'h85eb_ca6b), DATA_LOW ^ (32'(number) * 32'h9e37_79b9)};
  endfunction

  function automatic logic [31:0] select_value(int table_number, int address);
    return 32'(table_number) | (32'(address) << 8);
  endfunction

  task automatic select_word(int table_number, int address, logic [31:0] low);
    write_register(TABLE_SELECT, select_value(table_number, address));
    write_register(TABLE_DATA_LOW, low);
  endtask

  // Drained, with write_dropped clear
  task automatic settle_status();
    logic [31:0] status;

    wait_drained();
    read_register(STATUS, status);
    if (status[1] !== 1'b0) write_register(STATUS, 32'h2);
  endtask

  // Until the core side of the handshake is idle
  task automatic wait_handshake_idle();
    for (int cycle = 0; cycle < 64 && (dut.request_reg !== 1'b0 || dut.request_core !== 1'b0
                                        || dut.u_core_access.acknowledge !== 1'b0); cycle++)
      @(negedge core_clk);
    repeat (4) @(negedge reg_clk);
  endtask

  // ----------------------------------------------------------------------------
  //  Table write after a core reset
  // ----------------------------------------------------------------------------
  typedef enum int {THRESHOLD_TABLE_WRITE, STAGE_TABLE_WRITE} table_kind_t;

  int table_written;
  int table_dropped_in_register;
  int table_dropped_in_core;
  int reset_end_written;
  int reset_end_dropped;

  function automatic string edge_name(int index);
    if (index <= 0) return $sformatf("reg_clk edge %0d before core_rst_n falls", 1 - index);
    return $sformatf("reg_clk edge %0d after core_rst_n falls", index);
  endfunction

  task automatic table_write_after_core_reset();
    table_kind_t kinds [$];
    string       selection;
    int          falls = (reg_period_ps + core_period_ps - 1) / core_period_ps;
    int          scenarios_before = scenarios;

    if (!$value$plusargs("table=%s", selection)) selection = "all";
    if (selection == "all" || selection == "threshold") kinds.push_back(THRESHOLD_TABLE_WRITE);
    if (selection == "all" || selection == "stage")     kinds.push_back(STAGE_TABLE_WRITE);
    if (kinds.size() == 0) miss(0, $sformatf("no table kind named %0s", selection));

    scenario = "table write setup";
    write_register(CONTROL, 32'h1);
    settle_status();

    // Reset of 8 cycles at every fourth phase
    foreach (kinds[index]) begin
      for (int phase = 0; phase < core_period_ps; phase += phase_step_ps) begin
        for (int length = RESET_CYCLES; length <= 2 * RESET_CYCLES; length += RESET_CYCLES) begin
          if (length > RESET_CYCLES && phase % (4 * phase_step_ps) != 0) continue;
          for (int fall = 0; fall < falls; fall++) begin
            for (int edge_index = 0; edge_index <= WRITE_EDGES; edge_index++) begin
              table_write_scenario(kinds[index], phase, length, fall, edge_index);
            end
          end
        end
      end
    end

    $display("table write after core reset: %0d scenarios, %0d written, %0d dropped in the register domain and %0d in the core, %0d written and %0d dropped on arriving as the core reset ends",
             scenarios - scenarios_before, table_written, table_dropped_in_register, table_dropped_in_core,
             reset_end_written, reset_end_dropped);
  endtask

  // The core reset falls at core_clk fall number fall + 1 after a rising
  // reg_clk edge, and the TABLE_DATA_HIGH write is raised for that edge or
  // one of the following ones.
  task automatic table_write_scenario(table_kind_t kind, int phase, int length, int fall, int edge_index);
    int          number       = scenarios;
    bit          threshold    = kind == THRESHOLD_TABLE_WRITE;
    int          table_number = threshold ? STAGE_TABLES + number % THRESHOLD_TABLES : number % STAGE_TABLES;
    int          address      = (number * 37) % (threshold ? THRESHOLD_WORDS : STAGE_WORDS);
    logic [63:0] word         = scenario_word(number);
    logic [63:0] old_word;
    logic [31:0] value;
    logic [31:0] status;
    bit          acknowledged;
    bit          accepted;
    bit          written;
    bit          expected;
    bit          either;
    string       plan;

    // Starting state
    probe_address = address;
    select_word(table_number, address, word[31:0]);
    settle_status();
    old_word = table_word[table_number];
    align_reg_clk(phase);

    plan = $sformatf("%0s table %0d word %0d, reg_clk phase %0d ps, core reset %0d cycles from core_clk fall %0d",
                     threshold ? "threshold" : "stage", table_number, address, phase, length, fall + 1);
    begin_scenario($sformatf("%0s, write raised for reg_clk edge %0d", plan, edge_index));
    clear_trace();
    set_target(table_number, address, word, 6);
    perform_rule = 6;
    tracing      = 1'b1;

    // Reset and write
    @(negedge reg_clk);
    fork
      begin
        @(posedge reg_clk);
        repeat (fall) @(negedge core_clk);
        core_reset(length);
      end
      begin
        repeat (edge_index) @(negedge reg_clk);
        raise(1'b1, TABLE_DATA_HIGH, word[63:32]);
        complete(value, acknowledged);
      end
    join
    wait_core_released();
    wait_handshake_idle();
    tracing = 1'b0;
    written = table_writes > 0;

    // Judgement
    if (start_seen) scenario = $sformatf("%0s, write at %0s", plan, edge_name(start_edge - fall_edge));
    if (!acknowledged) miss(5, "cfg_ack never rises");
    if (!start_seen) miss(0, "the register domain never starts the TABLE_DATA_HIGH write");
    if (start_allowed !== start_drained)
      miss(5, $sformatf("the register domain %0s a table write with drained %b in reg_clk, pause 1",
                        start_allowed === 1'b1 ? "allows" : "refuses", start_drained));
    if (!drained_low_seen)
      miss(5, $sformatf("drained never reads 0 in reg_clk at the first %0d reg_clk edges after core_rst_n falls",
                        DRAINED_EDGES));
    accepted = start_drained === 1'b1;
    if (threshold && accepted != (trace_requests > 0))
      miss(5, $sformatf("%0d requests reach the core for a write %0s in reg_clk", trace_requests,
                        accepted ? "accepted" : "dropped"));
    if (trace_performs != trace_requests)
      miss(6, $sformatf("%0d performs for %0d requests to the core domain", trace_performs, trace_requests));

    either   = 1'b0;
    expected = accepted;
    if (accepted && threshold) begin
      case (arrival)
        ARRIVED_IN_RESET:     expected = 1'b0;
        ARRIVED_AT_RESET_END: either   = 1'b1;
        ARRIVED_NEVER:        miss(6, "the request of an accepted threshold write never reaches the core");
        default:              expected = 1'b1;
      endcase
    end
    if (!accepted && written)
      miss(5, "a write dropped in reg_clk is written");
    else if (!either && written != expected)
      miss(6, $sformatf("a write accepted in reg_clk is %0s, its request reached the core %0s",
                        written ? "written" : "not written",
                        arrival == ARRIVED_IN_RESET ? "in the core reset" : "with the core running"));

    if (!accepted) table_dropped_in_register++;
    else if (!written) table_dropped_in_core++;
    else table_written++;
    if (either && written) reset_end_written++;
    if (either && !written) reset_end_dropped++;

    if (table_word[table_number] !== (written ? word : old_word))
      miss(7, $sformatf("table %0d word %0d holds 0x%016h after a write %0s, 0x%016h expected", table_number,
                        address, table_word[table_number], written ? "written" : "not written",
                        written ? word : old_word));
    wait_drained();
    read_register(STATUS, status);
    if (status[1] !== !written)
      miss(7, $sformatf("STATUS.write_dropped %b after a write %0s", status[1], written ? "written" : "not written"));
    if (status[1] !== 1'b0) write_register(STATUS, 32'h2);
    end_scenario();
  endtask

  // ----------------------------------------------------------------------------
  //  Register reset in a core access
  // ----------------------------------------------------------------------------
  int register_phase_step_ps;
  int reset_performed;
  int reset_unperformed;

  function automatic void access_target(kind_t kind, int number, output bit write, output logic [7:0] address,
                                        output logic [31:0] data, output int table_number,
                                        output int word_address, output logic [63:0] word);
    write        = kind != COUNT_READ;
    address      = kind == THRESHOLD_WRITE ? TABLE_DATA_HIGH : ERROR_COUNT0;
    table_number = STAGE_TABLES + number % THRESHOLD_TABLES;
    word_address = (number * 37) % THRESHOLD_WORDS;
    word         = scenario_word(number);
    data         = kind == THRESHOLD_WRITE ? word[63:32] : 32'h0;
  endfunction

  // Old count, table word selected and drained
  logic [15:0] start_count;

  task automatic access_start_state(int table_number, int word_address, logic [63:0] word, logic [15:0] count);
    select_word(table_number, word_address, word[31:0]);
    settle_status();
    start_count = count;
    @(negedge core_clk);
    force dut.u_core_access.gen_error_count[0].gen_present.u_counter.count = start_count;
    @(negedge core_clk);
    release dut.u_core_access.gen_error_count[0].gen_present.u_counter.count;
  endtask

  task automatic register_reset_in_access();
    kind_t kinds [$];
    int    scenarios_before = scenarios;

    if (!$value$plusargs("register_phase_step_ps=%d", register_phase_step_ps)) register_phase_step_ps = 16;
    kinds_selected(kinds);
    scenario = "register reset setup";
    write_register(CONTROL, 32'h1);
    settle_status();

    foreach (kinds[index]) begin
      for (int phase = 0; phase < core_period_ps; phase += register_phase_step_ps) begin
        bit ended = 1'b0;

        for (int step = 0; !ended && step < ACCESS_LIMIT; step++)
          register_reset_scenario(kinds[index], phase, step, ended);
      end
    end

    $display("register reset in access: %0d scenarios, %0d accesses performed and %0d not performed before the reset",
             scenarios - scenarios_before, reset_performed, reset_unperformed);
  endtask

  // The register reset is asserted step + 1/2 quarters of a reg_clk cycle
  // after cfg_req rises. A step after cfg_ack has fallen sets ended.
  task automatic register_reset_scenario(input kind_t kind, input int phase, input int step, output bit ended);
    int          number = scenarios;
    int          offset_ps = (2 * step + 1) * reg_period_ps / (2 * RESET_STEPS);
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          table_number;
    int          word_address;
    logic [63:0] word;
    logic [31:0] value;
    bit          acknowledged;
    bit          reset_started = 1'b0;
    logic [15:0] expected_count;

    ended = 1'b0;
    access_target(kind, number, write, address, data, table_number, word_address, word);

    // Starting state
    access_start_state(table_number, word_address, word, OLD_COUNT);
    align_reg_clk(phase);

    begin_scenario($sformatf("%0s, reg_clk phase %0d ps, register reset %0d ps after cfg_req rises",
                             kind_name(kind), phase, offset_ps));
    clear_trace();
    set_target(table_number, word_address, word, 8);
    perform_rule        = 8;
    acknowledge_rule_on = 1'b1;
    tracing             = 1'b1;

    // Access with a register reset
    @(negedge reg_clk);
    fork
      request_across_reset(write, address, data, value, acknowledged);
      begin
        #(offset_ps / 1000.0);
        if (!acknowledge_fell) begin
          reset_started = 1'b1;
          register_reset(RESET_CYCLES);
        end
      end
    join
    if (!reset_started) begin
      tracing             = 1'b0;
      acknowledge_rule_on = 1'b0;
      ended               = 1'b1;
      scenarios--;
      return;
    end
    repeat (QUIET_CYCLES) @(negedge reg_clk);
    wait_handshake_idle();
    tracing             = 1'b0;
    acknowledge_rule_on = 1'b0;

    // Judgement
    if (trace_requests > 1)
      miss(8, $sformatf("%0d requests reach the core domain", trace_requests));
    if (trace_performs > 1)
      miss(8, $sformatf("the core performs the access %0d times", trace_performs));
    if (kind == THRESHOLD_WRITE && table_writes != trace_performs)
      miss(8, $sformatf("the macro is written %0d times for %0d performs", table_writes, trace_performs));
    if (trace_performs > 0) reset_performed++;
    else reset_unperformed++;
    expected_count = kind == COUNT_CLEAR && trace_performs > 0 ? 16'h0 : OLD_COUNT;
    following_accesses(number, expected_count);
    end_scenario();
  endtask

  // A threshold write and an ERROR_COUNT0 read after the resets
  task automatic following_accesses(int number, logic [15:0] expected_count);
    int          table_number = STAGE_TABLES + (number + 1) % THRESHOLD_TABLES;
    int          word_address = (number * 37 + 64) % THRESHOLD_WORDS;
    logic [63:0] word         = ~scenario_word(number);
    logic [31:0] value;
    logic [31:0] status;
    bit          acknowledged;

    select_word(table_number, word_address, word[31:0]);
    wait_drained();
    clear_trace();
    set_target(table_number, word_address, word, 11);
    perform_rule = 11;
    tracing      = 1'b1;
    access(1'b1, TABLE_DATA_HIGH, word[63:32], value, acknowledged);
    wait_handshake_idle();
    tracing = 1'b0;
    if (!acknowledged) miss(11, "the following threshold write is not acknowledged");
    if (table_writes != 1) miss(11, $sformatf("the following threshold write is written %0d times", table_writes));
    read_register(STATUS, status);
    if (status[1] !== 1'b0) begin
      miss(11, $sformatf("STATUS reads 0x%08h after the following threshold write", status));
      write_register(STATUS, 32'h2);
    end

    access(1'b0, ERROR_COUNT0, '0, value, acknowledged);
    if (!acknowledged)
      miss(11, "the following ERROR_COUNT0 read is not acknowledged");
    else if (value !== 32'(expected_count))
      miss(11, $sformatf("the following ERROR_COUNT0 read gives 0x%08h, 0x%08h expected", value,
                         32'(expected_count)));
  endtask

  // ----------------------------------------------------------------------------
  //  Both resets in a core access
  // ----------------------------------------------------------------------------
  typedef enum int {CORE_FIRST, REGISTER_FIRST, TOGETHER} order_t;

  typedef struct {
    order_t order;
    int     core_cycles;
    int     register_cycles;
    int     lag_ps;
  } overlap_t;

  localparam int START_STEP  = 2;
  localparam int BOTH_PHASES = 8;

  int both_performed;
  int both_unperformed;

  function automatic string order_name(order_t order);
    case (order)
      CORE_FIRST:     return "core reset first";
      REGISTER_FIRST: return "register reset first";
      default:        return "both resets together";
    endcase
  endfunction

  // The second reset starts within the first, and ends before or after it
  function automatic void overlaps(ref overlap_t list [$]);
    int core  = core_period_ps;
    int quarter = reg_period_ps / 4;

    list.push_back(overlap_t'{TOGETHER,       4,  4, 0});
    list.push_back(overlap_t'{TOGETHER,       24, 4, 0});
    list.push_back(overlap_t'{TOGETHER,       4,  8, 0});
    list.push_back(overlap_t'{CORE_FIRST,     4,  4, 1 * core});
    list.push_back(overlap_t'{CORE_FIRST,     4,  4, 3 * core});
    list.push_back(overlap_t'{CORE_FIRST,     24, 4, 8 * core});
    list.push_back(overlap_t'{CORE_FIRST,     24, 4, 20 * core});
    list.push_back(overlap_t'{REGISTER_FIRST, 4,  4, 1 * quarter});
    list.push_back(overlap_t'{REGISTER_FIRST, 4,  4, 4 * quarter});
    list.push_back(overlap_t'{REGISTER_FIRST, 4,  4, 12 * quarter});
    list.push_back(overlap_t'{REGISTER_FIRST, 24, 4, 14 * quarter});
  endfunction

  // Both resets together keep core_rst_n low until reg_clk has risen twice
  // after reg_rst_n fell, as at power-up.
  task automatic both_resets(overlap_t overlap);
    int      core_delay_ps     = overlap.order == REGISTER_FIRST ? overlap.lag_ps : 0;
    int      register_delay_ps = overlap.order == CORE_FIRST ? overlap.lag_ps : 0;
    realtime start             = $realtime;
    bit      register_twice    = overlap.order != TOGETHER;

    fork
      begin
        if (core_delay_ps > 0) #(core_delay_ps / 1000.0);
        hold_core_reset(overlap.core_cycles);
        wait (register_twice);
        @(negedge core_clk) core_rst_n <= 1'b1;
      end
      begin
        if (register_delay_ps > 0) #(register_delay_ps / 1000.0);
        register_reset(overlap.register_cycles);
      end
      if (!register_twice) begin
        do @(posedge reg_clk); while ($realtime == start);
        @(posedge reg_clk);
        register_twice = 1'b1;
      end
    join
  endtask

  task automatic both_resets_in_access();
    kind_t    kinds [$];
    overlap_t list [$];
    int       scenarios_before = scenarios;

    kinds_selected(kinds);
    overlaps(list);
    scenario = "both resets setup";
    write_register(CONTROL, 32'h1);
    settle_status();

    foreach (kinds[index]) begin
      foreach (list[choice]) begin
        for (int phase_index = 0; phase_index < BOTH_PHASES; phase_index++) begin
          bit ended = 1'b0;

          for (int cycle = 0; !ended && cycle < ACCESS_LIMIT; cycle += START_STEP)
            both_resets_scenario(kinds[index], list[choice], phase_index * core_period_ps / BOTH_PHASES, cycle,
                                 ended);
        end
      end
    end

    $display("both resets in access: %0d scenarios, %0d accesses performed and %0d not performed before the resets",
             scenarios - scenarios_before, both_performed, both_unperformed);
  endtask

  // The first reset begins at the falling core_clk edge of the given cycle
  // after cfg_req rose, and an access that was over by then sets ended. The
  // old count is random, so every clear and reset must leave 0.
  task automatic both_resets_scenario(input kind_t kind, input overlap_t overlap, input int phase, input int cycle,
                                      output bit ended);
    int          number = scenarios;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          table_number;
    int          word_address;
    logic [63:0] word;
    logic [31:0] value;
    bit          acknowledged;
    bit          reset_started = 1'b0;

    ended = 1'b0;
    access_target(kind, number, write, address, data, table_number, word_address, word);

    // Starting state
    access_start_state(table_number, word_address, word, 16'($urandom_range(1, 16'hffff)));
    align_reg_clk(phase);

    begin_scenario($sformatf("%0s, %0s, core reset %0d cycles, register reset %0d cycles, second %0d ps after the first, reg_clk phase %0d ps, first reset at core_clk cycle %0d",
                             kind_name(kind), order_name(overlap.order), overlap.core_cycles,
                             overlap.register_cycles, overlap.lag_ps, phase, cycle));
    clear_trace();
    set_target(table_number, word_address, word, 13);
    perform_rule = 13;
    tracing      = 1'b1;
    x_watch      = 1'b1;

    // Access with both resets
    @(negedge reg_clk);
    fork
      request_across_reset(write, address, data, value, acknowledged);
      begin
        repeat (cycle + 1) @(negedge core_clk);
        if (!acknowledge_fell) begin
          reset_started = 1'b1;
          both_resets(overlap);
        end
      end
    join
    if (!reset_started) begin
      tracing = 1'b0;
      x_watch = 1'b0;
      ended   = 1'b1;
      scenarios--;
      return;
    end
    wait_core_released();
    repeat (QUIET_CYCLES) @(negedge reg_clk);
    wait_handshake_idle();
    tracing = 1'b0;

    // Judgement
    if (trace_requests > 1)
      miss(13, $sformatf("%0d requests reach the core domain", trace_requests));
    if (trace_performs > 1)
      miss(13, $sformatf("the core performs the access %0d times", trace_performs));
    if (kind == THRESHOLD_WRITE && table_writes > trace_performs)
      miss(13, $sformatf("the macro is written %0d times for %0d performs", table_writes, trace_performs));
    if (trace_performs > 0) both_performed++;
    else both_unperformed++;
    following_accesses(number, 16'h0);
    x_watch = 1'b0;
    end_scenario();
  endtask

  // ----------------------------------------------------------------------------
  //  Test selection
  // ----------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    in_data    = '0;
    in_valid   = 1'b0;
    out_ready  = 1'b1;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;

    // Both resets together, held well past their minimum
    repeat (8) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n <= 1'b1;
    @(negedge core_clk) core_rst_n <= 1'b1;
    repeat (8) @(negedge reg_clk);

    case (test)
      "drained_after_core_reset":     drained_after_core_reset();
      "access_core_reset":            access_core_reset();
      "table_write_after_core_reset": table_write_after_core_reset();
      "register_reset_in_access":     register_reset_in_access();
      "both_resets_in_access":        both_resets_in_access();
      "all": begin
        access_core_reset();
        drained_after_core_reset();
        table_write_after_core_reset();
        register_reset_in_access();
        both_resets_in_access();
      end
      default: miss(0, $sformatf("no test named %0s", test));
    endcase
    judge();
    $finish;
  end

  // ----------------------------------------------------------------------------
  //  Verdict
  // ----------------------------------------------------------------------------
  task automatic judge();
    string clocks = $sformatf("core_clk %0d ps, reg_clk %0d ps", core_period_ps, reg_period_ps);

    if (misses || scenarios == 0) begin
      foreach (misses_by_rule[rule])
        $display("FAIL reset crossing: %0s missed %0d times", rule_name(rule), misses_by_rule[rule]);
      $error("FAIL reset crossing: %0s, %0s, %0d of %0d scenarios missed", test, clocks, missed_scenarios, scenarios);
    end else begin
      $display("PASS reset crossing: %0s, %0s, %0d scenarios checked", test, clocks, scenarios);
    end
  endtask

endmodule
