// ============================================================================
// link_monitor.sv : receive clock, link and PHY interrupt supervision
// ============================================================================

module link_monitor #(
  parameter int CORE_MHZ     = 90,
  parameter int RX_MHZ       = 125,
  parameter int WINDOW_US    = 16,
  parameter int DEAD_NS      = 1000,
  parameter int TOLERANCE    = 50,       // 1/50 = 2%
  parameter bit INBAND_CHECK = 1'b1
) (
  input  logic rx_clk,
  input  logic rx_link_ok,               // rx_clk level, in-band link up at 1000 Mb/s

  input  logic core_clk,
  input  logic core_rst,
  input  logic phy_int_n,                // pin
  input  logic hold_request,             // core side still flushing the port

  output logic port_up,
  output logic lost,                     // one core cycle
  output logic [3:0] lost_cause,         // held from the loss to the next one
  output logic rx_hold_reset,
  output logic fifo_hold_reset
);

  localparam int WINDOW = CORE_MHZ * WINDOW_US;
  localparam int EXPECT = RX_MHZ * WINDOW_US;
  localparam int LOW    = EXPECT - EXPECT / TOLERANCE;
  localparam int HIGH   = EXPECT + EXPECT / TOLERANCE;
  localparam int DEAD   = CORE_MHZ * DEAD_NS / 1000;

  // ==========================================================================
  // Receive clock activity, free running
  // ==========================================================================
  // The counter has no reset, so it keeps running while the receive domain
  // is held and the clock's return can be seen.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rx_count = '0;
  logic [3:0] rx_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    rx_count <= rx_count + 1'b1;
    rx_gray  <= (rx_count + 1'b1) ^ ((rx_count + 1'b1) >> 1);
  end

  // ==========================================================================
  // Core side sampling
  // ==========================================================================
  logic [3:0] gray_sync;
  logic [3:0] sampled;
  logic [3:0] previous;
  logic [3:0] delta;
  logic       link_sync;
  logic       int_sync;

  cdc_sync #(.WIDTH(4)) u_gray (.clk(core_clk), .d(rx_gray), .q(gray_sync));
  cdc_sync #(.WIDTH(2)) u_levels (.clk(core_clk), .d({rx_link_ok, ~phy_int_n}), .q({link_sync, int_sync}));

  assign sampled = {gray_sync[3], ^gray_sync[3:2], ^gray_sync[3:1], ^gray_sync[3:0]};

  always_ff @(posedge core_clk) begin
    previous <= sampled;
    delta    <= sampled - previous;
  end

  // ==========================================================================
  // Dead clock and frequency window
  // ==========================================================================
  logic [$clog2(DEAD+1)-1:0]   quiet;
  logic [$clog2(WINDOW+1)-1:0] window;
  logic [$clog2(4*EXPECT)-1:0] edges;
  logic                        dead;
  logic                        frequency_ok;
  logic                        frequency_bad;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      quiet         <= '0;
      dead          <= 1'b1;
      window        <= '0;
      edges         <= '0;
      frequency_ok  <= 1'b0;
      frequency_bad <= 1'b0;
    end else begin
      if (delta != '0) begin
        quiet <= '0;
        dead  <= 1'b0;
      end else if (quiet == DEAD[$bits(quiet)-1:0]) begin
        dead  <= 1'b1;
      end else begin
        quiet <= quiet + 1'b1;
      end

      // A full window is needed again after a dead clock. A window that
      // closes out of range in a cycle without an edge may have been cut
      // short by a clock that is stopping, so its verdict waits for the next
      // edge and is dropped if the clock is found dead first.
      if (dead) begin
        window        <= '0;
        edges         <= '0;
        frequency_ok  <= 1'b0;
        frequency_bad <= 1'b0;
      end else begin
        if (window == WINDOW[$bits(window)-1:0] - 1'b1) begin
          window <= '0;
          edges  <= '0;
          if (edges >= LOW[$bits(edges)-1:0] && edges <= HIGH[$bits(edges)-1:0])
            frequency_ok <= 1'b1;
          else if (delta != '0)
            frequency_ok <= 1'b0;
          else
            frequency_bad <= 1'b1;
        end else begin
          window <= window + 1'b1;
          if (!edges[$bits(edges)-1]) edges <= edges + $bits(edges)'(delta);
        end

        if (frequency_bad && delta != '0) begin
          frequency_ok  <= 1'b0;
          frequency_bad <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Port state
  // ==========================================================================
  // The receive side is held at once on a loss, but the descriptor FIFO only
  // once the core has drained it, so no admitted write loses its descriptor.
  // The port comes up at least one cycle after the FIFO hold was set.
  logic clock_ok;
  logic link_ok;
  logic fault;

  assign clock_ok = !dead && frequency_ok;
  assign link_ok  = link_sync || !INBAND_CHECK;
  assign fault    = !clock_ok || !link_ok || int_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      port_up         <= 1'b0;
      lost            <= 1'b0;
      lost_cause      <= '0;
      rx_hold_reset   <= 1'b1;
      fifo_hold_reset <= 1'b1;
    end else begin
      lost <= 1'b0;
      if (port_up && fault) begin
        port_up       <= 1'b0;
        lost          <= 1'b1;
        lost_cause    <= {int_sync, !link_ok, !dead && !frequency_ok, dead};
        rx_hold_reset <= 1'b1;
      end else if (!port_up && !hold_request) begin
        fifo_hold_reset <= 1'b1;
        if (!fault && fifo_hold_reset) begin
          port_up         <= 1'b1;
          rx_hold_reset   <= 1'b0;
          fifo_hold_reset <= 1'b0;
        end
      end
    end
  end

endmodule
