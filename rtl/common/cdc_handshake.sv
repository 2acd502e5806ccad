// ============================================================================
// cdc_handshake.sv : request and acknowledge crossing with held data
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,   // one cycle
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             ack_sync;
  logic             req_sync;
  logic             ack;
  logic [WIDTH-1:0] hold;

  // source side
  assign src_ready = (req == ack_sync);

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
    end else if (src_valid && src_ready) begin
      hold <= src_data;
      req  <= ~req;
    end
  end

  cdc_sync u_ack (.clk(src_clk), .d(ack), .q(ack_sync));
  cdc_sync u_req (.clk(dst_clk), .d(req), .q(req_sync));

  // destination side, hold is stable while req and ack differ
  always_ff @(posedge dst_clk) begin
    dst_valid <= 1'b0;
    if (dst_rst) begin
      ack <= req_sync;
    end else if (req_sync != ack) begin
      ack       <= req_sync;
      dst_valid <= 1'b1;
      dst_data  <= hold;
    end
  end

endmodule
