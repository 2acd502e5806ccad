// ============================================================================
// tb_top.sv : card at its pins against PHYs, SDRAM and host models
// ============================================================================

`timescale 1ns / 1ps

module tb_top;

  `include "tb_pattern.svh"

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        ref_clk = 1'b0;
  logic        board_reset_n;

  logic [3:0]  rxc, rx_ctl, txc, tx_ctl;
  logic [3:0]  rxd [4];
  logic [3:0]  txd [4];

  wire         phy_mdc;
  wire  [3:0]  phy_mdio;
  wire  [3:0]  phy_reset_n;
  logic [3:0]  phy_int_n;
  wire  [3:0]  phy_interrupt;

  wire  [31:0] sda_dq, sdb_dq;
  wire  [12:0] sd_a     [2];
  wire  [1:0]  sd_ba    [2];
  wire  [3:0]  sd_dqm   [2];
  wire         sd_cs_n  [2];
  wire         sd_ras_n [2];
  wire         sd_cas_n [2];
  wire         sd_we_n  [2];
  wire         sd_cke   [2];
  wire         sd_clk   [2];

  wire         ft_clk;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  wire         ft_txe_n, ft_rxf_n, ft_wr_n, ft_rd_n, ft_oe_n;
  wire         ft_reset_n, ft_siwu_n, ft_wakeup_n;
  wire  [1:0]  ft_gpio;

  pullup (phy_mdio[0]);
  pullup (phy_mdio[1]);
  pullup (phy_mdio[2]);
  pullup (phy_mdio[3]);
  pullup (ft_wakeup_n);

  always #20.0 ref_clk = ~ref_clk;

  // reference pins of PLL UL, UR and LL, each stopped low on its own
  logic [2:0]  ref_run = 3'b111;
  logic [2:0]  ref_pin = 3'b000;

  always @(ref_clk) for (int i = 0; i < 3; i++) ref_pin[i] = ref_run[i] ? ref_clk : 1'b0;

  // ==========================================================================
  // Card
  // ==========================================================================
  atbara_top dut (
    .ref_clk_ul     (ref_pin[0]),
    .ref_clk_ur     (ref_pin[1]),
    .ref_clk_ll     (ref_pin[2]),
    .rgmii0_txc     (txc[0]), .rgmii0_tx_ctl (tx_ctl[0]), .rgmii0_txd (txd[0]),
    .rgmii0_rxc     (rxc[0]), .rgmii0_rx_ctl (rx_ctl[0]), .rgmii0_rxd (rxd[0]),
    .rgmii1_txc     (txc[1]), .rgmii1_tx_ctl (tx_ctl[1]), .rgmii1_txd (txd[1]),
    .rgmii1_rxc     (rxc[1]), .rgmii1_rx_ctl (rx_ctl[1]), .rgmii1_rxd (rxd[1]),
    .rgmii2_txc     (txc[2]), .rgmii2_tx_ctl (tx_ctl[2]), .rgmii2_txd (txd[2]),
    .rgmii2_rxc     (rxc[2]), .rgmii2_rx_ctl (rx_ctl[2]), .rgmii2_rxd (rxd[2]),
    .rgmii3_txc     (txc[3]), .rgmii3_tx_ctl (tx_ctl[3]), .rgmii3_txd (txd[3]),
    .rgmii3_rxc     (rxc[3]), .rgmii3_rx_ctl (rx_ctl[3]), .rgmii3_rxd (rxd[3]),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (phy_int_n & ~phy_interrupt),
    .sda_dq (sda_dq), .sda_a (sd_a[0]), .sda_ba (sd_ba[0]), .sda_dqm (sd_dqm[0]),
    .sda_cs_n (sd_cs_n[0]), .sda_ras_n (sd_ras_n[0]), .sda_cas_n (sd_cas_n[0]),
    .sda_we_n (sd_we_n[0]), .sda_cke (sd_cke[0]), .sda_clk (sd_clk[0]),
    .sdb_dq (sdb_dq), .sdb_a (sd_a[1]), .sdb_ba (sd_ba[1]), .sdb_dqm (sd_dqm[1]),
    .sdb_cs_n (sd_cs_n[1]), .sdb_ras_n (sd_ras_n[1]), .sdb_cas_n (sd_cas_n[1]),
    .sdb_we_n (sd_we_n[1]), .sdb_cke (sd_cke[1]), .sdb_clk (sd_clk[1]),
    .ft_clk         (ft_clk),
    .ft_data        (ft_data),
    .ft_be          (ft_be),
    .ft_txe_n       (ft_txe_n),
    .ft_rxf_n       (ft_rxf_n),
    .ft_wr_n        (ft_wr_n),
    .ft_rd_n        (ft_rd_n),
    .ft_oe_n        (ft_oe_n),
    .ft_reset_n     (ft_reset_n),
    .ft_siwu_n      (ft_siwu_n),
    .ft_wakeup_n    (ft_wakeup_n),
    .ft_gpio        (ft_gpio),
    .board_reset_n  (board_reset_n)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  tb_rgmii_port #(.PORT(0)) u_phy0 (.rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]),
                                    .txc(txc[0]), .tx_ctl(tx_ctl[0]), .txd(txd[0]));
  tb_rgmii_port #(.PORT(1)) u_phy1 (.rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]),
                                    .txc(txc[1]), .tx_ctl(tx_ctl[1]), .txd(txd[1]));
  tb_rgmii_port #(.PORT(2)) u_phy2 (.rxc(rxc[2]), .rx_ctl(rx_ctl[2]), .rxd(rxd[2]),
                                    .txc(txc[2]), .tx_ctl(tx_ctl[2]), .txd(txd[2]));
  tb_rgmii_port #(.PORT(3)) u_phy3 (.rxc(rxc[3]), .rx_ctl(rx_ctl[3]), .rxd(rxd[3]),
                                    .txc(txc[3]), .tx_ctl(tx_ctl[3]), .txd(txd[3]));

  // Output delay and flight time to the SDRAM and back, about the 3.558 to
  // 3.936 ns of the clock plan, added to the parts' output window.
  localparam real BOARD_NS = 4.0;

  tb_sdram #(.CHANNEL(0), .T_AC(5.4 + BOARD_NS), .T_OH(2.7 + BOARD_NS)) u_sdram0 (.clk(sd_clk[0]), .cke(sd_cke[0]), .cs_n(sd_cs_n[0]),
                                    .ras_n(sd_ras_n[0]), .cas_n(sd_cas_n[0]), .we_n(sd_we_n[0]),
                                    .ba(sd_ba[0]), .a(sd_a[0]), .dqm(sd_dqm[0]), .dq(sda_dq));
  tb_sdram #(.CHANNEL(1), .T_AC(5.4 + BOARD_NS), .T_OH(2.7 + BOARD_NS)) u_sdram1 (.clk(sd_clk[1]), .cke(sd_cke[1]), .cs_n(sd_cs_n[1]),
                                    .ras_n(sd_ras_n[1]), .cas_n(sd_cas_n[1]), .we_n(sd_we_n[1]),
                                    .ba(sd_ba[1]), .a(sd_a[1]), .dqm(sd_dqm[1]), .dq(sdb_dq));

  tb_ft_host u_host (.ft_clk(ft_clk), .ft_data(ft_data), .ft_be(ft_be), .ft_txe_n(ft_txe_n),
                     .ft_rxf_n(ft_rxf_n), .ft_wr_n(ft_wr_n), .ft_rd_n(ft_rd_n), .ft_oe_n(ft_oe_n));

  tb_mdio u_mdio (.mdc(phy_mdc), .mdio(phy_mdio), .reset_n(phy_reset_n), .interrupt(phy_interrupt));
`ifndef FOUR_STATE_ONLY
  tb_race_probe u_race ();
`endif

  // ==========================================================================
  // Script
  // ==========================================================================
  localparam int SCRIPT_WORDS = 1 << 20;

  logic [31:0] script [SCRIPT_WORDS];
  int          pc;
  string       folder;
  int          timeout_us;
  int          dump_pages [1024];
  int          n_dump = 0;
  int          writes [4];
  int          failures = 0;

  function automatic int idle_ports();
    int n;
    n = 0;
    n += (u_phy0.idle() && u_host.completions[0] == writes[0]) ? 1 : 0;
    n += (u_phy1.idle() && u_host.completions[1] == writes[1]) ? 1 : 0;
    n += (u_phy2.idle() && u_host.completions[2] == writes[2]) ? 1 : 0;
    n += (u_phy3.idle() && u_host.completions[3] == writes[3]) ? 1 : 0;
    return n;
  endfunction

  task automatic queue_write(input int port, input int at);
    logic [15:0] id;
    logic [23:0] key;
    logic [63:0] va;
    logic [31:0] len;
    int          seg;
    id  = script[at][15:0];
    key = script[at+1][23:0];
    va  = {script[at+2], script[at+3]};
    len = script[at+4];
    seg = int'(script[at+5]);
    case (port)
      0: u_phy0.add_write(id, key, va, len, seg);
      1: u_phy1.add_write(id, key, va, len, seg);
      2: u_phy2.add_write(id, key, va, len, seg);
      default: u_phy3.add_write(id, key, va, len, seg);
    endcase
    writes[port]++;
  endtask

  task automatic dump_memory();
    int          f;
    logic [26:0] pa;
    logic [63:0] value;
    f = $fopen({folder, "/mem.txt"}, "w");
    for (int i = 0; i < n_dump; i++) begin
      for (int w = 0; w < 512; w++) begin
        pa = 27'({dump_pages[i][14:0], 12'h000}) | 27'(w * 8);
        value = atb_pkg::pa_channel(pa) ? u_sdram1.peek64(pa) : u_sdram0.peek64(pa);
        $fwrite(f, "%07x %016x\n", pa, value);
      end
    end
    $fclose(f);
  endtask

  task automatic finish();
    int f;
    dump_memory();
`ifndef FOUR_STATE_ONLY
    dump_pool();
`endif
    u_host.close_files();
    f = $fopen({folder, "/write_end.txt"}, "w");
    u_phy0.dump_ends(f);
    u_phy1.dump_ends(f);
    u_phy2.dump_ends(f);
    u_phy3.dump_ends(f);
    $fclose(f);
`ifndef FOUR_STATE_ONLY
    controls_finish();
`endif
    failures += u_sdram0.errors + u_sdram1.errors + u_host.errors;
    failures += u_phy0.bad_tx_frames + u_phy1.bad_tx_frames + u_phy2.bad_tx_frames + u_phy3.bad_tx_frames;
    failures += u_mdio.errors;
    f = $fopen({folder, "/tb_status.txt"}, "w");
    $fwrite(f, "sdram_errors %0d %0d\n", u_sdram0.errors, u_sdram1.errors);
    $fwrite(f, "host_errors %0d\n", u_host.errors);
    $fwrite(f, "bad_tx_frames %0d %0d %0d %0d\n", u_phy0.bad_tx_frames, u_phy1.bad_tx_frames,
            u_phy2.bad_tx_frames, u_phy3.bad_tx_frames);
    $fwrite(f, "frames_sent %0d %0d %0d %0d\n", u_phy0.frames_sent, u_phy1.frames_sent,
            u_phy2.frames_sent, u_phy3.frames_sent);
    $fwrite(f, "naks %0d %0d %0d %0d\n", u_phy0.naks_seen, u_phy1.naks_seen, u_phy2.naks_seen,
            u_phy3.naks_seen);
    $fwrite(f, "rnrs %0d %0d %0d %0d\n", u_phy0.rnrs_seen, u_phy1.rnrs_seen, u_phy2.rnrs_seen,
            u_phy3.rnrs_seen);
    $fwrite(f, "mdio_errors %0d, frames in PHY reset %0d\n", u_mdio.errors, u_mdio.frames_in_reset);
`ifndef FOUR_STATE_ONLY
    ecc_status(f);
`endif
    $fwrite(f, "end_time_ns %0t\n", $time);
    $fwrite(f, "failures %0d\n", failures);
    $fclose(f);
    $display("tb_top: %s, %0d testbench failures at %0t", folder, failures, $time);
    $finish;
    // $finish ends the run at the end of this time step, so hold the caller
    forever #1000;
  endtask

  // The four-state run in Icarus needs none of the controls, bit errors or
  // full-length streams, whose dynamic arrays Icarus cannot elaborate.
`ifndef FOUR_STATE_ONLY
  `include "tb_full.svh"
  `include "tb_controls.svh"
  `include "tb_ecc.svh"
`endif

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    for (int i = 0; i < 4; i++) writes[i] = 0;
    phy_int_n = 4'hF;
    // receive clocks at the edges of their tolerance, with jitter
    u_phy0.ppm = 100.0;
    u_phy1.ppm = -100.0;
    u_phy2.ppm = 60.0;
    u_phy3.ppm = -35.0;
    u_phy0.jitter_ns = 0.1;
    u_phy1.jitter_ns = 0.1;
    u_phy2.jitter_ns = 0.1;
    u_phy3.jitter_ns = 0.1;
    $readmemh({folder, "/script.hex"}, script);
    u_host.open_files(folder);

    board_reset_n = 1'b0;
    #200;
    board_reset_n = 1'b1;

    pc = 0;
    forever begin
      case (script[pc][31:24])
        8'h00: finish();
        8'h01: begin
          for (int i = 1; i <= int'(script[pc][23:0]); i++) u_host.push(script[pc + i]);
          pc += 1 + int'(script[pc][23:0]);
        end
        8'h02: begin
          queue_write(int'(script[pc][3:0]), pc + 1);
          pc += 7;
        end
        8'h03: begin
          while (idle_ports() != 4) @(posedge ft_clk);
          pc++;
        end
        8'h04: begin
          while (u_host.acks < int'(script[pc][23:0])) @(posedge ft_clk);
          pc++;
        end
        8'h05: begin
          repeat (int'(script[pc][23:0])) @(posedge ft_clk);
          pc++;
        end
        8'h06: begin
          dump_pages[n_dump++] = int'(script[pc][23:0]);
          pc++;
        end
        8'h07: begin
          while (u_host.reads < int'(script[pc][23:0])) @(posedge ft_clk);
          pc++;
        end
        8'h08: begin
          u_mdio.script_op(int'(script[pc][3:0]), script[pc + 1]);
          pc += 2;
        end
`ifndef FOUR_STATE_ONLY
        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
        8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F: controls_op();
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27,
        8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D, 8'h2E, 8'h2F: ecc_script_op();
        8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37,
        8'h38, 8'h39, 8'h3A, 8'h3B, 8'h3C, 8'h3D, 8'h3E, 8'h3F: full_op();
        8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47,
        8'h48, 8'h49, 8'h4A, 8'h4B, 8'h4C, 8'h4D, 8'h4E, 8'h4F: begin
          u_race.run(script[pc]);
          pc++;
        end
`endif
        default: begin
          $display("tb_top: bad script word %08x at %0d", script[pc], pc);
          failures++;
          finish();
        end
      endcase
    end
  end

  // ==========================================================================
  // Four-state check of the control outputs once every domain is out of reset
  // ==========================================================================
  int          xcheck_us = 0;
  int          unknowns = 0;

  // bit n set when output group n is unknown
  function automatic logic [7:0] unknown_outputs();
    logic [7:0] groups;
    groups[0] = $isunknown(txc) || $isunknown(tx_ctl);
    groups[1] = $isunknown(txd[0]) || $isunknown(txd[1]) || $isunknown(txd[2]) || $isunknown(txd[3]);
    groups[2] = $isunknown(phy_mdc) || $isunknown(phy_reset_n);
    groups[3] = $isunknown(sd_a[0]) || $isunknown(sd_ba[0]) || $isunknown(sd_dqm[0]);
    groups[4] = $isunknown({sd_cs_n[0], sd_ras_n[0], sd_cas_n[0], sd_we_n[0], sd_cke[0], sd_clk[0]});
    groups[5] = $isunknown(sd_a[1]) || $isunknown(sd_ba[1]) || $isunknown(sd_dqm[1]);
    groups[6] = $isunknown({sd_cs_n[1], sd_ras_n[1], sd_cas_n[1], sd_we_n[1], sd_cke[1], sd_clk[1]});
    groups[7] = $isunknown({ft_wr_n, ft_rd_n, ft_oe_n, ft_reset_n, ft_siwu_n});
    return groups;
  endfunction

  initial begin
    if ($value$plusargs("xcheck_us=%d", xcheck_us)) begin
      wait (board_reset_n === 1'b1);
      wait (dut.tx_rst === 1'b0 && dut.core_rst === 1'b0 && dut.sdram_rst === 1'b0 &&
            dut.bridge_rst === 1'b0);
      $display("tb_top: every domain out of reset at %0t", $time);
      repeat (4) @(posedge dut.core_clk);
      // a planted unknown shows the check can fail
      if ($test$plusargs("xcheck_plant")) force ft_siwu_n = 1'bx;
      while ($time < 64'(xcheck_us) * 1000) begin
        @(posedge ref_clk or negedge ref_clk);
        if (unknown_outputs() != 8'h00) begin
          unknowns++;
          if (unknowns <= 10)
            $display("%0t tb_top: unknown control outputs, groups %b", $time, unknown_outputs());
        end
      end
      failures += unknowns;
      $display("tb_top: four-state check to %0d us, %0d samples with unknown outputs", xcheck_us, unknowns);
      finish();
    end
  end

  // ==========================================================================
  // Time-out
  // ==========================================================================
  initial begin
    #1;
    #(real'(timeout_us) * 1000.0);
    $display("tb_top: time-out at script word %0d (%08x), idle ports %0d", pc, script[pc], idle_ports());
    failures++;
    finish();
  end

endmodule
