// ============================================================================
// sync_fifo.sv : single-clock FIFO, first word fall through
// ============================================================================

module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR  = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [ADDR:0]    level
);

  localparam int DEPTH = 1 << ADDR;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR:0]    wptr;
  logic [ADDR:0]    rptr;
  logic             fetch;
  logic [ADDR:0]    stored;

  assign stored = wptr - rptr;
  assign level  = stored + {{ADDR{1'b0}}, rd_valid};
  assign full   = stored[ADDR];
  assign fetch  = (stored != '0) && (!rd_valid || rd_en);

  always_ff @(posedge clk) begin
    if (wr_en && !full) mem[wptr[ADDR-1:0]] <= wr_data;
    if (fetch)          rd_data <= mem[rptr[ADDR-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr     <= '0;
      rptr     <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (wr_en && !full) wptr <= wptr + 1'b1;
      if (fetch)          rptr <= rptr + 1'b1;
      if (fetch)          rd_valid <= 1'b1;
      else if (rd_en)     rd_valid <= 1'b0;
    end
  end

endmodule
