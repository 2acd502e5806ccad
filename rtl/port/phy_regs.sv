// ============================================================================
// phy_regs.sv : PHY management registers on the register bus
// ============================================================================

module phy_regs
  import atb_pkg::*;
#(
  parameter int RESET_CYCLES = 900_000
) (
  input  logic        clk,
  input  logic        rst,

  input  reg_req_t    req,
  output reg_resp_t   resp,

  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,
  output logic        mdc,
  output logic [3:0]  mdio_o,
  output logic [3:0]  mdio_oe,
  input  logic [3:0]  mdio_i
);

  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [1:0]  cmd_phy;
  logic [4:0]  cmd_reg;
  logic [15:0] cmd_data;
  logic [3:0]  reset_req;
  logic [4:0]  status_reg;
  logic [4:0]  phy_addr;
  logic [3:0]  frames_open;

  logic        rsp_valid;
  logic [1:0]  rsp_phy;
  logic        rsp_status;
  logic        rsp_write;
  logic [4:0]  rsp_reg;
  logic [15:0] rsp_data;
  logic        rsp_absent;

  // host frame n: {valid, 1'b0, write, sequence[3:0], absent, 3'b0, reg[4:0], data[15:0]}
  // status read n: {valid, 2'b0, sequence[3:0], absent, 3'b0, reg[4:0], data[15:0]}
  logic [3:0][31:0] result;
  logic [3:0][31:0] int_status;

  phy_mgmt #(.RESET_CYCLES(RESET_CYCLES)) u_mgmt (
    .clk           (clk),
    .rst           (rst),
    .phy_addr      (phy_addr),
    .status_reg    (status_reg),
    .cmd_valid     (cmd_valid),
    .cmd_phy       (cmd_phy),
    .cmd_write     (cmd_write),
    .cmd_reg       (cmd_reg),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .rsp_valid     (rsp_valid),
    .rsp_phy       (rsp_phy),
    .rsp_status    (rsp_status),
    .rsp_write     (rsp_write),
    .rsp_reg       (rsp_reg),
    .rsp_data      (rsp_data),
    .rsp_absent    (rsp_absent),
    .phy_reset_req (reset_req),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (phy_int_n),
    .mdc           (mdc),
    .mdio_o        (mdio_o),
    .mdio_oe       (mdio_oe),
    .mdio_i        (mdio_i)
  );

  // ==========================================================================
  // Accesses
  // ==========================================================================
  // A command write is answered once the MDIO engine has taken it, so a
  // write to a busy PHY holds the host command stream for up to one frame.
  logic        hit;
  logic        hit_write;
  logic        cmd_wait;
  logic [31:0] value;

  assign hit       = req.valid && (req.addr == R_PHY_CONTROL || req.addr == R_MDIO_COMMAND ||
                                   req.addr[15:2] == R_MDIO_RESULT[15:2] ||
                                   req.addr[15:2] == R_PHY_INT_STATUS[15:2]);
  assign hit_write = hit && req.write;

  always_comb begin
    if (req.addr == R_PHY_CONTROL)
      value = {11'b0, phy_addr, 3'b0, status_reg, 4'b0, reset_req};
    else if (req.addr == R_MDIO_COMMAND)
      value = {cmd_write, frames_open[cmd_phy], 4'b0, cmd_phy, 3'b0, cmd_reg, cmd_data};
    else if (req.addr[15:2] == R_MDIO_RESULT[15:2])
      value = result[req.addr[1:0]];
    else
      value = int_status[req.addr[1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_req  <= '0;
      status_reg <= 5'd19;
      phy_addr   <= 5'd0;
      cmd_valid  <= 1'b0;
      cmd_wait   <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_phy    <= '0;
      cmd_reg    <= '0;
      cmd_data   <= '0;
      resp.valid <= 1'b0;
    end else begin
      resp.valid <= 1'b0;
      if (hit && !(hit_write && req.addr == R_MDIO_COMMAND)) begin
        resp.valid <= 1'b1;
        resp.data  <= hit_write ? 32'd0 : value;
        if (hit_write && req.addr == R_PHY_CONTROL) begin
          reset_req  <= req.data[3:0];
          status_reg <= req.data[12:8];
          phy_addr   <= req.data[20:16];
        end
      end
      if (hit_write && req.addr == R_MDIO_COMMAND) begin
        cmd_valid <= 1'b1;
        cmd_wait  <= 1'b1;
        cmd_write <= req.data[31];
        cmd_phy   <= req.data[25:24];
        cmd_reg   <= req.data[20:16];
        cmd_data  <= req.data[15:0];
      end
      if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;
      if (cmd_wait && cmd_valid && cmd_ready) begin
        cmd_wait   <= 1'b0;
        resp.valid <= 1'b1;
        resp.data  <= 32'd0;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  for (genvar p = 0; p < 4; p++) begin : g_result
    logic [3:0] host_sequence;
    logic [3:0] status_sequence;

    always_ff @(posedge clk) begin
      if (rst) begin
        frames_open[p]  <= 1'b0;
        host_sequence   <= '0;
        status_sequence <= '0;
        result[p]       <= '0;
        int_status[p]   <= '0;
      end else begin
        if (cmd_valid && cmd_ready && cmd_phy == 2'(p)) frames_open[p] <= 1'b1;
        if (rsp_valid && rsp_phy == 2'(p) && !rsp_status) begin
          frames_open[p] <= 1'b0;
          host_sequence  <= host_sequence + 4'd1;
          result[p]      <= {1'b1, 1'b0, rsp_write, host_sequence + 4'd1, rsp_absent, 3'b0,
                             rsp_reg, rsp_data};
        end
        if (rsp_valid && rsp_phy == 2'(p) && rsp_status) begin
          status_sequence <= status_sequence + 4'd1;
          int_status[p]   <= {1'b1, 2'b0, status_sequence + 4'd1, rsp_absent, 3'b0,
                              rsp_reg, rsp_data};
        end
      end
    end
  end

endmodule
