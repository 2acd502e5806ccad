// ============================================================================
// rgmii_tx_io.sv : GMII to RGMII transmit pins
// ============================================================================

module rgmii_tx_io (
  input  logic       tx_clk,
  input  logic       gmii_tx_en,
  input  logic       gmii_tx_er,
  input  logic [7:0] gmii_txd,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // ==========================================================================
  // Data and control
  // ==========================================================================
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (
      .SCLK (tx_clk),
      .RST  (1'b0),
      .D0   (gmii_txd[i]),
      .D1   (gmii_txd[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F u_ctl (
    .SCLK (tx_clk),
    .RST  (1'b0),
    .D0   (gmii_tx_en),
    .D1   (gmii_tx_en ^ gmii_tx_er),
    .Q    (rgmii_tx_ctl)
  );

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  // TXC is driven by a constant 1/0 pattern on tx_clk, so its edges line up
  // with the data and the PHY must have its own transmit delay switched on.
  // A shifted PLL output for TXC would need a ninth global clock, and
  // nextpnr then leaves one clock off the global network without a warning.
  ODDRX1F u_txc (
    .SCLK (tx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
