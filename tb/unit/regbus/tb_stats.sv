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
  logic [3:0]       loss_valid = '0;
  logic [3:0][11:0] loss_info = '0;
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
      .loss_valid   (loss_valid[p]),
      .loss_info    (loss_info[p]),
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

  // loss state as the bench expects it
  logic [3:0] m_cause [4];
  int         m_aborted [4];

  // counter k of port p as the bench expects it, from rx_counters or its own counts
  function automatic logic [31:0] expected(input int p, input int k);
    case (k)
      12:      return {12'b0, m_cause[p], 16'(m_aborted[p])};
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
  // Loss state
  // ==========================================================================
  function automatic void model_loss(input int p, input logic [3:0] cause, input int count);
    m_cause[p]   = faulty("loss_or") && p == 1 ? cause : m_cause[p] | cause;
    m_aborted[p] = m_aborted[p] + count;
    if (m_aborted[p] > 65535) m_aborted[p] = faulty("loss_saturate") ? m_aborted[p] - 65536 : 65535;
  endfunction

  function automatic void model_clear(input int p, input logic [31:0] value);
    if (faulty("loss_ack")) return;
    m_cause[p]   = m_cause[p] & ~value[19:16];
    m_aborted[p] = m_aborted[p] > int'(value[15:0]) ? m_aborted[p] - int'(value[15:0]) : 0;
  endfunction

  // loss_valid rises for one loss and falls again, as the engine's does
  task automatic lose(input int p, input logic [3:0] cause, input int count);
    @(negedge clk);
    loss_info[p]  = {cause, 8'(count)};
    loss_valid[p] = 1'b1;
    repeat ($urandom_range(6, 2)) @(negedge clk);
    loss_valid[p] = 1'b0;
    loss_info[p]  = 12'($urandom);
    repeat (2) @(negedge clk);
    model_loss(p, cause, count);
  endtask

  task automatic write_loss_state(input int p, input logic [31:0] value);
    int seen;
    @(negedge clk);
    seen = answers_seen;
    req  = '{valid: 1'b1, write: 1'b1, addr: port_addr(p, 12), data: value};
    @(negedge clk);
    req = '{valid: 1'b0, write: 1'($urandom), addr: 16'($urandom), data: $urandom};
    repeat (4) @(negedge clk);
    if (answers_seen != seen + 1) fail($sformatf("write of port %0d loss state: %0d answers", p, answers_seen - seen));
    model_clear(p, value);
  endtask

  task automatic check_loss_states();
    for (int p = 0; p < 4; p++) expect_read(port_addr(p, 12), expected(p, 12));
  endtask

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
      m_cause[p]     = '0;
      m_aborted[p]   = 0;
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
      for (int k = 0; k < 13; k++) expect_read(port_addr(p, k), expected(p, k));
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
    for (int k = 0; k < 13; k++) expect_read(port_addr(1, k), expected(1, k));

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

    // Offsets 0x0D to 0x1F of a port block hold no register, so no target
    // may answer them.
    // The planted fault starts the sweep at 0x0C, which is mapped.
    if (case_name == "unmapped_offsets" || faulty("unmapped")) begin
      int answered;
      int reads;
      answered = 0;
      reads    = 0;
      for (int p = 0; p < 4; p++)
        for (int k = faulty("unmapped") ? 12 : 13; k < 32; k++) begin
          logic [31:0] value;
          int          answers;
          access(port_addr(p, k), value, answers);
          answered += answers;
          reads++;
        end
      check($sformatf("%0d reads of unmapped port offsets, %0d answers", reads, answered), answered == 0);
    end

    // ------------------------------------------------------------------------
    $display("case: loss state collects losses and is acknowledged by writing back");
    check_loss_states();
    lose(1, 4'h4, 3);
    lose(2, 4'h1, 0);
    lose(1, 4'h8, 33);
    lose(3, 4'h2, 255);
    check_loss_states();
    begin
      logic [31:0] value;
      int          answers;

      // a loss between the read and the write stays
      access(port_addr(1, 12), value, answers);
      lose(1, 4'h1, 7);
      write_loss_state(1, value);
      check("port 1 keeps the loss counted after its read", expected(1, 12) == {12'b0, 4'h1, 16'd7});
      check_loss_states();
      access(port_addr(3, 12), value, answers);
      write_loss_state(3, value);
      check("port 3 reads zero once acknowledged", expected(3, 12) == 32'h0);
    end

    // A loss added in the cycle of a write that takes off more than the
    // count held. Taking off first leaves the new loss whole.
    begin
      bit both;
      lose(0, 4'h2, 2);
      @(negedge clk);
      loss_info[0]  = {4'h4, 8'd3};
      loss_valid[0] = 1'b1;
      @(negedge clk);
      req = '{valid: 1'b1, write: 1'b1, addr: port_addr(0, 12), data: {12'b0, 4'h6, 16'd5}};
      #1 both = g_port[0].u_stats.loss_add && g_port[0].u_stats.loss_write;
      @(negedge clk);
      req = '0;
      loss_valid[0] = 1'b0;
      repeat (4) @(negedge clk);
      check("write and loss met in one cycle", both);
      if (faulty("loss_race")) begin
        model_loss(0, 4'h4, 3);
        model_clear(0, {12'b0, 4'h6, 16'd5});
      end else begin
        model_clear(0, {12'b0, 4'h6, 16'd5});
        model_loss(0, 4'h4, 3);
      end
      check_loss_states();
    end

    // the count stops at 0xFFFF, and a larger write clears it
    for (int n = 0; n < 258; n++) lose(2, 4'h0, 255);
    check_loss_states();
    check("port 2 loss count stopped at 0xFFFF", m_aborted[2] == 65535 || faulty("loss_saturate"));
    write_loss_state(2, {12'b0, 4'hF, 16'hFFFF});
    lose(2, 4'h8, 1);
    check_loss_states();

    // writes to the counters are not answered
    begin
      int seen;
      seen = answers_seen;
      for (int k = 0; k < 32; k++) begin
        if (k == 12) continue;
        @(negedge clk);
        req = '{valid: 1'b1, write: 1'b1, addr: port_addr(1, k), data: $urandom};
        @(negedge clk);
        req = '0;
        repeat (3) @(negedge clk);
      end
      check($sformatf("31 writes to other port offsets, %0d answers", answers_seen - seen), answers_seen == seen);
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
      m_cause[p]     = '0;
      m_aborted[p]   = 0;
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
    check_loss_states();

    if (errors == 0) $display("PASS tb_stats");
    else             $display("FAIL tb_stats: %0d errors", errors);
    $finish;
  end

endmodule
