// ============================================================================
// tb_phy_regs.sv : PHY management registers against four MDIO PHYs
// ============================================================================

`timescale 1ns / 1ps

module tb_phy_regs;
  import atb_pkg::*;

  localparam int  RESET_CYCLES = 200;
  localparam real PERIOD_NS    = 11.112;
  localparam int  HOLD_LIMIT   = int'(29_000.0 / PERIOD_NS);   // one frame, 29 us

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  string  fault = "";
  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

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
  // Design under test and PHYs
  // ==========================================================================
  reg_req_t   req = '0;
  reg_resp_t  resp;
  logic [3:0] phy_reset_n;
  logic [3:0] phy_int_n;
  logic [3:0] interrupt;
  logic       mdc;
  logic [3:0] mdio_o;
  logic [3:0] mdio_oe;
  logic [3:0] mdio_i;
  wire  [3:0] mdio;

  phy_regs #(.RESET_CYCLES(RESET_CYCLES)) dut (
    .clk         (clk),
    .rst         (rst),
    .req         (req),
    .resp        (resp),
    .phy_reset_n (phy_reset_n),
    .phy_int_n   (phy_int_n),
    .mdc         (mdc),
    .mdio_o      (mdio_o),
    .mdio_oe     (mdio_oe),
    .mdio_i      (mdio_i)
  );

  for (genvar p = 0; p < 4; p++) begin : g_line
    assign mdio[p] = mdio_oe[p] ? mdio_o[p] : 1'bz;
    pullup (mdio[p]);
  end

  assign mdio_i    = mdio;
  assign phy_int_n = ~interrupt;

  tb_mdio u_mdio (.mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n), .interrupt(interrupt));

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // Requests change at the falling edge and answers are taken at the rising
  // edge, so the bench never races the design.
  int          outstanding = 0;
  int          answers_seen = 0;
  logic [31:0] answer_data;
  longint      bus_cycle = 0;
  longint      request_cycle;
  longint      answer_cycle;

  always @(posedge clk) begin
    if (req.valid) begin
      request_cycle = bus_cycle;
      outstanding++;
    end
    if (resp.valid) begin
      if (outstanding == 0) fail("answer with no request outstanding");
      else outstanding--;
      answers_seen++;
      answer_data  = resp.data;
      answer_cycle = bus_cycle;
    end
    bus_cycle++;
  end

  // A target must take the request fields in the valid cycle, so they are
  // scrambled outside it.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output int latency);
    int seen;
    int waited;
    @(negedge clk);
    seen = answers_seen;
    req  = '{valid: 1'b1, write: write, addr: addr, data: data};
    @(negedge clk);
    req    = '{valid: 1'b0, write: 1'($urandom), addr: 16'($urandom), data: $urandom};
    waited = 0;
    while (answers_seen == seen && waited < 4 * HOLD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    value   = 'x;
    latency = -1;
    if (answers_seen == seen) begin
      fail($sformatf("no answer to the %s of %04x", write ? "write" : "read", addr));
      return;
    end
    value   = answer_data;
    latency = int'(answer_cycle - request_cycle);
  endtask

  function automatic logic [31:0] command(input bit write, input int phy, input int addr, input logic [15:0] data);
    return {write, 5'b0, 2'(phy), 3'b0, 5'(addr), data};
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output int latency);
    logic [31:0] value;
    access(1'b1, addr, data, value, latency);
    if (value !== 32'h0) fail($sformatf("write of %04x answered with %08x, not zero", addr, value));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    int latency;
    access(1'b0, addr, 32'h0, value, latency);
    if (latency > 8) fail($sformatf("read of %04x took %0d cycles", addr, latency));
  endtask

  // host frames started per PHY, which the result sequence must follow
  int host_frames [4] = '{0, 0, 0, 0};
  int status_reads [4] = '{0, 0, 0, 0};

  task automatic mdio_frame(input bit write, input int phy, input int addr, input logic [15:0] data, output int latency);
    reg_write(R_MDIO_COMMAND, command(write, phy, addr, data), latency);
    host_frames[phy]++;
  endtask

  // a result register once its sequence field reaches the given count
  task automatic wait_result(input logic [15:0] base, input int phy, input int count, output logic [31:0] value);
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(base + 16'(phy), value);
      if (value[31] && value[28:25] == 4'(count)) return;
      repeat (40) @(posedge clk);
    end
    fail($sformatf("register %04x sequence %0d never seen, last %08x", base + 16'(phy), count % 16, value));
  endtask

  // the data field of a write result is not specified
  task automatic expect_result(input string what, input logic [31:0] value, input bit write, input int count,
                               input bit absent, input int addr, input logic [15:0] data);
    logic [31:0] expected;
    expected = {1'b1, 1'b0, write, 4'(count), absent, 3'b0, 5'(addr), write ? value[15:0] : data};
    check($sformatf("%s, result %08x", what, value), value === expected);
  endtask

  task automatic expect_status(input string what, input logic [31:0] value, input int count, input int addr,
                               input logic [15:0] data);
    check($sformatf("%s, status %08x", what, value),
          value === {1'b1, 2'b00, 4'(count), 1'b0, 3'b0, 5'(addr), data});
  endtask

  // ==========================================================================
  // Core reset must not reach PHY_RESET_N
  // ==========================================================================
  logic [3:0] held_phys = '0;

  always @(posedge clk)
    if (rst && cycle > RESET_CYCLES + 20 && (phy_reset_n & ~held_phys) != (4'hF & ~held_phys))
      fail($sformatf("PHY_RESET_N %b during a core reset", phy_reset_n));

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1300;    // status register 19, address 0

  logic [31:0] value;
  int          latency;
  int          count_before;
  int          expect_in_reset = 0;
  int          expect_foreign = 0;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);

    repeat (5) @(posedge clk);
    check("PHYs held in reset at power-up", phy_reset_n == 4'b0000);
    repeat (15) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    reg_read(R_PHY_CONTROL, value);
    check($sformatf("R_PHY_CONTROL reads its reset value while the PHYs are in reset, %08x", value),
          value == CONTROL_RESET);
    repeat (RESET_CYCLES) @(posedge clk);
    check("PHYs leave reset after the power-up time", phy_reset_n == 4'b1111);

    // ------------------------------------------------------------------------
    $display("case: PHY reset request");
    reg_write(R_PHY_CONTROL, CONTROL_RESET | (faulty("reset") ? 32'h8 : 32'h4), latency);
    repeat (3) @(posedge clk);
    check("R_PHY_CONTROL bit 2 holds PHY 2 in reset", phy_reset_n == 4'b1011);
    reg_read(R_PHY_CONTROL, value);
    check("R_PHY_CONTROL reads back", value == (CONTROL_RESET | 32'h4));
    mdio_frame(1'b0, 2, 2, 16'h0, latency);
    expect_in_reset++;
    wait_result(R_MDIO_RESULT, 2, host_frames[2], value);
    expect_result("read of a PHY in reset marked absent", value, 1'b0, host_frames[2], 1'b1, 2, 16'hFFFF);
    reg_write(R_PHY_CONTROL, CONTROL_RESET, latency);
    repeat (3) @(posedge clk);
    check("PHY 2 released", phy_reset_n == 4'b1111);

    // ------------------------------------------------------------------------
    $display("case: MDIO write and read through the bus");
    mdio_frame(1'b1, 2, 18, faulty("write") ? 16'h6401 : 16'h6400, latency);
    check($sformatf("command to an idle PHY answered in %0d cycles", latency), latency <= 8);
    reg_read(R_MDIO_COMMAND, value);
    check($sformatf("command reads back with busy set, %08x", value),
          value == (command(1'b1, 2, 18, 16'h6400) | 32'h4000_0000));
    wait_result(R_MDIO_RESULT, 2, host_frames[2], value);
    expect_result("write frame finished on PHY 2", value, 1'b1, host_frames[2], 1'b0, 18, 16'h0);
    check("write reached PHY 2 register 18",
          u_mdio.writes.size() == 1 && u_mdio.writes[0] == {2'd2, 5'd18, 16'h6400});
    reg_read(R_MDIO_COMMAND, value);
    check("busy clear after the frame", value[30] == 1'b0);

    if (faulty("id")) u_mdio.regs[1][2] = 16'h0192;
    mdio_frame(1'b0, 1, 2, 16'h0, latency);
    wait_result(R_MDIO_RESULT, 1, host_frames[1], value);
    expect_result("PHY 1 identifier read", value, 1'b0, host_frames[1], 1'b0, 2, 16'h0193);
    mdio_frame(1'b0, 3, 3, 16'h0, latency);
    wait_result(R_MDIO_RESULT, 3, host_frames[3], value);
    expect_result("PHY 3 second identifier read", value, 1'b0, host_frames[3], 1'b0, 3, 16'hDC43);
    reg_read(R_MDIO_RESULT, value);
    check("PHY 0 result empty before its first frame", value == 32'h0);

    // ------------------------------------------------------------------------
    $display("case: command to a busy PHY");
    count_before = u_mdio.frames[3];
    mdio_frame(1'b0, 3, 1, 16'h0, latency);
    mdio_frame(1'b0, 0, 3, 16'h0, latency);
    check($sformatf("PHY 0 command taken while PHY 3 is busy, %0d cycles", latency), latency <= 8);
    mdio_frame(1'b1, faulty("held") ? 2 : 3, 4, 16'hBEEF, latency);
    check($sformatf("command to busy PHY 3 held for %0d cycles", latency), latency > HOLD_LIMIT / 2);
    check($sformatf("held command answered within one frame, %0d cycles", HOLD_LIMIT), latency <= HOLD_LIMIT);
    check("held command answered after the earlier frame ended", u_mdio.frames[3] == count_before + 1);
    wait_result(R_MDIO_RESULT, 3, host_frames[3], value);
    expect_result("held write finished on PHY 3", value, 1'b1, host_frames[3], 1'b0, 4, 16'h0);
    check("held write reached PHY 3 register 4", u_mdio.regs[3][4] == 16'hBEEF);
    wait_result(R_MDIO_RESULT, 0, host_frames[0], value);
    expect_result("PHY 0 read beside the busy PHY", value, 1'b0, host_frames[0], 1'b0, 3, 16'hDC40);

    // ------------------------------------------------------------------------
    $display("case: result sequence wraps with valid set");
    for (int i = 0; i < 17; i++) begin
      u_mdio.regs[1][5] = 16'(16'hA500 + i);
      if (faulty("sequence") && i == 9) force dut.rsp_valid = 1'b0;
      mdio_frame(1'b0, 1, 5, 16'h0, latency);
      if (faulty("sequence") && i == 9) begin
        repeat (3000) @(posedge clk);
        release dut.rsp_valid;
      end
      wait_result(R_MDIO_RESULT, 1, host_frames[1], value);
      if (value !== {1'b1, 2'b00, 4'(host_frames[1]), 4'b0, 5'd5, 16'(16'hA500 + i)})
        fail($sformatf("PHY 1 frame %0d result %08x", host_frames[1], value));
    end
    check($sformatf("%0d results on PHY 1, sequence wrapped with valid set", host_frames[1]),
          host_frames[1] > 16 && value[31]);

    // ------------------------------------------------------------------------
    $display("case: PHY interrupt starts a status read");
    if (faulty("status")) force dut.rsp_status = 1'b0;
    mdio_frame(1'b1, 0, 18, 16'h0400, latency);
    wait_result(R_MDIO_RESULT, 0, host_frames[0], value);
    count_before = u_mdio.reads[0];
    u_mdio.raise(0, faulty("int") ? 16'h0010 : 16'h0400);
    status_reads[0]++;
    wait_result(R_PHY_INT_STATUS, 0, status_reads[0], value);
    expect_status("status read of register 19 after PHY_INT_N", value, status_reads[0], 19, 16'h0400);
    repeat (3000) @(posedge clk);
    check("one status read, interrupt released", u_mdio.reads[0] == count_before + 1 && !interrupt[0]);
    reg_read(R_MDIO_RESULT, value);
    check("host result of PHY 0 kept", value[28:25] == 4'(host_frames[0]) && value[20:16] == 5'd18);

    $display("case: status register number from R_PHY_CONTROL");
    reg_write(R_PHY_CONTROL, 32'h0000_1100, latency);
    u_mdio.status_address[0] = 5'd17;
    u_mdio.raise(0, 16'h0420);
    status_reads[0]++;
    wait_result(R_PHY_INT_STATUS, 0, status_reads[0], value);
    expect_status("status read of register 17", value, status_reads[0], 17, 16'h0420);
    repeat (3000) @(posedge clk);
    check("interrupt released by the read of register 17", !interrupt[0] && u_mdio.reads[0] == count_before + 2);
    reg_write(R_PHY_CONTROL, CONTROL_RESET, latency);
    u_mdio.status_address[0] = 5'd19;

    // ------------------------------------------------------------------------
    $display("case: MDIO address from R_PHY_CONTROL");
    reg_write(R_PHY_CONTROL, CONTROL_RESET | 32'h0005_0000, latency);
    mdio_frame(1'b0, 3, 2, 16'h0, latency);
    expect_foreign++;
    wait_result(R_MDIO_RESULT, 3, host_frames[3], value);
    expect_result("read at address 5 with the PHY strapped to 0 is absent", value, 1'b0, host_frames[3], 1'b1, 2,
                  16'hFFFF);
    u_mdio.address[3] = faulty("address") ? 5'd4 : 5'd5;
    mdio_frame(1'b0, 3, 2, 16'h0, latency);
    wait_result(R_MDIO_RESULT, 3, host_frames[3], value);
    expect_result("read at address 5 with the PHY strapped to 5", value, 1'b0, host_frames[3], 1'b0, 2, 16'h0193);
    reg_write(R_PHY_CONTROL, CONTROL_RESET, latency);
    u_mdio.address[3] = 5'd0;

    // ------------------------------------------------------------------------
    // The interrupt is raised at 17 offsets around the command, and the order
    // of the two frames on the wire must switch once, from the status read
    // first to the command first.
    $display("case: command and interrupt meeting on one PHY");
    begin
      string order;
      int    switches;
      bit    last_command_first;
      mdio_frame(1'b1, 2, 18, 16'h0400, latency);
      wait_result(R_MDIO_RESULT, 2, host_frames[2], value);
      order    = "";
      switches = 0;
      for (int k = -8; k <= 8; k++) begin
        int  first;
        bit  command_first;
        int  hold;
        first = u_mdio.frame_log.size();
        fork
          begin
            repeat (10 + k) @(negedge clk);
            u_mdio.raise(2, 16'h0400);
          end
          begin
            repeat (9) @(negedge clk);
            mdio_frame(1'b0, 2, 5, 16'h0, hold);
          end
        join
        status_reads[2]++;
        wait_result(R_MDIO_RESULT, 2, host_frames[2], value);
        expect_result($sformatf("offset %0d: host read", k), value, 1'b0, host_frames[2], 1'b0, 5, u_mdio.regs[2][5]);
        wait_result(R_PHY_INT_STATUS, 2, status_reads[2], value);
        expect_status($sformatf("offset %0d: status read", k), value, status_reads[2], 19, 16'h0400);
        if (hold > HOLD_LIMIT) fail($sformatf("offset %0d: command held %0d cycles", k, hold));
        if (u_mdio.frame_log.size() != first + 2) begin
          fail($sformatf("offset %0d: %0d frames", k, u_mdio.frame_log.size() - first));
          continue;
        end
        command_first = u_mdio.frame_log[first][4:0] == 5'd5;
        if (faulty("race") && k == 6) command_first = 1'b0;
        order = {order, command_first ? "C" : "S"};
        if (k > -8 && command_first != last_command_first) switches++;
        last_command_first = command_first;
        repeat (500) @(posedge clk);
      end
      check($sformatf("frame order over the offsets %s, one switch to the command first", order),
            switches == 1 && order[0] == "S" && order[order.len() - 1] == "C");
    end

    // ------------------------------------------------------------------------
    $display("case: other addresses get no answer");
    begin
      logic [15:0] others [$] = '{16'h0000, 16'h001A, 16'h001F, 16'h0022, 16'h0023, 16'h002C,
                                  16'h002F, 16'h0030, 16'h0061, 16'h0120, 16'h0424, 16'h8021,
                                  16'hFFFF};
      int answered;
      if (faulty("probe")) others.push_back(16'h0029);
      answered = answers_seen;
      foreach (others[i]) begin
        for (int w = 0; w < 2; w++) begin
          @(negedge clk);
          req = '{valid: 1'b1, write: 1'(w), addr: others[i], data: $urandom};
          @(negedge clk);
          req.valid = 1'b0;
          repeat (20) @(negedge clk);
        end
      end
      answered    = answers_seen - answered;
      outstanding = 0;
      check($sformatf("%0d accesses to other addresses, %0d answers", 2 * others.size(), answered),
            answered == 0);
    end

    // ------------------------------------------------------------------------
    $display("case: core reset");
    reg_write(R_PHY_CONTROL, 32'h0007_0002, latency);
    held_phys = 4'b0010;
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (6) @(posedge clk);
    if (faulty("core_reset")) force dut.reset_req = 4'b0010;

    // the read is sampled in the first cycle out of reset
    @(negedge clk);
    rst          = 1'b0;
    held_phys    = 4'b0000;
    count_before = answers_seen;
    req          = '{valid: 1'b1, write: 1'b0, addr: R_PHY_CONTROL, data: 32'h0};
    @(negedge clk);
    req.valid = 1'b0;
    repeat (4) @(negedge clk);
    check("first access after a core reset answered, R_PHY_CONTROL at its reset value",
          answers_seen == count_before + 1 && answer_data == CONTROL_RESET);
    check("PHY 1 released by the core reset", phy_reset_n == 4'b1111);
    for (int p = 0; p < 4; p++) begin
      reg_read(R_MDIO_RESULT + 16'(p), value);
      if (value != 32'h0) fail($sformatf("R_MDIO_RESULT %0d is %08x after a core reset", p, value));
      reg_read(R_PHY_INT_STATUS + 16'(p), value);
      if (value != 32'h0) fail($sformatf("R_PHY_INT_STATUS %0d is %08x after a core reset", p, value));
      host_frames[p] = 0;
    end
    mdio_frame(1'b0, 2, 2, 16'h0, latency);
    wait_result(R_MDIO_RESULT, 2, host_frames[2], value);
    expect_result("first frame after a core reset", value, 1'b0, 1, 1'b0, 2, 16'h0193);

    // ------------------------------------------------------------------------
    repeat (100) @(posedge clk);
    check("no MDIO contention or malformed frame", u_mdio.errors == 0 && u_mdio.contention == 0);
    check($sformatf("%0d frames to a PHY in reset, %0d to another address", u_mdio.frames_in_reset,
                    u_mdio.foreign_frames),
          u_mdio.frames_in_reset == expect_in_reset && u_mdio.foreign_frames == expect_foreign);
    check($sformatf("MDC period %0.1f ns, at most 2.5 MHz", u_mdio.mdc_min_period), u_mdio.mdc_min_period >= 400.0);
    check("no answer left outstanding", outstanding == 0);
    if (errors == 0) $display("PASS tb_phy_regs");
    else             $display("FAIL tb_phy_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_phy_regs: time-out");
    $finish;
  end

endmodule
