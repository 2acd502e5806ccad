// ============================================================================
// placement.sv : per-port placement engine
// ============================================================================

module placement
  import atb_pkg::*;
#(
  parameter logic [1:0] PORT        = 2'd0,
  parameter int         MISS_CYCLES = 20
) (
  input  logic        clk,
  input  logic        rst,

  // port, core side
  input  logic        desc_valid,
  input  frame_desc_t desc,
  output logic        desc_pop,
  input  logic        desc_pending,
  output logic        buf_rd,
  output logic [11:0] buf_addr,
  input  buf_word_t   buf_data,
  output logic        word_freed,
  output logic        frame_done,
  output logic        first_resolved,
  output logic        write_closed,
  output logic        stray_packet,
  input  logic        port_lost,
  input  logic [6:0]  firsts_waiting,
  output logic        loss_valid,
  output logic [7:0]  loss_count,
  output logic        flushed,

  // region lookup
  output logic        rgn_req,
  output logic [11:0] rgn_index,
  input  logic        rgn_gnt,
  input  logic        rgn_valid,
  input  region_t     rgn_data,
  input  logic [1:0]  rgn_ecc,

  // translation
  output logic        xl_req,
  output logic [11:0] xl_index,
  output logic [11:0] xl_tag,
  output logic [17:0] xl_rpn,
  output logic [15:0] xl_root,
  output logic        xl_next_inside,
  output logic        xl_epoch,
  input  logic        sweep_epoch,
  input  logic        xl_gnt,
  input  logic        xl_valid,
  input  logic [1:0]  xl_status,
  input  logic [15:0] xl_ppn,

  // write path
  output logic        wr_valid,
  output logic        wr_chan,
  output chan_cmd_t   wr_cmd,
  output logic        wr_last,
  input  logic        wr_ready,

  // fence acknowledgements from both channels
  input  logic [1:0]  fence_ack,
  input  logic [7:0]  fence_tag0,
  input  logic [7:0]  fence_tag1,

  // completion
  output logic        cpl_valid,
  output completion_t cpl,
  input  logic        cpl_ready,
  input  logic        cpl_posted,

  // quiesce handshake with the host unit
  input  logic        quiesce_req,
  output logic        quiesce_ack,

  // statistics
  output logic        miss_stall
);

  localparam logic [1:0] PIECE_PLACE = 2'd0;
  localparam logic [1:0] PIECE_DROP  = 2'd1;
  localparam logic [1:0] PIECE_FENCE = 2'd2;

  localparam logic [2:0] SOURCE = SRC_PORT0 + 3'(PORT);

  localparam logic [1:0] XL_OK    = 2'd0;
  localparam logic [1:0] XL_FAULT = 2'd1;
  localparam logic [1:0] XL_RETRY = 2'd3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_SEQ0,
    S_SEQ1,
    S_SEQ2,
    S_DROP,
    S_RGN_REQ,
    S_RGN_WAIT,
    S_CHK0,
    S_CHK1,
    S_CHK2,
    S_PKT,
    S_PIECE,
    S_XL_REQ,
    S_XL_WAIT,
    S_PUSH,
    S_CLOSE,
    S_DISPOSE,
    S_ABORT
  } state_t;

  typedef enum logic [1:0] {
    RET_DISPOSE,
    RET_SEQ,
    RET_ABORT
  } close_ret_t;

  state_t      state;
  close_ret_t  close_ret;

  // ==========================================================================
  // Packet and write state
  // ==========================================================================
  // the opcode is decoded at the pop, and the region's zero field and
  // PPN bit 15 are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  frame_desc_t pkt;
  region_t     region;
  logic [15:0] xlate_ppn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pkt_first;
  logic        pkt_last;
  logic        pkt_pushed;
  logic        has_pkt;
  logic [9:0]  pkt_words;

  logic        wr_open;
  logic        wr_discard;
  logic [15:0] wr_id;
  logic [23:0] wr_key;
  logic [63:0] wr_va;
  logic [31:0] wr_total;
  logic [64:0] wr_end;
  logic [63:0] wr_next;
  logic [31:0] wr_placed;
  logic [3:0]  cpl_status;

  assign pkt_words = 10'((12'(pkt.pay_len) + 12'd3) >> 2);

  // ==========================================================================
  // Sequence check, one register stage per carry chain
  // ==========================================================================
  logic [64:0] pkt_end;
  logic [64:0] end_ref;
  logic        va_match;
  logic        id_match;
  logic        ext_le;
  logic        ext_eq;
  logic        ext_ok;

  always_ff @(posedge clk) begin
    pkt_end  <= {1'b0, pkt.va} + 65'(pkt.pay_len);
    end_ref  <= pkt_first ? {1'b0, pkt.va} + 65'(pkt.total_len) : wr_end;
    va_match <= pkt.va == wr_next;
    id_match <= pkt.write_id == wr_id && pkt.key == wr_key && pkt.total_len == wr_total;
    ext_le   <= pkt_end <= end_ref;
    ext_eq   <= pkt_end == end_ref;
  end

  assign ext_ok = ext_le && (!pkt_last || ext_eq);

  // ==========================================================================
  // Region check, registered right after the table's ECC decode
  // ==========================================================================
  logic [1:0]  region_ecc;
  logic        region_epoch;
  logic [64:0] region_end;
  logic        lower_ok;
  logic        upper_ok;
  logic        key_ok;
  logic        write_ok;
  logic [18:0] last_rpn;
  logic [18:0] region_span;

  assign region_span = 19'((31'(region.base[11:0]) + 31'(region.length) - 31'd1) >> 12);

  always_ff @(posedge clk) begin
    region_end <= {1'b0, region.base} + 65'(region.length);
    lower_ok   <= wr_va >= region.base;
    key_ok     <= region.valid && region.tag == wr_key[11:0];
    write_ok   <= region.writable;
    last_rpn   <= region_span;
    upper_ok   <= wr_end <= region_end;
  end

  // ==========================================================================
  // Pieces
  // ==========================================================================
  logic [17:0] piece_rpn;
  logic [17:0] piece_page;
  logic        piece_retry;
  logic [11:0] piece_off;
  logic [10:0] piece_remain;
  logic [12:0] piece_len;
  logic [12:0] page_left;
  logic        piece_next;
  logic [1:0]  xlate_status;

  assign page_left = 13'd4096 - 13'(piece_off);

  // ==========================================================================
  // Completion list
  // ==========================================================================
  // Writes wait here in order for both channels' fence acknowledgements.
  // A write that placed nothing needs no fence and enters already acknowledged.
  // The slots of fenced writes are queued as well, and each channel reads the
  // queue with its own pointer, so acknowledgements are taken back to back
  // across any run of writes without fences. The queue follows the list a
  // cycle late and reads only registers, to keep it off the allocation path.
  // A fence leaves through the staging queue, so it is never answered that
  // early.
  localparam int LIST        = FENCE_LIST;
  localparam int LW          = $clog2(LIST);
  localparam int HELD_WRITES = 10;

  completion_t list_rec [LIST];
  logic [LIST-1:0] acked0;
  logic [LIST-1:0] acked1;
  logic [LW:0]     list_head;
  logic [LW:0]     list_tail;
  logic [LW-1:0]   fence_slot [LIST];
  logic [LW:0]     fence_tail;
  logic [LW:0]     fence_seen;
  logic [LW:0]     ack_next0;
  logic [LW:0]     ack_next1;
  logic            take_ack0;
  logic            take_ack1;
  logic [LW:0]     list_used;
  logic            list_room;
  logic            list_alloc;
  logic            head_done;
  logic            cpl_load;
  completion_t     rec_new;
  logic [3:0]      held;

  assign list_used = list_tail - list_head;
  assign head_done = list_used != '0 && acked0[list_head[LW-1:0]] && acked1[list_head[LW-1:0]];
  assign cpl_load  = head_done && (!cpl_valid || cpl_ready);

  // Each channel acknowledges this port's fences in issue order, so only the
  // slot at its pointer in the fence queue is taken. A repeated answer after
  // an SDRAM reset carries an older slot and is dropped.
  assign take_ack0 = fence_ack[0] && fence_tag0[7:3] == {SOURCE, 2'd0}
                     && ack_next0 != fence_tail && fence_tag0[LW-1:0] == fence_slot[ack_next0[LW-1:0]];
  assign take_ack1 = fence_ack[1] && fence_tag1[7:3] == {SOURCE, 2'd0}
                     && ack_next1 != fence_tail && fence_tag1[LW-1:0] == fence_slot[ack_next1[LW-1:0]];

  always_comb begin
    rec_new          = '0;
    rec_new.port     = PORT;
    rec_new.status   = cpl_status;
    rec_new.write_id = wr_id;
    rec_new.key      = wr_key;
    rec_new.va       = wr_va;
    rec_new.length   = wr_total;
    rec_new.placed   = wr_placed;
  end

  always_ff @(posedge clk) begin
    if (list_alloc) list_rec[list_tail[LW-1:0]] <= rec_new;
    if (fence_seen != list_tail && !acked0[fence_seen[LW-1:0]])
      fence_slot[fence_tail[LW-1:0]] <= fence_seen[LW-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head  <= '0;
      list_tail  <= '0;
      fence_tail <= '0;
      fence_seen <= '0;
      ack_next0  <= '0;
      ack_next1  <= '0;
      acked0     <= '0;
      acked1     <= '0;
      cpl_valid  <= 1'b0;
    end else begin
      if (take_ack0) begin
        acked0[fence_tag0[LW-1:0]] <= 1'b1;
        ack_next0 <= ack_next0 + 1'b1;
      end
      if (take_ack1) begin
        acked1[fence_tag1[LW-1:0]] <= 1'b1;
        ack_next1 <= ack_next1 + 1'b1;
      end

      if (list_alloc) begin
        acked0[list_tail[LW-1:0]] <= wr_placed == '0;
        acked1[list_tail[LW-1:0]] <= wr_placed == '0;
        list_tail  <= list_tail + 1'b1;
      end

      if (fence_seen != list_tail) begin
        fence_seen <= fence_seen + 1'b1;
        if (!acked0[fence_seen[LW-1:0]]) fence_tail <= fence_tail + 1'b1;
      end

      if (cpl_ready) cpl_valid <= 1'b0;
      if (cpl_load) begin
        cpl_valid <= 1'b1;
        list_head <= list_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_load) cpl <= list_rec[list_head[LW-1:0]];
  end

  // A completed write is held until it is posted, also while it waits in the
  // host region's completion stage and in the queue's register. The room flag
  // is registered and lags the counts by a cycle, which is safe because list
  // entries are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      held      <= '0;
      list_room <= 1'b1;
    end else begin
      held      <= held + 4'(list_alloc) - 4'(cpl_posted);
      list_room <= !list_used[LW] && held < 4'(HELD_WRITES);
    end
  end

  always_ff @(posedge clk) write_closed <= !rst && cpl_posted;

  // ==========================================================================
  // Control
  // ==========================================================================
  logic        pkt_push;
  logic        pkt_skip;
  logic        pkt_full;
  logic        flush_push;
  logic        flush_busy;
  logic        rec_push;
  logic [1:0]  rec_kind;
  logic [14:0] rec_ppn;
  logic [8:0]  rec_woff;
  logic        rec_full;

  always_comb begin
    desc_pop   = 1'b0;
    pkt_push   = 1'b0;
    pkt_skip   = 1'b0;
    flush_push = 1'b0;
    rec_push   = 1'b0;
    rec_kind   = PIECE_PLACE;
    rec_ppn    = xlate_ppn[14:0];
    rec_woff   = piece_off[11:3];
    list_alloc = 1'b0;

    case (state)
      S_IDLE:  desc_pop = !port_lost && desc_valid && !flush_busy;
      S_ABORT: begin
        desc_pop   = port_lost && loss_valid && desc_valid;
        flush_push = desc_pop;
      end
      S_DROP: begin
        pkt_push = !pkt_full;
        pkt_skip = 1'b1;
      end
      S_PKT:   pkt_push = !pkt_full;
      S_PUSH:  rec_push = xlate_status == XL_OK && !rec_full;
      S_CLOSE: begin
        list_alloc = list_room && (wr_placed == '0 || !rec_full);
        rec_push   = list_alloc && wr_placed != '0;
        rec_kind   = PIECE_FENCE;
      end
      S_DISPOSE: begin
        if (has_pkt && !pkt_pushed) begin
          pkt_push = !pkt_full;
          pkt_skip = 1'b1;
        end else if (has_pkt && piece_remain != '0) begin
          rec_push = !rec_full;
          rec_kind = PIECE_DROP;
        end
      end
      default: ;
    endcase
  end

  assign rgn_req        = state == S_RGN_REQ;
  assign rgn_index      = wr_key[23:12];
  assign xl_req         = state == S_XL_REQ;
  assign xl_index       = wr_key[23:12];
  assign xl_tag         = wr_key[11:0];
  assign xl_rpn         = piece_rpn;
  assign xl_root        = region.root;
  assign xl_next_inside = piece_next;
  assign xl_epoch       = region_epoch;

  always_ff @(posedge clk) begin
    stray_packet <= 1'b0;

    if (rst) begin
      state       <= S_IDLE;
      wr_open     <= 1'b0;
      wr_discard  <= 1'b0;
      has_pkt     <= 1'b0;
      pkt_pushed  <= 1'b0;
      piece_retry <= 1'b0;
    end else begin
      case (state)
        // next descriptor
        S_IDLE: begin
          if (port_lost) begin
            has_pkt <= 1'b0;
            if (wr_open) begin
              cpl_status <= ST_ABORTED;
              close_ret  <= RET_ABORT;
              state      <= S_CLOSE;
            end else begin
              state <= S_ABORT;
            end
          end else if (desc_pop) begin
            pkt        <= desc;
            pkt_first  <= op_is_first(desc.opcode);
            pkt_last   <= op_is_last(desc.opcode);
            has_pkt    <= 1'b1;
            pkt_pushed <= 1'b0;
            state      <= S_SEQ0;
          end
        end

        S_SEQ0: state <= S_SEQ1;
        S_SEQ1: state <= S_SEQ2;

        // packet against the open write
        S_SEQ2: begin
          if (pkt.sync && wr_open) begin
            cpl_status <= ST_ABORTED;
            close_ret  <= RET_SEQ;
            state      <= S_CLOSE;
          end else if (pkt.sync && wr_discard) begin
            wr_discard <= 1'b0;
          end else if (pkt_first && wr_open) begin
            cpl_status <= ST_PROTOCOL;
            close_ret  <= RET_SEQ;
            state      <= S_CLOSE;
          end else if (pkt_first) begin
            wr_open    <= 1'b1;
            wr_discard <= 1'b0;
            wr_id      <= pkt.write_id;
            wr_key     <= pkt.key;
            wr_va      <= pkt.va;
            wr_total   <= pkt.total_len;
            wr_end     <= end_ref;
            wr_next    <= pkt_end[63:0];
            wr_placed  <= '0;
            if (ext_ok) begin
              state <= S_RGN_REQ;
            end else begin
              cpl_status <= ST_PROTOCOL;
              close_ret  <= RET_DISPOSE;
              state      <= S_CLOSE;
            end
          end else if (wr_discard || !wr_open) begin
            stray_packet <= !wr_discard;
            if (pkt_last) wr_discard <= 1'b0;
            state <= S_DROP;
          end else if (!(ext_ok && va_match && id_match)) begin
            cpl_status <= ST_PROTOCOL;
            close_ret  <= RET_DISPOSE;
            state      <= S_CLOSE;
          end else begin
            wr_next <= pkt_end[63:0];
            state   <= S_RGN_REQ;
          end
        end

        S_DROP: if (!pkt_full) state <= S_IDLE;

        // The sweep epoch is taken at the grant, which comes no later than the
        // table read, so a check that read an old descriptor carries an old epoch.
        S_RGN_REQ: if (rgn_gnt) begin
          region_epoch <= sweep_epoch;
          state        <= S_RGN_WAIT;
        end

        S_RGN_WAIT: begin
          if (rgn_valid) begin
            region     <= rgn_data;
            region_ecc <= rgn_ecc;
            state      <= S_CHK0;
          end
        end

        S_CHK0: state <= S_CHK1;

        // A retried piece keeps its place in the packet and takes its page
        // number from the descriptor just read, which may have moved.
        S_CHK1: begin
          if (piece_retry) begin
            piece_rpn <= piece_page - region.base[29:12];
          end else begin
            piece_rpn    <= pkt.va[29:12] - region.base[29:12];
            piece_page   <= pkt.va[29:12];
            piece_off    <= pkt.va[11:0];
            piece_remain <= pkt.pay_len;
          end
          state <= S_CHK2;
        end

        S_CHK2: begin
          close_ret   <= RET_DISPOSE;
          state       <= S_CLOSE;
          piece_retry <= 1'b0;
          if (region_ecc == 2'd2)          cpl_status <= ST_ECC;
          else if (!key_ok)                cpl_status <= ST_BAD_KEY;
          else if (!write_ok)              cpl_status <= ST_READ_ONLY;
          else if (!lower_ok || !upper_ok) cpl_status <= ST_BOUNDS;
          else if (port_lost)              cpl_status <= ST_ABORTED;
          else if (piece_retry)            state      <= S_PIECE;
          else                             state      <= S_PKT;
        end

        S_PKT: begin
          if (!pkt_full) begin
            pkt_pushed <= 1'b1;
            state      <= S_PIECE;
          end
        end

        // split at each page
        S_PIECE: begin
          piece_len  <= 13'(piece_remain) < page_left ? 13'(piece_remain) : page_left;
          piece_next <= piece_rpn < last_rpn[17:0] || last_rpn[18];
          if (piece_remain == '0) begin
            if (pkt_last) begin
              cpl_status <= ST_OK;
              close_ret  <= RET_DISPOSE;
              state      <= S_CLOSE;
            end else begin
              state <= S_IDLE;
            end
          end else if (port_lost) begin
            cpl_status <= ST_ABORTED;
            close_ret  <= RET_DISPOSE;
            state      <= S_CLOSE;
          end else begin
            state <= S_XL_REQ;
          end
        end

        S_XL_REQ: if (xl_gnt) state <= S_XL_WAIT;

        S_XL_WAIT: begin
          if (xl_valid) begin
            xlate_status <= xl_status;
            xlate_ppn    <= xl_ppn;
            state        <= S_PUSH;
          end
        end

        // A sweep voided the miss, so the region is checked again before
        // the same piece is translated again.
        S_PUSH: begin
          if (xlate_status == XL_RETRY) begin
            piece_retry <= 1'b1;
            state       <= S_RGN_REQ;
          end else if (xlate_status != XL_OK) begin
            cpl_status <= xlate_status == XL_FAULT ? ST_XLATE_FAULT : ST_ECC;
            close_ret  <= RET_DISPOSE;
            state      <= S_CLOSE;
          end else if (!rec_full) begin
            wr_placed    <= wr_placed + 32'(piece_len);
            piece_remain <= piece_remain - piece_len[10:0];
            piece_rpn    <= piece_rpn + 18'd1;
            piece_page   <= piece_page + 18'd1;
            piece_off    <= '0;
            state        <= S_PIECE;
          end
        end

        // completion entry and fences
        S_CLOSE: begin
          if (list_alloc) begin
            wr_open <= 1'b0;
            case (close_ret)
              RET_SEQ:   state <= S_SEQ2;
              RET_ABORT: state <= S_ABORT;
              default:   state <= S_DISPOSE;
            endcase
          end
        end

        // rest of a failed packet
        S_DISPOSE: begin
          if (!(has_pkt && !pkt_pushed && pkt_full)
              && !(has_pkt && pkt_pushed && piece_remain != '0 && rec_full)) begin
            wr_discard <= has_pkt && !pkt_last;
            if (port_lost) state <= S_ABORT;
            else           state <= S_IDLE;
          end
        end

        // port lost: flush descriptors, abort every write they open
        S_ABORT: begin
          if (!port_lost) begin
            wr_discard <= 1'b0;
            state      <= S_IDLE;
          end else if (loss_valid && desc_valid) begin
            if (op_is_first(desc.opcode)) begin
              wr_id      <= desc.write_id;
              wr_key     <= desc.key;
              wr_va      <= desc.va;
              wr_total   <= desc.total_len;
              wr_placed  <= '0;
              cpl_status <= ST_ABORTED;
              close_ret  <= RET_ABORT;
              state      <= S_CLOSE;
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // First pages resolved
  // ==========================================================================
  // One step per descriptor, once its first piece has a translation or the
  // engine has left the packet without one, so admission stops counting that
  // page as a possible walk. Descriptors flushed after a loss step at the pop.
  // A packet left open at a loss steps on the first abort cycle, before the
  // loss is counted, so two steps never fall in one cycle.
  logic first_open;
  logic first_done;

  assign first_done = first_open && ((state == S_PUSH && xlate_status == XL_OK)
                                     || state == S_IDLE || state == S_ABORT);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_open     <= 1'b0;
      first_resolved <= 1'b0;
    end else begin
      first_resolved <= first_done || (state == S_ABORT && desc_pop);
      if (state == S_IDLE)  first_open <= desc_pop;
      else if (first_done)  first_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Loss report
  // ==========================================================================
  // The count is taken before the first descriptor is flushed, so the loss
  // event can be posted ahead of every aborted completion. The wait covers
  // the crossing of the last descriptor pushed before the receive side was
  // held. A core reset also passes here, and its report is not posted.
  //
  // While the port is up, aborted_early follows the ST_ABORTED writes still
  // in the list or the completion register, which a SYNC packet can leave
  // there just before a loss. From the loss on, releases are not taken off,
  // because the host unit holds those records behind the loss event.
  logic [3:0] settle;
  logic [7:0] aborted_early;
  logic       abort_listed;
  logic       abort_left;

  assign abort_listed = list_alloc && cpl_status == ST_ABORTED;
  assign abort_left   = cpl_valid && cpl_ready && cpl.status == ST_ABORTED;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle        <= '0;
      aborted_early <= '0;
      loss_valid    <= 1'b0;
      flushed       <= 1'b0;
    end else if (!port_lost) begin
      settle        <= '0;
      aborted_early <= aborted_early + 8'(abort_listed) - 8'(abort_left);
      loss_valid    <= 1'b0;
      flushed       <= 1'b0;
    end else begin
      if (abort_listed && !loss_valid) aborted_early <= aborted_early + 8'd1;

      // The port returns only after every counted record has left, so the
      // count of records inside the engine restarts from zero.
      if (state == S_ABORT && !loss_valid) begin
        settle <= settle + 4'd1;
        if (settle == 4'd8) begin
          loss_valid    <= 1'b1;
          loss_count    <= aborted_early + 8'(firsts_waiting);
          aborted_early <= '0;
        end
      end

      flushed <= loss_valid && state == S_ABORT && !desc_valid && !desc_pending && !flush_busy
                 && held == '0;
    end
  end

  // ==========================================================================
  // Quiesce
  // ==========================================================================
  // Words of placed pieces not yet taken by the write path are counted. The
  // answer waits until the packet held at the request has pushed its last
  // placed piece, and then for the words owed at that moment. Fences and
  // completions are not waited for, except on a lost port, which answers
  // only once flushed, so its late words are in the array before the
  // acknowledgement.
  logic [9:0]  piece_words;
  logic [11:0] owed;
  logic [11:0] owed_now;
  logic [9:0]  owed_add;
  logic        owed_sub;
  logic        word_taken;
  logic        pieces_done;
  logic        quiesce_seen;
  logic        quiesce_wait;
  logic [11:0] quiesce_left;

  assign word_taken  = wr_valid && wr_ready && wr_cmd.kind == CMD_WRITE;
  assign pieces_done = state == S_IDLE || state == S_ABORT || state == S_DROP
                       || state == S_DISPOSE || (state == S_CLOSE && close_ret != RET_SEQ);

  always_ff @(posedge clk) piece_words <= 10'((13'(piece_off[2:0]) + piece_len + 13'd7) >> 3);

  // The count takes each cycle's change a cycle late, so the piece decision
  // does not reach its adder. owed_now is the count up to date.
  assign owed_now = owed + 12'(owed_add) - 12'(owed_sub);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed         <= '0;
      owed_add     <= '0;
      owed_sub     <= 1'b0;
      quiesce_seen <= 1'b0;
      quiesce_wait <= 1'b0;
      quiesce_left <= '0;
      quiesce_ack  <= 1'b0;
    end else begin
      owed     <= owed_now;
      owed_add <= (rec_push && rec_kind == PIECE_PLACE) ? piece_words : 10'd0;
      owed_sub <= word_taken;

      quiesce_seen <= quiesce_req;
      if (!quiesce_req) begin
        quiesce_wait <= 1'b0;
      end else if (!quiesce_seen || quiesce_wait) begin
        quiesce_wait <= !pieces_done;
        quiesce_left <= owed_now - 12'(word_taken);
      end else if (word_taken && quiesce_left != '0) begin
        quiesce_left <= quiesce_left - 12'd1;
      end

      // A port lost after it answered takes its answer back until it has
      // flushed, so the command also waits for the writes the loss aborts.
      quiesce_ack <= quiesce_req && (port_lost ? flushed
                                     : quiesce_ack || (quiesce_seen && !quiesce_wait && quiesce_left == '0));
    end
  end

  // ==========================================================================
  // Miss stalls
  // ==========================================================================
  // A hit is answered within 14 cycles of the grant, and a walk with its two
  // SDRAM reads takes more than 30, so a longer wait marks a miss.
  logic [4:0] xl_wait_cycles;

  always_ff @(posedge clk) begin
    if (state != S_XL_WAIT)       xl_wait_cycles <= '0;
    else if (xl_wait_cycles != '1) xl_wait_cycles <= xl_wait_cycles + 5'd1;
  end

  always_ff @(posedge clk) begin
    miss_stall <= !rst && state == S_XL_WAIT && xl_valid && 32'(xl_wait_cycles) >= MISS_CYCLES;
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================
  logic        dw_valid;
  logic [63:0] dw_data;
  logic [7:0]  dw_mask;
  logic        dw_last;
  logic        dw_ready;

  placement_reader u_reader (
    .clk         (clk),
    .rst         (rst),
    .pkt_push    (pkt_push),
    .pkt_skip    (pkt_skip),
    .pkt_start   (pkt.start),
    .pkt_words   (pkt_words),
    .pkt_rot     (pkt.va[2:0]),
    .pkt_tail    (pkt.pay_len[1:0]),
    .pkt_full    (pkt_full),
    .flush_push  (flush_push),
    .flush_words (10'((12'(desc.pay_len) + 12'd3) >> 2)),
    .flush_busy  (flush_busy),
    .buf_rd      (buf_rd),
    .buf_addr    (buf_addr),
    .buf_data    (buf_data),
    .word_freed  (word_freed),
    .frame_done  (frame_done),
    .dw_valid    (dw_valid),
    .dw_data     (dw_data),
    .dw_mask     (dw_mask),
    .dw_last     (dw_last),
    .dw_ready    (dw_ready)
  );

  placement_stage #(.PORT(PORT)) u_stage (
    .clk      (clk),
    .rst      (rst),
    .rec_push (rec_push),
    .rec_kind (rec_kind),
    .rec_ppn  (rec_ppn),
    .rec_woff (rec_woff),
    .rec_slot (list_tail[2:0]),
    .rec_full (rec_full),
    .dw_valid (dw_valid),
    .dw_data  (dw_data),
    .dw_mask  (dw_mask),
    .dw_last  (dw_last),
    .dw_ready (dw_ready),
    .wr_valid (wr_valid),
    .wr_chan  (wr_chan),
    .wr_cmd   (wr_cmd),
    .wr_last  (wr_last),
    .wr_ready (wr_ready)
  );

endmodule
