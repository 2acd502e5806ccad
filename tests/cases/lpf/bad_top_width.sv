// ============================================================================
// bad_top_width.sv : port width the checker cannot evaluate
// ============================================================================
// expect: cannot read port declaration

module bad_top_width #(
  parameter int WIDTH = 2
) (
  input  logic             ft_clk,
  inout  wire  [WIDTH-1:0] sda_dq
);
endmodule
