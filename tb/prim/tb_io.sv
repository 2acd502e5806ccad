// ============================================================================
// tb_io.sv : clock generator and pin cells against the primitive models
// ============================================================================

`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module tb_io;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  // ==========================================================================
  // Board clocks and reset
  // ==========================================================================
  logic ref_clk;
  logic ft_clk;
  logic ft_run    = 1'b1;
  logic ll_run    = 1'b1;
  logic board_rst = 1'b0;
  logic ref_ll;

  initial begin
    ref_clk = 1'b0;
    ft_clk  = 1'b0;
  end

  always #20.0 ref_clk = !ref_clk;
  always #5.0  ft_clk  = ft_run && !ft_clk;

  // PLL LL's reference, stopped low on its own
  assign ref_ll = ref_clk && ll_run;

  logic tx_clk, core_clk, sdram_clk, bridge_clk;
  logic rgmii_txc, rgmii_txc_late;
  logic tx_lock, core_lock, sdram_lock, bridge_lock;
  logic tx_rst, core_rst, sdram_rst, bridge_rst;

  clock_gen u_clock_gen (
    .ref_clk_ul     (ref_clk),
    .ref_clk_ur     (ref_clk),
    .ref_clk_ll     (ref_ll),
    .ft_clk         (ft_clk),
    .board_rst      (board_rst),
    .tx_clk         (tx_clk),
    .core_clk       (core_clk),
    .sdram_clk      (sdram_clk),
    .bridge_clk     (bridge_clk),
    .tx_lock        (tx_lock),
    .core_lock      (core_lock),
    .sdram_lock     (sdram_lock),
    .bridge_lock    (bridge_lock),
    .tx_pll_rst     (tx_rst),
    .core_pll_rst   (core_rst),
    .sdram_pll_rst  (sdram_rst),
    .bridge_pll_rst (bridge_rst)
  );

  // ==========================================================================
  // Period and phase meters
  // ==========================================================================
  localparam int CLOCKS = 5;

  bit      measuring = 1'b0;
  realtime first_edge [CLOCKS];
  realtime last_edge  [CLOCKS];
  int      edge_count [CLOCKS];
  realtime tx_rise;
  realtime shift_min;
  realtime shift_max;

  task automatic mark(input int index);
    if (measuring) begin
      if (edge_count[index] == 0) first_edge[index] = $realtime;
      last_edge[index]  = $realtime;
      edge_count[index] = edge_count[index] + 1;
    end
  endtask

  always @(posedge tx_clk)     mark(0);
  always @(posedge rgmii_txc)  mark(1);
  always @(posedge core_clk)   mark(2);
  always @(posedge sdram_clk)  mark(3);
  always @(posedge bridge_clk) mark(4);

  always @(posedge tx_clk) tx_rise = $realtime;

  always @(posedge rgmii_txc)
    if (measuring) begin
      if ($realtime - tx_rise < shift_min) shift_min = $realtime - tx_rise;
      if ($realtime - tx_rise > shift_max) shift_max = $realtime - tx_rise;
    end

  task automatic check_period(input int index, input string name, input real want_ns);
    real period;
    period = (last_edge[index] - first_edge[index]) / (edge_count[index] - 1);
    $display("  %-10s %8.4f ns over %0d edges, expected %8.4f ns", name, period, edge_count[index], want_ns);
    check(edge_count[index] > 10, {name, " is not running"});
    check(period > want_ns * 0.9995 && period < want_ns * 1.0005, {name, " period is off"});
  endtask

  // ==========================================================================
  // Reference pauses while PLL LL acquires lock
  // ==========================================================================
  // The reference stops for PAUSE_NS, returns for EDGES rising edges, fewer
  // than the model's 32 lock edges, and stops for SECOND_NS. The PLL must lock
  // on the 32nd edge after the reference returns for good, with sdram_clk at
  // its frequency and the other PLLs undisturbed. EDGES of 31 puts the lock
  // edge of the first return right after the second pause.
  localparam int LOCK_EDGES = 32;

  realtime sdram_locked_at;

  always @(posedge sdram_lock) sdram_locked_at = $realtime;

  task automatic ll_pause_during_lock(input real pause_ns, input int edges, input real second_ns);
    realtime back;
    realtime lock_at;
    $display("  PLL LL reference stopped %0.0f ns, %0d edges, stopped %0.0f ns", pause_ns, edges, second_ns);
    @(negedge ref_clk);
    ll_run = 1'b0;
    #(pause_ns);
    check(!sdram_lock, "PLL LL still locked with its reference stopped");
    check(sdram_rst, "SDRAM reset not asserted with the PLL LL reference stopped");
    @(negedge ref_clk);
    ll_run = 1'b1;
    repeat (edges) @(posedge ref_ll);
    @(negedge ref_clk);
    ll_run = 1'b0;
    check(!sdram_lock, "PLL LL locked before its lock count");
    #(second_ns);
    @(negedge ref_clk);
    ll_run = 1'b1;
    back = $realtime;
    lock_at = 0.0;
    for (int i = 0; i < LOCK_EDGES * 40 + 400 && lock_at == 0.0; i++) begin
      #1.0;
      if (sdram_lock) lock_at = sdram_locked_at;
    end
    if (lock_at == 0.0) begin
      check(1'b0, "PLL LL did not lock after its reference returned");
    end else begin
      // the 32nd rising edge comes 20 ns + 31 periods after the falling edge
      $display("  PLL LL locked %0.1f ns after its reference returned, expected %0.1f ns",
               lock_at - back, 20.0 + (LOCK_EDGES - 1) * 40.0);
      check(lock_at - back > 20.0 + (LOCK_EDGES - 1) * 40.0 - 0.01 &&
            lock_at - back < 20.0 + (LOCK_EDGES - 1) * 40.0 + 0.01,
            "PLL LL did not lock on the 32nd reference edge after the reference returned");
      repeat (5) @(posedge sdram_clk);
      check(!sdram_rst, "SDRAM reset not released after PLL LL locked");
      for (int i = 0; i < CLOCKS; i++) edge_count[i] = 0;
      measuring = 1'b1;
      #500.0;
      measuring = 1'b0;
      check_period(3, "sdram_clk", 7.5);
    end
    check(tx_lock && core_lock && bridge_lock, "other PLLs lost lock with the PLL LL reference stopped");
  endtask

  // ==========================================================================
  // RGMII loopback
  // ==========================================================================
  // The transmit pins feed the receive cell, with TXC delayed by 2 ns as
  // RXC, which stands for the PHY's own delay on both paths.
  localparam int WORDS = 4096;

  logic       tx_en, tx_er;
  logic [7:0] tx_data;
  logic [31:0] lfsr;
  logic [9:0] sent [WORDS];
  logic [9:0] seen [WORDS];
  int         sent_count;
  int         seen_count;

  logic       rgmii_ctl;
  logic [3:0] rgmii_d;
  logic       rx_clk, rx_dv, rx_er;
  logic [7:0] rx_data;

  always @(posedge tx_clk) begin
    if (tx_rst) begin
      lfsr    <= 32'h1;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= 8'h00;
    end else begin
      lfsr    <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      tx_en   <= lfsr[3] | lfsr[5];
      tx_er   <= lfsr[7] & lfsr[11];
      tx_data <= lfsr[19:12];
      if (sent_count < WORDS) begin
        sent[sent_count] <= {lfsr[3] | lfsr[5], lfsr[7] & lfsr[11], lfsr[19:12]};
        sent_count       <= sent_count + 1;
      end
    end
  end

  rgmii_tx_io u_rgmii_tx (
    .tx_clk       (tx_clk),
    .gmii_tx_en   (tx_en),
    .gmii_tx_er   (tx_er),
    .gmii_txd     (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_ctl),
    .rgmii_txd    (rgmii_d)
  );

  assign #2.0 rgmii_txc_late = rgmii_txc;

  rgmii_rx_io u_rgmii_rx (
    .rgmii_rxc    (rgmii_txc_late),
    .rgmii_rx_ctl (rgmii_ctl),
    .rgmii_rxd    (rgmii_d),
    .rx_clk       (rx_clk),
    .gmii_rx_dv   (rx_dv),
    .gmii_rx_er   (rx_er),
    .gmii_rxd     (rx_data)
  );

  always @(posedge rx_clk)
    if (!tx_rst && seen_count < WORDS) begin
      seen[seen_count] <= {rx_dv, rx_er, rx_data};
      seen_count       <= seen_count + 1;
    end

  task automatic check_loopback();
    int aligned;
    int latency;
    bit ok;
    aligned = 0;
    latency = 0;
    for (int lag = -8; lag <= 8; lag++) begin
      ok = 1'b1;
      for (int i = 100; i < 1100; i++)
        if (seen[i] !== sent[i - lag] || $isunknown(seen[i])) ok = 1'b0;
      if (ok) begin
        aligned++;
        latency = lag;
      end
    end
    $display("  loopback   %0d words compared, %0d alignment(s), receive lag %0d cycles", 1000, aligned, latency);
    check(aligned == 1, "RGMII loopback does not reproduce the GMII stream");
  endtask

  // ==========================================================================
  // SDRAM pin cells
  // ==========================================================================
  logic        sd_cke = 1'b0, sd_cs_n = 1'b1, sd_ras_n = 1'b1, sd_cas_n = 1'b1, sd_we_n = 1'b1;
  logic [1:0]  sd_ba = '0;
  logic [12:0] sd_addr = '0;
  logic [3:0]  sd_dqm = '0;
  logic [31:0] sd_out = '0;
  logic        sd_oe = 1'b0;
  logic [31:0] sd_in;

  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;
  logic [31:0] memory_drive = '0;
  logic        memory_oe = 1'b0;

  assign pin_dq = memory_oe ? memory_drive : 'z;

  sdram_io u_sdram (
    .sdram_clk (sdram_clk),
    .cke       (sd_cke),
    .cs_n      (sd_cs_n),
    .ras_n     (sd_ras_n),
    .cas_n     (sd_cas_n),
    .we_n      (sd_we_n),
    .ba        (sd_ba),
    .addr      (sd_addr),
    .dqm       (sd_dqm),
    .dq_out    (sd_out),
    .dq_oe     (sd_oe),
    .dq_in     (sd_in),
    .sd_clk    (pin_clk),
    .sd_cke    (pin_cke),
    .sd_cs_n   (pin_cs_n),
    .sd_ras_n  (pin_ras_n),
    .sd_cas_n  (pin_cas_n),
    .sd_we_n   (pin_we_n),
    .sd_ba     (pin_ba),
    .sd_a      (pin_a),
    .sd_dqm    (pin_dqm),
    .sd_dq     (pin_dq)
  );

  // High impedance is not resolved in a two-state simulator, so a released
  // bus is checked on the tristate registers, and on the pins only in a
  // four-state simulator.
  logic [31:0] sd_released;
  logic [35:0] br_released;

  for (genvar i = 0; i < 32; i++) begin : g_sd_tri
    assign sd_released[i] = u_sdram.g_dq[i].tri_q;
  end


  task automatic check_sdram();
    @(negedge sdram_clk);
    {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = 5'b1_0_1_0_1;
    sd_ba   = 2'd2;
    sd_addr = 13'h1A5C;
    sd_dqm  = 4'b0110;
    sd_out  = 32'hC0DE_1234;
    sd_oe   = 1'b1;
    @(posedge sdram_clk);
    #1.0;
    check({pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} == 5'b1_0_1_0_1, "SDRAM command pins");
    check(pin_ba == 2'd2 && pin_a == 13'h1A5C && pin_dqm == 4'b0110, "SDRAM address pins");
    check(pin_dq === 32'hC0DE_1234, "SDRAM write data on DQ");
    check(pin_clk === 1'b0, "SDRAM clock is not low after the rising edge");
    @(negedge sdram_clk);
    #1.0;
    check(pin_clk === 1'b1, "SDRAM clock is not high after the falling edge");
    sd_oe = 1'b0;
    @(posedge sdram_clk);
    #1.0;
    check(&sd_released, "SDRAM DQ not released");
`ifndef VERILATOR
    check(pin_dq === 32'hzzzz_zzzz, "SDRAM DQ pins not high impedance");
`endif
    memory_drive = 32'h5A5A_0F0F;
    memory_oe    = 1'b1;
    @(posedge sdram_clk);
    #1.0;
    check(sd_in === 32'h5A5A_0F0F, "SDRAM read data not captured");
    memory_oe = 1'b0;
  endtask

  // ==========================================================================
  // Bridge pin cells
  // ==========================================================================
  logic [31:0] br_out = '0;
  logic [3:0]  br_be_out = '0;
  logic        br_oe = 1'b0, br_wr_n = 1'b1, br_rd_n = 1'b1, br_oe_n = 1'b1;
  logic [31:0] br_in;
  logic [3:0]  br_be_in;
  logic        br_txe_n, br_rxf_n, br_wakeup;
  logic [1:0]  br_gpio_out = '0, br_gpio_oe = '0, br_gpio_in;

  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  wire         ft_wakeup_n;
  wire  [1:0]  ft_gpio;
  logic        ft_txe_n = 1'b1, ft_rxf_n = 1'b1;
  logic        ft_wr_n, ft_rd_n, ft_oe_n, ft_reset_n, ft_siwu_n;
  logic [35:0] host_drive = '0;
  logic        host_oe = 1'b0;
  logic [1:0]  host_gpio = '0;
  logic        host_gpio_oe = 1'b0;

  assign {ft_be, ft_data} = host_oe ? host_drive : 'z;
  assign ft_gpio          = host_gpio_oe ? host_gpio : 'z;
  assign ft_wakeup_n      = 1'bz;

  bridge_io u_bridge (
    .bridge_clk   (bridge_clk),
    .bridge_rst   (bridge_rst),
    .data_in      (br_in),
    .be_in        (br_be_in),
    .data_out     (br_out),
    .be_out       (br_be_out),
    .data_oe      (br_oe),
    .txe_n        (br_txe_n),
    .rxf_n        (br_rxf_n),
    .wr_n         (br_wr_n),
    .rd_n         (br_rd_n),
    .oe_n         (br_oe_n),
    .reset_n      (!core_rst),
    .siwu_n       (1'b1),
    .wakeup_drive (1'b0),
    .wakeup_n_in  (br_wakeup),
    .gpio_out     (br_gpio_out),
    .gpio_oe      (br_gpio_oe),
    .gpio_in      (br_gpio_in),
    .ft_data      (ft_data),
    .ft_be        (ft_be),
    .ft_txe_n     (ft_txe_n),
    .ft_rxf_n     (ft_rxf_n),
    .ft_wr_n      (ft_wr_n),
    .ft_rd_n      (ft_rd_n),
    .ft_oe_n      (ft_oe_n),
    .ft_reset_n   (ft_reset_n),
    .ft_siwu_n    (ft_siwu_n),
    .ft_wakeup_n  (ft_wakeup_n),
    .ft_gpio      (ft_gpio)
  );

  for (genvar i = 0; i < 36; i++) begin : g_br_tri
    assign br_released[i] = u_bridge.g_bus[i].tri_q;
  end

  task automatic check_bridge();
    @(negedge bridge_clk);
    br_out    = 32'hFEED_F00D;
    br_be_out = 4'b1001;
    br_oe     = 1'b1;
    br_wr_n   = 1'b0;
    @(posedge bridge_clk);
    #1.0;
    check(ft_data === 32'hFEED_F00D && ft_be === 4'b1001, "bridge write data on the bus");
    check(ft_wr_n === 1'b0 && ft_rd_n === 1'b1 && ft_oe_n === 1'b1, "bridge strobes");
    @(negedge bridge_clk);
    br_oe   = 1'b0;
    br_wr_n = 1'b1;
    br_oe_n = 1'b0;
    @(posedge bridge_clk);
    #1.0;
    check(&br_released, "bridge bus not released");
`ifndef VERILATOR
    check(ft_data === 32'hzzzz_zzzz && ft_be === 4'bzzzz, "bridge bus pins not high impedance");
`endif
    check(ft_oe_n === 1'b0, "bridge OE_N not asserted");
    host_drive = {4'b0110, 32'h0123_4567};
    host_oe    = 1'b1;
    ft_rxf_n   = 1'b0;
    @(posedge bridge_clk);
    #1.0;
    check(br_in === 32'h0123_4567 && br_be_in === 4'b0110, "bridge read data not captured");
    check(br_rxf_n === 1'b0 && br_txe_n === 1'b1, "bridge flags not captured");
    host_oe      = 1'b0;
    host_gpio    = 2'b10;
    host_gpio_oe = 1'b1;
    repeat (3) @(posedge bridge_clk);
    #1.0;
    check(br_gpio_in === 2'b10, "bridge GPIO input not synchronized");
    host_gpio_oe = 1'b0;
    br_gpio_out  = 2'b01;
    br_gpio_oe   = 2'b11;
    @(posedge bridge_clk);
    #1.0;
    check(ft_gpio === 2'b01, "bridge GPIO output");
    check(ft_reset_n === 1'b1, "bridge RESET_N not released with the core domain");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < CLOCKS; i++) edge_count[i] = 0;
    shift_min  = 1.0e9;
    shift_max  = -1.0e9;
    sent_count = 0;
    seen_count = 0;

    // power-up state of the I/O registers, before any clock
    #0.5;
    board_rst = 1'b1;
    #0.5;
    check(pin_cs_n === 1'b1 && pin_ras_n === 1'b1 && pin_cas_n === 1'b1 && pin_we_n === 1'b1,
          "SDRAM command pins do not power up as deselect");
    check(pin_cke === 1'b0, "SDRAM CKE does not power up low");
    check(&sd_released, "SDRAM DQ does not power up released");
    check(ft_wr_n === 1'b1 && ft_rd_n === 1'b1 && ft_oe_n === 1'b1, "bridge strobes do not power up high");
    check(&br_released, "bridge bus does not power up released");
    check(tx_rst && core_rst && sdram_rst && bridge_rst, "domain resets not asserted under board reset");

    #99.0;
    board_rst = 1'b0;

    // lock and reset release
    wait (tx_lock && core_lock && sdram_lock && bridge_lock);
    $display("  all PLLs locked at %t", $realtime);
    repeat (5) @(posedge core_clk);
    check(!tx_rst && !core_rst && !sdram_rst && !bridge_rst, "domain resets not released after lock");

    // frequencies and the transmit clock phase
    measuring = 1'b1;
    #2000.0;
    measuring = 1'b0;
    check_period(0, "tx_clk",     8.0);
    check_period(1, "TXC",        8.0);
    check_period(2, "core_clk",   1000.0 / 90.0);
    check_period(3, "sdram_clk",  7.5);
    check_period(4, "bridge_clk", 10.0);
    $display("  TXC        %6.3f to %6.3f ns after tx_clk, expected 0.000 ns", shift_min, shift_max);
    check(shift_min > -0.01 && shift_max < 0.01, "TXC is not aligned with tx_clk");

    check_sdram();
    check_bridge();

    wait (seen_count == WORDS);
    check_loopback();

    // loss of the bridge clock
    ft_run = 1'b0;
    #200.0;
    check(!bridge_lock, "bridge PLL still locked with ft_clk stopped");
    check(bridge_rst, "bridge reset not asserted with ft_clk stopped");
    check(tx_lock && core_lock && sdram_lock, "other PLLs lost lock with ft_clk stopped");
    ft_run = 1'b1;
    wait (bridge_lock);
    repeat (5) @(posedge bridge_clk);
    check(!bridge_rst, "bridge reset not released after relock");

    // reference pauses of PLL LL during lock acquisition: the second pause
    // just before the 32nd edge, in the middle of the count and one missed
    // edge (a two-period interval) just before the 32nd edge
    ll_pause_during_lock(2000.0, LOCK_EDGES - 1, 2000.0);
    ll_pause_during_lock(8000.0, LOCK_EDGES - 1, 5000.0);
    ll_pause_during_lock(3000.0, 12, 8000.0);
    ll_pause_during_lock(2000.0, LOCK_EDGES - 1, 20.0);

    // board reset in mid-run, with the bridge in the middle of a write
    @(negedge bridge_clk);
    br_oe   = 1'b1;
    br_wr_n = 1'b0;
    br_oe_n = 1'b1;
    @(posedge bridge_clk);
    #1.0;
    check(ft_wr_n === 1'b0 && !(&br_released), "bridge write not on the pins before board reset");
    #50.0;
    board_rst = 1'b1;
    #1.0;
    check(!tx_lock && !core_lock && !sdram_lock && !bridge_lock, "PLLs still locked under board reset");
    check(tx_rst && core_rst && sdram_rst && bridge_rst, "domain resets not asserted at once by board reset");
    check(ft_wr_n === 1'b1 && ft_rd_n === 1'b1 && ft_oe_n === 1'b1 && (&br_released),
          "bridge strobes or bus held active under board reset");
    br_oe   = 1'b0;
    br_wr_n = 1'b1;
    #100.0;
    board_rst = 1'b0;
    wait (tx_lock && core_lock && sdram_lock && bridge_lock);
    repeat (5) @(posedge core_clk);
    check(!tx_rst && !core_rst && !sdram_rst && !bridge_rst, "domain resets not released after relock");

    if (errors == 0) $display("tb_io: PASS");
    else             $display("tb_io: FAIL, %0d error(s)", errors);
    if (errors != 0) $fatal(1, "tb_io failed");
    $finish;
  end

  initial begin
    #200000.0;
    $display("tb_io: FAIL, time-out");
    $fatal(1, "tb_io time-out");
  end

endmodule
