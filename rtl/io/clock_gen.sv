// ============================================================================
// clock_gen.sv : four PLLs and their lock-qualified resets
// ============================================================================

module clock_gen (
  input  logic ref_clk_ul,      // 25 MHz, A2
  input  logic ref_clk_ur,      // 25 MHz, A24
  input  logic ref_clk_ll,      // 25 MHz, W2
  input  logic ft_clk,          // 100 MHz from the bridge, W25
  input  logic board_rst,       // active high, asynchronous

  output logic tx_clk,          // 125 MHz
  output logic core_clk,        // 90 MHz
  output logic sdram_clk,       // 133.33 MHz
  output logic bridge_clk,      // 100 MHz, deskewed to ft_clk

  output logic tx_lock,
  output logic core_lock,
  output logic sdram_lock,
  output logic bridge_lock,

  output logic tx_pll_rst,      // board reset or PLL out of lock, per domain
  output logic core_pll_rst,
  output logic sdram_pll_rst,
  output logic bridge_pll_rst
);

  logic [5:0] unused_tx;
  logic [5:0] unused_core;
  logic [5:0] unused_sdram;
  logic [5:0] unused_bridge;

  // ==========================================================================
  // PLL UL: tx_clk
  // ==========================================================================
  // VCO 625 MHz.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0)
  ) u_pll_tx (
    .CLKI         (ref_clk_ul),
    .CLKFB        (tx_clk),
    .RST          (board_rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (unused_tx[0]),
    .CLKOS2       (unused_tx[1]),
    .CLKOS3       (unused_tx[2]),
    .LOCK         (tx_lock),
    .INTLOCK      (unused_tx[3]),
    .REFCLK       (unused_tx[4]),
    .CLKINTFB     (unused_tx[5])
  );

  // ==========================================================================
  // PLL UR: core_clk
  // ==========================================================================
  // 25 / 5 x 18 = 90 MHz, PFD 5 MHz, VCO 630 MHz.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (18),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (6),
    .CLKOP_FPHASE    (0)
  ) u_pll_core (
    .CLKI         (ref_clk_ur),
    .CLKFB        (core_clk),
    .RST          (board_rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (unused_core[0]),
    .CLKOS2       (unused_core[1]),
    .CLKOS3       (unused_core[2]),
    .LOCK         (core_lock),
    .INTLOCK      (unused_core[3]),
    .REFCLK       (unused_core[4]),
    .CLKINTFB     (unused_core[5])
  );

  // ==========================================================================
  // PLL LL: sdram_clk
  // ==========================================================================
  // 25 / 3 x 16 = 133.33 MHz, PFD 8.33 MHz, VCO 666.67 MHz.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (3),
    .CLKFB_DIV       (16),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0)
  ) u_pll_sdram (
    .CLKI         (ref_clk_ll),
    .CLKFB        (sdram_clk),
    .RST          (board_rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sdram_clk),
    .CLKOS        (unused_sdram[0]),
    .CLKOS2       (unused_sdram[1]),
    .CLKOS3       (unused_sdram[2]),
    .LOCK         (sdram_lock),
    .INTLOCK      (unused_sdram[3]),
    .REFCLK       (unused_sdram[4]),
    .CLKINTFB     (unused_sdram[5])
  );

  // ==========================================================================
  // PLL LR: bridge_clk
  // ==========================================================================
  // Unity gain, VCO 600 MHz. Feedback through the global net removes the
  // clock tree delay, so bridge_clk reaches the I/O registers in phase with
  // ft_clk at W25.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0)
  ) u_pll_bridge (
    .CLKI         (ft_clk),
    .CLKFB        (bridge_clk),
    .RST          (board_rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (bridge_clk),
    .CLKOS        (unused_bridge[0]),
    .CLKOS2       (unused_bridge[1]),
    .CLKOS3       (unused_bridge[2]),
    .LOCK         (bridge_lock),
    .INTLOCK      (unused_bridge[3]),
    .REFCLK       (unused_bridge[4]),
    .CLKINTFB     (unused_bridge[5])
  );

  // ==========================================================================
  // Lock-qualified resets
  // ==========================================================================
  // LOCK is not synchronous to any output, so it only asserts the reset
  // asynchronously and the release is taken through reset_sync.
  reset_sync u_tx_rst     (.clk(tx_clk),     .rst_in(board_rst || !tx_lock),     .rst_out(tx_pll_rst));
  reset_sync u_core_rst   (.clk(core_clk),   .rst_in(board_rst || !core_lock),   .rst_out(core_pll_rst));
  reset_sync u_sdram_rst  (.clk(sdram_clk),  .rst_in(board_rst || !sdram_lock),  .rst_out(sdram_pll_rst));
  reset_sync u_bridge_rst (.clk(bridge_clk), .rst_in(board_rst || !bridge_lock), .rst_out(bridge_pll_rst));

endmodule
