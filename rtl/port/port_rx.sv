// ============================================================================
// port_rx.sv : one port's receive path and its clock crossings
// ============================================================================

module port_rx
  import atb_pkg::*;
  import port_pkg::*;
#(
  parameter int ACK_DELAY    = 1250,
  parameter int CORE_MHZ     = 90,
  parameter bit INBAND_CHECK = 1'b1
) (
  // receive clock
  input  logic                rx_clk,
  input  logic                rx_rst,
  input  logic                gmii_rx_dv,
  input  logic                gmii_rx_er,
  input  logic [7:0]          gmii_rxd,

  // transmit clock
  input  logic                tx_clk,
  input  logic                tx_rst,
  output logic                reply_valid,
  output reply_t              reply,
  input  logic                reply_pop,

  // core clock
  input  logic                core_clk,
  input  logic                core_rst,
  output logic                desc_valid,
  output frame_desc_t         desc,
  input  logic                desc_pop,
  output logic                desc_pending,
  input  logic                buf_rd,
  input  logic [11:0]         buf_addr,
  output buf_word_t           buf_data,
  input  logic                word_freed,
  input  logic                frame_done,
  input  logic                first_resolved,
  input  logic                write_closed,
  input  logic                port_enable,
  input  logic [15:0]         backlog_limit,
  input  logic [3:0]          walk_limit,
  input  logic                sweep_busy,
  input  logic [11:0]         sweep_index,
  input  logic                phy_int_n,
  input  logic                hold_request,
  output logic                port_up,
  output logic                port_lost,
  output logic [3:0]          lost_cause,
  output logic [6:0]          firsts_waiting,
  output logic                rx_running,
  output logic                need_sync,
  output logic [COUNTERS-1:0][31:0] counters
);

  localparam logic [15:0] BACKLOG_DEFAULT = 16'd3600;
  localparam logic [3:0]  WALK_DEFAULT    = 4'd3;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The receive side is held whenever the core is in reset or the link is
  // lost, because the buffer accounting on both sides restarts from zero.
  logic rx_hold_reset;
  logic rx_reset;
  logic rx_reset_core;
  logic rx_reset_tx;
  logic tx_reset_rx;
  logic reply_reset;
  logic core_side_reset;
  logic fifo_hold_reset;
  logic fifo_reset;
  logic fifo_reset_core;
  logic fifo_read_reset;
  logic count_reset;

  reset_sync u_rx_reset (.clk(rx_clk), .rst_in(rx_rst | core_rst | rx_hold_reset), .rst_out(rx_reset));

  cdc_sync u_rx_reset_core (.clk(core_clk), .d(rx_reset), .q(rx_reset_core));
  cdc_sync u_rx_reset_tx   (.clk(tx_clk),   .d(rx_reset), .q(rx_reset_tx));

  // The reply FIFO's write side is held through a transmit reset too, so the
  // answers requested while tx_clk is held are discarded on both sides.
  reset_sync u_tx_reset_rx (.clk(rx_clk), .rst_in(tx_rst), .rst_out(tx_reset_rx));

  assign reply_reset = rx_reset | tx_reset_rx;

  assign core_side_reset = core_rst | rx_reset_core;

  // The counter copy is not held while the link is lost, so a count taken
  // as the port goes down, or after a core reset, still reaches the core.
  reset_sync u_count_reset (.clk(rx_clk), .rst_in(rx_rst | core_rst), .rst_out(count_reset));

  // descriptor FIFO, held only after the engine has drained it
  reset_sync u_fifo_reset (.clk(rx_clk), .rst_in(rx_rst | core_rst | fifo_hold_reset), .rst_out(fifo_reset));

  cdc_sync u_fifo_reset_core (.clk(core_clk), .d(fifo_reset), .q(fifo_reset_core));

  assign fifo_read_reset = core_rst | fifo_reset_core;
  assign rx_running      = !core_side_reset;

  // ==========================================================================
  // MAC
  // ==========================================================================
  logic        link_up;
  logic [1:0]  link_speed;
  logic        pkt_start;
  logic        pkt_valid;
  logic [7:0]  pkt_data;
  logic        pkt_end;
  logic        pkt_good;
  logic [10:0] pkt_len;
  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [31:0] dst_ip;
  logic [31:0] src_ip;
  logic [15:0] src_port;
  logic        fcs_error;
  logic        hdr_error;

  mac_rx u_mac (
    .clk         (rx_clk),
    .rst         (rx_reset),
    .gmii_rx_dv  (gmii_rx_dv),
    .gmii_rx_er  (gmii_rx_er),
    .gmii_rxd    (gmii_rxd),
    .link_up     (link_up),
    .link_speed  (link_speed),
    .link_duplex (),
    .pkt_start   (pkt_start),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_end     (pkt_end),
    .pkt_good    (pkt_good),
    .pkt_len     (pkt_len),
    .dst_mac     (dst_mac),
    .src_mac     (src_mac),
    .dst_ip      (dst_ip),
    .src_ip      (src_ip),
    .src_port    (src_port),
    .fcs_error   (fcs_error),
    .hdr_error   (hdr_error)
  );

  // ==========================================================================
  // Link supervision
  // ==========================================================================
  link_monitor #(.CORE_MHZ(CORE_MHZ), .INBAND_CHECK(INBAND_CHECK)) u_link (
    .rx_clk        (rx_clk),
    .rx_link_ok    (link_up && link_speed == SPEED_1000),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .phy_int_n     (phy_int_n),
    .hold_request  (hold_request),
    .port_up       (port_up),
    .lost            (port_lost),
    .lost_cause      (lost_cause),
    .rx_hold_reset   (rx_hold_reset),
    .fifo_hold_reset (fifo_hold_reset)
  );

  // ==========================================================================
  // Core to receive crossings
  // ==========================================================================
  logic        enable_rx;
  logic        limits_valid;
  logic [19:0] limits_data;
  logic [15:0] backlog_rx;
  logic [3:0]  walk_rx;
  logic [12:0] freed_rx;
  logic [7:0]  done_rx;
  logic [7:0]  first_rx;
  logic [6:0]  closed_rx;

  // The index is stable for the whole sweep, so a skew between its bits and
  // the busy flag only misjudges a frame at the edge of a sweep.
  logic        sweep_busy_rx;
  logic [11:0] sweep_index_rx;

  cdc_sync #(.WIDTH(13)) u_sweep (.clk(rx_clk), .d({sweep_busy, sweep_index}), .q({sweep_busy_rx, sweep_index_rx}));

  cdc_sync u_enable (.clk(rx_clk), .d(port_enable), .q(enable_rx));

  cdc_handshake #(.WIDTH(20)) u_limits (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_valid (1'b1),
    .src_data  ({backlog_limit, walk_limit}),
    .src_ready (),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_reset),
    .dst_valid (limits_valid),
    .dst_data  (limits_data)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      backlog_rx <= BACKLOG_DEFAULT;
      walk_rx    <= WALK_DEFAULT;
    end else if (limits_valid) begin
      {backlog_rx, walk_rx} <= limits_data;
    end
  end

  cdc_count #(.WIDTH(13)) u_freed (
    .src_clk (core_clk), .src_rst (core_side_reset), .src_step (word_freed && !core_side_reset),
    .src_count (), .dst_clk (rx_clk), .dst_rst (rx_reset), .dst_count (freed_rx)
  );

  cdc_count #(.WIDTH(8)) u_done (
    .src_clk (core_clk), .src_rst (core_side_reset), .src_step (frame_done && !core_side_reset),
    .src_count (), .dst_clk (rx_clk), .dst_rst (rx_reset), .dst_count (done_rx)
  );

  cdc_count #(.WIDTH(8)) u_first (
    .src_clk (core_clk), .src_rst (core_side_reset), .src_step (first_resolved && !core_side_reset),
    .src_count (), .dst_clk (rx_clk), .dst_rst (rx_reset), .dst_count (first_rx)
  );

  cdc_count #(.WIDTH(7)) u_closed (
    .src_clk (core_clk), .src_rst (core_side_reset), .src_step (write_closed && !core_side_reset),
    .src_count (), .dst_clk (rx_clk), .dst_rst (rx_reset), .dst_count (closed_rx)
  );

  // ==========================================================================
  // Transport receiver
  // ==========================================================================
  logic        buf_we;
  logic [11:0] buf_wr_addr;
  buf_word_t   buf_wr_data;
  logic        desc_push;
  frame_desc_t desc_wr;
  logic        desc_full;
  logic        reply_push;
  reply_t      reply_wr;
  logic        reply_full;
  logic        need_sync_rx;
  logic        ev_frame_ok;
  logic [10:0] ev_bytes;
  logic        ev_malformed;
  logic        ev_duplicate;
  logic        ev_gap;
  logic        ev_refused;
  logic        ev_sync_drop;
  logic        ev_reply_drop;

  transport_rx #(.ACK_DELAY(ACK_DELAY)) u_transport (
    .clk           (rx_clk),
    .rst           (rx_reset),
    .enable        (enable_rx),
    .backlog_limit (backlog_rx),
    .walk_limit    (walk_rx),
    .sweep_busy    (sweep_busy_rx),
    .sweep_index   (sweep_index_rx),
    .freed_words   (freed_rx),
    .frames_done   (done_rx),
    .firsts_done   (first_rx),
    .writes_closed (closed_rx),
    .pkt_start     (pkt_start),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_end       (pkt_end),
    .pkt_good      (pkt_good),
    .pkt_len       (pkt_len),
    .dst_mac       (dst_mac),
    .src_mac       (src_mac),
    .dst_ip        (dst_ip),
    .src_ip        (src_ip),
    .src_port      (src_port),
    .buf_we        (buf_we),
    .buf_addr      (buf_wr_addr),
    .buf_data      (buf_wr_data),
    .desc_push     (desc_push),
    .desc          (desc_wr),
    .desc_full     (desc_full),
    .reply_push    (reply_push),
    .reply         (reply_wr),
    .reply_full    (reply_full),
    .need_sync     (need_sync_rx),
    .ev_frame_ok   (ev_frame_ok),
    .ev_bytes      (ev_bytes),
    .ev_malformed  (ev_malformed),
    .ev_duplicate  (ev_duplicate),
    .ev_gap        (ev_gap),
    .ev_refused    (ev_refused),
    .ev_sync_drop  (ev_sync_drop),
    .ev_reply_drop (ev_reply_drop)
  );

  cdc_sync u_need_sync (.clk(core_clk), .d(need_sync_rx), .q(need_sync));

  // ==========================================================================
  // Buffer and FIFOs
  // ==========================================================================
  rx_buffer u_buffer (
    .wr_clk  (rx_clk),
    .wr_en   (buf_we),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_clk  (core_clk),
    .rd_en   (buf_rd),
    .rd_addr (buf_addr),
    .rd_data (buf_data)
  );

  logic        fifo_desc_valid;
  logic        fifo_desc_pop;
  frame_desc_t fifo_desc;

  // Both FIFOs have a registered full flag, so their write enables do not
  // wait on the read pointer's compare. A slot freed by the reader is seen
  // one cycle later, by admission and by the answers.
  async_fifo #(.WIDTH($bits(frame_desc_t)), .ADDR(6), .LUTRAM(1'b1), .FULL_REGISTERED(1'b1)) u_desc_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (fifo_reset),
    .wr_en    (desc_push),
    .wr_data  (desc_wr),
    .wr_full  (desc_full),
    .wr_level (),
    .rd_clk   (core_clk),
    .rd_rst   (fifo_read_reset),
    .rd_en    (fifo_desc_pop),
    .rd_data  (fifo_desc),
    .rd_valid (fifo_desc_valid),
    .rd_level (),
    .rd_written ()
  );

  // The engine sits in the core, away from this FIFO, so it takes each
  // descriptor from a register on its own side. The stage is placed with
  // the engine.
  pipe_stage #(.WIDTH($bits(frame_desc_t)), .SKID(1'b0)) u_desc_stage (
    .clk       (core_clk),
    .rst       (fifo_read_reset),
    .in_valid  (fifo_desc_valid),
    .in_data   (fifo_desc),
    .in_ready  (fifo_desc_pop),
    .out_valid (desc_valid),
    .out_data  (desc),
    .out_ready (desc_pop)
  );

  always_ff @(posedge core_clk) desc_pending <= !fifo_read_reset && fifo_desc_valid;

  // first packets in the descriptor FIFO, counted for the loss report
  logic [6:0] firsts_pushed;
  logic [6:0] firsts_popped;

  cdc_count #(.WIDTH(7)) u_firsts (
    .src_clk (rx_clk), .src_rst (fifo_reset), .src_step (desc_push && !desc_full && op_is_first(desc_wr.opcode)),
    .src_count (), .dst_clk (core_clk), .dst_rst (fifo_read_reset), .dst_count (firsts_pushed)
  );

  always_ff @(posedge core_clk) begin
    if (fifo_read_reset) begin
      firsts_popped  <= '0;
      firsts_waiting <= '0;
    end else begin
      if (desc_pop && desc_valid && op_is_first(desc.opcode)) firsts_popped <= firsts_popped + 7'd1;
      firsts_waiting <= firsts_pushed - firsts_popped;
    end
  end

  // ==========================================================================
  // Current answer after a transmit reset
  // ==========================================================================
  // The answer is the ACK of the last accepted PSN, which the transport's
  // reply register holds whenever it shows an ACK, or the NAK of a gap that
  // is still open. It is sent once, after the FIFO leaves reset. The push
  // leaves the reply reset out: that reset clears the FIFO's write side
  // asynchronously and holds it, so a push while it is high is not taken,
  // and answer_due stays set through the transmit reset.
  logic        answer_known;
  logic        answer_due;
  logic        answer_push;
  logic        gap_open;
  logic [23:0] gap_psn;
  reply_t      reply_entry;

  assign answer_push = answer_due && !reply_push && !reply_full && reply_wr.opcode == OP_ACK;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      answer_known <= 1'b0;
      answer_due   <= 1'b0;
      gap_open     <= 1'b0;
    end else begin
      if (desc_push) answer_known <= 1'b1;

      if (desc_push)                                      gap_open <= 1'b0;
      else if (reply_push && reply_wr.opcode == OP_NAK) gap_open <= 1'b1;

      if (tx_reset_rx)      answer_due <= answer_known || desc_push;
      else if (answer_push) answer_due <= 1'b0;
    end
    if (reply_push && reply_wr.opcode == OP_NAK) gap_psn <= reply_wr.psn;
  end

  always_comb begin
    reply_entry = reply_wr;
    if (answer_push && gap_open) begin
      reply_entry.opcode = OP_NAK;
      reply_entry.psn    = gap_psn;
    end
  end

  async_fifo #(.WIDTH($bits(reply_t)), .ADDR(4), .FULL_REGISTERED(1'b1)) u_reply_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (reply_reset),
    .wr_en    (reply_push || answer_push),
    .wr_data  (reply_entry),
    .wr_full  (reply_full),
    .wr_level (),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_rst | rx_reset_tx),
    .rd_en    (reply_pop),
    .rd_data  (reply),
    .rd_valid (reply_valid),
    .rd_level (),
    .rd_written ()
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Counters have no reset, so they survive port resets and link losses and
  // are cleared only by configuration.
  /* verilator lint_off PROCASSINIT */
  logic [COUNTERS-1:0][31:0] count_rx = '0;
  logic [10:0]               bytes_rx = '0;
  logic [COUNTERS-1:0]       bump     = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    bump     <= {ev_reply_drop, ev_sync_drop, 1'b0, ev_refused, ev_gap, ev_duplicate,
                 hdr_error || ev_malformed, fcs_error, ev_frame_ok};
    bytes_rx <= ev_frame_ok ? ev_bytes : 11'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == CNT_BYTES)  count_rx[i] <= count_rx[i] + {21'd0, bytes_rx};
      else if (bump[i])    count_rx[i] <= count_rx[i] + 1'b1;
    end
  end

  logic                   counters_valid;
  logic [COUNTERS*32-1:0] counters_data;

  cdc_handshake #(.WIDTH(COUNTERS * 32)) u_counters (
    .src_clk   (rx_clk),
    .src_rst   (count_reset),
    .src_valid (1'b1),
    .src_data  (count_rx),
    .src_ready (),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (counters_valid),
    .dst_data  (counters_data)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)            counters <= '0;
    else if (counters_valid) counters <= counters_data;
  end

endmodule
