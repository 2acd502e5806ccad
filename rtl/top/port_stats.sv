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

  // register target
  logic [31:0] value;
  logic        hit;

  assign hit = req.valid && !req.write && req.addr[15:7] == R_PORT_BASE[15:7] && req.addr[6:5] == PORT
               && req.addr[4:0] < 5'd12;

  always_comb begin
    case (req.addr[4:0])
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
