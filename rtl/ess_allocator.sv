// ============================================================================
//  ess_allocator.sv        Splits a block index into eight window sub-indices
// ============================================================================

module ess_allocator
  import ess_pkg::*;
#(
  parameter  int N           = 16,
  localparam int BLOCK_BITS  = block_bits(N),
  localparam int INDEX_BITS  = index_bits(N)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,

  input  logic                              block_ready,
  input  logic [BLOCK_BITS-1:0]             block,
  output logic                              block_take,

  output logic                              table_read,
  output logic [THRESHOLD_ADDRESS_BITS-1:0] table_address,
  input  logic [THRESHOLD_WORD_BITS-1:0]    table_word,
  output logic [THRESHOLD_MACROS-1:0]       parity_error,

  output logic                              window_valid,
  output logic [CLASS_BITS-1:0]             window_class,
  output logic [INDEX_BITS-1:0]             window_index
);

  // Span of the residual that one window can touch
  localparam int SPAN_BITS = field_base(N, 0) + THRESHOLD_BITS;

  logic                  valid;
  logic [2:0]            left;
  logic [SLACK_BITS-1:0] slack;
  logic [BLOCK_BITS-1:0] residual;
  logic                  last;

  // --------------------------------------------------------------------------
  //  Block handover
  // --------------------------------------------------------------------------
  // Windows left count down to 0 at window 7. An idle allocator also sits at
  // 0, so the candidate address of the next window is already zero when a
  // block is taken.
  assign last       = (left == 3'd0);
  assign block_take = last && block_ready && run;
  assign table_read = run && (!last || block_ready);

  // --------------------------------------------------------------------------
  //  Threshold compares
  // --------------------------------------------------------------------------
  logic [THRESHOLD_BITS-1:0] field_by_left [WINDOWS];
  logic [THRESHOLD_BITS-1:0] field;
  logic [THRESHOLD_BITS-1:0] remainder [CLASSES];
  logic [CLASSES-1:1]        reached;
  logic [CLASS_BITS-1:0]     class_count;

  for (genvar l = 0; l < WINDOWS; l++) begin : gen_field
    assign field_by_left[l] = THRESHOLD_BITS'(residual >> field_base(N, WINDOWS - 1 - l));
  end

  assign field        = field_by_left[left];
  assign remainder[0] = field;

  // Each borrow is the compare with its threshold
  for (genvar c = 1; c < CLASSES; c++) begin : gen_compare
    logic [THRESHOLD_BITS:0] difference;

    assign difference   = {1'b0, field} - {1'b0, table_word[SLOT_BITS*(c-1) +: THRESHOLD_BITS]};
    assign reached[c]   = !difference[THRESHOLD_BITS];
    assign remainder[c] = difference[THRESHOLD_BITS-1:0];
  end

  always_comb begin
    class_count = '0;
    for (int c = 1; c < CLASSES; c++) begin
      class_count = class_count + CLASS_BITS'(reached[c]);
    end
  end

  // --------------------------------------------------------------------------
  //  Pre-shifted differences
  // --------------------------------------------------------------------------
  logic [BLOCK_BITS-1:0] shifted_by_class [CLASSES];
  logic [INDEX_BITS-1:0] index_by_class   [CLASSES];
  logic [BLOCK_BITS-1:0] next_residual;
  logic [INDEX_BITS-1:0] next_index;

  for (genvar c = 0; c < CLASSES; c++) begin : gen_class
    logic [BLOCK_BITS-1:0] shifted [WINDOWS];
    logic [INDEX_BITS-1:0] index   [WINDOWS];

    for (genvar l = 0; l < WINDOWS; l++) begin : gen_left
      localparam int                    BASE       = field_base(N, WINDOWS - 1 - l);
      localparam int                    WIDTH      = class_width(N, c);
      localparam logic [BLOCK_BITS-1:0] LOW_MASK   = ~({BLOCK_BITS{1'b1}} << BASE);
      localparam logic [SPAN_BITS-1:0]  INDEX_MASK = ~({SPAN_BITS{1'b1}} << WIDTH);

      logic [SPAN_BITS-1:0] joined;

      assign joined     = (SPAN_BITS'(remainder[c]) << BASE) | SPAN_BITS'(residual & LOW_MASK);
      assign shifted[l] = BLOCK_BITS'(joined >> WIDTH);
      assign index[l]   = INDEX_BITS'(joined & INDEX_MASK);
    end

    assign shifted_by_class[c] = shifted[left];
    assign index_by_class[c]   = index[left];
  end

  assign next_residual = shifted_by_class[class_count];
  assign next_index    = index_by_class[class_count];

  // --------------------------------------------------------------------------
  //  Candidate addresses of the next window
  // --------------------------------------------------------------------------
  logic [SLACK_BITS-1:0]             ceiling_by_left [WINDOWS];
  logic [THRESHOLD_ADDRESS_BITS-1:0] base_by_left    [WINDOWS];
  logic [SLACK_BITS-1:0]             ceiling;
  logic [THRESHOLD_ADDRESS_BITS-1:0] base;
  logic [SLACK_BITS-1:0]             kept      [CLASSES];
  logic [THRESHOLD_ADDRESS_BITS-1:0] candidate [CLASSES];
  logic [SLACK_BITS-1:0]             next_slack;

  for (genvar l = 0; l < WINDOWS; l++) begin : gen_next_window
    assign ceiling_by_left[l] = SLACK_BITS'(slack_max(N, WINDOWS - l));
    assign base_by_left[l]    = THRESHOLD_ADDRESS_BITS'(table_offset(N, WINDOWS - l)
                                                      - slack_min(N, WINDOWS - l));
  end

  assign ceiling = ceiling_by_left[left];
  assign base    = base_by_left[left];

  for (genvar c = 0; c < CLASSES; c++) begin : gen_candidate
    logic [SLACK_BITS-1:0] reduced;

    assign reduced      = slack - SLACK_BITS'(c);
    assign kept[c]      = (reduced > ceiling) ? ceiling : reduced;
    assign candidate[c] = base + THRESHOLD_ADDRESS_BITS'(kept[c]);
  end

  // Carry loop, straight to the macro address pins. The select is an AND-OR
  // of the decoded class rather than a mux, so that candidates of zero give a
  // known address while the read data is still unknown after power-up. Every
  // candidate of an idle allocator is addr(0, S_0) = 0.
  logic [CLASSES-1:0] picked;

  always_comb begin
    next_slack    = '0;
    table_address = '0;
    for (int c = 0; c < CLASSES; c++) begin
      picked[c]     = class_count == CLASS_BITS'(c);
      next_slack    = next_slack    | (kept[c]      & {SLACK_BITS{picked[c]}});
      table_address = table_address | (candidate[c] & {THRESHOLD_ADDRESS_BITS{picked[c]}});
    end
  end

  // --------------------------------------------------------------------------
  //  Window state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      left  <= '0;
    end else if (!last) begin
      left  <= left - 3'd1;
    end else if (block_take) begin
      valid <= 1'b1;
      left  <= 3'd7;
    end else begin
      valid <= 1'b0;
    end
  end

  // The slack leaves reset at its block start value, so that the candidates
  // of an idle allocator are known.
  always_ff @(posedge clk) begin
    if (rst || block_take) begin
      slack <= SLACK_BITS'(slack_start(N));
    end else begin
      slack <= next_slack;
    end
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      residual <= block;
    end else begin
      residual <= next_residual;
    end
  end

  // --------------------------------------------------------------------------
  //  Window to stage 0
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    window_class <= class_count;
    window_index <= next_index;
  end

  // --------------------------------------------------------------------------
  //  Parity, one flag per macro
  // --------------------------------------------------------------------------
  for (genvar q = 0; q < THRESHOLD_MACROS; q++) begin : gen_parity
    logic low_slot;
    logic high_slot;

    assign low_slot        = ^table_word[TABLE_DATA_BITS*q             +: SLOT_BITS];
    assign high_slot       = ^table_word[TABLE_DATA_BITS*q + SLOT_BITS +: SLOT_BITS];
    assign parity_error[q] = valid && run && (low_slot || high_slot);
  end

  // --------------------------------------------------------------------------
  //  Invariants
  // --------------------------------------------------------------------------
  // Checked from the edge after a reset, and from any state that already holds
  idle_at_last_window : assert property (@(posedge clk) rst || valid || last |=> valid || last);

endmodule
