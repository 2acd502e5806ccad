// ============================================================================
// sdram_channel.sv : one 32-bit SDR SDRAM channel with its queues
// ============================================================================

module sdram_channel
  import atb_pkg::*;
#(
  // ==========================================================================
  // SDRAM timing in sdram_clk cycles of 7.5 ns, assumed figures
  // ==========================================================================
  //   part (assumed)      256 Mb x16 SDR, -7 grade at 133 MHz
  //   CL                  3
  //   tRCD   20 ns        3 cycles
  //   tRP    20 ns        3 cycles
  //   tRAS   44 ns        6 cycles (120 us max, met by the refresh interval)
  //   tRC    66 ns        9 cycles, given by tRAS + tRP
  //   tRRD   15 ns        2 cycles
  //   tWR    15 ns        2 cycles
  //   tRFC   66 ns        9 cycles
  //   tMRD   2 clocks     2 cycles
  //   tREFI  7.8125 us    one refresh every 950 cycles (7.125 us), so the
  //                       longest operation (a stripe, 80 cycles) still
  //                       leaves every interval under 7.8125 us
  //   power-up            200 us of NOP, precharge all, two refreshes, mode
  //   later resets        the same without the 200 us wait
  //   I/O                 READ leaves the I/O cells two edges after the
  //                       command register, and the I/O input register takes
  //                       the word CL + 1 edges later (clock plan, section
  //                       3.3), so sd_dq_in holds it CL + 2 edges after the
  //                       engine's pin register
  parameter int POWERUP    = 26667,
  parameter int CAS        = 3,
  parameter int T_RCD      = 3,
  parameter int T_RP       = 3,
  parameter int T_RAS      = 6,
  parameter int T_RRD      = 2,
  parameter int T_WR       = 2,
  parameter int T_RFC      = 9,
  parameter int T_MRD      = 2,
  parameter int REFI       = 950,
  parameter int READ_DELAY = CAS + 2,
  parameter int SETTLE     = 2 + T_WR,

  // drain share, 50 MB/s at 133.33 MHz is 3/8 byte per cycle
  parameter int TOKEN_RATE = 3,
  parameter int TOKEN_COST = 2048,
  parameter int TOKEN_MAX  = 4096
) (
  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        main_valid,
  input  chan_cmd_t   main_cmd,
  output logic        main_ready,
  input  logic        prio_valid,
  input  chan_cmd_t   prio_cmd,
  output logic        prio_ready,
  output logic        resp_valid,
  output chan_resp_t  resp,

  // SDRAM side
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        drain_valid,
  output logic [31:0] drain_data,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_out,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_in,
  output logic        sdram_ready,
  output logic [31:0] stat_busy,
  output logic [31:0] stat_activates,
  output logic [31:0] stat_refreshes,
  output logic [31:0] stat_drain_words
);

  localparam int PW          = 16;
  localparam int RW          = 8;
  localparam int WB          = $bits(chan_cmd_t);
  localparam int WRITE_ADDR  = 9;
  localparam int DRAIN_ADDR  = 4;
  localparam int PRIO_ADDR   = 4;
  localparam int RESP_ADDR   = 4;
  localparam int WRITE_DEPTH = 1 << WRITE_ADDR;
  localparam int DRAIN_DEPTH = 1 << DRAIN_ADDR;
  localparam int PRIO_DEPTH  = 1 << PRIO_ADDR;
  localparam int DRAIN_BITS  = $bits(sd_addr_t) + 2 * PW;
  localparam int PRIO_BITS   = WB + PW + 1;

  // ==========================================================================
  // Link state seen by the core
  // ==========================================================================
  // The core freezes its queue pointers while the SDRAM side is in reset or
  // not yet rewound, and the SDRAM side samples them only once they are still.
  logic sd_live;
  logic sd_rst_seen;
  logic sd_live_seen;
  logic link_up;
  /* verilator lint_off PROCASSINIT */
  logic frozen = 1'b1;
  /* verilator lint_on PROCASSINIT */

  cdc_sync u_rst_seen  (.clk(core_clk), .d(sdram_rst), .q(sd_rst_seen));
  cdc_sync u_live_seen (.clk(core_clk), .d(sd_live),   .q(sd_live_seen));

  assign link_up = sd_live_seen && !sd_rst_seen;

  always_ff @(posedge core_clk) frozen <= !link_up;

  // After the first initialization a later SDRAM reset skips the power-up
  // wait, because banks left open must be closed within tRAS max.
  /* verilator lint_off PROCASSINIT */
  logic warm = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic init_seen;
  logic init_done;

  cdc_sync u_init_seen (.clk(core_clk), .d(init_done), .q(init_seen));

  always_ff @(posedge core_clk) if (link_up && init_seen) warm <= 1'b1;

  // ==========================================================================
  // Main queue, split into writes with fences and drain stripe reads
  // ==========================================================================
  logic [PW-1:0] write_ptr, write_retired, write_level;
  logic [PW-1:0] drain_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0] drain_ptr, drain_retired, dq_pos, dq_retired;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PW-1:0] prio_ptr, prio_retired, prio_level;
  logic          write_room, drain_room, prio_room;
  logic          is_drain, write_push, drain_push;
  logic [PW-1:0] prio_count;

  // Room is registered, so it keeps a margin for the entries in flight.
  always_ff @(posedge core_clk) begin
    write_room <= write_level <= PW'(WRITE_DEPTH - 3);
    drain_room <= drain_level <= PW'(DRAIN_DEPTH - 3);
    prio_room  <= prio_level  <= PW'(PRIO_DEPTH - 5);
  end

  assign is_drain   = main_cmd.kind == CMD_DRAIN;
  assign main_ready = link_up && !core_rst && write_room && drain_room;
  assign write_push = main_valid && main_ready && !is_drain;
  assign drain_push = main_valid && main_ready && is_drain;

  // ==========================================================================
  // Write position per row bucket
  // ==========================================================================
  // A page-table write must follow every queued write to the same bytes. The
  // table keeps the queue position of the last write to each bank and row
  // hash. A page-table write whose bucket holds an unretired write waits until
  // the engine has issued that position, so a hash collision only delays it.
  // Walker reads never wait here. A collision would hold a walk behind the
  // whole write queue, and a walk needs no order against placement writes.
  logic [PW-1:0] bucket [1024];
  logic [PW-1:0] bucket_last;

  initial begin
    for (int i = 0; i < 1024; i++) bucket[i] = '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [9:0] bucket_of(input sd_addr_t a);
    return {a.bank, a.row[7:0]} ^ {5'b0, a.row[12:8]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    if (write_push && main_cmd.kind == CMD_WRITE) bucket[bucket_of(main_cmd.addr)] <= write_ptr;
  end

  // ==========================================================================
  // Priority lane
  // ==========================================================================
  logic          prio_take;
  logic          stage_valid;
  chan_cmd_t     stage_cmd;
  logic          stage_clash;
  logic [PW-1:0] stage_clash_pos;
  logic          check_valid;
  chan_cmd_t     check_cmd;
  logic [PW-1:0] check_last;
  logic          check_pending;
  logic [PW-1:0] prio_bar;

  assign prio_ready = link_up && !core_rst && prio_room;
  assign prio_take  = prio_valid && prio_ready;

  always_ff @(posedge core_clk) begin
    if (prio_take) bucket_last <= bucket[bucket_of(prio_cmd.addr)];
  end

  // table read, then the window check
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      stage_valid <= prio_take;
      check_valid <= stage_valid;
    end
    if (prio_take) begin
      stage_cmd       <= prio_cmd;
      stage_clash     <= write_push && main_cmd.kind == CMD_WRITE
                         && bucket_of(main_cmd.addr) == bucket_of(prio_cmd.addr);
      stage_clash_pos <= write_ptr;
    end
    // a write queued with the table read is not yet in the table
    if (stage_valid) begin
      check_cmd  <= stage_cmd;
      check_last <= stage_clash ? stage_clash_pos : bucket_last;
    end
  end

  assign check_pending = check_cmd.kind == CMD_WRITE
                         && (check_last - write_retired) < (write_ptr - write_retired);
  assign prio_bar      = check_last + 1'b1;
  assign prio_count    = prio_ptr + PW'(stage_valid) + PW'(check_valid);

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic                   rewind;
  logic [PW-1:0]          rewind_write, rewind_prio;
  logic [RW-1:0]          rewind_resp;
  logic [RW-1:0]          resp_ptr;

  logic                   wq_valid, wq_take, wq_retire;
  chan_cmd_t              wq_cmd;
  logic [PW-1:0]          wq_pos, wq_retired;
  logic                   pq_valid, pq_take, pq_retire;
  logic [PRIO_BITS-1:0]   pq_data;
  logic [PW-1:0]          pq_pos, pq_retired;
  logic                   dq_valid, dq_take, dq_retire;
  logic [DRAIN_BITS-1:0]  dq_data;
  logic                   resp_push;
  chan_resp_t             resp_data;
  logic [RW-1:0]          resp_taken;

  sdram_queue #(.WIDTH(WB), .ADDR(WRITE_ADDR), .PW(PW)) u_write_queue (
    .wr_clk(core_clk), .wr_en(write_push), .wr_data(main_cmd), .wr_track(link_up),
    .wr_ptr(write_ptr), .wr_retired(write_retired), .wr_level(write_level),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_rewind(rewind), .rd_rewind_ptr(rewind_write),
    .rd_en(wq_take), .rd_valid(wq_valid), .rd_data(wq_cmd), .rd_pos(wq_pos),
    .rd_retire(wq_retire), .rd_retired(wq_retired));

  // The core's copy of the drain retire count trails the last stripes that
  // reached the drain FIFO, and the bridge pairs stripes with its requests
  // by order, so a stripe read twice would shift every later pairing. The
  // drain queue therefore keeps its own retire count through the SDRAM
  // reset, like the drain FIFO's write pointer, and rewinds to it. A stripe
  // retires on its last word unless the reset drops that word, exactly when
  // the drain FIFO keeps it.
  sdram_queue #(.WIDTH(DRAIN_BITS), .ADDR(DRAIN_ADDR), .PW(PW), .KEEP(1)) u_drain_queue (
    .wr_clk(core_clk), .wr_en(drain_push), .wr_data({prio_count, write_ptr, main_cmd.addr}),
    .wr_track(link_up),
    .wr_ptr(drain_ptr), .wr_retired(drain_retired), .wr_level(drain_level),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_rewind(rewind), .rd_rewind_ptr(PW'(0)),
    .rd_en(dq_take), .rd_valid(dq_valid), .rd_data(dq_data), .rd_pos(dq_pos),
    .rd_retire(dq_retire), .rd_retired(dq_retired));

  sdram_queue #(.WIDTH(PRIO_BITS), .ADDR(PRIO_ADDR), .PW(PW)) u_prio_queue (
    .wr_clk(core_clk), .wr_en(check_valid), .wr_data({check_pending, prio_bar, check_cmd}),
    .wr_track(link_up),
    .wr_ptr(prio_ptr), .wr_retired(prio_retired), .wr_level(prio_level),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_rewind(rewind), .rd_rewind_ptr(rewind_prio),
    .rd_en(pq_take), .rd_valid(pq_valid), .rd_data(pq_data), .rd_pos(pq_pos),
    .rd_retire(pq_retire), .rd_retired(pq_retired));

  sdram_resp_fifo #(.WIDTH($bits(chan_resp_t)), .ADDR(RESP_ADDR), .PW(RW)) u_resp_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_rewind(rewind), .wr_rewind_ptr(rewind_resp),
    .wr_en(resp_push), .wr_data(resp_data), .wr_taken(resp_taken),
    .rd_clk(core_clk), .rd_track(link_up), .rd_valid(resp_valid), .rd_data(resp),
    .rd_ptr(resp_ptr));

  // ==========================================================================
  // Rewind after an SDRAM reset
  // ==========================================================================
  logic                   frozen_seen;
  logic [2*PW+RW-1:0]     rewind_bus;
  logic [3:0]             rewind_count;

  logic                   warm_seen;

  cdc_sync u_frozen_seen (.clk(sdram_clk), .d(frozen), .q(frozen_seen));
  cdc_sync u_warm_seen   (.clk(sdram_clk), .d(warm),   .q(warm_seen));
  cdc_sync #(.WIDTH(2*PW+RW)) u_rewind_sync (
    .clk(sdram_clk), .d({write_retired, prio_retired, resp_ptr}), .q(rewind_bus));

  assign {rewind_write, rewind_prio, rewind_resp} = rewind_bus;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      sd_live      <= 1'b0;
      rewind       <= 1'b0;
      rewind_count <= '0;
    end else begin
      rewind <= 1'b0;
      if (!sd_live) begin
        if (!frozen_seen) rewind_count <= '0;
        else              rewind_count <= rewind_count + 1'b1;
        if (rewind_count == 4'd4)  rewind  <= 1'b1;
        if (rewind_count == 4'd15) sd_live <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  sdram_engine #(
    .POWERUP(POWERUP), .CAS(CAS), .T_RCD(T_RCD), .T_RP(T_RP), .T_RAS(T_RAS),
    .T_RRD(T_RRD), .T_WR(T_WR), .T_RFC(T_RFC), .T_MRD(T_MRD), .REFI(REFI),
    .READ_DELAY(READ_DELAY), .SETTLE(SETTLE),
    .TOKEN_RATE(TOKEN_RATE), .TOKEN_COST(TOKEN_COST), .TOKEN_MAX(TOKEN_MAX),
    .RESP_DEPTH(1 << RESP_ADDR), .PW(PW), .RW(RW), .WRITE_ADDR(WRITE_ADDR), .PRIO_ADDR(PRIO_ADDR)
  ) u_engine (
    .clk(sdram_clk), .rst(sdram_rst), .warm(warm_seen),
    .rewind(rewind), .rewind_write(rewind_write), .rewind_prio(rewind_prio),
    .rewind_resp(rewind_resp),
    .wq_valid(wq_valid), .wq_cmd(wq_cmd), .wq_pos(wq_pos), .wq_take(wq_take),
    .wq_retired(wq_retired), .wq_retire(wq_retire),
    .pq_valid(pq_valid), .pq_cmd(pq_data[WB-1:0]), .pq_bar_valid(pq_data[PRIO_BITS-1]),
    .pq_bar(pq_data[WB +: PW]), .pq_pos(pq_pos), .pq_take(pq_take),
    .pq_retired(pq_retired), .pq_retire(pq_retire),
    .dq_valid(dq_valid), .dq_addr(dq_data[$bits(sd_addr_t)-1:0]),
    .dq_write_bar(dq_data[$bits(sd_addr_t) +: PW]), .dq_prio_bar(dq_data[$bits(sd_addr_t) + PW +: PW]),
    .dq_take(dq_take), .dq_retire(dq_retire),
    .resp_push(resp_push), .resp_data(resp_data), .resp_taken(resp_taken),
    .drain_valid(drain_valid), .drain_data(drain_data),
    .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq_out(sd_dq_out), .sd_dq_oe(sd_dq_oe), .sd_dq_in(sd_dq_in),
    .init_done(init_done),
    .stat_busy(stat_busy), .stat_activates(stat_activates),
    .stat_refreshes(stat_refreshes), .stat_drain_words(stat_drain_words));

  assign sdram_ready = init_done && sd_live;

endmodule
