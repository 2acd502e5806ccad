// ============================================================================
// holdskew_top.sv : registers on skewed clocks for the hold check
// ============================================================================
module holdskew_top (
  input  wire       ref_clk,
  input  wire       rx_pin,
  input  wire       data_in,
  input  wire       ddr_in,
  output wire       ddr_out,
  output wire [5:0] data_out
);

  // ------------------------------------------------------------------------
  // PLL clock, 50 MHz from 25 MHz
  // ------------------------------------------------------------------------
  wire pll_clk;
  wire pll_lock;

  EHXPLLL #(
    .FEEDBK_PATH  ("CLKOP"),
    .CLKI_DIV     (1),
    .CLKFB_DIV    (2),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (12),
    .CLKOP_CPHASE (11),
    .CLKOP_FPHASE (0)
  ) u_pll (
    .CLKI         (ref_clk),
    .CLKFB        (pll_clk),
    .RST          (1'b0),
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
    .CLKOP        (pll_clk),
    .LOCK         (pll_lock)
  );

  // ------------------------------------------------------------------------
  // Corner registers on the PLL clock
  // ------------------------------------------------------------------------
  (* keep *) reg north_west, north_west_next, south_east, south_east_next, north_east, south_west;

  always @(posedge pll_clk) begin
    north_west      <= data_in;
    north_west_next <= north_west;
    south_east      <= north_west_next;
    south_east_next <= south_east;
    north_east      <= south_east_next;
    south_west      <= north_east;
  end

  reg [8:0]  block_address;
  reg [17:0] block_memory [0:511];
  reg [17:0] block_read;

  always @(posedge pll_clk) begin
    block_address <= {block_address[7:0], north_west_next};
    block_memory[block_address] <= {18{south_east_next}};
    block_read <= block_memory[block_address];
  end

  // ------------------------------------------------------------------------
  // Pin clock and its late copy
  // ------------------------------------------------------------------------
  wire rx_clk;
  wire late_clk;

  DCCA u_rx_dcc (.CLKI(rx_pin), .CE(1'b1), .CLKO(rx_clk));

`ifdef PLANT
  // The late copy passes four LUTs and a second DCC, so the capture
  // register below sees its clock well after the launch register.
  wire [3:0] delay_chain;
  (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay0 (.A(rx_pin),         .B(1'b0), .C(1'b0), .D(1'b0), .Z(delay_chain[0]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay1 (.A(delay_chain[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delay_chain[1]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay2 (.A(delay_chain[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delay_chain[2]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay3 (.A(delay_chain[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delay_chain[3]));
  DCCA u_late_dcc (.CLKI(delay_chain[3]), .CE(1'b1), .CLKO(late_clk));
`else
  assign late_clk = rx_clk;
`endif

  (* keep *) reg rx_first, rx_second, rx_third, rx_capture;

  always @(posedge rx_clk) begin
    rx_first  <= data_in;
    rx_second <= rx_first;
    rx_third  <= rx_second;
  end

  always @(posedge late_clk) rx_capture <= rx_third;

  reg [3:0] lut_address;
  reg [3:0] lut_memory [0:15];
  reg [3:0] lut_read;

  always @(posedge rx_clk) begin
    lut_address <= {lut_address[2:0], rx_first};
    lut_memory[lut_address] <= {rx_second, rx_third, rx_first, rx_second};
    lut_read <= lut_memory[lut_address];
  end

  // ------------------------------------------------------------------------
  // I/O registers
  // ------------------------------------------------------------------------
  wire [1:0] ddr_pair;
  reg  [1:0] ddr_next;

  IDDRX1F u_iddr (.D(ddr_in), .SCLK(rx_clk), .RST(1'b0), .Q0(ddr_pair[0]), .Q1(ddr_pair[1]));

  always @(posedge rx_clk) ddr_next <= ddr_pair ^ lut_read[1:0];

  ODDRX1F u_oddr (.D0(ddr_next[0]), .D1(ddr_next[1]), .SCLK(rx_clk), .RST(1'b0), .Q(ddr_out));

  assign data_out = {rx_capture ^ (^block_read), rx_third ^ lut_read[3], south_west, north_east,
                     south_east_next, north_west_next};

endmodule
