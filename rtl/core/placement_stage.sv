// ============================================================================
// placement_stage.sv : stripe staging and run output of one engine
// ============================================================================

module placement_stage
  import atb_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        clk,
  input  logic        rst,

  // piece records, in placement order
  input  logic        rec_push,
  input  logic [1:0]  rec_kind,
  input  logic [14:0] rec_ppn,
  input  logic [8:0]  rec_woff,
  input  logic [2:0]  rec_slot,
  output logic        rec_full,

  // destination words
  input  logic        dw_valid,
  input  logic [63:0] dw_data,
  input  logic [7:0]  dw_mask,
  input  logic        dw_last,
  output logic        dw_ready,

  // write path
  output logic        wr_valid,
  output logic        wr_chan,
  output chan_cmd_t   wr_cmd,
  output logic        wr_last,
  input  logic        wr_ready
);

  localparam logic [1:0] PIECE_PLACE = 2'd0;
  localparam logic [1:0] PIECE_DROP  = 2'd1;
  localparam logic [1:0] PIECE_FENCE = 2'd2;

  localparam logic [2:0] SOURCE = SRC_PORT0 + 3'(PORT);

  // ==========================================================================
  // Piece queue
  // ==========================================================================
  localparam int REC_BITS = 2 + 15 + 9 + 3;

  logic                rq_valid;
  logic                rq_pop;
  logic [REC_BITS-1:0] rq_data;
  logic [1:0]          rq_kind;
  logic [14:0]         rq_ppn;
  logic [8:0]          rq_woff;
  logic [2:0]          rq_slot;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] rec_level;
  logic [3:0] run_level;
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH(REC_BITS), .ADDR(3)) u_rec_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_en    (rec_push),
    .wr_data  ({rec_kind, rec_ppn, rec_woff, rec_slot}),
    .full     (rec_full),
    .rd_en    (rq_pop),
    .rd_data  (rq_data),
    .rd_valid (rq_valid),
    .level    (rec_level)
  );

  assign {rq_kind, rq_ppn, rq_woff, rq_slot} = rq_data;

  // ==========================================================================
  // Staging ring and run queue
  // ==========================================================================
  // Two stripes of words. A run is queued only once its last word is in the
  // ring, so the write path can take it at one word per cycle. The ring is
  // kept in LUT RAM because the engines are budgeted no block RAM.
  (* ram_style = "distributed" *)
  logic [71:0] ring [64];
  logic [6:0]  ring_wptr;
  logic [6:0]  ring_rptr;
  logic [6:0]  ring_used;
  logic        ring_room;

  localparam int RUN_BITS = 1 + 1 + 15 + 9 + 6 + 3;

  logic                run_push;
  logic [RUN_BITS-1:0] run_wdata;
  logic                run_full;
  logic                run_valid;
  logic                run_pop;
  logic [RUN_BITS-1:0] run_data;
  logic                run_fence;
  logic                run_chan;
  logic [14:0]         run_ppn;
  logic [8:0]          run_woff;
  logic [5:0]          run_count;
  logic [2:0]          run_slot;

  sync_fifo #(.WIDTH(RUN_BITS), .ADDR(3)) u_run_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_en    (run_push),
    .wr_data  (run_wdata),
    .full     (run_full),
    .rd_en    (run_pop),
    .rd_data  (run_data),
    .rd_valid (run_valid),
    .level    (run_level)
  );

  assign {run_fence, run_chan, run_ppn, run_woff, run_count, run_slot} = run_data;

  assign ring_used = ring_wptr - ring_rptr;
  assign ring_room = ring_used < 7'd64;

  // ==========================================================================
  // Run builder
  // ==========================================================================
  logic       in_piece;
  logic [8:0] next_woff;
  logic [8:0] woff;
  logic [5:0] build_count;
  logic [8:0] build_woff;
  logic       fence_phase;
  logic       place_go;
  logic       drop_go;
  logic       fence_go;
  logic       piece_end;
  logic       run_close;
  logic       word_chan;

  assign woff      = in_piece ? next_woff : rq_woff;
  assign word_chan = pa_channel({rq_ppn, woff, 3'd0});
  assign piece_end = dw_last || woff == 9'd511;
  assign run_close = piece_end || woff[4:0] == 5'd31;

  assign place_go = rq_valid && rq_kind == PIECE_PLACE && dw_valid && ring_room && !run_full;
  assign drop_go  = rq_valid && rq_kind == PIECE_DROP && dw_valid;
  assign fence_go = rq_valid && rq_kind == PIECE_FENCE && !run_full;
  assign dw_ready = place_go || drop_go;
  assign rq_pop   = (place_go && piece_end) || (drop_go && dw_last) || (fence_go && fence_phase);

  assign run_push  = (place_go && run_close) || fence_go;
  assign run_wdata = fence_go
                     ? {1'b1, fence_phase, 15'd0, 9'd0, 6'd1, rq_slot}
                     : {1'b0, word_chan, rq_ppn, build_count == '0 ? woff : build_woff,
                        build_count + 6'd1, 3'd0};

  always_ff @(posedge clk) begin
    if (place_go) ring[ring_wptr[5:0]] <= {dw_mask, dw_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_wptr   <= '0;
      in_piece    <= 1'b0;
      build_count <= '0;
      fence_phase <= 1'b0;
    end else begin
      if (place_go) begin
        ring_wptr <= ring_wptr + 7'd1;
        next_woff <= woff + 9'd1;
        in_piece  <= !piece_end;
        if (build_count == '0) build_woff <= woff;
        build_count <= run_close ? 6'd0 : build_count + 6'd1;
      end
      if (fence_go) fence_phase <= ~fence_phase;
    end
  end

  // ==========================================================================
  // Run output
  // ==========================================================================
  logic [5:0]  word_index;
  logic        load;
  logic        run_end;
  logic [71:0] ring_word;
  logic [8:0]  out_woff;
  chan_cmd_t   cmd_next;

  assign ring_word = ring[ring_rptr[5:0]];
  assign run_end   = run_fence || word_index == run_count - 6'd1;
  assign load      = run_valid && (!wr_valid || wr_ready);
  assign run_pop   = load && run_end;
  assign out_woff  = {run_woff[8:5], run_woff[4:0] + word_index[4:0]};

  always_comb begin
    cmd_next = '0;
    if (run_fence) begin
      cmd_next.kind = CMD_FENCE;
      cmd_next.tag  = {SOURCE, 2'd0, run_slot};
    end else begin
      cmd_next.kind = CMD_WRITE;
      cmd_next.addr = pa_sdram({run_ppn, out_woff, 3'd0});
      cmd_next.mask = ring_word[71:64];
      cmd_next.data = ring_word[63:0];
      cmd_next.tag  = {SOURCE, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid   <= 1'b0;
      ring_rptr  <= '0;
      word_index <= '0;
    end else begin
      if (wr_ready) wr_valid <= 1'b0;
      if (load) begin
        wr_valid   <= 1'b1;
        word_index <= run_end ? 6'd0 : word_index + 6'd1;
        if (!run_fence) ring_rptr <= ring_rptr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wr_chan <= run_chan;
      wr_cmd  <= cmd_next;
      wr_last <= run_end;
    end
  end

endmodule
