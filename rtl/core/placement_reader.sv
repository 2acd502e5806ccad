// ============================================================================
// placement_reader.sv : receive buffer reads and destination word packing
// ============================================================================

module placement_reader
  import atb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // packet records, in descriptor order
  input  logic        pkt_push,
  input  logic        pkt_skip,
  input  logic [11:0] pkt_start,
  input  logic [9:0]  pkt_words,
  input  logic [2:0]  pkt_rot,
  input  logic [1:0]  pkt_tail,
  output logic        pkt_full,

  // abort flush, served after every queued packet
  input  logic        flush_push,
  input  logic [9:0]  flush_words,
  output logic        flush_busy,

  // receive buffer
  output logic        buf_rd,
  output logic [11:0] buf_addr,
  input  buf_word_t   buf_data,
  output logic        word_freed,
  output logic        frame_done,

  // destination words, VA aligned, lane 0 in [7:0]
  output logic        dw_valid,
  output logic [63:0] dw_data,
  output logic [7:0]  dw_mask,
  output logic        dw_last,
  input  logic        dw_ready
);

  // ==========================================================================
  // Packet queue
  // ==========================================================================
  localparam int PKT_BITS = 1 + 12 + 10 + 3 + 2;

  logic                pq_valid;
  logic                pq_pop;
  logic [PKT_BITS-1:0] pq_data;
  logic                pq_skip;
  logic [11:0]         pq_start;
  logic [9:0]          pq_words;
  logic [2:0]          pq_rot;
  logic [1:0]          pq_tail;

  // the skid buffer never fills because reads are issued against credit,
  // and byte lanes follow from the payload length
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] pkt_level;
  logic       skid_full;
  logic [3:0] buf_lanes;
  /* verilator lint_on UNUSEDSIGNAL */

  assign buf_lanes = buf_data.lanes;

  sync_fifo #(.WIDTH(PKT_BITS), .ADDR(2)) u_pkt_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_en    (pkt_push),
    .wr_data  ({pkt_skip, pkt_start, pkt_words, pkt_rot, pkt_tail}),
    .full     (pkt_full),
    .rd_en    (pq_pop),
    .rd_data  (pq_data),
    .rd_valid (pq_valid),
    .level    (pkt_level)
  );

  assign {pq_skip, pq_start, pq_words, pq_rot, pq_tail} = pq_data;

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // Each token walks a three-stage pipe so that it meets its buffer word,
  // which is valid two cycles after buf_rd. Freed words and frame ends leave
  // the pipe in order, one per cycle.
  typedef struct packed {
    logic       word;
    logic       frame;
    logic       read;
    logic       first;
    logic       last;
    logic [2:0] nbytes;
    logic [2:0] rot;
  } token_t;

  token_t      tok0, tok1, tok2, tok_next;
  logic        active;
  logic        cur_skip;
  logic        cur_first;
  logic [11:0] cur_addr;
  logic [9:0]  cur_left;
  logic [2:0]  cur_rot;
  logic [1:0]  cur_tail;
  logic [12:0] flush_word_count;
  logic [7:0]  flush_frame_count;
  logic        flush_take;
  logic        issue;
  logic        credit;
  logic [4:0]  skid_level;
  logic [1:0]  reads_in_flight;

  assign reads_in_flight = 2'(tok0.read) + 2'(tok1.read) + 2'(tok2.read);
  assign credit          = ({1'b0, skid_level} + 6'(reads_in_flight)) < 6'd8;
  assign issue           = active && (cur_skip || credit);
  assign pq_pop          = pq_valid && (!active
                                          || (issue && cur_left == 10'd1 && pq_words != '0));
  assign flush_take      = !active && !pq_valid
                           && (flush_word_count != '0 || flush_frame_count != '0);
  assign flush_busy      = flush_word_count != '0 || flush_frame_count != '0;

  always_comb begin
    tok_next = '0;
    if (issue) begin
      tok_next.word   = 1'b1;
      tok_next.read   = !cur_skip;
      tok_next.first  = cur_first;
      tok_next.last   = cur_left == 10'd1;
      tok_next.frame  = cur_left == 10'd1;
      tok_next.nbytes = (cur_left == 10'd1 && cur_tail != 2'd0) ? {1'b0, cur_tail} : 3'd4;
      tok_next.rot    = cur_rot;
    end else if (!active && pq_valid && pq_words == '0) begin
      tok_next.frame  = 1'b1;
    end else if (flush_take) begin
      tok_next.word   = flush_word_count != '0;
      tok_next.frame  = flush_frame_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tok0   <= '0;
      tok1   <= '0;
      tok2   <= '0;
    end else begin
      tok0 <= tok_next;
      tok1 <= tok0;
      tok2 <= tok1;

      if (issue) begin
        cur_addr  <= cur_addr + 12'd1;
        cur_left  <= cur_left - 10'd1;
        cur_first <= 1'b0;
        if (cur_left == 10'd1) active <= 1'b0;
      end

      // next packet, loaded as the previous one issues its last word
      if (pq_pop && pq_words != '0) begin
        active    <= 1'b1;
        cur_skip  <= pq_skip;
        cur_first <= 1'b1;
        cur_addr  <= pq_start;
        cur_left  <= pq_words;
        cur_rot   <= pq_rot;
        cur_tail  <= pq_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tok_next.read) buf_addr <= cur_addr;
  end

  assign buf_rd     = tok0.read;
  assign word_freed = tok2.word;
  assign frame_done = tok2.frame;

  // flush counters
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_word_count  <= '0;
      flush_frame_count <= '0;
    end else begin
      flush_word_count  <= flush_word_count
                           + (flush_push ? 13'(flush_words) : 13'd0)
                           - ((flush_take && flush_word_count != '0) ? 13'd1 : 13'd0);
      flush_frame_count <= flush_frame_count
                           + (flush_push ? 8'd1 : 8'd0)
                           - ((flush_take && flush_frame_count != '0) ? 8'd1 : 8'd0);
    end
  end

  // ==========================================================================
  // Skid buffer for returning words
  // ==========================================================================
  localparam int SKID_BITS = 32 + 1 + 1 + 3 + 3;

  logic                 sk_valid;
  logic                 sk_pop;
  logic [SKID_BITS-1:0] sk_data;
  logic [31:0]          sk_word;
  logic                 sk_first;
  logic                 sk_last;
  logic [2:0]           sk_nbytes;
  logic [2:0]           sk_rot;
  logic [3:0]           skid_stored;

  sync_fifo #(.WIDTH(SKID_BITS), .ADDR(3)) u_skid (
    .clk      (clk),
    .rst      (rst),
    .wr_en    (tok2.read),
    .wr_data  ({buf_data.data, tok2.first, tok2.last, tok2.nbytes, tok2.rot}),
    .full     (skid_full),
    .rd_en    (sk_pop),
    .rd_data  (sk_data),
    .rd_valid (sk_valid),
    .level    (skid_stored)
  );

  assign skid_level = {1'b0, skid_stored};
  assign {sk_word, sk_first, sk_last, sk_nbytes, sk_rot} = sk_data;

  // ==========================================================================
  // Realign to 32-bit halves of the destination word
  // ==========================================================================
  // A packet's byte shift is VA[1:0] for every word, so each half takes its
  // low lanes from the previous buffer word and the rest from the current
  // one. VA[2] selects the half that the first word lands in.
  logic [7:0]  src_byte  [4];
  logic [3:0]  src_mask;
  logic [7:0]  carry     [4];
  logic [3:0]  carry_mask;
  logic [3:0]  prev_mask;
  logic [1:0]  shift;
  logic [1:0]  hold_shift;
  logic        half_par;
  logic        flush_pending;
  logic        need_flush;
  logic        half_take;
  logic        pair_take;

  logic        h_valid;
  logic [31:0] h_data;
  logic [3:0]  h_mask;
  logic        h_par;
  logic        h_last;
  logic [31:0] mix_data;
  logic [3:0]  mix_mask;
  logic [31:0] tail_data;
  logic [3:0]  tail_mask;

  assign shift = sk_rot[1:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      src_byte[j] = sk_word[31-8*j -: 8];
      src_mask[j] = 3'(j) < sk_nbytes;
    end
  end

  assign prev_mask  = sk_first ? 4'd0 : carry_mask;
  assign need_flush = sk_last && ({1'b0, shift} + sk_nbytes > 3'd4);

  // current word merged with the carry
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l < int'(shift)) begin
        mix_data[8*l +: 8] = carry[4 - int'(shift) + l];
        mix_mask[l]        = prev_mask[4 - int'(shift) + l];
      end else begin
        mix_data[8*l +: 8] = src_byte[l - int'(shift)];
        mix_mask[l]        = src_mask[l - int'(shift)];
      end
    end
  end

  // carry alone after a packet's last word
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l < int'(hold_shift)) begin
        tail_data[8*l +: 8] = carry[4 - int'(hold_shift) + l];
        tail_mask[l]        = carry_mask[4 - int'(hold_shift) + l];
      end else begin
        tail_data[8*l +: 8] = 8'd0;
        tail_mask[l]        = 1'b0;
      end
    end
  end

  assign half_take = !h_valid || pair_take;
  assign sk_pop    = half_take && !flush_pending && sk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid       <= 1'b0;
      flush_pending <= 1'b0;
    end else if (half_take) begin
      h_valid <= 1'b0;
      if (flush_pending) begin
        h_valid       <= 1'b1;
        h_data        <= tail_data;
        h_mask        <= tail_mask;
        h_par         <= half_par;
        h_last        <= 1'b1;
        half_par      <= ~half_par;
        flush_pending <= 1'b0;
      end else if (sk_valid) begin
        h_valid       <= 1'b1;
        h_data        <= mix_data;
        h_mask        <= mix_mask;
        h_par         <= sk_first ? sk_rot[2] : half_par;
        h_last        <= sk_last && !need_flush;
        half_par      <= sk_first ? ~sk_rot[2] : ~half_par;
        flush_pending <= need_flush;
        hold_shift    <= shift;
        carry_mask    <= src_mask;
        for (int j = 0; j < 4; j++) carry[j] <= src_byte[j];
      end
    end
  end

  // ==========================================================================
  // Pair halves into 64-bit words
  // ==========================================================================
  logic        low_have;
  logic [31:0] low_data;
  logic [3:0]  low_mask;

  assign pair_take = h_valid && (!dw_valid || dw_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      dw_valid <= 1'b0;
      low_have <= 1'b0;
    end else begin
      if (dw_ready) dw_valid <= 1'b0;
      if (pair_take) begin
        if (!h_par && !h_last) begin
          low_have <= 1'b1;
          low_data <= h_data;
          low_mask <= h_mask;
        end else if (!h_par) begin
          dw_valid <= 1'b1;
          dw_data  <= {32'd0, h_data};
          dw_mask  <= {4'd0, h_mask};
          dw_last  <= 1'b1;
        end else begin
          dw_valid <= 1'b1;
          dw_data  <= {h_data, low_have ? low_data : 32'd0};
          dw_mask  <= {h_mask, low_have ? low_mask : 4'd0};
          dw_last  <= h_last;
          low_have <= 1'b0;
        end
      end
    end
  end

endmodule
