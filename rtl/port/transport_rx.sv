// ============================================================================
// transport_rx.sv : transport sequence, admission, buffer writes, replies
// ============================================================================

module transport_rx
  import atb_pkg::*;
  import port_pkg::*;
#(
  parameter int ACK_DELAY = 1250,         // 10 us of rx_clk
  parameter int ACK_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  // limits, quasi-static
  input  logic [15:0] backlog_limit,
  input  logic [3:0]  walk_limit,
  input  logic        sweep_busy,
  input  logic [11:0] sweep_index,

  // returns from the core, event counts
  input  logic [12:0] freed_words,
  input  logic [7:0]  frames_done,
  input  logic [7:0]  firsts_done,
  input  logic [6:0]  writes_closed,

  // receive stream
  input  logic        pkt_start,
  input  logic        pkt_valid,
  input  logic [7:0]  pkt_data,
  input  logic        pkt_end,
  input  logic        pkt_good,
  input  logic [10:0] pkt_len,
  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [31:0] dst_ip,
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,

  // receive buffer
  output logic        buf_we,
  output logic [11:0] buf_addr,
  output buf_word_t   buf_data,

  // descriptor FIFO
  output logic        desc_push,
  output frame_desc_t desc,
  input  logic        desc_full,

  // reply FIFO
  output logic        reply_push,
  output reply_t      reply,
  input  logic        reply_full,

  output logic        need_sync,

  // events
  output logic        ev_frame_ok,
  output logic [10:0] ev_bytes,
  output logic        ev_malformed,
  output logic        ev_duplicate,
  output logic        ev_gap,
  output logic        ev_refused,
  output logic        ev_sync_drop,
  output logic        ev_reply_drop
);

  typedef enum logic [2:0] {
    A_NONE,         // malformed or decision not reached
    A_SILENT,       // waiting for SYNC or port disabled
    A_ACCEPT,
    A_REFUSE,
    A_DUPLICATE,
    A_GAP
  } action_t;

  // ==========================================================================
  // Header capture
  // ==========================================================================
  logic [10:0] count;
  logic [10:0] position;
  logic [10:0] count_next;
  logic        at_26, at_27, at_28;  // count == 26, 27, 28
  logic        past_header;          // count >= 32

  logic [7:0]  opcode;
  logic        sync_flag;
  logic [15:0] write_id;
  logic [23:0] psn;
  logic [23:0] key;
  logic [63:0] va;
  logic [31:0] total_len;
  logic [15:0] pay_len;

  assign position   = pkt_start ? 11'd0 : count;
  assign count_next = position + 1'b1;

  // The decodes of count are registered with it, so the header stages and
  // the payload test start from one flag each.
  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      count       <= count_next;
      at_26       <= count_next == 11'd26;
      at_27       <= count_next == 11'd27;
      at_28       <= count_next == 11'd28;
      past_header <= count_next[10:5] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      case (position)
        11'd0:  opcode    <= pkt_data;
        11'd1:  sync_flag <= pkt_data[7];
        11'd2, 11'd3:                   write_id  <= {write_id[7:0], pkt_data};
        11'd5, 11'd6, 11'd7:            psn       <= {psn[15:0], pkt_data};
        11'd9, 11'd10, 11'd11:          key       <= {key[15:0], pkt_data};
        11'd12, 11'd13, 11'd14, 11'd15,
        11'd16, 11'd17, 11'd18, 11'd19: va        <= {va[55:0], pkt_data};
        11'd20, 11'd21, 11'd22, 11'd23: total_len <= {total_len[23:0], pkt_data};
        11'd24, 11'd25:                 pay_len   <= {pay_len[7:0], pkt_data};
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Resource state, recomputed every cycle
  // ==========================================================================
  logic [12:0] commit_ptr;          // words committed, wraps at 2 x BUF_WORDS
  logic [7:0]  frames_committed;
  logic [6:0]  writes_opened;
  logic [7:0]  pages_total;
  logic [7:0]  pages_before [128];  // pages_total before each committed frame
  logic [7:0]  pages_first [128];   // and after its first page, one slot on
  logic [6:0]  first_slot;          // frames_committed + 1

  logic [12:0] used_words;
  logic [7:0]  pages_done;
  logic [7:0]  pages_first_done;
  logic [7:0]  firsts_ahead;
  logic        first_later;
  logic        waiting;
  logic [7:0]  pages_ahead;
  logic [6:0]  open_writes;
  logic        space_ok;
  logic        backlog_ok;
  logic        walk_ok;
  logic        open_ok;

  // The first page of a frame stops counting once the engine has resolved
  // it, which it reports before the frame is done. The two counts cross
  // apart, so the later of the two points is taken. Frame k's count after
  // its first page is kept in slot k + 1, so the last resolved frame,
  // firsts_done - 1, is read at firsts_done without a subtraction.
  assign firsts_ahead = firsts_done - frames_done;

  always_ff @(posedge clk) begin
    used_words  <= commit_ptr - freed_words;
    pages_done  <= pages_before[frames_done[6:0]];
    pages_first_done <= pages_first[firsts_done[6:0]];
    first_later <= firsts_ahead != 8'd0 && !firsts_ahead[7];
    waiting     <= frames_committed != frames_done;
    pages_ahead <= waiting ? pages_total - (first_later ? pages_first_done : pages_done) : 8'd0;
    open_writes <= writes_opened - writes_closed;

    space_ok    <= used_words <= 13'(BUF_WORDS - MAX_PAY_WORDS);
    backlog_ok  <= {1'b0, used_words, 2'b00} < backlog_limit;
    walk_ok     <= pages_ahead < {4'd0, walk_limit};
    open_ok     <= open_writes < 7'(OPEN_WRITES);
  end

  // ==========================================================================
  // Admission decision, bytes 26 to 28
  // ==========================================================================
  logic [23:0] expected;
  logic        nak_sent;
  logic        prev_valid;
  logic [51:0] prev_last_page;
  logic [11:0] prev_region;

  logic        header_ok;
  logic        psn_equal;
  logic        psn_behind;
  logic        crosses;
  logic [10:0] last_position;
  logic [11:0] word_base;
  logic [8:0]  pay_words;
  logic [51:0] last_page;
  logic        new_first_page;
  logic [1:0]  frame_pages;
  logic        first_counted;
  logic        limits_ok;
  action_t     action;
  logic        decided;
  logic        admitted;

  always_ff @(posedge clk) begin
    if (pkt_valid && !pkt_start && at_26) begin
      header_ok  <= (opcode >= OP_ONLY) && (opcode <= OP_LAST)
                 && (pay_len <= 16'(MAX_PAYLOAD)) && (pay_len[10:0] + 11'd32 == pkt_len);
      psn_equal  <= psn == expected;
      psn_behind <= (psn - expected) >= 24'h80_0000;
      crosses    <= ({1'b0, va[11:0]} + {2'b00, pay_len[10:0]} - 13'd1) >= 13'd4096;
      last_position <= pay_len[10:0] + 11'd31;
      word_base  <= commit_ptr[11:0] - 12'd8;
      pay_words  <= 9'((pay_len[10:0] + 11'd3) >> 2);
      limits_ok  <= space_ok && backlog_ok && walk_ok && !desc_full
                 && (!op_is_first(opcode) || open_ok);
    end

    if (pkt_valid && !pkt_start && at_27) begin
      last_page      <= va[63:12] + {51'd0, crosses};
      // A frame of a region under sweep walks even on the page before it,
      // so admission counts it as a page of its own.
      new_first_page <= !prev_valid || va[63:12] != prev_last_page || key[23:12] != prev_region
                        || (sweep_busy && key[23:12] == sweep_index);
    end

    if (pkt_valid && !pkt_start && at_28) begin
      frame_pages <= (pay_len == 16'd0) ? 2'd0 : {1'b0, new_first_page} + {1'b0, crosses};
      first_counted <= pay_len != 16'd0 && new_first_page;
      if (!header_ok)                                  action <= A_NONE;
      else if (!enable || (need_sync && !sync_flag))   action <= A_SILENT;
      else if ((need_sync || psn_equal) && limits_ok)  action <= A_ACCEPT;
      else if (need_sync || psn_equal)                 action <= A_REFUSE;
      else if (psn_behind)                             action <= A_DUPLICATE;
      else                                             action <= A_GAP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pkt_start) begin
      decided  <= 1'b0;
      admitted <= 1'b0;
    end else if (pkt_valid && !pkt_start && at_28) begin
      decided  <= 1'b1;
      admitted <= header_ok && enable && (need_sync ? sync_flag : psn_equal) && limits_ok;
    end
  end

  // ==========================================================================
  // Payload into the buffer
  // ==========================================================================
  // Payload bytes never arrive with pkt_start, so count is their position,
  // and the header length (32) keeps byte lanes aligned to count[1:0].
  logic        in_payload;
  logic [31:0] word;
  logic [31:0] word_next;
  logic [3:0]  lanes_next;

  assign in_payload = pkt_valid && !pkt_start && past_header;

  always_comb begin
    word_next = (count[1:0] == 2'd0) ? 32'd0 : word;
    case (count[1:0])
      2'd0: word_next[31:24] = pkt_data;
      2'd1: word_next[23:16] = pkt_data;
      2'd2: word_next[15:8]  = pkt_data;
      2'd3: word_next[7:0]   = pkt_data;
    endcase
    case (count[1:0])
      2'd0: lanes_next = 4'b1000;
      2'd1: lanes_next = 4'b1100;
      2'd2: lanes_next = 4'b1110;
      2'd3: lanes_next = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_payload) word <= word_next;
    buf_addr      <= word_base + {3'd0, count[10:2]};
    buf_data.data <= word_next;
    buf_data.lanes <= lanes_next;
    if (rst) buf_we <= 1'b0;
    else     buf_we <= in_payload && admitted && (count[1:0] == 2'd3 || count == last_position);
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================
  // The frame end is registered once, so the commit acts one cycle after
  // pkt_end. The header and address fields stay put until the next frame.
  logic    finish;
  action_t done_action;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish      <= 1'b0;
      done_action <= A_NONE;
    end else begin
      finish      <= pkt_end && pkt_good && decided;
      if (pkt_end && pkt_good && decided) done_action <= action;
      else                                done_action <= A_NONE;
    end
  end

  always_ff @(posedge clk) begin
    desc.opcode    <= opcode;
    desc.sync      <= sync_flag;
    desc.write_id  <= write_id;
    desc.key       <= key;
    desc.va        <= va;
    desc.total_len <= total_len;
    desc.pay_len   <= pay_len[10:0];
    desc.start     <= commit_ptr[11:0];
    if (done_action == A_ACCEPT) pages_before[frames_committed[6:0]] <= pages_total;
    if (done_action == A_ACCEPT) pages_first[first_slot]             <= pages_total + {7'd0, first_counted};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_push        <= 1'b0;
      commit_ptr       <= '0;
      frames_committed <= '0;
      first_slot       <= 7'd1;
      writes_opened    <= '0;
      pages_total      <= '0;
      expected         <= '0;
      need_sync        <= 1'b1;
      nak_sent         <= 1'b0;
      prev_valid       <= 1'b0;
    end else begin
      desc_push <= done_action == A_ACCEPT;
      if (!enable) need_sync <= 1'b1;

      case (done_action)
        A_ACCEPT: begin
          commit_ptr       <= commit_ptr + {4'd0, pay_words};
          frames_committed <= frames_committed + 1'b1;
          first_slot       <= first_slot + 1'b1;
          pages_total      <= pages_total + {6'd0, frame_pages};
          if (op_is_first(opcode)) writes_opened <= writes_opened + 1'b1;
          expected         <= psn + 1'b1;
          need_sync        <= 1'b0;
          nak_sent         <= 1'b0;
          if (pay_len != 16'd0) begin
            prev_valid     <= 1'b1;
            prev_last_page <= last_page;
            prev_region    <= key[23:12];
          end
        end
        A_GAP: if (!reply_full) nak_sent <= 1'b1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Replies and ACK coalescing
  // ==========================================================================
  logic        frame_reply;
  logic [7:0]  frame_opcode;
  logic [23:0] frame_psn;
  logic [3:0]  unacked;
  logic [$clog2(ACK_DELAY+1)-1:0] ack_timer;
  logic        ack_due;
  logic [175:0] peer;
  logic [175:0] frame_peer;

  assign frame_peer = {src_mac, src_ip, src_port, dst_mac, dst_ip};

  always_comb begin
    frame_reply  = 1'b0;
    frame_opcode = OP_ACK;
    frame_psn    = psn;
    case (done_action)
      A_REFUSE:    begin frame_reply = 1'b1; frame_opcode = OP_RNR; frame_psn = psn; end
      A_DUPLICATE: begin frame_reply = 1'b1; frame_opcode = OP_ACK; frame_psn = expected - 1'b1; end
      A_GAP:       begin frame_reply = !nak_sent; frame_opcode = OP_NAK; frame_psn = expected; end
      default: ;
    endcase
  end

  assign ack_due = (unacked >= 4'(ACK_COUNT)) || (unacked != '0 && ack_timer == '0);

  always_ff @(posedge clk) begin
    if (finish) peer <= frame_peer;

    reply.opcode <= frame_reply ? frame_opcode : OP_ACK;
    reply.psn    <= frame_reply ? frame_psn : expected - 1'b1;
    {reply.peer_mac, reply.peer_ip, reply.peer_port, reply.own_mac, reply.own_ip} <= finish ? frame_peer : peer;

    if (rst) begin
      reply_push    <= 1'b0;
      ev_reply_drop <= 1'b0;
      unacked       <= '0;
      ack_timer     <= '0;
    end else begin
      reply_push    <= (frame_reply || (ack_due && !finish)) && !reply_full;
      ev_reply_drop <= (frame_reply || (ack_due && !finish)) && reply_full;

      // every reply acknowledges all earlier PSNs, so it clears the count
      if (frame_reply || (ack_due && !finish)) begin
        unacked <= '0;
      end else if (done_action == A_ACCEPT) begin
        if (unacked == '0) ack_timer <= ACK_DELAY[$bits(ack_timer)-1:0];
        unacked <= unacked + 1'b1;
      end
      if (unacked != '0 && ack_timer != '0) ack_timer <= ack_timer - 1'b1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    ev_bytes <= pay_len[10:0];
    if (rst) begin
      ev_frame_ok  <= 1'b0;
      ev_malformed <= 1'b0;
      ev_duplicate <= 1'b0;
      ev_gap       <= 1'b0;
      ev_refused   <= 1'b0;
      ev_sync_drop <= 1'b0;
    end else begin
      ev_frame_ok  <= done_action == A_ACCEPT;
      ev_malformed <= pkt_end && pkt_good && (!decided || action == A_NONE);
      ev_duplicate <= done_action == A_DUPLICATE;
      ev_gap       <= done_action == A_GAP;
      ev_refused   <= done_action == A_REFUSE;
      ev_sync_drop <= done_action == A_SILENT;
    end
  end

endmodule
