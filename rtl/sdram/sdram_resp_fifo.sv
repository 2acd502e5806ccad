// ============================================================================
// sdram_resp_fifo.sv : response queue from the SDRAM clock to the core
// ============================================================================

// The core takes every entry in the cycle it appears. Its read pointer is
// never reset, and the SDRAM side rewinds its write pointer to it after an
// SDRAM reset, which drops the responses the core had not yet seen.

module sdram_resp_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR  = 4,
  parameter int PW    = 8,
  parameter int LAG   = 3
) (
  // SDRAM side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_rewind,
  input  logic [PW-1:0]    wr_rewind_ptr,
  input  logic             wr_en,        // caller keeps room
  input  logic [WIDTH-1:0] wr_data,
  output logic [PW-1:0]    wr_taken,

  // core side
  input  logic             rd_clk,
  input  logic             rd_track,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [PW-1:0]    rd_ptr
);

  localparam int DEPTH = 1 << ADDR;

  logic [WIDTH-1:0] mem [DEPTH];

  function automatic logic [PW-1:0] bin2gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit as its own reduction, so no bit waits on the one above
  function automatic logic [PW-1:0] gray2bin(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // ==========================================================================
  // SDRAM side
  // ==========================================================================
  logic [PW-1:0] wptr;
  logic [PW-1:0] wptr_gray;
  logic [PW-1:0] rptr_sync;
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] rptr_gray = '0;           // core side, never reset
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wptr[ADDR-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (wr_rewind) begin
      wptr      <= wr_rewind_ptr;
      wptr_gray <= bin2gray(wr_rewind_ptr);
    end else if (wr_en) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= bin2gray(wptr + 1'b1);
    end
  end

  cdc_sync #(.WIDTH(PW)) u_rptr_sync (.clk(wr_clk), .d(rptr_gray), .q(rptr_sync));

  always_ff @(posedge wr_clk) wr_taken <= gray2bin(rptr_sync);

  // ==========================================================================
  // Core side
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] rptr       = '0;
  logic [PW-1:0] seen       = '0;
  /* verilator lint_on PROCASSINIT */
  logic [PW-1:0] rptr_next;
  logic [PW-1:0] wptr_sync;
  logic [PW-1:0] wptr_lag [LAG];
  logic          pop;

  assign rptr_next = rptr + 1'b1;

  cdc_sync #(.WIDTH(PW)) u_wptr_sync (.clk(rd_clk), .d(wptr_gray), .q(wptr_sync));

  always_ff @(posedge rd_clk) begin
    wptr_lag[0] <= wptr_sync;
    for (int i = 1; i < LAG; i++) wptr_lag[i] <= wptr_lag[i-1];
    if (rd_track) seen <= gray2bin(wptr_lag[LAG-1]);
    else          seen <= rptr;
  end

  assign pop = rd_track && (seen != rptr);

  always_ff @(posedge rd_clk) begin
    rd_valid <= pop;
    if (pop) begin
      rd_data   <= mem[rptr[ADDR-1:0]];
      rptr      <= rptr_next;
      rptr_gray <= bin2gray(rptr_next);
    end
  end

  assign rd_ptr = rptr;

endmodule
