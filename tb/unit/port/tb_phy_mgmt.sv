// ============================================================================
// tb_phy_mgmt.sv : MDIO master testbench with four PHY models
// ============================================================================

`timescale 1ps/1ps

module tb_phy_mgmt;

  localparam logic [4:0] STATUS_REG = 5'd19;
  localparam int         RESET_CYCLES = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  string broken;

  always #5556 clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_phy   = '0;
  logic        cmd_write = 1'b0;
  logic [4:0]  cmd_reg   = '0;
  logic [15:0] cmd_data  = '0;
  logic        cmd_ready;
  logic        rsp_valid;
  logic [1:0]  rsp_phy;
  logic        rsp_status;
  logic        rsp_write;
  logic [4:0]  rsp_reg;
  logic [15:0] rsp_data;
  logic [3:0]  reset_req = '0;
  logic [3:0]  reset_n;
  logic [3:0]  int_n;
  logic        mdc;
  logic [3:0]  mdio_o;
  logic [3:0]  mdio_oe;
  logic [3:0]  mdio_i;

  logic        rsp_absent;

  phy_mgmt #(.RESET_CYCLES(RESET_CYCLES)) dut (
    .clk (clk), .rst (rst),
    .phy_addr (5'd0), .status_reg (5'(STATUS_REG)),
    .cmd_valid (cmd_valid), .cmd_phy (cmd_phy), .cmd_write (cmd_write),
    .cmd_reg (cmd_reg), .cmd_data (cmd_data), .cmd_ready (cmd_ready),
    .rsp_valid (rsp_valid), .rsp_phy (rsp_phy), .rsp_status (rsp_status),
    .rsp_write (rsp_write), .rsp_reg (rsp_reg), .rsp_data (rsp_data), .rsp_absent (rsp_absent),
    .phy_reset_req (reset_req), .phy_reset_n (reset_n), .phy_int_n (int_n),
    .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (mdio_i)
  );

  // ==========================================================================
  // PHY models, clause 22 frames
  // ==========================================================================
  logic [15:0] regs [4][32];
  logic [3:0]  int_pending = '0;
  logic [3:0]  phy_drive   = '0;
  logic [3:0]  phy_bit     = '1;
  int          contention  = 0;

  assign int_n = ~int_pending;

  for (genvar p = 0; p < 4; p++) begin : g_phy
    logic [3:0] line;
    assign line[0] = mdio_oe[p] ? mdio_o[p] : phy_drive[p] ? phy_bit[p] : 1'b1;
    assign mdio_i[p] = line[0];

    always @(posedge mdc) if (mdio_oe[p] && phy_drive[p]) contention++;

    initial begin
      logic [13:0] head;
      logic [15:0] value;
      int          ones;
      forever begin
        // preamble then start
        ones = 0;
        while (1) begin
          @(posedge mdc);
          if (line[0]) ones++;
          else if (ones >= 32) break;
          else ones = 0;
        end
        head[13] = 1'b0;
        for (int i = 12; i >= 0; i--) begin
          @(posedge mdc);
          head[i] = line[0];
        end
        // head = {st[1:0], op, phyad, regad}; st[1] sampled as the zero above
        if (head[12] != 1'b1) continue;
        if (head[11:10] == 2'b01) begin
          @(posedge mdc);
          @(posedge mdc);
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            value[i] = line[0];
          end
          regs[p][head[4:0]] = value;
        end else begin
          value = regs[p][head[4:0]];
          if (head[4:0] == STATUS_REG) int_pending[p] = 1'b0;
          @(posedge mdc);
          #100_000 phy_drive[p] = 1'b1;
          phy_bit[p] = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            #100_000 phy_bit[p] = value[i];
          end
          @(posedge mdc);
          #100_000 phy_drive[p] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int responses = 0;
  logic [1:0]  last_phy;
  logic        last_status;
  logic        last_write;
  logic [4:0]  last_reg;
  logic [15:0] last_data;
  time         mdc_rise;
  real         mdc_min_period = 1.0e9;

  always @(posedge clk) if (rsp_valid) begin
    responses++;
    last_phy    = rsp_phy;
    last_status = rsp_status;
    last_write  = rsp_write;
    last_reg    = rsp_reg;
    last_data   = rsp_data;
    $display("      response phy %0d status %0b write %0b reg %0d data %h", rsp_phy, rsp_status, rsp_write, rsp_reg, rsp_data);
  end

  always @(posedge mdc) begin
    if (mdc_rise != 0 && real'($time - mdc_rise) < mdc_min_period) mdc_min_period = real'($time - mdc_rise);
    mdc_rise = $time;
  end

  task automatic check(input string what, input logic ok);
    if (ok) $display("ok    %s", what);
    else begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic host(input logic [1:0] phy, input logic write, input logic [4:0] addr, input logic [15:0] data);
    cmd_phy   <= phy;
    cmd_write <= write;
    cmd_reg   <= addr;
    cmd_data  <= data;
    cmd_valid <= 1'b1;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic wait_responses(input int count);
    int start;
    start = 0;
    while (responses < count && start < 200_000) begin
      @(posedge clk);
      start++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("broken=%s", broken)) broken = "";
    for (int p = 0; p < 4; p++) for (int r = 0; r < 32; r++) regs[p][r] = 16'(p * 256 + r);
    regs[1][2] = 16'h0141;

    repeat (5) @(posedge clk);
    check("PHY reset asserted at power-up", reset_n == 4'b0000);
    repeat (RESET_CYCLES + 10) @(posedge clk);
    check("PHY reset released after the power-up time", reset_n == 4'b1111);
    rst = 1'b0;
    reset_req = (broken == "reset") ? 4'b0000 : 4'b0100;
    repeat (3) @(posedge clk);
    check("host reset request holds PHY 2 in reset", reset_n == 4'b1011);
    reset_req = 4'b0000;

    // host write of the interrupt mask
    host(2'd2, 1'b1, 5'd18, broken == "write" ? 16'h1234 : 16'h6400);
    wait_responses(1);
    check("write reaches PHY 2 register 18", regs[2][18] == 16'h6400 && responses == 1 && last_write);

    // host read
    host(2'd1, 1'b0, 5'd2, 16'h0000);
    wait_responses(2);
    check("read of PHY 1 register 2", responses == 2 && !last_write && last_data == 16'h0141 && last_phy == 2'd1);

    // two interrupts at once, read in parallel
    regs[0][STATUS_REG] = 16'h0C00;
    regs[3][STATUS_REG] = 16'h0400;
    int_pending = (broken == "int") ? 4'b0001 : 4'b1001;
    wait_responses(4);
    check("two status reads after INT_N", responses == 4 && last_status && int_pending == 4'b0000);
    check("status data from PHY 3", last_phy == 2'd3 && last_data == 16'h0400 && last_reg == STATUS_REG);

    check("no MDIO contention", contention == 0);
    check("MDC at most 2.5 MHz", mdc_min_period >= 400_000.0);
    $display("      MDC period %0.1f ns", mdc_min_period / 1000.0);

    if (errors == 0) $display("PASS tb_phy_mgmt");
    else             $display("FAIL tb_phy_mgmt: %0d errors", errors);
    $finish;
  end

endmodule
