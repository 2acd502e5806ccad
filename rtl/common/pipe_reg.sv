// ============================================================================
// pipe_reg.sv : registered valid and data, no back-pressure
// ============================================================================

module pipe_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= !rst && in_valid;
    out_data  <= in_data;
  end

endmodule
