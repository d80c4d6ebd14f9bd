// ============================================================================
//  ess_stage.sv            Unranking stage for one window position
// ============================================================================

module ess_stage
  import ess_pkg::*;
#(
  parameter  int N           = 16,
  parameter  bit LAST        = 1'b0,
  localparam int ENERGY_BITS = energy_bits(N),
  localparam int INDEX_BITS  = index_bits(N)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,

  input  logic                          in_valid,
  input  logic [ENERGY_BITS-1:0]        in_energy,
  input  logic [INDEX_BITS-1:0]         in_index,

  output logic                          table_read,
  output logic [STAGE_ADDRESS_BITS-1:0] table_address,
  input  logic [STAGE_WORD_BITS-1:0]    table_word,
  output logic                          parity_error,

  output logic                          out_valid,
  output logic [ENERGY_BITS-1:0]        out_energy,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic [LABEL_BITS-1:0]         out_label
);

  // The table latches its read address at the end of the carry cycle,
  // together with the carry registers.
  assign table_read    = in_valid && run;
  assign table_address = STAGE_ADDRESS_BITS'(in_energy);

  // --------------------------------------------------------------------------
  //  Carry and read cycles
  // --------------------------------------------------------------------------
  logic                       carry_valid;
  logic [INDEX_BITS-1:0]      carry_index;
  logic                       read_valid;
  logic [INDEX_BITS-1:0]      read_index;
  logic [STAGE_WORD_BITS-1:0] counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      carry_valid <= in_valid;
      read_valid  <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_index <= in_index;
    read_index  <= carry_index;
    counts      <= table_word;
  end

  // --------------------------------------------------------------------------
  //  Compare and subtract
  // --------------------------------------------------------------------------
  logic [COUNT_BITS:0] difference [3];
  logic [2:0]          below;
  logic [2:0]          field_error;

  for (genvar f = 0; f < 3; f++) begin : gen_count
    logic [MANTISSA_BITS-1:0] mantissa;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [COUNT_BITS-1:0]    count;

    assign mantissa       = counts[STAGE_FIELD_BITS*f                 +: MANTISSA_BITS];
    assign exponent       = counts[STAGE_FIELD_BITS*f + MANTISSA_BITS +: EXPONENT_BITS];
    assign count          = COUNT_BITS'(mantissa) << exponent;
    assign difference[f]  = {1'b0, COUNT_BITS'(read_index)} - {1'b0, count};
    assign below[f]       = difference[f][COUNT_BITS];
    assign field_error[f] = ^counts[STAGE_FIELD_BITS*f +: STAGE_FIELD_BITS];
  end

  logic [LABEL_BITS-1:0] label;

  always_comb begin
    if (below[0]) begin
      label = 2'd0;
    end else if (below[1]) begin
      label = 2'd1;
    end else if (below[2]) begin
      label = 2'd2;
    end else begin
      label = 2'd3;
    end
  end

  assign parity_error = read_valid && run && (|field_error);

  // --------------------------------------------------------------------------
  //  Result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_label <= label;
  end

  // Nothing reads the energy and index left after the last position
  if (LAST) begin : gen_last
    assign out_energy = '0;
    assign out_index  = '0;
  end else begin : gen_onward
    logic [ENERGY_BITS-1:0] carry_energy;
    logic [ENERGY_BITS-1:0] read_energy;
    logic [INDEX_BITS-1:0]  index;
    logic [ENERGY_BITS-1:0] energy;

    always_ff @(posedge clk) begin
      carry_energy <= in_energy;
      read_energy  <= carry_energy;
    end

    always_comb begin
      case (label)
        2'd0: begin
          index  = read_index;
          energy = read_energy;
        end
        2'd1: begin
          index  = INDEX_BITS'(difference[0]);
          energy = read_energy - ENERGY_BITS'(amplitude_cost(1));
        end
        2'd2: begin
          index  = INDEX_BITS'(difference[1]);
          energy = read_energy - ENERGY_BITS'(amplitude_cost(2));
        end
        2'd3: begin
          index  = INDEX_BITS'(difference[2]);
          energy = read_energy - ENERGY_BITS'(amplitude_cost(3));
        end
      endcase
    end

    always_ff @(posedge clk) begin
      out_energy <= energy;
      out_index  <= index;
    end
  end

endmodule
