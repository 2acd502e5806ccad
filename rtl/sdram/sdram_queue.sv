// ============================================================================
// sdram_queue.sv : command queue into the SDRAM clock, replayed on reset
// ============================================================================

// Entries are freed only when the SDRAM side retires them. The core-side
// pointers are never reset, so after an SDRAM reset the reader is rewound to
// the oldest unretired entry and the queue carries on.

module sdram_queue #(
  parameter int WIDTH = 8,
  parameter int ADDR  = 4,               // depth 2**ADDR
  parameter int PW    = 12,              // pointer width, at least ADDR + 1
  parameter int LAG   = 3,               // extra stages on the retire count
  parameter bit KEEP  = 0                // keep the retire count through a reset and rewind to it
) (
  // core side
  input  logic             wr_clk,
  input  logic             wr_en,        // caller checks wr_level
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_track,     // take retire counts from the SDRAM side
  output logic [PW-1:0]    wr_ptr,
  output logic [PW-1:0]    wr_retired,
  output logic [PW-1:0]    wr_level,

  // SDRAM side
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_rewind,
  input  logic [PW-1:0]    rd_rewind_ptr,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [PW-1:0]    rd_pos,
  input  logic             rd_retire,
  output logic [PW-1:0]    rd_retired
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
  // Core side
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] wptr      = '0;
  logic [PW-1:0] wptr_gray = '0;
  logic [PW-1:0] ret_core  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [PW-1:0] ret_gray;
  logic [PW-1:0] ret_sync;
  logic [PW-1:0] ret_lag [LAG];

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wptr[ADDR-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= bin2gray(wptr + 1'b1);
    end
  end

  // The retire count runs LAG cycles behind the SDRAM reset level, so a
  // count cleared by that reset is never taken.
  cdc_sync #(.WIDTH(PW)) u_ret_sync (.clk(wr_clk), .d(ret_gray), .q(ret_sync));

  always_ff @(posedge wr_clk) begin
    ret_lag[0] <= ret_sync;
    for (int i = 1; i < LAG; i++) ret_lag[i] <= ret_lag[i-1];
    if (wr_track) ret_core <= gray2bin(ret_lag[LAG-1]);
  end

  assign wr_ptr     = wptr;
  assign wr_retired = ret_core;
  assign wr_level   = wptr - ret_core;

  // ==========================================================================
  // SDRAM side
  // ==========================================================================
  logic [PW-1:0] wptr_sync;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0] wptr_bin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR:0] written;
  logic [PW-1:0] rptr;
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] retp = '0;
  /* verilator lint_on PROCASSINIT */
  logic          live;
  logic          fetch;
  logic          stocked;
  logic [ADDR:0] stock;

  cdc_sync #(.WIDTH(PW)) u_wptr_sync (.clk(rd_clk), .d(wptr_gray), .q(wptr_sync));

  assign wptr_bin = gray2bin(wptr_sync);

  always_ff @(posedge rd_clk) written <= wptr_bin[ADDR:0];

  // Registered, and one entry short after a fetch, so a write is seen a
  // cycle late at worst.
  assign stock = written - rptr[ADDR:0];
  assign fetch = live && stocked && (!rd_valid || rd_en);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rptr     <= '0;
      if (!KEEP) retp <= '0;
      ret_gray <= '0;
      rd_valid <= 1'b0;
      live     <= 1'b0;
      stocked  <= 1'b0;
    end else if (rd_rewind) begin
      rptr     <= KEEP ? retp : rd_rewind_ptr;
      retp     <= KEEP ? retp : rd_rewind_ptr;
      ret_gray <= bin2gray(KEEP ? retp : rd_rewind_ptr);
      rd_valid <= 1'b0;
      live     <= 1'b1;
      stocked  <= 1'b0;
    end else begin
      stocked <= fetch ? stock > (ADDR+1)'(1) : stock != '0;
      if (fetch) rptr <= rptr + 1'b1;
      if (fetch)      rd_valid <= 1'b1;
      else if (rd_en) rd_valid <= 1'b0;
      if (rd_retire) begin
        retp     <= retp + 1'b1;
        ret_gray <= bin2gray(retp + 1'b1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) begin
      rd_data <= mem[rptr[ADDR-1:0]];
      rd_pos  <= rptr;
    end
  end

  assign rd_retired = retp;

endmodule
