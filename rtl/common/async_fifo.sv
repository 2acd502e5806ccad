// ============================================================================
// async_fifo.sv : dual-clock FIFO with Gray pointers, first word fall through
// ============================================================================

module async_fifo #(
  parameter int WIDTH           = 32,
  parameter int ADDR            = 4,     // depth 2**ADDR
  parameter bit LUTRAM          = 1'b0,  // keep the storage out of block RAM
  parameter bit FULL_REGISTERED = 1'b0   // full flag from a register
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [ADDR:0]    wr_level,   // entries as seen from the write side

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,      // pop rd_data when rd_valid
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [ADDR:0]    rd_level,   // entries not yet read from the RAM
  output logic [ADDR:0]    rd_written  // entries written, as seen from the read side
);

  localparam int DEPTH = 1 << ADDR;

  logic [WIDTH-1:0] mem_read;

  function automatic logic [ADDR:0] bin2gray(input logic [ADDR:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit as its own reduction, so the XOR trees stay shallow
  function automatic logic [ADDR:0] gray2bin(input logic [ADDR:0] g);
    logic [ADDR:0] b;
    for (int i = 0; i <= ADDR; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [ADDR:0] wptr;
  logic [ADDR:0] wptr_gray;
  logic [ADDR:0] rptr_gray_w;
  logic [ADDR:0] rptr_w;
  logic [ADDR:0] rptr;
  logic [ADDR:0] rptr_gray;
  logic [ADDR:0] wptr_gray_r;
  logic [ADDR:0] wptr_r;
  logic          push;
  logic          fetch;

  // ==========================================================================
  // Write side
  // ==========================================================================
  // Each side clears its pointers asynchronously, because a reset can stop
  // this side's clock while the other side runs on and reads the pointers.
  // The synchronizers are refreshed by the three edges of the reset release.

  cdc_sync #(.WIDTH(ADDR+1)) u_rptr_sync (.clk(wr_clk), .d(rptr_gray), .q(rptr_gray_w));

  // Gray to binary in its own stage, and full by equality, to keep the
  // write enable off the subtractor.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) rptr_w <= '0;
    else        rptr_w <= gray2bin(rptr_gray_w);
  end

  assign wr_level = wptr - rptr_w;
  assign push     = wr_en && !wr_full;

  // The registered flag is computed from the write pointer after this cycle's
  // push, so it never misses a write, and it sees a read one cycle late,
  // which can only hold off a write. The write enable then starts at registers.
  if (FULL_REGISTERED) begin : g_full_reg
    logic [ADDR:0] wptr_next;
    logic          full_q;

    assign wptr_next = push ? wptr + 1'b1 : wptr;

    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) full_q <= 1'b0;
      else        full_q <= wptr_next == {~rptr_w[ADDR], rptr_w[ADDR-1:0]};
    end

    assign wr_full = full_q;
  end else begin : g_full
    assign wr_full = wptr == {~rptr_w[ADDR], rptr_w[ADDR-1:0]};
  end

  if (LUTRAM) begin : g_lutram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (push) mem[wptr[ADDR-1:0]] <= wr_data;
    end

    assign mem_read = mem[rptr[ADDR-1:0]];
  end else begin : g_ram
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (push) mem[wptr[ADDR-1:0]] <= wr_data;
    end

    assign mem_read = mem[rptr[ADDR-1:0]];
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (push) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= bin2gray(wptr + 1'b1);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  cdc_sync #(.WIDTH(ADDR+1)) u_wptr_sync (.clk(rd_clk), .d(wptr_gray), .q(wptr_gray_r));

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) wptr_r <= '0;
    else        wptr_r <= gray2bin(wptr_gray_r);
  end

  assign rd_level   = wptr_r - rptr;
  assign rd_written = wptr_r;
  assign fetch    = (wptr_r != rptr) && (!rd_valid || rd_en);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= mem_read;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rptr      <= '0;
      rptr_gray <= '0;
      rd_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= bin2gray(rptr + 1'b1);
      end
      if (fetch)      rd_valid <= 1'b1;
      else if (rd_en) rd_valid <= 1'b0;
    end
  end

endmodule
