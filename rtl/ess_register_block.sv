// ============================================================================
//  ess_register_block.sv   Register port, control registers and table write path
// ============================================================================

module ess_register_block
  import ess_pkg::*;
#(
  parameter int N = 16
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              cfg_req,
  input  logic                              cfg_we,
  input  logic [7:0]                        cfg_addr,
  input  logic [WORD_BITS-1:0]              cfg_wdata,
  output logic                              cfg_ack,
  output logic [WORD_BITS-1:0]              cfg_rdata,

  output logic                              pause,
  input  logic                              drained,

  // Core side accesses, payload held while the request is up
  output logic                              request,
  input  logic                              acknowledge,
  output logic                              op_table,
  output logic                              op_clear,
  output logic [COUNTER_SELECT_BITS-1:0]    counter_select,
  input  logic [ERROR_COUNT_BITS-1:0]       response,
  input  logic                              response_dropped,

  // Table write bus
  output logic [TABLE_SELECT_BITS-1:0]      table_select,
  output logic [THRESHOLD_ADDRESS_BITS-1:0] table_address,
  output logic [TABLE_DATA_BITS-1:0]        table_data,
  output logic [N-1:0]                      stage_write
);

  // --------------------------------------------------------------------------
  //  Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] CONTROL         = 8'h00;
  localparam logic [7:0] STATUS          = 8'h01;
  localparam logic [7:0] TABLE_SELECT    = 8'h02;
  localparam logic [7:0] TABLE_DATA_LOW  = 8'h03;
  localparam logic [7:0] TABLE_DATA_HIGH = 8'h04;
  localparam logic [7:0] INFO            = 8'h05;
  localparam logic [7:0] ERROR_COUNT     = 8'h20;
  localparam logic [7:0] ERROR_COUNT_END = 8'h33;

  logic                 answered;
  logic                 write_dropped;
  logic                 resume_pending;
  logic [WORD_BITS-1:0] data_low;
  logic [WORD_BITS-1:0] data_high;
  logic                 table_step;
  logic                 stage_step;

  assign cfg_ack    = answered && !rst;
  assign table_data = {data_high, data_low};

  // --------------------------------------------------------------------------
  //  Access decode
  // --------------------------------------------------------------------------
  logic idle;
  logic counter_access;
  logic table_write;
  logic write_allowed;
  logic threshold_target;
  logic stage_target;
  logic core_access;
  logic start;
  logic local_access;
  logic finish;

  assign idle             = !request && !answered;
  assign counter_access   = cfg_addr >= ERROR_COUNT && cfg_addr <= ERROR_COUNT_END;
  assign table_write      = cfg_we && cfg_addr == TABLE_DATA_HIGH;
  assign write_allowed    = drained && pause && !resume_pending;
  assign threshold_target = table_select >= TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE)
                         && table_select <  TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE + THRESHOLD_MACROS);
  assign stage_target     = table_select < TABLE_SELECT_BITS'(N);
  assign core_access      = counter_access || (table_write && write_allowed && threshold_target);

  // A new core access waits until the acknowledge of the previous one is low.
  assign start        = idle && cfg_req && !(core_access && acknowledge);
  assign local_access = start && !core_access;
  assign finish       = request && acknowledge;

  // --------------------------------------------------------------------------
  //  Handshakes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      request      <= 1'b0;
      answered <= 1'b0;
    end else if (start && core_access) begin
      request      <= 1'b1;
    end else if (local_access || finish) begin
      request      <= 1'b0;
      answered <= 1'b1;
    end else if (!cfg_req) begin
      answered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && core_access) begin
      op_table       <= !counter_access;
      op_clear       <= cfg_we;
      counter_select <= cfg_addr[COUNTER_SELECT_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  //  Read data
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] local_data;

  always_comb begin
    case (cfg_addr)
      CONTROL:         local_data = WORD_BITS'(pause);
      STATUS:          local_data = WORD_BITS'({write_dropped, drained});
      TABLE_SELECT:    local_data = WORD_BITS'({table_address, 3'b000, table_select});
      TABLE_DATA_LOW:  local_data = data_low;
      TABLE_DATA_HIGH: local_data = data_high;
      INFO:            local_data = WORD_BITS'(N);
      default:         local_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (local_access) begin
      cfg_rdata <= local_data;
    end else if (finish) begin
      cfg_rdata <= WORD_BITS'(response);
    end
  end

  // --------------------------------------------------------------------------
  //  Control and status
  // --------------------------------------------------------------------------
  logic write_start;

  assign write_start = local_access && cfg_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 1'b1;
    end else if (write_start && cfg_addr == CONTROL) begin
      pause <= cfg_wdata[0];
    end
  end

  // A resume stays pending until the core has been seen running again, so
  // that a quick re-pause cannot reopen the tables on a stale drained.
  always_ff @(posedge clk) begin
    if (rst) begin
      resume_pending <= 1'b0;
    end else if (write_start && cfg_addr == CONTROL && !cfg_wdata[0]) begin
      resume_pending <= 1'b1;
    end else if (!drained) begin
      resume_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_dropped <= 1'b0;
    end else if (write_start && cfg_addr == STATUS && cfg_wdata[1]) begin
      write_dropped <= 1'b0;
    end else if ((write_start && table_write && !write_allowed)
              || (finish && op_table && response_dropped)) begin
      write_dropped <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  //  Table write registers
  // --------------------------------------------------------------------------
  // The word address steps one cycle after a TABLE_DATA_HIGH write, so that
  // a stage table write still sees the address it was given.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_select  <= '0;
      table_address <= '0;
      data_low      <= '0;
      data_high     <= '0;
      table_step    <= 1'b0;
      stage_step    <= 1'b0;
    end else begin
      table_step <= (write_start && table_write) || (finish && op_table);
      stage_step <= write_start && table_write && write_allowed && stage_target;
      if (table_step) begin
        table_address <= table_address + 1'b1;
      end
      if (write_start && cfg_addr == TABLE_SELECT) begin
        table_select  <= cfg_wdata[TABLE_SELECT_BITS-1:0];
        table_address <= cfg_wdata[8 +: THRESHOLD_ADDRESS_BITS];
      end
      if (write_start && cfg_addr == TABLE_DATA_LOW) begin
        data_low <= cfg_wdata;
      end
      if (start && table_write) begin
        data_high <= cfg_wdata;
      end
    end
  end

  for (genvar t = 0; t < N; t++) begin : gen_stage_write
    assign stage_write[t] = stage_step && table_select == TABLE_SELECT_BITS'(t);
  end

endmodule
