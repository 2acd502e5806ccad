// ============================================================================
// tb_link_monitor.sv : link supervision testbench
// ============================================================================

`timescale 1ps/1ps

module tb_link_monitor;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  real  rx_half_ps   = 4000.0;      // 125 MHz
  real  jitter_ps    = 0.0;
  bit   rx_running   = 1'b1;
  int   seed         = 1;
  string broken;

  always #5556 core_clk = ~core_clk;

  initial begin
    forever begin
      if (rx_running) begin
        #(rx_half_ps + jitter_ps * ($itor($urandom_range(0, 2000)) - 1000.0) / 1000.0);
        rx_clk = ~rx_clk;
      end else begin
        #1000;
      end
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic core_rst = 1'b1;
  logic link_ok  = 1'b1;
  logic int_n    = 1'b1;
  logic hold_req = 1'b0;
  logic port_up;
  logic lost;
  logic [3:0] lost_cause;
  logic rx_hold_reset;

  link_monitor dut (
    .rx_clk        (rx_clk),
    .rx_link_ok    (link_ok),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .phy_int_n     (int_n),
    .hold_request  (hold_req),
    .port_up       (port_up),
    .lost          (lost),
    .lost_cause    (lost_cause),
    .rx_hold_reset (rx_hold_reset)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  errors = 0;
  int  losses = 0;
  time last_loss;
  logic [3:0] last_cause;

  always @(posedge core_clk) if (lost) begin
    losses++;
    last_loss  = $time;
    last_cause = lost_cause;
  end

  always @(posedge core_clk) begin
    if (!core_rst && port_up == rx_hold_reset) begin
      $display("ERROR: port_up and rx_hold_reset agree at %0t", $time);
      errors++;
    end
  end

  task automatic expect_up(input string what, input time limit);
    time start;
    start = $time;
    while (!port_up && $time - start < limit) @(posedge core_clk);
    if (!port_up) begin
      $display("ERROR: %s: port not up within %0t ps", what, limit);
      errors++;
    end else begin
      $display("ok    %s: up after %0.2f us", what, real'($time - start) / 1.0e6);
    end
  endtask

  // fault applied by the caller, loss expected within limit
  task automatic expect_loss(input string what, input time limit, input logic [3:0] cause);
    time start;
    int  previous;
    start  = $time;
    previous = losses;
    while (losses == previous && $time - start < limit) @(posedge core_clk);
    if (losses == previous) begin
      $display("ERROR: %s: no loss within %0.2f us", what, real'(limit) / 1.0e6);
      errors++;
    end else if (port_up || !rx_hold_reset) begin
      $display("ERROR: %s: loss without hold", what);
      errors++;
    end else if (last_cause != cause) begin
      $display("ERROR: %s: cause 0x%h, 0x%h expected", what, last_cause, cause);
      errors++;
    end else begin
      $display("ok    %s: lost after %0.3f us, cause 0x%h", what, real'(last_loss - start) / 1.0e6,
               last_cause);
    end
  endtask

  task automatic pause(input time span);
    time start;
    start = $time;
    while ($time - start < span) @(posedge core_clk);
  endtask

  task automatic expect_no_loss(input string what, input time span);
    int previous;
    previous = losses;
    pause(span);
    if (losses != previous || !port_up) begin
      $display("ERROR: %s: %0d losses, port_up %0b", what, losses - previous, port_up);
      errors++;
    end else begin
      $display("ok    %s: no loss in %0.1f us", what, real'(span) / 1.0e6);
    end
  endtask

  task automatic set_rx(input real mhz, input real jitter);
    rx_half_ps = 1.0e6 / mhz / 2.0;
    jitter_ps  = jitter;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +broken=NAME replaces one stimulus with a wrong one, so each check can be
  // seen to fail
  initial begin
    if (!$value$plusargs("broken=%s", broken)) broken = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (10) @(posedge core_clk);
    core_rst = 1'b0;
    expect_up("start", 40_000_000);

    // healthy clocks, DR-4
    set_rx(broken == "ppm" ? 125.0 * 1.03 : 125.0 * (1.0 + 100.0e-6), 40.0);
    expect_no_loss("+100 ppm with jitter", 64'd5_000_000_000);
    set_rx(125.0 * (1.0 - 100.0e-6), 40.0);
    expect_no_loss("-100 ppm with jitter", 64'd5_000_000_000);
    set_rx(125.0 * 1.015, 40.0);
    expect_no_loss("+1.5% with jitter", 200_000_000);

    // stopped clock
    set_rx(125.0, 0.0);
    pause(1_000_000);
    rx_running = (broken == "stop");
    expect_loss("stopped clock", 1_100_000, 4'h1);
    pause(3_000_000);
    rx_running = 1'b1;
    expect_up("clock back", 40_000_000);

    // Clock stopped at 32 points of the frequency window and at 8 more in
    // its last microsecond. A stop between 1 us and 0.32 us before the
    // window closes leaves too few edges in it before the clock is found
    // dead.
    for (int point = 0; point < 40; point++) begin
      int offset;
      offset = point < 32 ? point * 45 + 22 : 1350 + (point - 32) * 9;
      do @(posedge core_clk); while (dut.window != '0);
      repeat (offset) @(posedge core_clk);
      if (broken == "window") set_rx(25.0, 0.0);
      else                    rx_running = 1'b0;
      expect_loss($sformatf("clock stopped at %0.2f us of the window", offset / 90.0),
                  broken == "window" ? 32_000_000 : 1_100_000, 4'h1);
      pause(2_000_000);
      set_rx(125.0, 0.0);
      rx_running = 1'b1;
      expect_up("clock back", 40_000_000);
    end

    // 25 MHz
    set_rx(broken == "slow" ? 125.0 : 25.0, 0.0);
    expect_loss("25 MHz clock", 32_000_000, 4'h2);
    set_rx(125.0, 0.0);
    expect_up("125 MHz back", 40_000_000);

    // +3% and -3%
    set_rx(broken == "fast" ? 125.0 * 1.01 : 125.0 * 1.03, 40.0);
    expect_loss("+3% clock", 32_000_000, 4'h2);
    set_rx(125.0, 0.0);
    expect_up("125 MHz back", 40_000_000);
    set_rx(125.0 * 0.97, 40.0);
    expect_loss("-3% clock", 32_000_000, 4'h2);
    set_rx(125.0, 0.0);
    expect_up("125 MHz back", 40_000_000);

    // in-band link down
    link_ok = (broken == "link");
    expect_loss("in-band link down", 1_100_000, 4'h4);
    pause(2_000_000);
    link_ok = 1'b1;
    expect_up("link back", 40_000_000);

    // PHY interrupt, held until the core releases the port
    int_n    = (broken == "int");
    hold_req = 1'b1;
    expect_loss("INT_N asserted", 1_100_000, 4'h8);
    pause(1_000_000);
    int_n = 1'b1;
    pause(20_000_000);
    if (port_up) begin
      $display("ERROR: port up while hold_request is set");
      errors++;
    end
    hold_req = 1'b0;
    expect_up("interrupt cleared", 1_000_000);

    if (errors == 0) $display("PASS tb_link_monitor");
    else             $display("FAIL tb_link_monitor: %0d errors", errors);
    $finish;
  end

endmodule
