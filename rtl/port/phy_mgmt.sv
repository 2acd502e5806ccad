// ============================================================================
// phy_mgmt.sv : MDIO master, PHY resets and interrupts
// ============================================================================

module phy_mgmt #(
  parameter int         PHYS         = 4,
  parameter int         MDC_HALF     = 20,        // core cycles, 2.25 MHz at 90 MHz
  parameter int         RESET_CYCLES = 900_000    // 10 ms at power-up
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [4:0]       phy_addr,
  input  logic [4:0]       status_reg,            // interrupt status, clears INT_N

  input  logic             cmd_valid,
  input  logic [1:0]       cmd_phy,
  input  logic             cmd_write,
  input  logic [4:0]       cmd_reg,
  input  logic [15:0]      cmd_data,
  output logic             cmd_ready,

  output logic             rsp_valid,             // one cycle, always accepted
  output logic [1:0]       rsp_phy,
  output logic             rsp_status,            // read started by INT_N
  output logic             rsp_write,
  output logic [4:0]       rsp_reg,
  output logic [15:0]      rsp_data,
  output logic             rsp_absent,            // read turnaround not driven

  input  logic [PHYS-1:0]  phy_reset_req,         // host level
  output logic [PHYS-1:0]  phy_reset_n,
  input  logic [PHYS-1:0]  phy_int_n,

  output logic             mdc,
  output logic [PHYS-1:0]  mdio_o,
  output logic [PHYS-1:0]  mdio_oe,
  input  logic [PHYS-1:0]  mdio_i
);

  // ==========================================================================
  // Power-up reset of the PHYs
  // ==========================================================================
  // Only configuration clears this timer, so a core reset never takes the
  // links down.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(RESET_CYCLES+1)-1:0] reset_timer = '0;
  logic                              powered     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!powered) begin
      reset_timer <= reset_timer + 1'b1;
      if (reset_timer == RESET_CYCLES[$bits(reset_timer)-1:0]) powered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    phy_reset_n <= ~phy_reset_req & {PHYS{powered}};
  end

  // ==========================================================================
  // Shared MDC
  // ==========================================================================
  logic [$clog2(MDC_HALF)-1:0] divider;
  logic                        tick_rise;
  logic                        tick_fall;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= '0;
      mdc     <= 1'b0;
    end else if (divider == MDC_HALF[$bits(divider)-1:0] - 1'b1) begin
      divider <= '0;
      mdc     <= ~mdc;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  assign tick_rise = (divider == MDC_HALF[$bits(divider)-1:0] - 1'b1) && !mdc;
  assign tick_fall = (divider == MDC_HALF[$bits(divider)-1:0] - 1'b1) && mdc;

  // ==========================================================================
  // One frame engine per PHY
  // ==========================================================================
  logic [PHYS-1:0] int_sync;
  logic [PHYS-1:0] mdio_sync;
  logic [PHYS-1:0] idle;
  logic [PHYS-1:0] pending;
  logic [PHYS-1:0] taken;
  logic [PHYS-1:0] is_status;
  logic [PHYS-1:0] is_write;
  logic [4:0]      reg_addr [PHYS];
  logic [15:0]     read_data [PHYS];
  logic [PHYS-1:0] turn_high;

  cdc_sync #(.WIDTH(PHYS)) u_int  (.clk(clk), .d(~phy_int_n), .q(int_sync));
  cdc_sync #(.WIDTH(PHYS)) u_mdio (.clk(clk), .d(mdio_i), .q(mdio_sync));

  assign cmd_ready = idle[cmd_phy] && !pending[cmd_phy];

  for (genvar p = 0; p < PHYS; p++) begin : g_engine
    logic        busy;
    logic        armed;
    logic [6:0]  count;
    logic [63:0] shift;
    logic        host_start;
    logic        status_start;

    assign host_start   = cmd_valid && cmd_ready && cmd_phy == p;
    assign status_start = int_sync[p] && !busy && !armed && !pending[p] && !host_start;
    assign idle[p]      = !busy && !armed;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy       <= 1'b0;
        armed      <= 1'b0;
        pending[p] <= 1'b0;
        mdio_oe[p] <= 1'b0;
        mdio_o[p]  <= 1'b1;
      end else begin
        if (taken[p]) pending[p] <= 1'b0;

        // request, started on the next MDC fall
        if (host_start || status_start) begin
          armed        <= 1'b1;
          is_status[p] <= status_start;
          is_write[p]  <= host_start && cmd_write;
          reg_addr[p]  <= host_start ? cmd_reg : status_reg;
          shift        <= {32'hFFFF_FFFF, 2'b01,
                           (host_start && cmd_write) ? 2'b01 : 2'b10,
                           phy_addr, host_start ? cmd_reg : status_reg,
                           2'b10, host_start ? cmd_data : 16'h0000};
        end

        if (tick_fall) begin
          if (armed) begin
            armed      <= 1'b0;
            busy       <= 1'b1;
            count      <= '0;
            mdio_oe[p] <= 1'b1;
            mdio_o[p]  <= shift[63];
          end else if (busy) begin
            if (count == 7'd63) begin
              busy       <= 1'b0;
              pending[p] <= 1'b1;
              mdio_oe[p] <= 1'b0;
              mdio_o[p]  <= 1'b1;
            end else begin
              count      <= count + 1'b1;
              shift      <= {shift[62:0], 1'b1};
              mdio_o[p]  <= shift[62];
              mdio_oe[p] <= is_write[p] || count < 7'd45;
            end
          end
        end

        if (tick_rise && busy && count >= 7'd48) read_data[p] <= {read_data[p][14:0], mdio_sync[p]};

        // a PHY that answers drives the second turnaround bit low
        if (tick_rise && busy && count == 7'd47) turn_high[p] <= mdio_sync[p];
      end
    end
  end

  // ==========================================================================
  // Results, lowest PHY first
  // ==========================================================================
  always_comb begin
    taken = '0;
    for (int p = PHYS - 1; p >= 0; p--) if (pending[p]) taken = PHYS'(1) << p;
  end

  always_ff @(posedge clk) begin
    rsp_valid <= !rst && (taken != '0);
    for (int p = 0; p < PHYS; p++) begin
      if (taken[p]) begin
        rsp_phy    <= 2'(p);
        rsp_status <= is_status[p];
        rsp_write  <= is_write[p];
        rsp_reg    <= reg_addr[p];
        rsp_data   <= is_write[p] ? 16'h0000 : read_data[p];
        rsp_absent <= !is_write[p] && turn_high[p];
      end
    end
  end

endmodule
