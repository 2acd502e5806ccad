// ============================================================================
// sdram_engine.sv : SDRAM scheduler, command sequencer and pin registers
// ============================================================================

module sdram_engine
  import atb_pkg::*;
#(
  parameter int POWERUP    = 26667,      // cycles of NOP after reset (200 us)
  parameter int CAS        = 3,
  parameter int T_RCD      = 3,
  parameter int T_RP       = 3,
  parameter int T_RAS      = 6,
  parameter int T_RRD      = 2,
  parameter int T_WR       = 2,
  parameter int T_RFC      = 9,
  parameter int T_MRD      = 2,
  parameter int REFI       = 950,
  parameter int READ_DELAY = 5,          // pin register edge to sd_dq_in valid
  parameter int SETTLE     = 2 + T_WR,   // column register edge to data in the array
  parameter int TOKEN_RATE = 3,          // eighths of a byte per cycle (50 MB/s)
  parameter int TOKEN_COST = 2048,       // one 256-byte stripe
  parameter int TOKEN_MAX  = 4096,
  parameter int RESP_DEPTH = 16,
  parameter int PW         = 12,
  parameter int RW         = 8,
  parameter int WRITE_ADDR = 9,          // queue address bits
  parameter int PRIO_ADDR  = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          warm,            // initialized before, skip the power-up wait

  // rewind after reset
  input  logic          rewind,
  input  logic [PW-1:0] rewind_write,
  input  logic [PW-1:0] rewind_prio,
  input  logic [RW-1:0] rewind_resp,

  // write queue: writes and fences
  input  logic          wq_valid,
  input  chan_cmd_t     wq_cmd,
  input  logic [PW-1:0] wq_pos,
  output logic          wq_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PW-1:0] wq_retired,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          wq_retire,

  // priority queue: page-table writes, walker reads and host fences
  input  logic          pq_valid,
  input  chan_cmd_t     pq_cmd,
  input  logic          pq_bar_valid,
  input  logic [PW-1:0] pq_bar,
  input  logic [PW-1:0] pq_pos,
  output logic          pq_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PW-1:0] pq_retired,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          pq_retire,

  // drain queue: stripe reads
  input  logic          dq_valid,
  input  sd_addr_t      dq_addr,
  input  logic [PW-1:0] dq_write_bar,
  input  logic [PW-1:0] dq_prio_bar,
  output logic          dq_take,
  output logic          dq_retire,

  // responses
  output logic          resp_push,
  output chan_resp_t    resp_data,
  input  logic [RW-1:0] resp_taken,

  // drain data
  output logic          drain_valid,
  output logic [31:0]   drain_data,

  // pins
  output logic          sd_cke,
  output logic          sd_cs_n,
  output logic          sd_ras_n,
  output logic          sd_cas_n,
  output logic          sd_we_n,
  output logic [1:0]    sd_ba,
  output logic [12:0]   sd_a,
  output logic [3:0]    sd_dqm,
  output logic [31:0]   sd_dq_out,
  output logic          sd_dq_oe,
  input  logic [31:0]   sd_dq_in,

  // status
  output logic          init_done,
  output logic [31:0]   stat_busy,
  output logic [31:0]   stat_activates,
  output logic [31:0]   stat_refreshes,
  output logic [31:0]   stat_drain_words
);

  localparam int WB = $bits(chan_cmd_t);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] C_INHIBIT = 4'b1111;
  localparam logic [3:0] C_NOP     = 4'b0111;
  localparam logic [3:0] C_ACT     = 4'b0011;
  localparam logic [3:0] C_READ    = 4'b0101;
  localparam logic [3:0] C_WRITE   = 4'b0100;
  localparam logic [3:0] C_PRE     = 4'b0010;
  localparam logic [3:0] C_REF     = 4'b0001;
  localparam logic [3:0] C_MRS     = 4'b0000;

  // burst length 1, sequential, CAS latency 3, burst write
  localparam logic [12:0] MODE = {6'b0, 3'(CAS), 1'b0, 3'b000};

  // Some SDR parts need eight refreshes before the mode register is loaded.
  localparam int INIT_REFS = 8;

  localparam logic [1:0] SRC_P = 2'd0;
  localparam logic [1:0] SRC_W = 2'd1;
  localparam logic [1:0] SRC_D = 2'd2;

  typedef enum logic [3:0] {
    ST_POWERUP, ST_INIT_PRE, ST_INIT_REF, ST_INIT_MRS, ST_INIT_WAIT,
    ST_IDLE, ST_PRE, ST_ACT, ST_COL, ST_REF_PRE, ST_REF
  } state_t;

  // ==========================================================================
  // Source heads
  // ==========================================================================
  logic          w_valid, w_pop;
  chan_cmd_t     w_cmd;
  logic [PW-1:0] w_pos;

  logic          p_valid, p_pop;
  chan_cmd_t     p_cmd;
  logic [PW-1:0] p_pos;
  logic          p_bar_valid;
  logic [PW-1:0] p_bar;

  logic          d_valid, d_pop;
  sd_addr_t      d_addr;
  logic [PW-1:0] d_write_bar;
  logic [PW-1:0] d_prio_bar;

  // mask, data and tag are read only when the operation is loaded
  localparam int CMD_LATE = WB - 2 - $bits(sd_addr_t);

  sdram_head #(.WIDTH(WB + PW), .LATE(CMD_LATE + PW)) u_write_head (
    .clk(clk), .rst(rst),
    .in_valid(wq_valid), .in_data({wq_cmd, wq_pos}), .in_take(wq_take),
    .out_valid(w_valid), .out_data({w_cmd, w_pos}), .pop(w_pop));

  sdram_head #(.WIDTH(WB + 2*PW + 1), .LATE(CMD_LATE)) u_prio_head (
    .clk(clk), .rst(rst),
    .in_valid(pq_valid), .in_data({pq_pos, pq_bar_valid, pq_bar, pq_cmd}), .in_take(pq_take),
    .out_valid(p_valid), .out_data({p_pos, p_bar_valid, p_bar, p_cmd}), .pop(p_pop));

  sdram_head #(.WIDTH($bits(sd_addr_t) + 2*PW)) u_drain_head (
    .clk(clk), .rst(rst),
    .in_valid(dq_valid), .in_data({dq_prio_bar, dq_write_bar, dq_addr}), .in_take(dq_take),
    .out_valid(d_valid), .out_data({d_prio_bar, d_write_bar, d_addr}), .pop(d_pop));

  // ==========================================================================
  // State
  // ==========================================================================
  state_t        state;
  logic [14:0]   wait_count;
  logic [3:0]    init_refs;
  logic [3:0]    open;
  logic [12:0]   open_row [4];

  logic [2:0]    t_rp, t_rcd, t_rrd, t_wr, t_mrd, t_rtw;
  logic [3:0]    t_rfc;
  logic [2:0]    t_ras [4];
  logic          rp_done, rrd_done, wr_done, rfc_done;
  logic [3:0]    ras_done;

  logic [1:0]    cur_src;
  logic          cur_write;
  logic [1:0]    cur_bank;
  logic [12:0]   cur_row;
  logic [8:0]    cur_col;
  logic [5:0]    cur_last;
  logic [5:0]    col_index;
  logic [63:0]   cur_data;
  logic [7:0]    cur_mask;
  logic [7:0]    cur_tag;
  logic [PW-1:0] cur_pos;

  // drain stripe held for the priority lane
  logic          word_break;
  logic          stripe_held;
  logic [1:0]    stripe_bank;
  logic [12:0]   stripe_row;
  logic [2:0]    stripe_col;
  logic [5:0]    stripe_next;

  logic [PW-1:0] issued_write, issued_prio;
  logic [PW-1:0] settled_write [SETTLE];
  logic [PW-1:0] settled_prio  [SETTLE];

  logic [12:0]   tokens;
  logic [10:0]   ref_timer;
  logic [3:0]    ref_pending;

  logic [RW-1:0] resp_count;

  // command register, one cycle ahead of the pins
  logic [3:0]    c_cmd;
  logic [1:0]    c_ba;
  logic [12:0]   c_a;
  logic [3:0]    c_dqm;
  logic [31:0]   c_dq;
  logic          c_oe;
  logic          c_cke;

  // ==========================================================================
  // Hold queues for fences and walker reads
  // ==========================================================================
  logic          fence_pop;
  logic          read_done;
  logic          hw_full, hp_full;
  logic [3:0]    hp_waiting;
  logic          hw_head_valid;
  logic [WRITE_ADDR:0] hw_head_pos;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    hw_waiting;
  logic          hp_head_valid;
  logic [PRIO_ADDR:0] hp_head_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]    hw_head_tag, hp_head_tag;
  logic          fence_respond, read_respond;
  logic          lane_pop, lane_respond;
  logic          lane_wait;
  logic          p_busy;
  logic          p_fence;
  logic [PW-1:0] lane_gap;

  sdram_hold #(.CW(WRITE_ADDR + 1), .RW(RW), .IW(3)) u_fence_hold (
    .clk(clk), .rst(rst),
    .push(fence_pop), .push_pos(w_pos[WRITE_ADDR:0]), .push_tag(w_cmd.tag),
    .full(hw_full), .waiting(hw_waiting),
    .head_valid(hw_head_valid), .head_pos(hw_head_pos), .head_tag(hw_head_tag),
    .respond(fence_respond), .respond_seq(resp_count),
    .retired(wq_retired[WRITE_ADDR:0]), .settled(settled_write[SETTLE-1][WRITE_ADDR:0]),
    .taken(resp_taken),
    .retire(wq_retire));

  // A host fence enters the read hold only when no read is in flight, so
  // the hold answers the lane in order.
  sdram_hold #(.CW(PRIO_ADDR + 1), .RW(RW), .IW(3)) u_read_hold (
    .clk(clk), .rst(rst),
    .push(read_done || lane_pop), .push_pos(read_done ? cur_pos[PRIO_ADDR:0] : p_pos[PRIO_ADDR:0]),
    .push_tag(read_done ? cur_tag : p_cmd.tag),
    .full(hp_full), .waiting(hp_waiting),
    .head_valid(hp_head_valid), .head_pos(hp_head_pos), .head_tag(hp_head_tag),
    .respond(read_respond || lane_respond), .respond_seq(resp_count),
    .retired(pq_retired[PRIO_ADDR:0]), .settled(settled_prio[SETTLE-1][PRIO_ADDR:0]),
    .taken(resp_taken),
    .retire(pq_retire));

  // ==========================================================================
  // Candidate flags, one cycle behind the heads
  // ==========================================================================
  // The flags may lag a pop by one cycle. No decision is made in the cycle
  // after a pop, the same rule the late head fields rely on.
  logic          p_ok;
  logic          d_pick, w_pick;
  logic          p_hit, w_hit, d_hit;
  logic          p_shut, w_shut, d_shut;
  logic [PW-1:0] p_write_gap, d_write_gap, d_prio_gap;
  logic [RW-1:0] resp_level;
  logic [RW-1:0] resp_used;
  logic          read_room;
  logic          fence_room;
  logic          d_ready, w_ready, d_share;
  logic [1:0]    d_bank;
  logic [12:0]   d_row;
  logic [3:0]    row_held, row_head;

  assign p_write_gap = issued_write - p_bar;
  assign d_write_gap = issued_write - d_write_bar;
  assign d_prio_gap  = issued_prio - d_prio_bar;
  assign resp_level  = resp_count - resp_taken;

  assign d_ready = d_valid && !d_write_gap[PW-1] && !d_prio_gap[PW-1];
  assign w_ready = w_valid && w_cmd.kind == CMD_WRITE;
  assign d_share = tokens >= 13'(TOKEN_COST);
  assign d_bank  = stripe_held ? stripe_bank : d_addr.bank;
  assign d_row   = stripe_held ? stripe_row  : d_addr.row;

  // The drain candidate is the held stripe or the drain head. Each bank's
  // open row is compared with both rows, and the held flag only picks
  // between the two results, so it meets the compares in the last gate.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_held[b] = open[b] && open_row[b] == stripe_row;
      row_head[b] = open[b] && open_row[b] == d_addr.row;
    end
  end

  logic ref_due_next;
  logic take_ref, take_p, take_w, take_d;

  // drain within its share, writes, then drain in spare time
  always_ff @(posedge clk) begin
    resp_used  <= resp_level + RW'(hp_waiting);
    read_room  <= (resp_used + RW'(6)) < RW'(RESP_DEPTH) && !hp_full;
    fence_room <= (resp_used + RW'(4)) < RW'(RESP_DEPTH);

    p_ok   <= p_valid && !lane_wait && (!p_bar_valid || !p_write_gap[PW-1])
              && (p_cmd.kind == CMD_WRITE || (p_cmd.kind == CMD_READ && read_room));
    d_pick <= stripe_held || (d_ready && (d_share || !w_ready));
    w_pick <= !stripe_held && w_ready && !(d_ready && d_share);
    p_hit  <= open[p_cmd.addr.bank] && open_row[p_cmd.addr.bank] == p_cmd.addr.row;
    w_hit  <= open[w_cmd.addr.bank] && open_row[w_cmd.addr.bank] == w_cmd.addr.row;
    d_hit  <= stripe_held ? row_held[stripe_bank] : row_head[d_addr.bank];
    p_shut <= !open[p_cmd.addr.bank];
    w_shut <= !open[w_cmd.addr.bank];
    d_shut <= stripe_held ? !open[stripe_bank] : !open[d_addr.bank];
  end

  logic ref_due;

  always_ff @(posedge clk) begin
    if (rst) ref_due <= 1'b0;
    else     ref_due <= ref_due_next;
  end

  // A refresh waits for a run boundary, and the lane also takes the word
  // boundaries of a drain stripe.
  always_comb begin
    take_ref  = ref_due && !word_break;
    take_p    = p_ok && (!ref_due || word_break);
    take_d    = !word_break && !ref_due && !p_ok && d_pick;
    take_w    = !word_break && !ref_due && !p_ok && w_pick;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic col_go, col_last, decide;
  logic w_busy;
  logic w_fence;
  logic w_popped;

  // column gate and last column kept as registers, off the decision path
  logic rcd_ok, rtw_ok;

  assign col_go = rcd_ok && (!cur_write || rtw_ok);
  // The last column always has its gate open, because the first column met
  // tRCD and the read-to-write turn. PRECHARGE and ACTIVE are never followed
  // by a decision in the next cycle, so the row flags have caught up by then.
  // The odd column at a stripe word boundary is past tRCD in the same way.
  assign decide   = state == ST_IDLE || (state == ST_COL && col_last) || (word_break && p_ok);

  // The pops of the write and drain heads are decide && take_w and
  // decide && take_d written out: both takes exclude a word break, so only
  // the two decision states remain, and the priority lane's p_ok enters in
  // the last gate in front of the heads' load enables.
  logic at_state, w_go, d_go;

  assign at_state = state == ST_IDLE || (state == ST_COL && col_last);
  assign w_go     = at_state && !word_break && !ref_due && w_pick;
  assign d_go     = at_state && !word_break && !ref_due && d_pick && !stripe_held;

  assign p_pop = (decide && take_p) || lane_pop;
  assign d_pop = d_go && !p_ok;

  // A fence leaves the queue only while no earlier write is half issued.
  // w_fence marks a fence head of the last cycle, and w_popped a pop in
  // that cycle, after which the head is another entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_busy   <= 1'b0;
      w_fence  <= 1'b0;
      w_popped <= 1'b0;
    end else begin
      if (decide)                                               w_busy <= take_w;
      else if (state == ST_COL && col_go && col_last)           w_busy <= 1'b0;
      w_fence  <= w_valid && w_cmd.kind == CMD_FENCE;
      w_popped <= w_pop;
    end
  end

  assign fence_pop = w_fence && !w_popped && !hw_full && !w_busy;
  assign w_pop     = (w_go && !p_ok) || fence_pop;

  assign read_done = state == ST_COL && rcd_ok && col_last && cur_src == SRC_P && !cur_write;

  // ==========================================================================
  // Host fence in the priority lane
  // ==========================================================================
  // The fence leaves the lane once every earlier lane entry has settled and
  // every earlier read is answered, and the lane then waits for its answer.
  assign lane_gap = settled_prio[SETTLE-1] - p_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_busy    <= 1'b0;
      p_fence   <= 1'b0;
      lane_wait <= 1'b0;
    end else begin
      if (decide)                                     p_busy <= take_p;
      else if (state == ST_COL && col_go && col_last) p_busy <= 1'b0;
      p_fence <= p_valid && !lane_pop && p_cmd.kind == CMD_FENCE && !p_busy && !lane_wait
                 && !lane_gap[PW-1] && hp_waiting == 4'd0 && !hp_full;
      if (lane_pop)          lane_wait <= 1'b1;
      else if (lane_respond) lane_wait <= 1'b0;
    end
  end

  assign lane_pop = p_fence;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Each timer has a done flag, registered one cycle ahead like the column
  // gates, so no counter compare sits in front of the command register.
  // The power-up count is compared a cycle ahead, on its next value.
  logic count_zero;
  logic count_warm;
  logic powerup_done;

  assign powerup_done = count_zero || (warm && count_warm);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_zero <= 15'(POWERUP) == 15'd0;
      count_warm <= 15'(POWERUP) <= 15'(POWERUP - 8);
    end else if (state == ST_POWERUP && !powerup_done) begin
      count_zero <= wait_count - 15'd1 == 15'd0;
      count_warm <= wait_count - 15'd1 <= 15'(POWERUP - 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_POWERUP;
      wait_count  <= 15'(POWERUP);
      init_refs   <= '0;
      init_done   <= 1'b0;
      open        <= 4'b0;
      t_rp        <= '0;
      t_rcd       <= '0;
      t_rrd       <= '0;
      t_wr        <= '0;
      t_mrd       <= '0;
      t_rtw       <= '0;
      t_rfc       <= '0;
      rcd_ok      <= 1'b1;
      rtw_ok      <= 1'b1;
      for (int b = 0; b < 4; b++) t_ras[b] <= '0;
      rp_done     <= 1'b1;
      rrd_done    <= 1'b1;
      wr_done     <= 1'b1;
      rfc_done    <= 1'b1;
      ras_done    <= 4'hF;
      col_index   <= '0;
      col_last    <= 1'b0;
      word_break  <= 1'b0;
      stripe_held <= 1'b0;
      ref_timer   <= 11'(REFI - 1);
      ref_pending <= '0;
      c_cmd       <= C_INHIBIT;
      c_cke       <= 1'b0;
      c_oe        <= 1'b0;
      c_dqm       <= 4'hF;
      c_ba        <= '0;
      c_a         <= '0;
    end else begin
      c_cmd      <= C_NOP;
      c_oe       <= 1'b0;
      c_dqm      <= 4'h0;
      word_break <= 1'b0;

      // timers, with the column gates one cycle ahead
      rcd_ok   <= t_rcd <= 3'd1;
      rtw_ok   <= t_rtw <= 3'd1;
      rp_done  <= t_rp  <= 3'd1;
      rrd_done <= t_rrd <= 3'd1;
      wr_done  <= t_wr  <= 3'd1;
      rfc_done <= t_rfc <= 4'd1;
      for (int b = 0; b < 4; b++) ras_done[b] <= t_ras[b] <= 3'd1;
      if (t_rp  != 0) t_rp  <= t_rp  - 1'b1;
      if (t_rcd != 0) t_rcd <= t_rcd - 1'b1;
      if (t_rrd != 0) t_rrd <= t_rrd - 1'b1;
      if (t_wr  != 0) t_wr  <= t_wr  - 1'b1;
      if (t_mrd != 0) t_mrd <= t_mrd - 1'b1;
      if (t_rtw != 0) t_rtw <= t_rtw - 1'b1;
      if (t_rfc != 0) t_rfc <= t_rfc - 1'b1;
      for (int b = 0; b < 4; b++) if (t_ras[b] != 0) t_ras[b] <= t_ras[b] - 1'b1;

      // refresh interval
      if (init_done) begin
        if (ref_timer == 0) ref_timer <= 11'(REFI - 1);
        else                ref_timer <= ref_timer - 1'b1;
      end
      if (init_done && ref_timer == 0 && !(state == ST_REF && rp_done && rfc_done)) ref_pending <= ref_pending + 1'b1;
      if (!(init_done && ref_timer == 0) && state == ST_REF && rp_done && rfc_done) ref_pending <= ref_pending - 1'b1;

      case (state)
        // power-up wait with NOP, then precharge all, eight refreshes, mode
        ST_POWERUP: begin
          c_cke <= 1'b1;
          c_cmd <= C_NOP;
          c_dqm <= 4'hF;
          if (powerup_done) state      <= ST_INIT_PRE;
          else              wait_count <= wait_count - 1'b1;
        end
        ST_INIT_PRE: begin
          c_cmd     <= C_PRE;
          c_a       <= 13'h0400;
          c_dqm     <= 4'hF;
          t_rp      <= 3'(T_RP - 1);
          rp_done   <= T_RP <= 1;
          init_refs <= 4'(INIT_REFS);
          state     <= ST_INIT_REF;
        end
        ST_INIT_REF: begin
          c_dqm <= 4'hF;
          if (rp_done && rfc_done) begin
            if (init_refs == 0) begin
              state <= ST_INIT_MRS;
            end else begin
              c_cmd     <= C_REF;
              t_rfc     <= 4'(T_RFC - 1);
              rfc_done  <= T_RFC <= 1;
              init_refs <= init_refs - 1'b1;
            end
          end
        end
        ST_INIT_MRS: begin
          c_cmd <= C_MRS;
          c_ba  <= 2'b00;
          c_a   <= MODE;
          c_dqm <= 4'hF;
          t_mrd <= 3'(T_MRD - 1);
          state <= ST_INIT_WAIT;
        end
        ST_INIT_WAIT: begin
          if (t_mrd == 0) begin
            state     <= ST_IDLE;
            init_done <= 1'b1;
          end
        end

        ST_PRE: begin
          if (ras_done[cur_bank] && wr_done) begin
            c_cmd          <= C_PRE;
            c_ba           <= cur_bank;
            c_a            <= 13'h0000;
            open[cur_bank] <= 1'b0;
            t_rp           <= 3'(T_RP - 1);
            rp_done        <= T_RP <= 1;
            state          <= ST_ACT;
          end
        end
        ST_ACT: begin
          if (rp_done && rrd_done && rfc_done) begin
            c_cmd              <= C_ACT;
            c_ba               <= cur_bank;
            c_a                <= cur_row;
            open[cur_bank]     <= 1'b1;
            open_row[cur_bank] <= cur_row;
            t_rcd              <= 3'(T_RCD - 1);
            rcd_ok             <= T_RCD <= 1;
            t_ras[cur_bank]    <= 3'(T_RAS - 1);
            ras_done[cur_bank] <= T_RAS <= 1;
            t_rrd              <= 3'(T_RRD - 1);
            rrd_done           <= T_RRD <= 1;
            state              <= ST_COL;
          end
        end
        ST_COL: begin
          if (col_go) begin
            c_cmd     <= cur_write ? C_WRITE : C_READ;
            c_ba      <= cur_bank;
            c_a       <= {4'b0000, cur_col | {3'b000, col_index}};
            col_index  <= col_index + 1'b1;
            col_last   <= col_index + 1'b1 == cur_last;
            word_break <= cur_src == SRC_D && !col_index[0] && col_index + 1'b1 != cur_last;
            if (cur_write) begin
              c_oe  <= 1'b1;
              c_dq  <= col_index[0] ? cur_data[63:32] : cur_data[31:0];
              c_dqm <= ~(col_index[0] ? cur_mask[7:4] : cur_mask[3:0]);
              t_wr    <= 3'(T_WR - 1);
              wr_done <= T_WR <= 1;
            end else begin
              t_rtw  <= 3'(CAS + 1);
              rtw_ok <= 1'b0;
            end
            if (col_last) state <= ST_IDLE;
          end
        end
        ST_REF_PRE: begin
          if (open == 4'b0) begin
            state <= ST_REF;
          end else if (&ras_done && wr_done) begin
            c_cmd      <= C_PRE;
            c_a        <= 13'h0400;
            open       <= 4'b0;
            t_rp       <= 3'(T_RP - 1);
            rp_done    <= T_RP <= 1;
            state      <= ST_REF;
          end
        end
        ST_REF: begin
          if (rp_done && rfc_done) begin
            c_cmd <= C_REF;
            t_rfc    <= 4'(T_RFC - 1);
            rfc_done <= T_RFC <= 1;
            state    <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase

      // next operation, at a run boundary or a stripe word boundary
      if (decide) begin
        col_index  <= (stripe_held && !p_ok) ? stripe_next : '0;
        col_last   <= 1'b0;
        word_break <= 1'b0;
        if (word_break) stripe_held <= 1'b1;
        else if (take_d) stripe_held <= 1'b0;
        // Only constants are loaded into the state, so synthesis still
        // recodes it as a state machine (one-hot), which the decision and
        // column paths depend on.
        if (take_ref) begin
          state <= ST_REF_PRE;
        end else if (take_p) begin
          if (p_hit)       state <= ST_COL;
          else if (p_shut) state <= ST_ACT;
          else             state <= ST_PRE;
        end else if (take_w || take_d) begin
          if (w_pick ? w_hit : d_hit)         state <= ST_COL;
          else if (w_pick ? w_shut : d_shut)  state <= ST_ACT;
          else                                state <= ST_PRE;
        end
      end
    end
  end

  // operation register, loaded with every decision
  always_ff @(posedge clk) begin
    if (decide) begin
      cur_src   <= take_p ? SRC_P : take_w ? SRC_W : SRC_D;
      cur_write <= take_p ? p_cmd.kind == CMD_WRITE : take_w;
      cur_bank  <= take_p ? p_cmd.addr.bank : take_w ? w_cmd.addr.bank : d_bank;
      cur_row   <= take_p ? p_cmd.addr.row  : take_w ? w_cmd.addr.row  : d_row;
      cur_col   <= take_p ? {p_cmd.addr.col, 1'b0} : take_w ? {w_cmd.addr.col, 1'b0}
                 : stripe_held ? {stripe_col, 6'b000000} : {d_addr.col[7:5], 6'b000000};
      cur_last  <= (take_p || take_w) ? 6'd1 : 6'd63;
      cur_data  <= take_p ? p_cmd.data : w_cmd.data;
      cur_mask  <= take_p ? p_cmd.mask : w_cmd.mask;
      cur_tag   <= take_p ? p_cmd.tag  : w_cmd.tag;
      cur_pos   <= take_p ? p_pos      : w_pos;
    end
  end

  // place of the stripe that the lane interrupts
  always_ff @(posedge clk) begin
    if (word_break && p_ok) begin
      stripe_bank <= cur_bank;
      stripe_row  <= cur_row;
      stripe_col  <= cur_col[8:6];
      stripe_next <= col_index + 1'b1;
    end
  end

  // ==========================================================================
  // Issue and settle positions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_write <= '0;
      issued_prio  <= '0;
    end else if (rewind) begin
      issued_write <= rewind_write;
      issued_prio  <= rewind_prio;
    end else begin
      if (state == ST_COL && col_go && col_last && cur_src == SRC_W) issued_write <= cur_pos + 1'b1;
      if (fence_pop)                                                   issued_write <= w_pos + 1'b1;
      if (state == ST_COL && col_go && col_last && cur_src == SRC_P) issued_prio  <= cur_pos + 1'b1;
      if (lane_pop)                                                    issued_prio  <= p_pos + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SETTLE; i++) begin
        settled_write[i] <= '0;
        settled_prio[i]  <= '0;
      end
    end else begin
      for (int i = SETTLE - 1; i > 0; i--) begin
        settled_write[i] <= rewind ? rewind_write : settled_write[i-1];
        settled_prio[i]  <= rewind ? rewind_prio  : settled_prio[i-1];
      end
      settled_write[0] <= rewind ? rewind_write : issued_write;
      settled_prio[0]  <= rewind ? rewind_prio  : issued_prio;
    end
  end

  assign ref_due_next = !rst && ref_pending != 0 && !(state == ST_REF && rp_done && rfc_done);

  // ==========================================================================
  // Drain share
  // ==========================================================================
  logic [13:0] tokens_up;

  assign tokens_up = {1'b0, tokens} + 14'(TOKEN_RATE);

  always_ff @(posedge clk) begin
    if (rst) begin
      tokens   <= 13'(TOKEN_MAX);
    end else begin
      if (d_pop)                                tokens <= (tokens >= 13'(TOKEN_COST)) ? tokens - 13'(TOKEN_COST) : 13'd0;
      else if (tokens_up >= 14'(TOKEN_MAX))     tokens <= 13'(TOKEN_MAX);
      else                                      tokens <= tokens_up[12:0];
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================
  localparam int MARKS = READ_DELAY + 2;

  typedef struct packed {
    logic valid;
    logic drain;
    logic high;
    logic last;
  } mark_t;

  mark_t       marks [MARKS];
  mark_t       mark_in;
  mark_t       mark_out;
  logic [31:0] read_low;
  logic        settled_fence;
  logic [WRITE_ADDR:0] fence_gap;

  always_comb begin
    mark_in.valid = state == ST_COL && col_go && !cur_write;
    mark_in.drain = cur_src == SRC_D;
    mark_in.high  = col_index[0];
    mark_in.last  = col_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MARKS; i++) marks[i] <= '0;
    end else begin
      marks[0] <= mark_in;
      for (int i = 1; i < MARKS; i++) marks[i] <= marks[i-1];
    end
  end

  assign mark_out      = marks[MARKS-1];
  assign fence_gap     = settled_write[SETTLE-1][WRITE_ADDR:0] - hw_head_pos - 1'b1;
  assign read_respond  = mark_out.valid && !mark_out.drain && mark_out.high;
  assign lane_respond  = lane_wait && fence_room && !read_respond;
  assign fence_respond = settled_fence && fence_room && !read_respond && !lane_respond;

  // one cycle behind the fence head, dropped when that head is answered
  always_ff @(posedge clk) begin
    if (rst) settled_fence <= 1'b0;
    else     settled_fence <= hw_head_valid && !fence_gap[WRITE_ADDR] && !fence_respond;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_push   <= 1'b0;
      drain_valid <= 1'b0;
      dq_retire   <= 1'b0;
    end else begin
      resp_push   <= read_respond || fence_respond || lane_respond;
      drain_valid <= mark_out.valid && mark_out.drain;
      dq_retire   <= mark_out.valid && mark_out.drain && mark_out.last;
    end
    drain_data <= sd_dq_in;
    if (mark_out.valid && !mark_out.drain && !mark_out.high) read_low <= sd_dq_in;
    if (read_respond) begin
      resp_data.kind <= CMD_READ;
      resp_data.tag  <= hp_head_tag;
      resp_data.data <= {sd_dq_in, read_low};
    end else if (lane_respond) begin
      resp_data.kind <= CMD_FENCE;
      resp_data.tag  <= hp_head_tag;
      resp_data.data <= '0;
    end else begin
      resp_data.kind <= CMD_FENCE;
      resp_data.tag  <= hw_head_tag;
      resp_data.data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)                                 resp_count <= '0;
    else if (rewind)                         resp_count <= rewind_resp;
    else if (read_respond || fence_respond || lane_respond) resp_count <= resp_count + 1'b1;
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      sd_cke   <= 1'b0;
      sd_cs_n  <= 1'b1;
      sd_ras_n <= 1'b1;
      sd_cas_n <= 1'b1;
      sd_we_n  <= 1'b1;
      sd_dqm   <= 4'hF;
      sd_dq_oe <= 1'b0;
    end else begin
      sd_cke   <= c_cke;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= c_cmd;
      sd_dqm   <= c_dqm;
      sd_dq_oe <= c_oe;
    end
    sd_ba     <= c_ba;
    sd_a      <= c_a;
    sd_dq_out <= c_dq;
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_busy        <= '0;
      stat_activates   <= '0;
      stat_refreshes   <= '0;
      stat_drain_words <= '0;
    end else begin
      if (init_done && state != ST_IDLE) stat_busy        <= stat_busy + 1'b1;
      if (c_cmd == C_ACT)                stat_activates   <= stat_activates + 1'b1;
      if (c_cmd == C_REF && init_done)   stat_refreshes   <= stat_refreshes + 1'b1;
      if (drain_valid)                   stat_drain_words <= stat_drain_words + 1'b1;
    end
  end

endmodule
