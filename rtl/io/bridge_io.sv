// ============================================================================
// bridge_io.sv : USB FIFO bridge pins, registered in the I/O cells
// ============================================================================

module bridge_io (
  input  logic        bridge_clk,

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
  logic [35:0] bus_out;
  logic [35:0] bus_in;

  assign bus_out = {be_out, data_out};
  assign {be_in, data_in} = bus_in;

  // The output and tristate registers are the last stage of bridge, so the
  // pads are driven from the fabric and only the inputs are registered here.
  for (genvar i = 0; i < 36; i++) begin : g_bus
    logic pin_in;

    if (i < 32) begin : g_data
      BB u_pad (.I(bus_out[i]), .T(!data_oe), .O(pin_in), .B(ft_data[i]));
    end else begin : g_be
      BB u_pad (.I(bus_out[i]), .T(!data_oe), .O(pin_in), .B(ft_be[i-32]));
    end

    IFS1P3DX u_in (.SCLK(bridge_clk), .SP(1'b1), .CD(1'b0), .D(pin_in), .Q(bus_in[i]));
  end

  // ==========================================================================
  // Flags and strobes
  // ==========================================================================
  IFS1P3BX u_txe_n (.SCLK(bridge_clk), .SP(1'b1), .PD(1'b0), .D(ft_txe_n), .Q(txe_n));
  IFS1P3BX u_rxf_n (.SCLK(bridge_clk), .SP(1'b1), .PD(1'b0), .D(ft_rxf_n), .Q(rxf_n));

  assign ft_wr_n = wr_n;
  assign ft_rd_n = rd_n;
  assign ft_oe_n = oe_n;

  // ==========================================================================
  // Slow controls
  // ==========================================================================
  logic wakeup_pin;
  logic [1:0] gpio_pin;

  assign ft_reset_n = reset_n;
  assign ft_siwu_n  = siwu_n;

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
