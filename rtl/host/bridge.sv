// ============================================================================
// bridge.sv : USB FIFO bridge, 245 synchronous mode, and host crossings
// ============================================================================

module bridge
  import atb_pkg::*;
(
  input  logic             bridge_clk,
  input  logic             bridge_rst,

  // bridge chip, through bridge_io
  output logic [31:0]      data_out,
  output logic [3:0]       be_out,
  output logic             data_oe,
  input  logic [31:0]      data_in,
  input  logic [3:0]       be_in,
  input  logic             txe_n,
  input  logic             rxf_n,
  output logic             wr_n,
  output logic             rd_n,
  output logic             oe_n,
  output logic             chip_reset_n,
  output logic             siwu_n,
  output logic             wakeup_n,
  output logic [1:0]       gpio,
  output logic             tx_order_error,

  // core side
  input  logic             core_clk,
  input  logic             core_rst,
  output logic             cmd_valid,
  output logic [96:0]      cmd_data,
  input  logic             cmd_pop,
  output logic             consumer_valid,
  output logic [31:0]      consumer_index,
  input  logic             rec_write,
  input  logic [32:0]      rec_word,
  output logic             rec_full,
  input  logic             ticket_write,
  input  logic [30:0]      ticket,
  output logic             ticket_full,
  output logic [1:0][15:0] drain_read,
  output logic             bridge_held,
  output logic [7:0]       reset_number,
  output logic [7:0]       core_reset_number,

  // SDRAM side
  input  logic             sdram_clk,
  input  logic             sdram_rst,
  input  logic [1:0]       drain_valid,
  input  logic [1:0][31:0] drain_data
);

  localparam int          BURST      = 64;
  localparam int          STARVE     = 128;

  // ==========================================================================
  // Pin inputs, registered in the I/O cells of bridge_io
  // ==========================================================================
  logic [31:0] din_q;
  logic        whole_q;
  logic        txe_q;
  logic        rxf_q;

  assign din_q   = data_in;
  assign whole_q = be_in == 4'hF;
  assign txe_q   = txe_n;
  assign rxf_q   = rxf_n;

  // ==========================================================================
  // Pin outputs, registered in the I/O cells of bridge_io
  // ==========================================================================
  // Each output port carries the value for the next edge. The fabric copies
  // hold what the pins show, for the logic that watches the pins, and come
  // up inactive like the I/O cells.
  logic        wr_q;
  logic        rd_q;
  logic        oe_q;
  logic        drive_q;
  logic [31:0] data_q;

  initial begin
    wr_q    = 1'b1;
    rd_q    = 1'b1;
    oe_q    = 1'b1;
    drive_q = 1'b0;
  end

  // ==========================================================================
  // Crossing flushes
  // ==========================================================================
  // A bridge reset is carried into the other domains of its crossings, where
  // it holds that side's pointers at zero, and a core reset does the same to
  // the command and ticket crossings. Every FIFO and count clears its
  // pointers asynchronously, because a board reset stops core_clk and
  // sdram_clk while bridge_clk can already run again, so neither side ever
  // runs against a stale pointer. The record and drain FIFOs keep their
  // pointers through a core or SDRAM reset and drop only the frame being
  // written.
  logic core_held;
  logic bridge_held_sdram;

  reset_sync u_core_held   (.clk(bridge_clk), .rst_in(core_rst),   .rst_out(core_held));
  reset_sync u_bridge_core (.clk(core_clk),   .rst_in(bridge_rst), .rst_out(bridge_held));
  reset_sync u_bridge_sdr  (.clk(sdram_clk),  .rst_in(bridge_rst), .rst_out(bridge_held_sdram));

  // ==========================================================================
  // Bridge reset number
  // ==========================================================================
  // The number steps once at the start of every bridge reset and is never
  // reset, so it starts from its configuration value. The host echoes it in
  // its sync commands, so a hunt cannot end on sync commands sent for an
  // earlier reset.
  logic number_stepped;

  initial begin
    reset_number   = '0;
    number_stepped = 1'b0;
  end

  always_ff @(posedge bridge_clk) begin
    number_stepped <= bridge_rst;
    if (bridge_rst && !number_stepped) reset_number <= reset_number + 8'd1;
  end

  // ==========================================================================
  // Core reset number
  // ==========================================================================
  // Steps at the start of every core reset, the one at power-up included,
  // and keeps counting through bridge resets. A snapshot of the region
  // counters carries it, so the host can tell a core reset from a wrap.
  logic core_stepped;

  initial begin
    core_reset_number = '0;
    core_stepped      = 1'b0;
  end

  always_ff @(posedge bridge_clk) begin
    core_stepped <= core_held;
    if (core_held && !core_stepped) core_reset_number <= core_reset_number + 8'd1;
  end

  // static controls
  assign chip_reset_n = 1'b1;
  assign siwu_n       = 1'b1;
  assign wakeup_n     = 1'b1;
  assign gpio         = 2'b00;

  // ==========================================================================
  // Host to card
  // ==========================================================================
  logic        rd_d;
  logic        oe_d;
  logic        rx_take;
  logic        rx_pop;
  logic [31:0] rx_word;
  logic        rx_whole;
  logic        sync_in;
  logic        rx_sync;
  logic        rx_valid;
  logic [4:0]  rx_level;
  logic        rx_room;
  logic        rx_full_unused;

  // a word is on DATA when RD_N, OE_N and RXF_N were all low
  assign rx_take = rd_d && oe_d && !rxf_q;

  // Four words can be in flight between the registered level and the FIFO
  // write, so reads stop with five places left.
  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) rx_room <= 1'b0;
    else            rx_room <= rx_level <= 5'd11;
  end

  // The sync test against the reset number is made as each word is stored,
  // because on the FIFO output it lengthened the path to the command FIFO
  // write past the bridge clock.
  assign sync_in = din_q == {SYNC_PREFIX, reset_number} && whole_q;

  sync_fifo #(.WIDTH(34), .ADDR(4)) u_rx (
    .clk(bridge_clk), .rst(bridge_rst),
    .wr_en(rx_take), .wr_data({sync_in, whole_q, din_q}), .full(rx_full_unused),
    .rd_en(rx_pop), .rd_data({rx_sync, rx_whole, rx_word}), .rd_valid(rx_valid), .level(rx_level)
  );

  // ==========================================================================
  // Command assembly
  // ==========================================================================
  logic [1:0]  part;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [7:0]  opcode;
  logic [1:0]  length;
  logic        final_word;
  logic        bypass;
  logic [96:0] entry;
  logic        partial;
  logic        cmd_full;
  logic        cmd_push;
  logic [4:0]  cmd_wr_unused;
  logic [4:0]  cmd_rd_unused;

  assign opcode = (part == 2'd0) ? rx_word[31:24] : word0[31:24];

  always_comb begin
    case (opcode)
      HC_REG_WRITE: length = 2'd2;
      HC_PTE_WRITE: length = 2'd3;
      HC_DRAIN:     length = 2'd2;
      default:      length = 2'd1;
    endcase
  end

  assign final_word = (part + 2'd1 == length);
  assign bypass     = opcode == HC_REG_WRITE && word0[15:0] == R_RING_CONSUMER && !partial && rx_whole;

  // After a bridge reset every word is discarded up to a run of at least
  // three sync commands with this reset's number, so the rest of a cut
  // command is never taken as a command. The first word after the run
  // begins a command.
  logic       hunting;
  logic       hunt_drop;
  logic [1:0] sync_run;
  logic       sync_word;

  assign sync_word = rx_sync;
  assign hunt_drop = hunting && (sync_run != 2'd3 || sync_word);

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      hunting  <= 1'b1;
      sync_run <= 2'd0;
    end else if (rx_pop && hunting) begin
      if (!sync_word)              sync_run <= 2'd0;
      else if (sync_run != 2'd3)   sync_run <= sync_run + 2'd1;
      if (!hunt_drop)              hunting  <= 1'b0;
    end
  end

  always_comb begin
    case (length)
      2'd1:    entry = {!rx_whole, rx_word, 64'b0};
      2'd2:    entry = {partial || !rx_whole, word0, 32'b0, rx_word};
      default: entry = {partial || !rx_whole, word0, rx_word, word1};
    endcase
  end

  // A command with any word taken while the core is held is dropped whole,
  // so the words read after the release keep their framing.
  logic cmd_taint;
  logic cmd_tainted;

  assign cmd_taint = core_held || (part != 2'd0 && cmd_tainted);
  assign rx_pop    = rx_valid && !(final_word && !bypass && cmd_full);
  assign cmd_push  = rx_pop && final_word && !bypass && !cmd_taint && !hunt_drop;

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) cmd_tainted <= 1'b0;
    else            cmd_tainted <= cmd_taint;
  end

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      part <= 2'd0;
    end else if (rx_pop && !hunt_drop) begin
      part <= final_word ? 2'd0 : part + 2'd1;
    end
    if (rx_pop && part == 2'd0) word0   <= rx_word;
    if (rx_pop && part == 2'd0) partial <= !rx_whole;
    if (rx_pop && part != 2'd0) partial <= partial || !rx_whole;
    if (rx_pop && part == 2'd1) word1 <= rx_word;
  end

  async_fifo #(.WIDTH(97), .ADDR(4)) u_cmd (
    .wr_clk(bridge_clk), .wr_rst(bridge_rst || core_held), .wr_en(cmd_push), .wr_data(entry),
    .wr_full(cmd_full), .wr_level(cmd_wr_unused),
    .rd_clk(core_clk), .rd_rst(core_rst || bridge_held), .rd_en(cmd_pop), .rd_data(cmd_data),
    .rd_valid(cmd_valid), .rd_level(cmd_rd_unused), .rd_written()
  );

  // ==========================================================================
  // Consumer index bypass
  // ==========================================================================
  // Only the newest value matters, so a write that arrives while the previous
  // one is still crossing replaces it.
  logic        consumer_pending;
  logic [31:0] consumer_hold;
  logic        consumer_ready;
  logic        consumer_new;

  assign consumer_new = rx_pop && final_word && bypass && !cmd_taint && !hunt_drop;

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst || core_held) begin
      consumer_pending <= 1'b0;
    end else begin
      if (consumer_pending && consumer_ready) consumer_pending <= 1'b0;
      if (consumer_new)                       consumer_pending <= 1'b1;
    end
    if (consumer_new) consumer_hold <= rx_word;
  end

  cdc_handshake #(.WIDTH(32)) u_consumer (
    .src_clk(bridge_clk), .src_rst(bridge_rst || core_held),
    .src_valid(consumer_pending), .src_data(consumer_hold), .src_ready(consumer_ready),
    .dst_clk(core_clk), .dst_rst(core_rst || bridge_held),
    .dst_valid(consumer_valid), .dst_data(consumer_index)
  );

  // ==========================================================================
  // Upstream sources
  // ==========================================================================
  logic        rec_valid;
  logic [32:0] rec_head;
  logic        rec_pop;
  logic [9:0]  rec_written;
  logic        rec_open;
  logic        rec_skip;
  logic        rec_skip_q;
  logic        rec_whole;
  logic        rec_seen;
  logic        fifo_rec_valid;
  logic [32:0] fifo_rec_head;
  logic        fifo_rec_pop;

  // A record cut by a bridge reset is dropped up to its last word, so the
  // stream after the release starts on a record boundary.
  assign rec_skip = bridge_held || rec_skip_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rec_open   <= 1'b0;
      rec_skip_q <= 1'b0;
    end else begin
      if (rec_write) rec_open <= !rec_word[32];
      rec_skip_q <= rec_skip && (rec_write ? !rec_word[32] : rec_open);
    end
  end

  // Records are shown to the bridge only once their last word is written,
  // and a core reset drops the record being written. The pointers are not
  // cleared by a core reset, so a record already on the pins is finished.
  frame_fifo #(.WIDTH(33), .ADDR(9)) u_rec (
    .wr_clk(core_clk), .wr_rst(bridge_held), .wr_drop(core_rst), .wr_en(rec_write && !rec_skip),
    .wr_end(rec_word[32]), .wr_data(rec_word), .wr_full(rec_full),
    .rd_clk(bridge_clk), .rd_rst(bridge_rst), .rd_en(fifo_rec_pop), .rd_data(fifo_rec_head),
    .rd_valid(fifo_rec_valid), .rd_level(), .rd_written(rec_written), .rd_fetched()
  );

  // The block RAM's clock-to-output leaves too little of the cycle for the
  // record test and the framing state, so the head is taken from a stage.
  pipe_stage #(.WIDTH(33)) u_rec_stage (
    .clk       (bridge_clk),
    .rst       (bridge_rst),
    .in_valid  (fifo_rec_valid),
    .in_data   (fifo_rec_head),
    .in_ready  (fifo_rec_pop),
    .out_valid (rec_valid),
    .out_data  (rec_head),
    .out_ready (rec_pop)
  );

  // The words held, head included, are those written less those taken from
  // the stage. The test is registered on the written count of the cycle
  // before, so it can lag an arrival by a cycle but never counts a word
  // that is not there. Both outcomes of a pop are compared ahead and kept
  // as nets, so the pop enters at the last LUT.
  logic [9:0] rec_taken;
  logic [9:0] rec_held;
  logic       rec_long_whole;
  logic       rec_short_whole;
  (* keep *) logic [1:0] rec_long_next;
  (* keep *) logic [1:0] rec_short_next;

  assign rec_seen       = rec_valid || fifo_rec_valid;
  assign rec_held       = rec_written - rec_taken;
  assign rec_long_next  = {rec_held >= 10'd9, rec_held >= 10'd8};
  assign rec_short_next = {rec_held >= 10'd3, rec_held >= 10'd2};

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      rec_taken       <= '0;
      rec_long_whole  <= 1'b0;
      rec_short_whole <= 1'b0;
    end else begin
      rec_taken       <= rec_taken + 10'(rec_pop);
      rec_long_whole  <= rec_long_next[rec_pop];
      rec_short_whole <= rec_short_next[rec_pop];
    end
  end

  // a record is begun only when all its words have crossed
  always_comb begin
    case (rec_head[31:28])
      REC_COMPLETION, REC_EVENT: rec_whole = rec_valid && rec_long_whole;
      default:                   rec_whole = rec_valid && rec_short_whole;
    endcase
  end

  logic        ticket_valid;
  logic [30:0] ticket_head;
  logic        ticket_pop;
  logic [5:0]  ticket_wr_unused;
  logic [5:0]  ticket_rd_unused;

  async_fifo #(.WIDTH(31), .ADDR(5)) u_ticket (
    .wr_clk(core_clk), .wr_rst(core_rst || bridge_held), .wr_en(ticket_write), .wr_data(ticket),
    .wr_full(ticket_full), .wr_level(ticket_wr_unused),
    .rd_clk(bridge_clk), .rd_rst(bridge_rst || core_held), .rd_en(ticket_pop), .rd_data(ticket_head),
    .rd_valid(ticket_valid), .rd_level(ticket_rd_unused), .rd_written()
  );

  // drain data, one FIFO per channel
  logic [1:0]       drain_pop;
  logic [1:0]       stream_pop;
  logic [1:0][31:0] drain_head;
  logic [1:0]       drain_head_valid;
  logic [1:0][10:0] drain_level;
  logic [1:0][10:0] drain_shown;
  logic [1:0][10:0] drain_fetched;
  logic [1:0]       stripe_ready;
  logic [1:0]       drain_full_unused;
  logic [1:0][15:0] drain_count_unused;
  logic [1:0][5:0]  drain_phase;
  logic [1:0]       drain_skip;
  logic [1:0]       drain_first;
  logic [1:0]       drain_take;

  // The channels sit at the left and right edges, so their drain words
  // enter through one register stage placed with the bridge. The SDRAM
  // reset passes through the same stage: the FIFO takes every word and the
  // reset in the order and spacing the channel made them, one cycle later,
  // so the reset drops a stripe's last word exactly when the channel does
  // not retire that stripe (SDRAM channel drain queue).
  logic [1:0]       drain_in_valid;
  logic [1:0][31:0] drain_in_data;
  logic             drain_in_rst;

  always_ff @(posedge sdram_clk) begin
    drain_in_valid <= drain_valid;
    drain_in_data  <= drain_data;
    drain_in_rst   <= sdram_rst;
  end

  // The channel sends whole stripes of 64 words and starts again at a
  // stripe's first word after an SDRAM reset, so the word count finds the
  // stripe boundaries without a flag from the channel. After a bridge reset
  // words are taken from the first word of a stripe only.
  always_ff @(posedge sdram_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (drain_in_rst)           drain_phase[c] <= '0;
      else if (drain_in_valid[c]) drain_phase[c] <= drain_phase[c] + 6'd1;
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (bridge_held_sdram) drain_skip <= 2'b11;
    else                   drain_skip <= drain_skip & ~(drain_in_valid & drain_first);
  end

  assign drain_first = {drain_phase[1] == '0, drain_phase[0] == '0};
  assign drain_take  = drain_in_valid & (~drain_skip | drain_first);

  for (genvar c = 0; c < 2; c++) begin : g_drain

    frame_fifo #(.WIDTH(32), .ADDR(10), .FRAME(6)) u_fifo (
      .wr_clk(sdram_clk), .wr_rst(bridge_held_sdram), .wr_drop(drain_in_rst), .wr_en(drain_take[c]),
      .wr_end(drain_phase[c] == 6'd63), .wr_data(drain_in_data[c]), .wr_full(drain_full_unused[c]),
      .rd_clk(bridge_clk), .rd_rst(bridge_rst), .rd_en(drain_pop[c]), .rd_data(drain_head[c]),
      .rd_valid(drain_head_valid[c]), .rd_level(drain_level[c]), .rd_written(drain_shown[c]),
      .rd_fetched(drain_fetched[c])
    );

    always_ff @(posedge bridge_clk) begin
      stripe_ready[c] <= drain_level[c] + {10'b0, drain_head_valid[c]} >= 11'd64;
    end

    cdc_count #(.WIDTH(16)) u_read_count (
      .src_clk(bridge_clk), .src_rst(bridge_rst || core_held), .src_step(stream_pop[c]), .src_count(drain_count_unused[c]),
      .dst_clk(core_clk), .dst_rst(core_rst || bridge_held), .dst_count(drain_read[c])
    );
  end

  // ==========================================================================
  // Upstream framing
  // ==========================================================================
  // Records go first. A waiting stripe is sent after at most STARVE record
  // words, and a record or stripe is never interrupted. The stripe levels
  // are registered, so the next ticket is not judged until two cycles after
  // a stripe ends. A bridge reset starts the stream with the marker run.
  typedef enum logic [2:0] {T_IDLE, T_RECORD, T_HEAD0, T_HEAD1, T_STRIPE, T_MARK, T_PURGE, T_FILL} frame_state_t;

  frame_state_t frame_state;
  logic         ticket_channel;
  logic         stripe_start;
  logic         stripe_channel;
  logic [18:0]  stripe_pa;
  logic [5:0]   stripe_first;
  logic [5:0]   stripe_last;
  logic [6:0]   stripe_words;
  logic         stripe_keep;
  logic         stripe_kept_marker;
  logic         stripe_void;
  logic [5:0]   stripe_count;
  logic [6:0]   mark_count;
  logic         fill_look;
  logic         fill_want;
  logic [31:0]  write_word;
  logic         write_pending;
  logic         record_marker_end;
  logic         stripe_marker_end;
  logic [7:0]   starve;
  logic [1:0]   settle;
  logic         drain_waiting;
  logic         purging;
  logic [1:0]   purge_due;
  logic [1:0]   purge_next;
  logic [1:0]   marking;
  logic [1:0]   mark_reached;
  logic [1:0][4:0] purge_mark;
  logic         purge_waiting;
  logic         purge_channel;
  logic         ring_space;
  logic         ring_push;
  logic [31:0]  ring_word;

  // Stripes read for requests lost to a core or bridge reset arrive without
  // a ticket. They are discarded while no ticket has come since the reset,
  // and when the first ticket comes, so is every stripe shown by then, whose
  // count is marked. The host unit holds its stripe reads long enough for
  // all of them to arrive first, and a new stripe cannot arrive before its
  // ticket. The purge test is registered, and the settling after each
  // stripe covers its lag. Between stripes at most the first word of the
  // next one has been fetched, so the fetched count gives the stripes taken.
  for (genvar c = 0; c < 2; c++) begin : g_purge
    assign mark_reached[c] = drain_fetched[c][10:6] == purge_mark[c];
    assign purge_next[c]   = (purging && stripe_ready[c]) || (marking[c] && !mark_reached[c]);
  end

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      purging   <= 1'b1;
      marking   <= 2'b00;
      purge_due <= 2'b00;
    end else if (core_held) begin
      purging <= 1'b1;
    end else if (purging && ticket_valid) begin
      purging    <= 1'b0;
      marking    <= 2'b11;
      purge_mark <= {drain_shown[1][10:6], drain_shown[0][10:6]};
    end else if (frame_state == T_IDLE) begin
      marking <= marking & ~mark_reached;
    end
    if (!bridge_rst) purge_due <= purge_next;
  end

  assign ticket_channel = ticket_head[30];
  assign drain_waiting  = ticket_valid && stripe_ready[ticket_channel] && settle == 2'd0 && !core_held
                          && !purging && marking == 2'b00;
  assign purge_waiting  = settle == 2'd0 && purge_due != 2'b00;
  assign stripe_start   = frame_state == T_IDLE && drain_waiting && (!rec_whole || starve >= 8'(STARVE));

  // The stripe's ticket is taken as it starts, so a core reset that flushes
  // the tickets leaves the stripe on the pins whole. Its words then belong
  // to no reservation and are not counted back to the host unit.
  always_ff @(posedge bridge_clk) begin
    if (stripe_start) begin
      stripe_channel <= ticket_channel;
      stripe_pa      <= ticket_head[29:11];
      stripe_first   <= {ticket_head[10:6], 1'b0};
      stripe_last    <= ticket_head[5:0];
      stripe_words   <= 7'(ticket_head[5:0]) - 7'({ticket_head[10:6], 1'b0}) + 7'd1;
    end
    if (bridge_rst || frame_state == T_IDLE) stripe_void <= 1'b0;
    else if (core_held)                      stripe_void <= 1'b1;
  end

  assign ticket_pop = stripe_start;

  // last word of a stripe that went to the ring, for a record that ends
  // before the stripe does
  always_ff @(posedge bridge_clk) begin
    if (write_pending) stripe_kept_marker <= stripe_marker_end;
  end

  assign record_marker_end = rec_head[31:0] == STREAM_MARKER;
  assign stripe_marker_end = write_word == STREAM_MARKER;

  always_comb begin
    ring_push  = 1'b0;
    ring_word  = rec_head[31:0];
    rec_pop    = 1'b0;
    drain_pop  = 2'b00;
    stream_pop = 2'b00;
    case (frame_state)
      T_RECORD: begin
        ring_push = ring_space && rec_valid;
        rec_pop   = ring_push;
      end
      T_HEAD0: begin
        ring_push = ring_space;
        ring_word = {REC_DRAIN, 4'b0, 1'b0, stripe_words, 16'b0};
      end
      T_HEAD1: begin
        ring_push = ring_space;
        ring_word = {5'b0, stripe_pa, stripe_first, 2'b00};
      end
      T_STRIPE: begin
        ring_push = ring_space && stripe_keep && drain_head_valid[stripe_channel];
        ring_word = drain_head[stripe_channel];
        drain_pop[stripe_channel]  = drain_head_valid[stripe_channel] && (ring_space || !stripe_keep);
        stream_pop[stripe_channel] = drain_pop[stripe_channel] && !stripe_void;
      end
      T_MARK: begin
        ring_push = ring_space;
        ring_word = STREAM_MARKER;
      end
      T_FILL: begin
        ring_push = ring_space && fill_want && !fill_look;
        ring_word = {REC_FILLER, 20'b0, reset_number};
      end
      T_PURGE: drain_pop[purge_channel] = drain_head_valid[purge_channel];
      default: ;
    endcase
  end

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      frame_state  <= T_MARK;
      stripe_count <= '0;
      mark_count   <= '0;
      starve       <= '0;
      settle       <= '0;
    end else begin
      if (settle != 2'd0) settle <= settle - 2'd1;
      case (frame_state)
        T_IDLE: begin
          if (stripe_start) begin
            frame_state <= T_HEAD0;
            starve      <= '0;
          end else if (rec_whole && !core_held) begin
            frame_state <= T_RECORD;
          end else if (purge_waiting) begin
            frame_state   <= T_PURGE;
            purge_channel <= !purge_due[0];
            stripe_count  <= '0;
          end
        end

        // A filler follows every marker run and every record or stripe whose
        // last word has the marker value, so a host never waits for the word
        // that decides whether such a record is void. A drain record's last
        // word is tested a cycle later from the ring write register, because
        // the drain FIFO output is too late in the cycle.
        T_RECORD: begin
          if (rec_pop && drain_waiting && starve != 8'hFF) starve <= starve + 8'd1;
          if (rec_pop && rec_head[32]) begin
            if (record_marker_end) frame_state <= T_FILL;
            else                   frame_state <= T_IDLE;
            fill_look   <= 1'b0;
            fill_want   <= 1'b1;
          end
        end
        T_HEAD0: if (ring_push) frame_state <= T_HEAD1;
        T_HEAD1: begin
          if (ring_push) begin
            frame_state  <= T_STRIPE;
            stripe_count <= '0;
            stripe_keep  <= stripe_first == 6'd0;
          end
        end

        // Every word of the stripe is read from the drain FIFO, and only
        // words stripe_first to stripe_last go to the ring.
        T_STRIPE: begin
          if (drain_pop[stripe_channel]) begin
            stripe_count <= stripe_count + 6'd1;
            stripe_keep  <= stripe_count + 6'd1 == stripe_first
                            || (stripe_keep && stripe_count != stripe_last);
            if (stripe_count == 6'd63) begin
              frame_state <= T_FILL;
              fill_look   <= 1'b1;
              settle      <= 2'd2;
            end
          end
        end
        T_MARK: begin
          if (ring_push) begin
            mark_count <= mark_count + 7'd1;
            if (mark_count == 7'(MARKER_RUN - 1)) begin
              frame_state <= T_FILL;
              fill_look   <= 1'b0;
              fill_want   <= 1'b1;
            end
          end
        end
        T_FILL: begin
          if (fill_look) begin
            fill_look <= 1'b0;
            fill_want <= write_pending ? stripe_marker_end : stripe_kept_marker;
          end else if (!fill_want || ring_push) begin
            frame_state <= T_IDLE;
          end
        end
        T_PURGE: begin
          if (drain_head_valid[purge_channel]) begin
            stripe_count <= stripe_count + 6'd1;
            if (stripe_count == 6'd63) begin
              frame_state <= T_IDLE;
              settle      <= 2'd2;
            end
          end
        end
        default: frame_state <= T_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Replay ring
  // ==========================================================================
  // Words stay in the ring until TXE_N shows they were taken. With both pin
  // directions registered, a word is known taken two cycles after it left.
  logic [31:0] ring [8];
  logic [3:0]  ring_fill;
  logic [3:0]  ring_written;
  logic [2:0]  write_slot;
  logic [3:0]  ring_send;
  logic [3:0]  ring_ack;
  logic        attempt_d;
  logic        ignore_q;
  logic        confirm;
  logic        reject;
  logic        send;

  assign ring_space = (ring_fill - ring_ack) != 4'd8;

  // Words written and not yet sent, taken from the next values of both
  // pointers, so the test that gates each word onto the pins starts at a
  // register.
  logic       ring_more;
  logic [3:0] send_next;

  assign send_next = reject ? ring_ack : send ? ring_send + 4'd1 : ring_send;

  always_ff @(posedge bridge_clk) ring_more <= !bridge_rst && send_next != ring_fill;
  assign confirm    = attempt_d && !txe_q && !ignore_q;
  assign reject     = attempt_d &&  txe_q && !ignore_q;

  // The word is written a cycle after it is pushed, because the drain FIFO's
  // block RAM output leaves too little of the cycle for the multiplexer and
  // the distributed RAM write. Space is counted at the push, and the pin side
  // sees the word one cycle later.
  always_ff @(posedge bridge_clk) begin
    write_slot <= ring_fill[2:0];
    write_word <= ring_word;
    if (write_pending) ring[write_slot] <= write_word;
  end

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      ring_fill      <= '0;
      ring_written   <= '0;
      write_pending  <= 1'b0;
      ring_send      <= '0;
      ring_ack       <= '0;
      attempt_d      <= 1'b0;
      ignore_q       <= 1'b0;
      tx_order_error <= 1'b0;
    end else begin
      if (ring_push) ring_fill <= ring_fill + 4'd1;
      write_pending <= ring_push;
      ring_written  <= ring_fill;
      if (reject)    ring_send <= ring_ack;
      else if (send) ring_send <= ring_send + 4'd1;
      if (confirm)   ring_ack  <= ring_ack + 4'd1;
      attempt_d <= !wr_q;

      // A rejected word is resent, so the word behind it on the pins must
      // be rejected too. TXE_N is assumed to stay high for two cycles.
      ignore_q <= reject && !wr_q;
      if (ignore_q && attempt_d && !txe_q) tx_order_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Pin sequencer
  // ==========================================================================
  typedef enum logic [2:0] {P_IDLE, P_DRIVE, P_WRITE, P_WRITE_END, P_READ_OE, P_READ, P_READ_END} pin_state_t;

  pin_state_t  pin_state;
  pin_state_t  pin_next;
  logic [5:0]  burst;
  logic [9:0]  sent;
  logic        may_read;
  logic        upstream_idle;
  logic        want_write;
  logic        want_read;
  logic        stop_write;
  logic        stop_read;

  assign want_write = ring_more && !txe_q;
  assign want_read  = !rxf_q && rx_room && !core_held;

  // The choice of direction and the end of a write burst use the host's
  // wish from the cycle before, so the pin inputs do not reach the data and
  // enable registers at both corners of the bus in one cycle. Read strobes
  // still follow the live flag, so no word is read that is not there.
  logic want_read_q;

  always_ff @(posedge bridge_clk) want_read_q <= !bridge_rst && want_read;

  // Records go ahead of host commands, which get a burst once per 512 words
  // sent or whenever nothing waits to go up. This bounds how long a command
  // burst can hold a completion record. The idle test is registered, so a
  // record or stripe that has just arrived can wait one burst, which the
  // bound of a record already counts. Inside a write burst the ring is not
  // empty, so the 512-word count alone decides when the burst stops for a
  // read.
  always_ff @(posedge bridge_clk) begin
    upstream_idle <= !bridge_rst && ring_send == ring_written && ring_written == ring_fill
                     && !write_pending && (frame_state == T_IDLE || frame_state == T_PURGE)
                     && !rec_seen && !drain_waiting;
  end

  // last word of a burst, registered
  logic burst_last;

  always_ff @(posedge bridge_clk) begin
    burst_last <= !bridge_rst && !(pin_state == P_IDLE || pin_state == P_DRIVE)
                  && burst == 6'(BURST - 2);
  end

  // Send decision without the pin flag, one copy per half of the bus. A word
  // goes when the copy is set and TXE_N is low, and a reject needs TXE_N
  // high, so the flag meets each data register through a single LUT.
  (* keep *) logic send_go_low;
  (* keep *) logic send_go_high;
  logic            send_go;

  assign send_go      = pin_state == P_WRITE && ring_more && !(want_read_q && sent[9] && burst_last);
  assign send_go_low  = send_go;
  assign send_go_high = send_go;

  assign may_read = sent[9] || upstream_idle;
  assign stop_write = !ring_more || (want_read_q && (txe_q || (sent[9] && burst_last)));
  assign stop_read  = !want_read || (want_write && burst_last);
  assign send       = send_go && !txe_q;

  // next state and pin values
  // The bus is driven from a state of its own, a cycle ahead of the first
  // word, so the tristate enables at both corners of the bus follow the
  // state register alone.
  always_comb begin
    pin_next = pin_state;
    data_oe  = drive_q;
    wr_n     = !send;
    rd_n     = rd_q;
    oe_n     = oe_q;

    case (pin_state)
      P_IDLE: begin
        if (want_write && !(want_read_q && may_read)) begin
          pin_next = P_DRIVE;
        end else if (want_read_q && (may_read || txe_q)) begin
          pin_next = P_READ_OE;
          oe_n     = 1'b0;
        end
      end

      P_DRIVE: begin
        pin_next = P_WRITE;
        data_oe  = 1'b1;
      end

      P_WRITE: if (stop_write) pin_next = P_WRITE_END;

      // wait for the verdict on every word sent before releasing DATA
      P_WRITE_END: begin
        if (!attempt_d && wr_q) begin
          pin_next = P_IDLE;
          data_oe  = 1'b0;
        end
      end

      P_READ_OE: begin
        if (want_read) begin
          pin_next = P_READ;
          rd_n     = 1'b0;
        end else begin
          pin_next = P_READ_END;
          oe_n     = 1'b1;
        end
      end

      P_READ: begin
        if (stop_read) begin
          pin_next = P_READ_END;
          rd_n     = 1'b1;
          oe_n     = 1'b1;
        end
      end

      P_READ_END: pin_next = P_IDLE;

      default: pin_next = P_IDLE;
    endcase

    if (bridge_rst) begin
      pin_next = P_IDLE;
      data_oe  = 1'b0;
      wr_n     = 1'b1;
      rd_n     = 1'b1;
      oe_n     = 1'b1;
    end
  end

  // DATA keeps the last word sent, and BE is always 0xF
  logic [31:0] ring_word_out;

  assign ring_word_out   = ring[ring_send[2:0]];
  assign data_out[15:0]  = (send_go_low  && !txe_q) ? ring_word_out[15:0]  : data_q[15:0];
  assign data_out[31:16] = (send_go_high && !txe_q) ? ring_word_out[31:16] : data_q[31:16];
  assign be_out   = 4'hF;

  always_ff @(posedge bridge_clk) begin
    pin_state <= pin_next;
    data_q    <= data_out;
    drive_q   <= data_oe;
    wr_q      <= wr_n;
    rd_q      <= rd_n;
    oe_q      <= oe_n;
    burst     <= (pin_state == P_IDLE || pin_state == P_DRIVE) ? 6'd0 : burst + 6'd1;

    if (bridge_rst) begin
      rd_d       <= 1'b0;
      oe_d       <= 1'b0;
      burst      <= '0;
      sent       <= 10'd512;
    end else begin
      rd_d <= !rd_q;
      oe_d <= !oe_q;
      if (pin_state == P_IDLE && pin_next == P_READ_OE) sent <= '0;
      else if (send && !sent[9])                        sent <= sent + 10'd1;
    end
  end

endmodule

// ============================================================================
// Frame FIFO
// ============================================================================
// A dual-clock FIFO whose reader sees only whole frames. Frames of one
// fixed length (2**FRAME words) are shown a frame at a time. Frames of any
// length (FRAME = 0) are shown by a pointer that follows the end of the last
// whole frame one word per write clock, so its Gray code never changes in
// more than one bit. A dropped frame is never shown. Both sides clear their
// pointers asynchronously, because a board reset stops the write clock while
// the reader may already run again.

module frame_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR  = 4,             // depth 2**ADDR
  parameter int FRAME = 0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_drop,    // forget the frame being written
  input  logic             wr_en,
  input  logic             wr_end,     // this word ends a frame
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,      // pop rd_data when rd_valid
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [ADDR:0]    rd_level,   // words shown and not yet read from the RAM
  output logic [ADDR:0]    rd_written, // words shown
  output logic [ADDR:0]    rd_fetched  // words read from the RAM
);

  localparam int DEPTH = 1 << ADDR;
  localparam int SHOWN = ADDR + 1 - FRAME;

  function automatic logic [SHOWN-1:0] bin2gray(input logic [SHOWN-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [SHOWN-1:0] gray2bin(input logic [SHOWN-1:0] g);
    logic [SHOWN-1:0] b;
    for (int i = 0; i < SHOWN; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  function automatic logic [ADDR:0] word_gray(input logic [ADDR:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR:0] word_bin(input logic [ADDR:0] g);
    logic [ADDR:0] b;
    for (int i = 0; i <= ADDR; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] mem_read;
  logic [ADDR:0]    wptr;
  logic [ADDR:0]    frame_end;
  logic [SHOWN-1:0] shown;
  logic [SHOWN-1:0] shown_gray;
  logic [ADDR:0]    rptr;
  logic [ADDR:0]    rptr_gray;
  logic [ADDR:0]    rptr_gray_w;
  logic [ADDR:0]    rptr_w;
  logic [SHOWN-1:0] shown_gray_r;
  logic [SHOWN-1:0] shown_r;
  logic [ADDR:0]    shown_words;
  logic             fetch;

  // ==========================================================================
  // Write side
  // ==========================================================================
  cdc_sync #(.WIDTH(ADDR+1)) u_rptr_sync (.clk(wr_clk), .d(rptr_gray), .q(rptr_gray_w));

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) rptr_w <= '0;
    else        rptr_w <= word_bin(rptr_gray_w);
  end

  assign wr_full = wptr == {~rptr_w[ADDR], rptr_w[ADDR-1:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wptr[ADDR-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wptr      <= '0;
      frame_end <= '0;
    end else if (wr_drop) begin
      wptr <= frame_end;
    end else if (wr_en && !wr_full) begin
      wptr <= wptr + 1'b1;
      if (wr_end) frame_end <= wptr + 1'b1;
    end
  end

  if (FRAME == 0) begin : g_step
    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) begin
        shown      <= '0;
        shown_gray <= '0;
      end else if (shown != frame_end) begin
        shown      <= shown + 1'b1;
        shown_gray <= bin2gray(shown + 1'b1);
      end
    end

    assign shown_words = shown_r;
  end else begin : g_whole
    // A whole frame is shown a cycle after its last word, so the full test
    // does not reach the enables of the shown count.
    logic frame_done;

    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) begin
        frame_done <= 1'b0;
        shown      <= '0;
        shown_gray <= '0;
      end else begin
        frame_done <= !wr_drop && wr_en && !wr_full && wr_end;
        if (frame_done) begin
          shown      <= shown + 1'b1;
          shown_gray <= bin2gray(shown + 1'b1);
        end
      end
    end

    assign shown_words = {shown_r, {FRAME{1'b0}}};
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  cdc_sync #(.WIDTH(SHOWN)) u_shown_sync (.clk(rd_clk), .d(shown_gray), .q(shown_gray_r));

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) shown_r <= '0;
    else        shown_r <= gray2bin(shown_gray_r);
  end

  assign mem_read    = mem[rptr[ADDR-1:0]];
  assign rd_level    = shown_words - rptr;
  assign rd_written  = shown_words;
  assign rd_fetched  = rptr;
  assign fetch       = (shown_words != rptr) && (!rd_valid || rd_en);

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
        rptr_gray <= word_gray(rptr + 1'b1);
      end
      if (fetch)      rd_valid <= 1'b1;
      else if (rd_en) rd_valid <= 1'b0;
    end
  end

endmodule
