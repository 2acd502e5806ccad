// ============================================================================
// rx_buffer.sv : receive buffer, 4,096 x 36, dual clock
// ============================================================================

module rx_buffer
  import atb_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  buf_word_t   wr_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [11:0] rd_addr,
  output buf_word_t   rd_data        // two rd_clk cycles after rd_en
);

  logic [35:0] mem [BUF_WORDS];
  logic [35:0] ram_q;

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) ram_q <= mem[rd_addr];
    rd_data <= ram_q;
  end

endmodule
