// ============================================================================
// mini_top.sv : reduced port list for the LPF checker cases
// ============================================================================

module mini_top (
  input  logic       ref_clk_ul,
  input  logic       ref_clk_ur,
  input  logic       ref_clk_ll,
  input  logic       rgmii0_rxc,
  input  logic       rgmii1_rxc,
  input  logic       rgmii2_rxc,
  input  logic       rgmii3_rxc,
  input  logic       ft_clk,
  input  logic [1:0] rgmii0_rxd,
  output logic       rgmii0_txc,
  inout  wire  [1:0] sda_dq,
  output logic       sda_cs_n,
  input  logic       board_reset_n
);
endmodule
