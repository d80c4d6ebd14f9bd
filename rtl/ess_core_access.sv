// ============================================================================
//  ess_core_access.sv      Core side of register accesses, with error counters
// ============================================================================

module ess_core_access
  import ess_pkg::*;
#(
  parameter int N = 16
) (
  input  logic                           clk,
  input  logic                           rst,

  // Held by the register block while the request is up
  input  logic                           request,
  input  logic                           op_table,
  input  logic                           op_clear,
  input  logic [COUNTER_SELECT_BITS-1:0] counter_select,
  input  logic [TABLE_SELECT_BITS-1:0]   table_select,
  output logic                           acknowledge,
  output logic [ERROR_COUNT_BITS-1:0]    response,
  output logic                           response_dropped,

  input  logic                           drained,
  output logic [THRESHOLD_MACROS-1:0]    threshold_write,

  input  logic [N-1:0]                   stage_error,
  input  logic [THRESHOLD_MACROS-1:0]    threshold_error
);

  logic                        perform;
  logic [COUNTERS-1:0]         chosen;
  logic [ERROR_COUNT_BITS-1:0] selected;
  logic [ERROR_COUNT_BITS-1:0] count [COUNTERS];

  // First cycle of a new request
  assign perform = request && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  // --------------------------------------------------------------------------
  //  Threshold table writes
  // --------------------------------------------------------------------------
  for (genvar q = 0; q < THRESHOLD_MACROS; q++) begin : gen_threshold_write
    assign threshold_write[q] = perform && op_table && drained
                             && table_select == TABLE_SELECT_BITS'(THRESHOLD_COUNTER_BASE + q);
  end

  // --------------------------------------------------------------------------
  //  Error counters
  // --------------------------------------------------------------------------
  for (genvar n = 0; n < COUNTERS; n++) begin : gen_error_count
    assign chosen[n] = counter_select == COUNTER_SELECT_BITS'(n);

    if (n < N || n >= THRESHOLD_COUNTER_BASE) begin : gen_present
      logic increment;

      if (n < N) begin : gen_stage
        assign increment = stage_error[n];
      end else begin : gen_threshold
        assign increment = threshold_error[n - THRESHOLD_COUNTER_BASE];
      end

      ess_error_counter u_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (perform && !op_table && op_clear && chosen[n]),
        .increment (increment),
        .count     (count[n])
      );
    end else begin : gen_absent
      assign count[n] = '0;
    end
  end

  always_comb begin
    selected = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      selected = selected | (chosen[n] ? count[n] : '0);
    end
  end

  // --------------------------------------------------------------------------
  //  Response, held while the acknowledge is up
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (perform) begin
      response         <= selected;
      response_dropped <= !drained;
    end
  end

endmodule
