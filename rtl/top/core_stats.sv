// ============================================================================
// core_stats.sv : ECC and walk counters on the register bus
// ============================================================================

module core_stats
  import atb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] rgn_corrected,
  input  logic [15:0] rgn_double,
  input  logic [15:0] xl_corrected,
  input  logic [15:0] xl_double,
  input  logic [31:0] walk_count,

  input  reg_req_t    req,
  output reg_resp_t   resp
);

  logic        hit;
  logic [31:0] value;

  assign hit = req.valid && !req.write &&
               (req.addr == R_ECC_CORRECTED || req.addr == R_ECC_DOUBLE || req.addr == R_WALKS);

  always_comb begin
    case (req.addr)
      R_ECC_CORRECTED: value = {xl_corrected, rgn_corrected};
      R_ECC_DOUBLE:    value = {xl_double, rgn_double};
      default:         value = walk_count;
    endcase
  end

  always_ff @(posedge clk) begin
    resp.valid <= !rst && hit;
    resp.data  <= value;
  end

endmodule
