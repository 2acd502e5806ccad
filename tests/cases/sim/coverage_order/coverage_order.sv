// ============================================================================
// coverage_order.sv : wide slot select through a function call
// ============================================================================

module coverage_order;

  logic              clk = 1'b0;
  logic [3:0][70:0]  slots;
  logic [3:0]        pick;
  logic [70:0]       entry;
  int                wrong = 0;

  function automatic logic [1:0] onehot_port(input logic [3:0] onehot);
    logic [1:0] port;
    port = '0;
    for (int p = 0; p < 4; p++) if (onehot[p]) port = 2'(p);
    return port;
  endfunction

`ifdef INDEX_SIGNAL
  logic [1:0] slot_index;

  assign slot_index = onehot_port(pick);

  always_ff @(posedge clk) entry <= slots[slot_index];
`else
  always_ff @(posedge clk) entry <= slots[onehot_port(pick)];
`endif

  always #5 clk = ~clk;

  initial begin
    for (int p = 0; p < 4; p++) slots[p] = {7'(p + 1), 64'h0123_4567_89ab_cdef + 64'(p)};
    for (int p = 0; p < 4; p++) begin
      pick = 4'b0001 << p;
      @(posedge clk);
      @(negedge clk);
      if (entry != slots[p]) wrong++;
      $display("slot %0d loaded %h", p, entry);
    end
    $display("loads 4, wrong %0d", wrong);
    $finish;
  end

endmodule
