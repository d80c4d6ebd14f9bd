// ============================================================================
//  ess_packer.sv           Packs framer words into blocks for the allocator
// ============================================================================

module ess_packer
  import ess_pkg::*;
#(
  parameter  int N          = 16,
  localparam int BLOCK_BITS = block_bits(N)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [WORD_BITS-1:0]  in_data,
  input  logic                  in_valid,
  output logic                  in_ready,

  input  logic                  pause,
  output logic                  block_ready,
  output logic [BLOCK_BITS-1:0] block,
  input  logic                  block_take
);

  // --------------------------------------------------------------------------
  //  Word positions in the ring of two blocks
  // --------------------------------------------------------------------------
  localparam int RING_BITS     = 2 * BLOCK_BITS;
  localparam int POSITIONS     = positions();
  localparam int POSITION_BITS = ceil_log2(POSITIONS);

  function automatic int positions();
    int count;
    count = 1;
    while ((WORD_BITS * count) % RING_BITS != 0) begin
      count++;
    end
    return count;
  endfunction

  // Words that write the last bit of a block. Both tables cover every code of
  // the position, with zeros past POSITIONS - 1, which the position never
  // reaches, so that no read can pass their end.
  localparam int CODES = 2 ** POSITION_BITS;

  function automatic logic [CODES-1:0] ending_positions();
    logic [CODES-1:0] ends;
    ends = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      int first;
      int last;
      first   = (WORD_BITS * p) % RING_BITS;
      last    = first + WORD_BITS - 1;
      ends[p] = (first < BLOCK_BITS && last >= BLOCK_BITS - 1) || last >= RING_BITS - 1;
    end
    return ends;
  endfunction

  // Words that run past the end of their own block
  function automatic logic [CODES-1:0] spilling_positions();
    logic [CODES-1:0] spills;
    spills = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      spills[p] = (WORD_BITS * p) % BLOCK_BITS + WORD_BITS > BLOCK_BITS;
    end
    return spills;
  endfunction

  localparam logic [CODES-1:0] ENDS   = ending_positions();
  localparam logic [CODES-1:0] SPILLS = spilling_positions();

  logic [RING_BITS-1:0]     ring;
  logic [POSITION_BITS-1:0] position;
  logic [1:0]               complete;
  logic                     head;
  logic                     ready;
  logic                     accept;
  logic [POSITION_BITS-1:0] next_position;
  logic [1:0]               next_complete;

  assign in_ready = ready && !rst;
  assign accept   = in_valid && in_ready;

  // --------------------------------------------------------------------------
  //  Word store
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (position == POSITION_BITS'(p)) begin
          for (int i = 0; i < WORD_BITS; i++) begin
            ring[(WORD_BITS * p + i) % RING_BITS] <= in_data[i];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Fill state
  // --------------------------------------------------------------------------
  always_comb begin
    next_position = position;
    if (accept) begin
      next_position = (position == POSITION_BITS'(POSITIONS - 1)) ? '0 : position + 1'b1;
    end
  end

  assign next_complete = complete + 2'(accept && ENDS[position]) - 2'(block_take);

  // A word may run into the other slot only while that slot holds no block.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      complete <= '0;
      head     <= 1'b0;
      ready    <= 1'b1;
    end else begin
      position <= next_position;
      complete <= next_complete;
      head     <= head ^ block_take;
      ready    <= (next_complete == 2'd0) || (next_complete == 2'd1 && !SPILLS[next_position]);
    end
  end

  // --------------------------------------------------------------------------
  //  Handover
  // --------------------------------------------------------------------------
  assign block_ready = (complete != 2'd0) && !pause;
  assign block       = head ? ring[RING_BITS-1:BLOCK_BITS] : ring[BLOCK_BITS-1:0];

  // Blocks held and the room offered stay within the two slots, from the edge
  // after a reset and from any state that already holds
  no_overfill : assert property (@(posedge clk)
    rst || 3'(complete) + 3'(ready) <= 3'd2 |=> 3'(complete) + 3'(ready) <= 3'd2);

endmodule
