// ============================================================================
// secded.sv : (72,64) SECDED decoder, two register stages
// ============================================================================

module secded (
  input  logic        clk,
  input  logic [71:0] code_in,
  output logic [71:0] code_out,       // corrected codeword
  output logic        corrected,      // one bit flipped back
  output logic        uncorrectable
);

  import secded_pkg::*;

  // syndrome
  logic [71:0] code_q;
  logic [6:0]  syndrome_q;
  logic        parity_q;

  always_ff @(posedge clk) begin
    code_q     <= code_in;
    syndrome_q <= code_in[70:64] ^ secded_check(code_in[63:0]);
    parity_q   <= ^code_in;
  end

  // correction
  logic [71:0] flip;
  logic        in_range;

  always_comb begin
    for (int i = 0; i < 64; i++) flip[i] = parity_q && syndrome_q == secded_position(6'(i));
    for (int j = 0; j < 7; j++)  flip[64 + j] = parity_q && syndrome_q == 7'(1 << j);
    flip[71] = parity_q && syndrome_q == '0;
  end

  // Syndromes 72 to 127 name no bit, so an odd count of errors that lands
  // there is reported as uncorrectable.
  assign in_range = !(syndrome_q[6] && syndrome_q[5:3] != '0);

  always_ff @(posedge clk) begin
    code_out      <= code_q ^ flip;
    corrected     <= parity_q && in_range;
    uncorrectable <= parity_q ? !in_range : syndrome_q != '0;
  end

endmodule
