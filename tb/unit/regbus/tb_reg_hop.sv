// ============================================================================
// tb_reg_hop.sv : registered register bus hop, random traffic
// ============================================================================

`timescale 1ns / 1ps

module tb_reg_hop;
  import atb_pkg::*;

  localparam int TARGETS = 3;
  localparam int CYCLES  = 20_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.556 clk = ~clk;

  string fault = "";
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("%0t ERROR: %s", $time, text);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  reg_req_t                 req_in = '0;
  reg_req_t                 req_out;
  reg_resp_t [TARGETS-1:0]  resp_in = '0;
  reg_resp_t                resp_out;

  reg_hop #(.TARGETS(TARGETS)) dut (.clk, .rst, .req_in, .req_out, .resp_in, .resp_out);

  // ==========================================================================
  // Stimulus, every field random in every cycle
  // ==========================================================================
  int valid_percent = 30;

  always @(posedge clk) begin
    req_in <= '{valid: $urandom_range(99) < valid_percent, write: 1'($urandom), addr: 16'($urandom),
                data: $urandom};
    for (int t = 0; t < TARGETS; t++)
      resp_in[t] <= '{valid: $urandom_range(99) < valid_percent, data: $urandom};
  end

  // ==========================================================================
  // Checks, one cycle after the inputs were sampled
  // ==========================================================================
  reg_req_t                 last_req;
  reg_resp_t [TARGETS-1:0]  last_resp;
  logic                     last_rst = 1'b1;
  int                       requests = 0;
  int                       answers = 0;
  int                       collisions = 0;

  always @(posedge clk) begin
    logic        any_valid;
    logic [31:0] any_data;
    int          valid_count;
    any_valid   = 1'b0;
    any_data    = '0;
    valid_count = 0;
    for (int t = 0; t < TARGETS; t++)
      if (last_resp[t].valid) begin
        any_valid = 1'b1;
        any_data  = any_data | last_resp[t].data;
        valid_count++;
      end

    if (req_out.valid !== (last_req.valid && !last_rst))
      fail($sformatf("request valid %b, expected %b", req_out.valid, last_req.valid && !last_rst));
    if (req_out.valid && (req_out.write !== last_req.write || req_out.addr !== last_req.addr ||
                          req_out.data !== last_req.data))
      fail("request fields not those of the cycle before");
    if (resp_out.valid !== (any_valid && !last_rst))
      fail($sformatf("answer valid %b, expected %b", resp_out.valid, any_valid && !last_rst));
    if (resp_out.valid && resp_out.data !== any_data)
      fail($sformatf("answer data %08x, expected %08x", resp_out.data, any_data));

    if (req_out.valid) requests++;
    if (resp_out.valid) answers++;
    if (resp_out.valid && valid_count > 1) collisions++;

    last_req  = req_in;
    last_resp = resp_in;
    last_rst  = rst;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);
    case (fault)
      "mask":  force dut.any_data = resp_in[0].data | resp_in[1].data | resp_in[2].data;
      "valid": force dut.any_valid = resp_in[0].valid | resp_in[1].valid;
      "reset": force dut.rst = 1'b0;
      default: ;
    endcase

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (CYCLES / 2) @(posedge clk);

    // reset in mid-traffic, then traffic from the first cycle after it
    rst <= 1'b1;
    repeat (7) @(posedge clk);
    rst <= 1'b0;
    repeat (CYCLES / 4) @(posedge clk);

    // sparse traffic, single answers
    valid_percent = 5;
    repeat (CYCLES / 4) @(posedge clk);

    $display("      %0d requests, %0d answers, %0d with more than one target", requests, answers, collisions);
    if (requests < CYCLES / 10 || collisions == 0) fail("too little traffic");
    if (errors == 0) $display("PASS tb_reg_hop");
    else             $display("FAIL tb_reg_hop: %0d errors", errors);
    $finish;
  end

endmodule
