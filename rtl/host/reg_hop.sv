// ============================================================================
// reg_hop.sv : registered hop of the register bus
// ============================================================================

module reg_hop
  import atb_pkg::*;
#(
  parameter int TARGETS = 1
) (
  input  logic                     clk,
  input  logic                     rst,

  input  reg_req_t                 req_in,
  output reg_req_t                 req_out,
  input  reg_resp_t [TARGETS-1:0]  resp_in,
  output reg_resp_t                resp_out
);

  logic        any_valid;
  logic [31:0] any_data;

  always_comb begin
    any_valid = 1'b0;
    any_data  = '0;
    for (int t = 0; t < TARGETS; t++) begin
      any_valid = any_valid | resp_in[t].valid;
      if (resp_in[t].valid) any_data = any_data | resp_in[t].data;
    end
  end

  always_ff @(posedge clk) begin
    req_out.write  <= req_in.write;
    req_out.addr   <= req_in.addr;
    req_out.data   <= req_in.data;
    resp_out.data  <= any_data;
    req_out.valid  <= !rst && req_in.valid;
    resp_out.valid <= !rst && any_valid;
  end

endmodule
