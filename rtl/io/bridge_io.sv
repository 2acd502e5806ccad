// ============================================================================
// bridge_io.sv : USB FIFO bridge pins, registered in the I/O cells
// ============================================================================

module bridge_io (
  input  logic        bridge_clk,
  input  logic        bridge_rst,      // asserted asynchronously

  output logic [31:0] data_in,
  output logic [3:0]  be_in,
  input  logic [31:0] data_out,
  input  logic [3:0]  be_out,
  input  logic        data_oe,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n,

  input  logic        reset_n,         // to the bridge's RESET_N
  input  logic        siwu_n,
  input  logic        wakeup_drive,    // pull WAKEUP_N low
  output logic        wakeup_n_in,     // synchronized to bridge_clk
  input  logic [1:0]  gpio_out,
  input  logic [1:0]  gpio_oe,
  output logic [1:0]  gpio_in,         // synchronized to bridge_clk

  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  output logic        ft_reset_n,
  output logic        ft_siwu_n,
  inout  wire         ft_wakeup_n,
  inout  wire  [1:0]  ft_gpio
);

  // ==========================================================================
  // Data and byte enables
  // ==========================================================================
  // The bridge presents each output one cycle ahead, and the output,
  // tristate and input registers of every ball share its I/O cell. The
  // tristate register powers up set, so the bus starts released.
  //
  // The bridge reset clears or sets every I/O register as soon as it is
  // asserted. bridge_clk stops while PLL LR is held in reset, but the bridge
  // chip keeps its clock, so a frozen WR_N or RD_N would be taken as a
  // transfer at each of its edges.
  logic [35:0] bus_out;
  logic [35:0] bus_in;

  assign bus_out = {be_out, data_out};
  assign {be_in, data_in} = bus_in;

  for (genvar i = 0; i < 36; i++) begin : g_bus
    logic out_q;
    logic tri_q;
    logic pin_in;

    OFS1P3DX u_out (.SCLK(bridge_clk), .SP(1'b1), .CD(bridge_rst), .D(bus_out[i]), .Q(out_q));
    OFS1P3BX u_tri (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(!data_oe),   .Q(tri_q));

    if (i < 32) begin : g_data
      BB u_pad (.I(out_q), .T(tri_q), .O(pin_in), .B(ft_data[i]));
    end else begin : g_be
      BB u_pad (.I(out_q), .T(tri_q), .O(pin_in), .B(ft_be[i-32]));
    end

    IFS1P3DX u_in (.SCLK(bridge_clk), .SP(1'b1), .CD(bridge_rst), .D(pin_in), .Q(bus_in[i]));
  end

  // ==========================================================================
  // Flags and strobes
  // ==========================================================================
  // strobes and flags, high at power-up and in reset
  IFS1P3BX u_txe_n (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(ft_txe_n), .Q(txe_n));
  IFS1P3BX u_rxf_n (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(ft_rxf_n), .Q(rxf_n));

  OFS1P3BX u_wr_n   (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(wr_n),   .Q(ft_wr_n));
  OFS1P3BX u_rd_n   (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(rd_n),   .Q(ft_rd_n));
  OFS1P3BX u_oe_n   (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(oe_n),   .Q(ft_oe_n));
  OFS1P3BX u_siwu_n (.SCLK(bridge_clk), .SP(1'b1), .PD(bridge_rst), .D(siwu_n), .Q(ft_siwu_n));

  // ==========================================================================
  // Slow controls
  // ==========================================================================
  logic wakeup_pin;
  logic [1:0] gpio_pin;

  // RESET_N has no register, because bridge_clk stops while the bridge
  // chip is held in reset and a register here could never release it.
  assign ft_reset_n = reset_n;

  BB u_wakeup (.I(1'b0), .T(!wakeup_drive), .O(wakeup_pin), .B(ft_wakeup_n));

  for (genvar i = 0; i < 2; i++) begin : g_gpio
    BB u_pad (.I(gpio_out[i]), .T(!gpio_oe[i]), .O(gpio_pin[i]), .B(ft_gpio[i]));
  end

  cdc_sync #(.WIDTH(3)) u_slow_sync (
    .clk (bridge_clk),
    .d   ({wakeup_pin, gpio_pin}),
    .q   ({wakeup_n_in, gpio_in})
  );

endmodule
