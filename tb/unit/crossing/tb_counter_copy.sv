// ============================================================================
// tb_counter_copy.sv : port counters copied into the core domain
// ============================================================================

`timescale 1ps/1ps

module tb_counter_copy;
  import atb_pkg::*;
  import port_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic rx_clk      = 1'b0;
  logic tx_clk      = 1'b0;
  logic core_clk    = 1'b0;
  real  rx_period   = 8000.0;
  real  core_period = 11111.0;
  bit   rx_running  = 1'b1;
  bit   rx_follows  = 1'b0;

  always #4000 tx_clk = ~tx_clk;

  // rx_follows puts the receive edges in the same time step as the core's
  initial forever begin
    if (rx_follows) begin
      @(core_clk);
      rx_clk = core_clk;
    end else if (rx_running) begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end else begin
      #1000;
    end
  end

  initial forever begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  // ==========================================================================
  // Port
  // ==========================================================================
  logic                      rx_rst   = 1'b1;
  logic                      tx_rst   = 1'b1;
  logic                      core_rst = 1'b1;
  logic [COUNTERS-1:0][31:0] counters;

  port_rx dut (
    .rx_clk (rx_clk), .rx_rst (rx_rst),
    .gmii_rx_dv (1'b0), .gmii_rx_er (1'b0), .gmii_rxd (8'hDD),
    .tx_clk (tx_clk), .tx_rst (tx_rst),
    .reply_valid (), .reply (), .reply_pop (1'b0),
    .core_clk (core_clk), .core_rst (core_rst),
    .desc_valid (), .desc (), .desc_pop (1'b0), .desc_pending (),
    .buf_rd (1'b0), .buf_addr (12'd0), .buf_data (),
    .word_freed (1'b0), .frame_done (1'b0), .first_resolved (1'b0), .write_closed (1'b0),
    .port_enable (1'b1), .backlog_limit (16'd3600), .walk_limit (4'd3),
    .sweep_busy (1'b0), .sweep_index (12'd0),
    .phy_int_n (1'b1), .hold_request (1'b0),
    .port_up (), .port_lost (), .lost_cause (), .firsts_waiting (), .rx_running (),
    .need_sync (), .counters (counters)
  );

  // ==========================================================================
  // Counters driven by the bench
  // ==========================================================================
  // The counter register is forced to a value that the bench steps at the
  // receive clock edge, as the MAC and transport events would. The link
  // monitor is held off, because most of the clock ratios here would count
  // as a lost port and freeze the crossing. Only the monitor case leaves it
  // in charge, at the nominal clocks.
  logic [COUNTERS-1:0][31:0] count_value;
  bit                        counting = 1'b0;
  string                     case_name = "";

  typedef struct {
    logic [COUNTERS-1:0][31:0] value;
    realtime                   start;
  } held_t;

  held_t history [$];

  initial begin
    void'($value$plusargs("case=%s", case_name));
    for (int k = 0; k < COUNTERS; k++) count_value[k] = $urandom;
    force dut.count_rx = count_value;
    if (case_name != "monitor") force dut.rx_hold_reset = 1'b0;
  end

  // The forced value reaches the register at its own update in Verilator, a
  // receive cycle after the bench steps it, so the values are logged as the
  // register shows them.
  always @(dut.count_rx) history.push_back('{value: dut.count_rx, start: $realtime});

  function automatic logic [COUNTERS-1:0][31:0] stepped(input logic [COUNTERS-1:0][31:0] value);
    int kind;
    int which;
    kind  = $urandom_range(99);
    which = $urandom_range(COUNTERS - 1);
    if (kind < 60) begin
      value[CNT_FRAMES_OK] += 32'd1;
      value[CNT_BYTES]     += 32'($urandom_range(1440, 1));
    end else if (kind < 80) begin
      value[which] += 32'd1;
    end else if (kind < 95) begin
      for (int k = 0; k < COUNTERS; k++) value[k] += 32'($urandom_range(3));
    end else begin
      // a carry through most bits of one counter
      value[which] |= 32'h7FFF_FFFF;
      value[CNT_BYTES] += 32'd1;
    end
    return value;
  endfunction

  int change_permille = 500;

  always @(posedge rx_clk) begin
    if (counting && $urandom_range(999) < change_permille) begin
      logic [COUNTERS-1:0][31:0] next;
      next = stepped(count_value);
      count_value <= next;
    end
  end

  // ==========================================================================
  // Planted faults
  // ==========================================================================
  string fault = "";

  function automatic bit faulty(input string name);
    return fault == name;
  endfunction

  // binary: the copy is taken through a plain synchronizer of the count,
  // which tears only when synchronizer jitter is simulated
  logic [COUNTERS*32-1:0] plain_copy;

  cdc_sync #(.WIDTH(COUNTERS * 32)) u_plain (.clk(core_clk), .d(dut.count_rx), .q(plain_copy));

  // late: the core register follows two cycles later
  logic [1:0]                late_valid;
  logic [COUNTERS*32-1:0]    late_data [2];
  logic [COUNTERS-1:0][31:0] late_copy;

  always @(posedge core_clk) begin
    late_valid <= {late_valid[0], dut.counters_valid};
    late_data  <= '{dut.counters_data, late_data[0]};
    if (core_rst)           late_copy <= '0;
    else if (late_valid[1]) late_copy <= late_data[1];
  end

  // the copy as the checks see it
  logic [COUNTERS-1:0][31:0] copy;

  always_comb begin
    if (faulty("binary"))    copy = plain_copy;
    else if (faulty("late")) copy = late_copy;
    else                     copy = counters;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  errors = 0;
  int  checked = 0;
  real bound_ns;
  real worst_lag_ns = 0.0;
  real worst_share = 0.0;
  real worst_first_ns = 0.0;
  int  matched = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("%0t ERROR: %s", $time, text);
  endtask

  // With jitter every synchronizer may take one cycle more, which the
  // specification allows for. The plain build is held to its own tighter
  // bound, so a late copy shows in both builds.
`ifdef ATB_SYNC_JITTER
  function automatic real bound_of(input real rx, input real core);
    return (9.0 * core + 4.0 * rx) / 1000.0;
  endfunction
`else
  function automatic real bound_of(input real rx, input real core);
    return (7.0 * core + 3.0 * rx) / 1000.0;
  endfunction
`endif

  // Windows in which the copy may not follow: the core reset until the
  // first copy after it, and the receive side in reset or without a clock
  // until one bound after it resumed.
  bit      core_window = 1'b0;
  realtime core_release = 0.0;
  realtime resumed = 0.0;

  always @(negedge dut.rx_reset) resumed = $realtime;
  always @(posedge rx_running) resumed = $realtime;

  // The copy is read at the core edge before the edge's own update, so each
  // value is judged at the end of the cycle that held it.
  always @(posedge core_clk) begin
    realtime now;
    realtime ended;
    int      found;
    now = $realtime;

    if (core_rst) begin
      core_window = 1'b1;
    end else if (core_window && copy != '0) begin
      core_window = 1'b0;
      if ((now - core_release) / 1000.0 > worst_first_ns) worst_first_ns = (now - core_release) / 1000.0;
      if ((now - core_release) / 1000.0 > 1000.0)
        fail($sformatf("first copy %0.1f ns after the core reset, limit 1 us", (now - core_release) / 1000.0));
    end

    if (counting && !core_window) begin
      found = -1;
      for (int i = matched; i < history.size(); i++)
        if (history[i].value == copy) begin
          found = i;
          break;
        end

      if (found < 0) begin
        fail($sformatf("copy %h is no value the counter held since %0.1f ns", copy,
                       history[matched].start / 1000.0));
      end else begin
        matched = found;
        checked++;
        ended = (found + 1 < history.size()) ? history[found + 1].start : now;
        if (!dut.rx_reset && rx_running && (now - resumed) / 1000.0 > bound_ns) begin
          if ((now - ended) / 1000.0 > worst_lag_ns) worst_lag_ns = (now - ended) / 1000.0;
          if ((now - ended) / 1000.0 / bound_ns > worst_share) worst_share = (now - ended) / 1000.0 / bound_ns;
          if ((now - ended) / 1000.0 > bound_ns + 0.001)
            fail($sformatf("copy %0.1f ns behind the counter, bound %0.1f ns", (now - ended) / 1000.0,
                           bound_ns));
        end
      end

      // values older than the match can never be copied again
      while (matched > 0) begin
        void'(history.pop_front());
        matched--;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic set_clocks(input real rx, input real core);
    real wide;
    // a cycle of the old periods can still be in flight for a while
    wide = bound_of(rx > rx_period ? rx : rx_period, core > core_period ? core : core_period);
    bound_ns    = wide;
    rx_period   = rx;
    core_period = core;
    #(real'(2 * wide) * 1000.0);
    bound_ns = bound_of(rx, core);
  endtask

  task automatic run_for(input real us);
    #(us * 1.0e6);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);
    bound_ns = bound_of(rx_period, core_period);

    repeat (4) @(posedge core_clk);
    tx_rst = 1'b0;
    rx_rst = 1'b0;
    @(negedge core_clk) core_rst = 1'b0;
    core_release = $realtime;
    run_for(1.0);
    counting = 1'b1;

    if (case_name == "monitor") begin
      // --------------------------------------------------------------------------
      $display("case: core reset with the link monitor in charge");
      run_for(40.0);
      if (!dut.port_up) fail("port not up 40 us after configuration");
      @(negedge core_clk) core_rst = 1'b1;
      repeat (20) @(negedge core_clk);
      core_rst = 1'b0;
      core_release = $realtime;
      run_for(40.0);
    end else begin

      // --------------------------------------------------------------------------
      $display("case: nominal clocks, 125 and 90 MHz");
      run_for(40.0);

      $display("case: 60 random clock ratios");
      for (int n = 0; n < 60; n++) begin
        set_clocks(real'($urandom_range(40000, 6000)), real'($urandom_range(16000, 8000)));
        change_permille = (n % 3 == 0) ? 1000 : 500;
        run_for(15.0);
      end

      $display("case: equal clocks with edges together, then 2:1 and 1:2");
      set_clocks(10000.0, 10000.0);
      rx_follows = 1'b1;
      run_for(20.0);
      rx_follows = 1'b0;
      set_clocks(5000.0, 10000.0);
      run_for(20.0);
      set_clocks(20000.0, 10000.0);
      run_for(20.0);
      set_clocks(8000.0, 11111.0);
      change_permille = 500;

      // stall: no copy for 5 µs
      if (faulty("stall")) force dut.counters_valid = 1'b0;
      run_for(5.0);
      if (faulty("stall")) release dut.counters_valid;

      // --------------------------------------------------------------------------
      $display("case: receive clock stopped, the copy keeps its last value");
      run_for(10.0);
      rx_running = 1'b0;
      run_for(10.0);
      rx_running = 1'b1;
      run_for(10.0);

      // --------------------------------------------------------------------------
      $display("case: core reset, zero until the next copy");
      @(negedge core_clk) core_rst = 1'b1;
      repeat (20) @(negedge core_clk);
      core_rst = 1'b0;
      core_release = $realtime;
      run_for(10.0);
      @(negedge core_clk) core_rst = 1'b1;
      @(negedge core_clk) core_rst = 1'b0;
      core_release = $realtime;
      run_for(10.0);

      // --------------------------------------------------------------------------
      // A count that lands as the receive side enters reset is copied only
      // once the reset ends, so the bound is taken from the release.
      $display("case: receive reset with the clock running");
      @(negedge rx_clk) rx_rst = 1'b1;
      run_for(2.0);
      @(negedge rx_clk) rx_rst = 1'b0;
      run_for(10.0);
    end

    counting = 1'b0;
    run_for(2.0);
    if (copy != dut.count_rx) fail("last count not copied");
    if (core_window) fail("no copy since the last core reset");

    $display("%0d core cycles checked, worst lag %0.1f ns and %0.3f of its bound (%0.1f ns at 125 and 90 MHz), first copy %0.1f ns after a core reset",
             checked, worst_lag_ns, worst_share, bound_of(8000.0, 11111.0), worst_first_ns);
    if (checked < (case_name == "monitor" ? 3000 : 50000)) fail($sformatf("only %0d core cycles checked", checked));
    if (errors == 0) $display("PASS tb_counter_copy");
    else             $display("FAIL tb_counter_copy: %0d errors", errors);
    $finish;
  end

endmodule
