# ============================================================================
# holdskew.lpf : pins and clocks of the hold skew test design
# ============================================================================
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "rx_pin"  125 MHZ;

LOCATE COMP "ref_clk"     SITE "A2";
LOCATE COMP "rx_pin"      SITE "E11";
LOCATE COMP "data_in"     SITE "C10";
LOCATE COMP "ddr_in"      SITE "D10";
LOCATE COMP "ddr_out"     SITE "E10";
LOCATE COMP "data_out[0]" SITE "A5";
LOCATE COMP "data_out[1]" SITE "A6";
LOCATE COMP "data_out[2]" SITE "B6";
LOCATE COMP "data_out[3]" SITE "C6";
LOCATE COMP "data_out[4]" SITE "D6";
LOCATE COMP "data_out[5]" SITE "E6";

IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "rx_pin"  IO_TYPE=LVCMOS25;
IOBUF PORT "ddr_in"  IO_TYPE=LVCMOS25;
IOBUF PORT "ddr_out" IO_TYPE=LVCMOS25;
