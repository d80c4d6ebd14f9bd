// ============================================================================
//  ess_label_delay.sv      Carries the labels of a window through one stage
// ============================================================================

module ess_label_delay #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_labels,
  output logic [WIDTH-1:0] out_labels
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= in_labels;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_labels = line[DEPTH-1];

endmodule
