// ============================================================================
// secded_tb.sv : SECDED encoder and decoder unit test
// ============================================================================

`timescale 1ns / 1ps

module secded_tb;

  import secded_pkg::*;

  logic        clk = 1'b0;
  logic [71:0] code_in;
  logic [71:0] code_out;
  logic        got_single;
  logic        got_double;

  int          errors = 0;
  int          checked = 0;
  bit          plant_single;
  bit          plant_double;

  always #5 clk = !clk;

  secded decoder (
    .clk(clk), .code_in(code_in), .code_out(code_out), .corrected(got_single),
    .uncorrectable(got_double)
  );

  // one decode, latency two
  task automatic decode(input logic [71:0] word, input logic [71:0] expect_code,
                        input logic expect_single, input logic expect_double,
                        input string what);
    code_in = word;
    repeat (2) @(posedge clk);
    #1;
    checked++;
    if ((!expect_double && code_out != expect_code) ||
        got_single != expect_single || got_double != expect_double) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: in %h out %h want %h corrected %b uncorrectable %b", what, word,
                 code_out, expect_code, got_single, got_double);
    end
  endtask

  // error patterns
  task automatic sweep_word(input logic [63:0] value, input int pairs);
    logic [71:0] good;
    int a, b;
    good = secded_encode(value);
    decode(good, good, 1'b0, 1'b0, "clean");

    for (int i = 0; i < 72; i++)
      decode(good ^ (72'd1 << i), good, !plant_single, 1'b0, $sformatf("single bit %0d", i));

    for (int n = 0; n < pairs; n++) begin
      a = $urandom_range(71);
      b = $urandom_range(70);
      if (b >= a) b++;
      decode(good ^ (72'd1 << a) ^ (72'd1 << b), good, 1'b0, !plant_double,
             $sformatf("double bits %0d %0d", a, b));
    end
  endtask

  initial begin
    plant_single = $test$plusargs("plant_single");
    plant_double = $test$plusargs("plant_double");
    code_in = '0;
    @(posedge clk);

    // every pair of the first word, random pairs of the rest
    sweep_word(64'h0, 0);
    for (int a = 0; a < 72; a++)
      for (int b = a + 1; b < 72; b++)
        decode(secded_encode(64'h0123_4567_89AB_CDEF) ^ (72'd1 << a) ^ (72'd1 << b),
               '0, 1'b0, !plant_double, $sformatf("pair %0d %0d", a, b));
    sweep_word(64'hFFFF_FFFF_FFFF_FFFF, 200);
    sweep_word(64'h8000_0000_0000_0001, 200);
    for (int n = 0; n < 40; n++) sweep_word({$urandom, $urandom}, 100);

    if (errors == 0 && checked > 0) $display("PASS secded_tb: %0d decodes", checked);
    else                            $display("FAIL secded_tb: %0d of %0d decodes wrong", errors, checked);
    $finish;
  end

endmodule
