// ============================================================================
//  bridgton_ess.sv         Enumerative sphere shaper slice, top level
// ============================================================================

module bridgton_ess
  import ess_pkg::*;
#(
  parameter int N = 16
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_sob,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BLOCK_BITS  = block_bits(N);
  localparam int ENERGY_BITS = energy_bits(N);
  localparam int INDEX_BITS  = index_bits(N);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  //  Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic reg_rst;

  ess_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ess_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // --------------------------------------------------------------------------
  //  Clock domain crossings
  // --------------------------------------------------------------------------
  logic pause_reg;
  logic pause_core;
  logic drained_core;
  logic drained_reg;
  logic request_reg;
  logic request_core;
  logic acknowledge_core;
  logic acknowledge_reg;

  // Reads paused while the core is in reset
  ess_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_pause_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (pause_reg),
    .sync_out (pause_core)
  );

  ess_sync_bit u_drained_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (drained_core),
    .sync_out (drained_reg)
  );

  ess_sync_bit u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request_reg),
    .sync_out (request_core)
  );

  ess_sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (acknowledge_core),
    .sync_out (acknowledge_reg)
  );

  // --------------------------------------------------------------------------
  //  Stall control and clock gates
  // --------------------------------------------------------------------------
  logic                  run;
  logic                  gate_enable;
  logic [SKID_DEPTH-1:0] occupied;
  logic                  push;
  logic                  allocator_clk;
  logic                  formatter_clk;

  ess_stall_control u_stall_control (
    .clk         (core_clk),
    .rst         (core_rst),
    .occupied    (occupied),
    .push        (push),
    .run         (run),
    .gate_enable (gate_enable)
  );

  ess_clock_gate u_allocator_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (allocator_clk)
  );

  ess_clock_gate u_formatter_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (formatter_clk)
  );

  // --------------------------------------------------------------------------
  //  Input packer
  // --------------------------------------------------------------------------
  logic                  block_ready;
  logic [BLOCK_BITS-1:0] block;
  logic                  block_take;

  ess_packer #(
    .N (N)
  ) u_packer (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .pause       (pause_core),
    .block_ready (block_ready),
    .block       (block),
    .block_take  (block_take)
  );

  // --------------------------------------------------------------------------
  //  Allocator and threshold tables
  // --------------------------------------------------------------------------
  logic [THRESHOLD_ADDRESS_BITS-1:0] threshold_address;
  logic                              threshold_read;
  logic [THRESHOLD_WORD_BITS-1:0]    threshold_word;
  logic [THRESHOLD_MACROS-1:0]       threshold_write;
  logic [THRESHOLD_MACROS-1:0]       threshold_error;
  logic [TABLE_SELECT_BITS-1:0]      table_select;
  logic [THRESHOLD_ADDRESS_BITS-1:0] table_address;
  logic [TABLE_DATA_BITS-1:0]        table_data;
  logic [N-1:0]                      stage_write;
  logic [CLASS_BITS-1:0]             window_class;

  logic                              chain_valid  [N+1];
  logic [ENERGY_BITS-1:0]            chain_energy [N+1];
  logic [INDEX_BITS-1:0]             chain_index  [N+1];

  ess_allocator #(
    .N (N)
  ) u_allocator (
    .clk           (allocator_clk),
    .rst           (core_rst),
    .run           (run),
    .block_ready   (block_ready),
    .block         (block),
    .block_take    (block_take),
    .table_read    (threshold_read),
    .table_address (threshold_address),
    .table_word    (threshold_word),
    .parity_error  (threshold_error),
    .window_valid  (chain_valid[0]),
    .window_class  (window_class),
    .window_index  (chain_index[0])
  );

  assign chain_energy[0] = ENERGY_BITS'(energy_low(N)) + ENERGY_BITS'(window_class);

  for (genvar q = 0; q < THRESHOLD_MACROS; q++) begin : gen_threshold
    ess_threshold_table u_table (
      .clk           (core_clk),
      .read          (threshold_read),
      .read_address  (threshold_address),
      .read_data     (threshold_word[TABLE_DATA_BITS*q +: TABLE_DATA_BITS]),
      .write         (threshold_write[q]),
      .write_address (table_address),
      .write_data    (table_data)
    );
  end

  // --------------------------------------------------------------------------
  //  Unranking stages
  // --------------------------------------------------------------------------
  logic [N-1:0]            stage_error;
  logic [LABEL_BITS*N-1:0] window_labels;

  for (genvar p = 0; p < N; p++) begin : gen_stage
    logic                          stage_clk;
    logic                          table_read;
    logic [STAGE_ADDRESS_BITS-1:0] read_address;
    logic [STAGE_WORD_BITS-1:0]    table_word;
    logic [LABEL_BITS-1:0]         label;
    logic [LABEL_BITS*(p+1)-1:0]   labels;

    ess_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    ess_stage_table u_table (
      .read_clk      (core_clk),
      .read          (table_read),
      .read_address  (read_address),
      .read_data     (table_word),
      .write_clk     (reg_clk),
      .write         (stage_write[p]),
      .write_address (table_address[STAGE_ADDRESS_BITS-1:0]),
      .write_data    (table_data)
    );

    ess_stage #(
      .N    (N),
      .LAST (p == N - 1)
    ) u_stage (
      .clk           (stage_clk),
      .rst           (core_rst),
      .run           (run),
      .in_valid      (chain_valid[p]),
      .in_energy     (chain_energy[p]),
      .in_index      (chain_index[p]),
      .table_read    (table_read),
      .table_address (read_address),
      .table_word    (table_word),
      .parity_error  (stage_error[p]),
      .out_valid     (chain_valid[p+1]),
      .out_energy    (chain_energy[p+1]),
      .out_index     (chain_index[p+1]),
      .out_label     (label)
    );

    // Labels 0 to p of the window that leaves this stage
    if (p == 0) begin : gen_first
      assign labels = label;
    end else begin : gen_carried
      logic [LABEL_BITS*p-1:0] carried;

      ess_label_delay #(
        .WIDTH (LABEL_BITS * p),
        .DEPTH (3)
      ) u_label_delay (
        .clk        (stage_clk),
        .in_labels  (gen_stage[p-1].labels),
        .out_labels (carried)
      );

      assign labels = {label, carried};
    end
  end

  assign window_labels = gen_stage[N-1].labels;

  // --------------------------------------------------------------------------
  //  Output formatter and skid buffer
  // --------------------------------------------------------------------------
  logic                 word_valid;
  logic [WORD_BITS-1:0] word;
  logic                 word_first;
  logic                 pop;

  ess_formatter #(
    .N (N)
  ) u_formatter (
    .clk        (formatter_clk),
    .rst        (core_rst),
    .in_valid   (chain_valid[N]),
    .in_labels  (window_labels),
    .word_valid (word_valid),
    .word       (word),
    .word_first (word_first)
  );

  assign push = word_valid && run;

  ess_skid_buffer u_skid_buffer (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (push),
    .push_word  (word),
    .push_first (word_first),
    .occupied   (occupied),
    .out_data   (out_data),
    .out_sob    (out_sob),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .pop        (pop)
  );

  ess_drain_monitor #(
    .N (N)
  ) u_drain_monitor (
    .clk        (core_clk),
    .rst        (core_rst),
    .pause      (pause_core),
    .block_take (block_take),
    .pop        (pop),
    .drained    (drained_core)
  );

  // --------------------------------------------------------------------------
  //  Register access
  // --------------------------------------------------------------------------
  logic                           op_table;
  logic                           op_clear;
  logic [COUNTER_SELECT_BITS-1:0] counter_select;
  logic [ERROR_COUNT_BITS-1:0]    response;
  logic                           response_dropped;

  ess_core_access #(
    .N (N)
  ) u_core_access (
    .clk              (core_clk),
    .rst              (core_rst),
    .request          (request_core),
    .op_table         (op_table),
    .op_clear         (op_clear),
    .counter_select   (counter_select),
    .table_select     (table_select),
    .acknowledge      (acknowledge_core),
    .response         (response),
    .response_dropped (response_dropped),
    .drained          (drained_core),
    .threshold_write  (threshold_write),
    .stage_error      (stage_error),
    .threshold_error  (threshold_error)
  );

  ess_register_block #(
    .N (N)
  ) u_register_block (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .pause            (pause_reg),
    .drained          (drained_reg),
    .request          (request_reg),
    .acknowledge      (acknowledge_reg),
    .op_table         (op_table),
    .op_clear         (op_clear),
    .counter_select   (counter_select),
    .response         (response),
    .response_dropped (response_dropped),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_data       (table_data),
    .stage_write      (stage_write)
  );

endmodule
