// ============================================================================
// port_stats.sv : core-side port counters and their register target
// ============================================================================

module port_stats
  import atb_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     write_closed,
  input  logic                     port_lost,
  input  logic                     miss_stall,
  input  logic [8:0][31:0]         rx_counters,
  input  logic                     loss_valid,
  input  logic [11:0]              loss_info,      // {cause bits, writes aborted}

  input  reg_req_t                 req,
  output reg_resp_t                resp
);

  // Pulses arrive from the placement engine across the die, so they are
  // registered before they reach the adders.
  logic        closed_q;
  logic        lost_q;
  logic        stall_q;
  logic [31:0] completions;
  logic [31:0] losses;
  logic [31:0] miss_stalls;

  always_ff @(posedge clk) begin
    closed_q <= !rst && write_closed;
    lost_q   <= !rst && port_lost;
    stall_q  <= !rst && miss_stall;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completions <= '0;
      losses      <= '0;
      miss_stalls <= '0;
    end else begin
      completions <= completions + 32'(closed_q);
      losses      <= losses + 32'(lost_q);
      miss_stalls <= miss_stalls + 32'(stall_q);
    end
  end

  // ==========================================================================
  // Loss state
  // ==========================================================================
  // The host acknowledges by writing back what it read. The written count is
  // taken off before a loss of the same cycle is added, so that loss stays.
  // The write and a loss of the same cycle are applied a cycle later, in
  // that order, because the request arrives from the far side of the core.
  logic        loss_q;
  logic        loss_seen;
  logic [11:0] loss_info_q;
  logic        loss_add;
  logic        loss_write;
  logic        write_q;
  logic [19:0] write_data;
  logic        add_q;
  logic [11:0] add_info;
  logic [3:0]  loss_cause;
  logic [15:0] loss_aborted;
  logic [15:0] aborted_left;
  logic [16:0] aborted_sum;

  always_ff @(posedge clk) begin
    loss_q      <= !rst && loss_valid;
    loss_seen   <= loss_q;
    loss_info_q <= loss_info;
  end

  assign loss_add     = loss_q && !loss_seen;
  assign loss_write   = req.valid && req.write && req.addr[15:7] == R_PORT_BASE[15:7] && req.addr[6:5] == PORT
                        && req.addr[4:0] == RP_LOSS_STATE;
  always_ff @(posedge clk) begin
    write_q    <= !rst && loss_write;
    write_data <= req.data[19:0];
    add_q      <= !rst && loss_add;
    add_info   <= loss_info_q;
  end

  assign aborted_left = (write_q && write_data[15:0] >= loss_aborted) ? 16'd0
                        : loss_aborted - (write_q ? write_data[15:0] : 16'd0);
  assign aborted_sum  = {1'b0, aborted_left} + 17'(add_q ? add_info[7:0] : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_cause   <= '0;
      loss_aborted <= '0;
    end else begin
      loss_cause   <= (loss_cause & ~(write_q ? write_data[19:16] : 4'h0))
                      | (add_q ? add_info[11:8] : 4'h0);
      loss_aborted <= aborted_sum[16] ? 16'hFFFF : aborted_sum[15:0];
    end
  end

  // ==========================================================================
  // Register target
  // ==========================================================================
  logic [31:0] value;
  logic        hit;

  assign hit = (req.valid && !req.write && req.addr[15:7] == R_PORT_BASE[15:7] && req.addr[6:5] == PORT
                && req.addr[4:0] <= RP_LOSS_STATE) || loss_write;

  always_comb begin
    case (req.addr[4:0])
      RP_LOSS_STATE:  value = {12'b0, loss_cause, loss_aborted};
      RP_COMPLETIONS: value = completions;
      RP_LOSSES:      value = losses;
      RP_MISS_STALLS: value = miss_stalls;
      RP_SYNC_DROPS:  value = rx_counters[7];
      RP_REPLY_DROPS: value = rx_counters[8];
      default:        value = (req.addr[4:0] < 5'd7) ? rx_counters[req.addr[2:0]] : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    resp.valid <= !rst && hit;
    resp.data  <= value;
  end

endmodule
