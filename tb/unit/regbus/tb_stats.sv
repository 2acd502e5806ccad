// ============================================================================
// tb_stats.sv : port and core counters on one register bus
// ============================================================================

`timescale 1ns / 1ps

module tb_stats;
  import atb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.556 clk = ~clk;

  string fault = "";
  string case_name = "";
  int    errors = 0;

  function automatic bit faulty(input string name);
    return fault == name;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR: %s", $time, text);
  endtask

  task automatic check(input string what, input bit ok);
    if (ok) $display("ok    %s", what);
    else    fail(what);
  endtask

  // ==========================================================================
  // Targets
  // ==========================================================================
  reg_req_t         req = '0;
  reg_resp_t [4:0]  resp;
  logic [3:0]       write_closed = '0;
  logic [3:0]       port_lost = '0;
  logic [3:0]       miss_stall = '0;
  logic [3:0][8:0][31:0] rx_counters;
  logic [15:0]      rgn_corrected, rgn_double, xl_corrected, xl_double;
  logic [31:0]      walk_count;

  for (genvar p = 0; p < 4; p++) begin : g_port
    port_stats #(.PORT(2'(p))) u_stats (
      .clk          (clk),
      .rst          (rst),
      .write_closed (write_closed[p]),
      .port_lost    (port_lost[p]),
      .miss_stall   (miss_stall[p]),
      .rx_counters  (rx_counters[p]),
      .req          (req),
      .resp         (resp[p])
    );
  end

  core_stats u_core (
    .clk           (clk),
    .rst           (rst),
    .rgn_corrected (rgn_corrected),
    .rgn_double    (rgn_double),
    .xl_corrected  (xl_corrected),
    .xl_double     (xl_double),
    .walk_count    (walk_count),
    .req           (req),
    .resp          (resp[4])
  );

  // ==========================================================================
  // Pulse counts kept by the bench
  // ==========================================================================
  logic [31:0] completions [4];
  logic [31:0] losses [4];
  logic [31:0] miss_stalls [4];
  logic [31:0] completions_before [4][4];
  bit          pulsing = 1'b0;

  // The counters see a pulse two cycles late, so a read may return the count
  // of a few cycles back.
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int d = 3; d > 0; d--) completions_before[p][d] = completions_before[p][d - 1];
      completions_before[p][0] = completions[p];
      if (!rst) begin
        completions[p] += 32'(write_closed[p]);
        losses[p]      += 32'(port_lost[p]);
        miss_stalls[p] += 32'(miss_stall[p]);
      end
      write_closed[p] <= pulsing && $urandom_range(2) == 0;
      port_lost[p]    <= pulsing && $urandom_range(9) == 0;
      miss_stall[p]   <= pulsing && $urandom_range(4) == 0;
    end
  end

  // counter k of port p as the bench expects it, from rx_counters or its own counts
  function automatic logic [31:0] expected(input int p, input int k);
    case (k)
      7:       return completions[p];
      8:       return losses[p];
      9:       return miss_stalls[p] + (faulty("pulse") && p == 3 ? 32'd1 : 32'd0);
      10:      return rx_counters[p][7];
      11:      return rx_counters[p][8];
      default: return rx_counters[p][(faulty("counter") && p == 2 && k == 2) ? 3 : k];
    endcase
  endfunction

  // ==========================================================================
  // Register bus, one answer per request
  // ==========================================================================
  // Requests change at the falling edge and answers are counted at the
  // rising edge, so the bench never races the design.
  int          answers_seen = 0;
  logic [31:0] answer_data;

  always @(posedge clk)
    for (int i = 0; i < 5; i++)
      if (resp[i].valid) begin
        answers_seen++;
        answer_data = resp[i].data;
      end

  task automatic access(input logic [15:0] addr, output logic [31:0] value, output int answers);
    int seen;
    @(negedge clk);
    seen = answers_seen;
    req  = '{valid: 1'b1, write: 1'b0, addr: addr, data: $urandom};
    @(negedge clk);
    req = '{valid: 1'b0, write: 1'($urandom), addr: 16'($urandom), data: $urandom};
    repeat (12) @(negedge clk);
    answers = answers_seen - seen;
    value   = answer_data;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expect_value);
    logic [31:0] value;
    int          answers;
    access(addr, value, answers);
    if (answers != 1 || value !== expect_value)
      fail($sformatf("read %04x: %0d answers, %08x, expected %08x", addr, answers, value, expect_value));
  endtask

  function automatic logic [15:0] port_addr(input int p, input int k);
    return R_PORT_BASE + 16'(32 * p + k);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", case_name));
    if (fault != "") $display("fault injected: %s", fault);
    for (int p = 0; p < 4; p++) begin
      completions[p] = '0;
      losses[p]      = '0;
      miss_stalls[p] = '0;
      for (int d = 0; d < 4; d++) completions_before[p][d] = '0;
      for (int k = 0; k < 9; k++) rx_counters[p][k] = $urandom;
    end
    rgn_corrected = 16'h1357;
    rgn_double    = 16'h0246;
    xl_corrected  = 16'h8ACE;
    xl_double     = 16'h0011;
    walk_count    = 32'hCAFE_0042;

    // pulses during reset are not counted
    pulsing = 1'b1;
    repeat (20) @(posedge clk);
    pulsing = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // ------------------------------------------------------------------------
    $display("case: every counter address answers its counter");
    for (int p = 0; p < 4; p++) begin
      for (int k = 7; k < 10; k++) expect_read(port_addr(p, k), 32'h0);
      for (int k = 0; k < 12; k++) expect_read(port_addr(p, k), expected(p, k));
    end
    if (faulty("ecc")) rgn_corrected = 16'h1356;
    expect_read(R_ECC_CORRECTED, 32'h8ACE_1357);
    expect_read(R_ECC_DOUBLE, 32'h0011_0246);
    expect_read(R_WALKS, 32'hCAFE_0042);

    // ------------------------------------------------------------------------
    $display("case: counters count pulses");
    pulsing = 1'b1;
    repeat (3000) @(posedge clk);
    pulsing = 1'b0;
    repeat (4) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      $display("      port %0d: %0d completions, %0d losses, %0d miss stalls", p, completions[p],
               losses[p], miss_stalls[p]);
      for (int k = 7; k < 10; k++) expect_read(port_addr(p, k), expected(p, k));
    end

    // A read returns a value that the counter held between the request and the answer.
    $display("case: reads while counting");
    pulsing = 1'b1;
    repeat (20) @(posedge clk);
    for (int n = 0; n < 200; n++) begin
      int          p;
      logic [31:0] low, high, value;
      int          answers;
      p   = $urandom_range(3);
      @(negedge clk);
      low = completions_before[p][3];
      access(port_addr(p, 7), value, answers);
      high = completions[p];
      if (answers != 1 || value < low || value > high)
        fail($sformatf("port %0d completions read %0d outside [%0d, %0d]", p, value, low, high));
    end
    pulsing = 1'b0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 9; k++) rx_counters[1][k] = $urandom;
    for (int k = 0; k < 12; k++) expect_read(port_addr(1, k), expected(1, k));

    // ------------------------------------------------------------------------
    $display("case: no answer for other addresses");
    begin
      logic [15:0] others [$];
      int          answered;
      others = '{16'h0180, 16'h0200, 16'h0000, 16'h0017, 16'h001B, 16'h0021, 16'h0024, 16'h0900,
                 16'h8100, 16'h8018, 16'hFFFF};
      if (faulty("other")) others.push_back(port_addr(3, 1));
      answered = 0;
      foreach (others[i]) begin
        logic [31:0] value;
        int          answers;
        access(others[i], value, answers);
        answered += answers;
      end
      check($sformatf("%0d reads of other addresses, %0d answers", others.size(), answered), answered == 0);
    end

    // Offsets 0x0C to 0x1F of a port block hold no register, so no target
    // may answer them.
    // The planted fault starts the sweep at 0x0B, which is mapped.
    if (case_name == "unmapped_offsets" || faulty("unmapped")) begin
      int answered;
      int reads;
      answered = 0;
      reads    = 0;
      for (int p = 0; p < 4; p++)
        for (int k = faulty("unmapped") ? 11 : 12; k < 32; k++) begin
          logic [31:0] value;
          int          answers;
          access(port_addr(p, k), value, answers);
          answered += answers;
          reads++;
        end
      check($sformatf("%0d reads of unmapped port offsets, %0d answers", reads, answered), answered == 0);
    end

    // ------------------------------------------------------------------------
    $display("case: reset clears the pulse counters");
    pulsing = 1'b1;
    repeat (100) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (5) @(posedge clk);
    pulsing = 1'b0;
    repeat (3) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      completions[p] = '0;
      losses[p]      = '0;
      miss_stalls[p] = '0;
    end

    // the first read is sampled in the first cycle out of reset
    @(negedge clk);
    rst = 1'b0;
    req = '{valid: 1'b1, write: 1'b0, addr: port_addr(2, 8), data: 32'h0};
    begin
      int seen;
      seen = answers_seen;
      @(negedge clk);
      req.valid = 1'b0;
      repeat (4) @(negedge clk);
      check("first read after reset answered with zero", answers_seen == seen + 1 && answer_data == 32'h0);
    end
    repeat (4) @(posedge clk);
    for (int p = 0; p < 4; p++)
      for (int k = 7; k < 10; k++) expect_read(port_addr(p, k), expected(p, k));

    if (errors == 0) $display("PASS tb_stats");
    else             $display("FAIL tb_stats: %0d errors", errors);
    $finish;
  end

endmodule
