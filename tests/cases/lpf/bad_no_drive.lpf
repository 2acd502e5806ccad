# ============================================================================
# bad_no_drive.lpf : 3.3 V output without a drive strength
# ============================================================================
# expect: 'sda_cs_n' has no DRIVE
BANK 0 VCCIO 2.5 V;
BANK 6 VCCIO 3.3 V;

FREQUENCY PORT "ref_clk_ul" 25 MHZ;
FREQUENCY PORT "ref_clk_ur" 25 MHZ;
FREQUENCY PORT "ref_clk_ll" 25 MHZ;
FREQUENCY PORT "rgmii0_rxc" 125 MHZ;
FREQUENCY PORT "rgmii1_rxc" 125 MHZ;
FREQUENCY PORT "rgmii2_rxc" 125 MHZ;
FREQUENCY PORT "rgmii3_rxc" 125 MHZ;
FREQUENCY PORT "ft_clk" 100 MHZ;

LOCATE COMP "ref_clk_ul"    SITE "A2";
LOCATE COMP "ref_clk_ur"    SITE "A24";
LOCATE COMP "ref_clk_ll"    SITE "W2";
LOCATE COMP "rgmii0_rxc"    SITE "E11";
LOCATE COMP "rgmii1_rxc"    SITE "A12";
LOCATE COMP "rgmii2_rxc"    SITE "E13";
LOCATE COMP "rgmii3_rxc"    SITE "D13";
LOCATE COMP "ft_clk"        SITE "W25";
LOCATE COMP "rgmii0_rxd[0]" SITE "D10";
LOCATE COMP "rgmii0_rxd[1]" SITE "E10";
LOCATE COMP "rgmii0_txc"    SITE "A6";
LOCATE COMP "sda_dq[0]"     SITE "C2";
LOCATE COMP "sda_dq[1]"     SITE "C1";
LOCATE COMP "sda_cs_n"      SITE "J6";
LOCATE COMP "board_reset_n" SITE "AA23";

IOBUF PORT "ref_clk_ul"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "ref_clk_ur"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "ref_clk_ll"    IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii0_rxc"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii1_rxc"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii2_rxc"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii3_rxc"    IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "ft_clk"        IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii0_txc"    IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[0]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[1]"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_cs_n"      IO_TYPE=LVCMOS33 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
