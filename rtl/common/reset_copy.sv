// ============================================================================
// reset_copy.sv : registered local copy of a domain reset
// ============================================================================

// Each unit takes its reset from its own copy, placed beside the unit, so a
// reset net never crosses the die inside one cycle of logic. Synthesis keeps
// every copy (scripts/synth.sh), since copies of one reset are identical.
// The copy asserts at once and releases on the clock, so it is asserted even
// while its clock is stopped, as it is through a board reset.

module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  initial rst_out = 1'b1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) rst_out <= 1'b1;
    else        rst_out <= 1'b0;
  end

endmodule
