// ============================================================================
//  ess_formatter.sv        Packs window labels into 16-label words
// ============================================================================

module ess_formatter
  import ess_pkg::*;
#(
  parameter  int N           = 16,
  localparam int WINDOW_BITS = LABEL_BITS * N
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic [WINDOW_BITS-1:0] in_labels,

  output logic                   word_valid,
  output logic [WORD_BITS-1:0]   word,
  output logic                   word_first
);

  // --------------------------------------------------------------------------
  //  Word boundaries by window
  // --------------------------------------------------------------------------
  function automatic int most_pending();
    int most;
    most = 0;
    for (int k = 0; k < WINDOWS; k++) begin
      most = (pending_labels(N, k) > most) ? pending_labels(N, k) : most;
    end
    return most;
  endfunction

  function automatic logic [WINDOWS-1:0] completing_windows();
    logic [WINDOWS-1:0] completes;
    for (int k = 0; k < WINDOWS; k++) begin
      completes[k] = pending_labels(N, k) + N >= LABELS_PER_WORD;
    end
    return completes;
  endfunction

  // The first word of a block is the one that window 0 starts
  function automatic logic [WINDOWS-1:0] first_windows();
    logic [WINDOWS-1:0] first;
    logic               seen;
    seen = 1'b0;
    for (int k = 0; k < WINDOWS; k++) begin
      first[k] = !seen && (pending_labels(N, k) + N >= LABELS_PER_WORD);
      seen     = seen || first[k];
    end
    return first;
  endfunction

  logic [2:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else if (in_valid) begin
      window <= window + 3'd1;
    end
  end

  if (N == LABELS_PER_WORD) begin : gen_direct
    assign word_valid = in_valid;
    assign word       = in_labels;
    assign word_first = (window == 3'd0);

  end else begin : gen_packed
    localparam int HELD_BITS   = LABEL_BITS * most_pending();
    localparam int JOINED_BITS = HELD_BITS + WINDOW_BITS;

    localparam logic [WINDOWS-1:0] COMPLETES = completing_windows();
    localparam logic [WINDOWS-1:0] FIRST     = first_windows();

    logic [HELD_BITS-1:0] held;
    logic [WORD_BITS-1:0] word_by_window [WINDOWS];
    logic [HELD_BITS-1:0] rest_by_window [WINDOWS];

    // Labels left over for the next word
    for (genvar k = 0; k < WINDOWS; k++) begin : gen_window
      localparam int PENDING_BITS = LABEL_BITS * pending_labels(N, k);

      logic [JOINED_BITS-1:0] joined;

      // Held is not read where nothing is pending, so its value after a
      // reset never reaches a word.
      if (PENDING_BITS == 0) begin : gen_fresh
        assign joined = JOINED_BITS'(in_labels);
      end else begin : gen_appended
        assign joined = (JOINED_BITS'(in_labels) << PENDING_BITS) | JOINED_BITS'(held);
      end

      assign word_by_window[k] = joined[WORD_BITS-1:0];
      assign rest_by_window[k] = COMPLETES[k] ? HELD_BITS'(joined >> WORD_BITS)
                                              : HELD_BITS'(joined);
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        held <= rest_by_window[window];
      end
    end

    assign word_valid = in_valid && COMPLETES[window];
    assign word       = word_by_window[window];
    assign word_first = FIRST[window];
  end

endmodule
