// ============================================================================
//  ess_skid_buffer.sv      Output skid buffer of the label port
// ============================================================================

module ess_skid_buffer
  import ess_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WORD_BITS-1:0]  push_word,
  input  logic                  push_first,
  output logic [SKID_DEPTH-1:0] occupied,

  output logic [WORD_BITS-1:0]  out_data,
  output logic                  out_sob,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  pop
);

  // Entry 0 drives the port, and occupied is a thermometer code
  logic [WORD_BITS:0]    entry [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] slot_kept;
  logic [SKID_DEPTH-1:0] slot_popped;

  // The entries have no reset, so the flag of an empty entry 0 is masked to
  // keep out_sob known after a reset.
  assign out_valid = occupied[0] && !rst;
  assign out_data  = entry[0][WORD_BITS-1:0];
  assign out_sob   = entry[0][WORD_BITS] && occupied[0];
  assign pop       = out_valid && out_ready;

  // Entry that a pushed word fills, without and with a word leaving
  assign slot_kept   = push ? (occupied + 1'b1) & ~occupied : '0;
  assign slot_popped = push ? occupied & ~(occupied >> 1) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else if (pop) begin
      occupied <= (occupied >> 1) | slot_popped;
    end else begin
      occupied <= occupied | slot_kept;
    end
  end

  // Both outcomes are formed first, so that out_ready only drives the last
  // select of each bit.
  logic [WORD_BITS:0] kept_entry   [SKID_DEPTH];
  logic [WORD_BITS:0] popped_entry [SKID_DEPTH];

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_entry
    assign kept_entry[i] = slot_kept[i] ? {push_first, push_word} : entry[i];

    if (i < SKID_DEPTH - 1) begin : gen_shift
      assign popped_entry[i] = slot_popped[i] ? {push_first, push_word} : entry[i+1];
    end else begin : gen_tail
      // Empty after a pop, unless the pushed word fills it
      assign popped_entry[i] = {push_first, push_word};
    end

    always_ff @(posedge clk) begin
      entry[i] <= pop ? popped_entry[i] : kept_entry[i];
    end
  end

  // Checked from the edge after a reset, and from any state that already holds
  no_overflow : assert property (@(posedge clk)
    rst || !push || pop || !occupied[SKID_DEPTH-1] |=> !push || pop || !occupied[SKID_DEPTH-1]);

endmodule
