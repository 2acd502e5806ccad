// ============================================================================
// rgmii_rx_io.sv : RGMII receive pins to GMII
// ============================================================================

module rgmii_rx_io #(
  parameter string DELAY_MODE  = "SCLK_ZEROHOLD",
  parameter int    DELAY_VALUE = 0                // taps, USER_DEFINED only
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       rx_clk,
  output logic       gmii_rx_dv,
  output logic       gmii_rx_er,
  output logic [7:0] gmii_rxd
);

  // RXC enters on a PCLK ball and drives the primary clock net directly
  assign rx_clk = rgmii_rxc;

  logic [4:0] pin;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  // ==========================================================================
  // Input delay and DDR capture
  // ==========================================================================
  for (genvar i = 0; i < 5; i++) begin : g_lane
    DELAYG #(
      .DEL_MODE  (DELAY_MODE),
      .DEL_VALUE (DELAY_VALUE)
    ) u_delay (
      .A (pin[i]),
      .Z (delayed[i])
    );

    IDDRX1F u_iddr (
      .D    (delayed[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // ==========================================================================
  // GMII form
  // ==========================================================================
  // The falling-edge value of RX_CTL carries RX_DV xor RX_ER.
  assign gmii_rxd   = {fall[3:0], rise[3:0]};
  assign gmii_rx_dv = rise[4];
  assign gmii_rx_er = rise[4] ^ fall[4];

endmodule
