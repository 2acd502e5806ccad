// ============================================================================
// cdc_count.sv : event counter carried across clocks in Gray code
// ============================================================================

// The source counts at most one event per source cycle, so the Gray value
// changes in at most one bit between samples and the destination never sees
// a torn count. Both sides clear asynchronously, so a count whose clock is
// stopped by the reset is still zero when the other side reads it.

module cdc_count #(
  parameter int WIDTH = 12
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_step,
  output logic [WIDTH-1:0] src_count,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] count_bin;
  logic [WIDTH-1:0] count_gray;
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] bin_dst;

  // source counter
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      count_bin  <= '0;
      count_gray <= '0;
    end else if (src_step) begin
      count_bin  <= count_bin + 1'b1;
      count_gray <= (count_bin + 1'b1) ^ ((count_bin + 1'b1) >> 1);
    end
  end

  assign src_count = count_bin;

  cdc_sync #(.WIDTH(WIDTH)) u_sync (.clk(dst_clk), .d(count_gray), .q(gray_sync));

  // Gray to binary
  always_comb begin
    bin_dst[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) bin_dst[i] = bin_dst[i+1] ^ gray_sync[i];
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_count <= '0;
    else         dst_count <= bin_dst;
  end

endmodule
