// ============================================================================
// tb_placement_reset.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_placement_reset;
  import atb_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  int          errors = 0;
  bit          no_reset;

  always #5.555 clk = ~clk;

  // engine inputs held idle
  frame_desc_t desc      = '0;
  buf_word_t   buf_data  = '0;
  region_t     rgn_data  = '0;
  logic        cpl_ready = 1'b1;

  logic        desc_pop, buf_rd, word_freed, frame_done, first_resolved, write_closed, stray_packet;
  logic        rgn_req, xl_req, xl_next_inside, cpl_valid, quiesce_ack, miss_stall;
  logic [11:0] buf_addr, rgn_index, xl_index, xl_tag;
  logic [17:0] xl_rpn;
  logic [15:0] xl_root;
  completion_t cpl;

  logic      [4:0] wr_valid;
  logic      [4:0] wr_chan;
  chan_cmd_t [4:0] wr_cmd;
  logic      [4:0] wr_last;
  logic      [4:0] wr_ready;
  logic      [1:0] main_valid;
  chan_cmd_t [1:0] main_cmd;

  assign wr_valid[4:1] = '0;
  assign wr_chan[4:1]  = '0;
  assign wr_cmd[4:1]   = '0;
  assign wr_last[4:1]  = '0;

  placement #(.PORT(2'd0)) u_engine (
    .clk            (clk),
    .rst            (rst),
    .desc_valid     (1'b0),
    .desc           (desc),
    .desc_pop       (desc_pop),
    .desc_pending   (1'b0),
    .buf_rd         (buf_rd),
    .buf_addr       (buf_addr),
    .buf_data       (buf_data),
    .word_freed     (word_freed),
    .frame_done     (frame_done),
    .first_resolved (first_resolved),
    .write_closed   (write_closed),
    .stray_packet   (stray_packet),
    .port_lost      (1'b0),
    .rgn_req        (rgn_req),
    .rgn_index      (rgn_index),
    .rgn_gnt        (1'b0),
    .rgn_valid      (1'b0),
    .rgn_data       (rgn_data),
    .rgn_ecc        (2'd0),
    .xl_req         (xl_req),
    .xl_index       (xl_index),
    .xl_tag         (xl_tag),
    .xl_rpn         (xl_rpn),
    .xl_root        (xl_root),
    .xl_next_inside (xl_next_inside),
    .xl_gnt         (1'b0),
    .xl_valid       (1'b0),
    .xl_status      (2'd0),
    .xl_ppn         (16'd0),
    .wr_valid       (wr_valid[0]),
    .wr_chan        (wr_chan[0]),
    .wr_cmd         (wr_cmd[0]),
    .wr_last        (wr_last[0]),
    .wr_ready       (wr_ready[0]),
    .fence_ack      (2'd0),
    .fence_tag0     (8'd0),
    .fence_tag1     (8'd0),
    .cpl_valid      (cpl_valid),
    .cpl            (cpl),
    .cpl_ready      (cpl_ready),
    .cpl_posted     (1'b0),
    .quiesce_req    (1'b0),
    .quiesce_ack    (quiesce_ack),
    .miss_stall     (miss_stall)
  );

  write_path #(.REQUESTERS(5)) u_path (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (wr_valid),
    .wr_chan    (wr_chan),
    .wr_cmd     (wr_cmd),
    .wr_last    (wr_last),
    .wr_ready   (wr_ready),
    .main_valid (main_valid),
    .main_cmd   (main_cmd),
    .main_ready (2'b11)
  );

  // control outputs, one bit each
  wire [19:0] control = {desc_pop, buf_rd, word_freed, frame_done, first_resolved, write_closed, stray_packet,
                         rgn_req, xl_req, wr_valid[0], cpl_valid, wr_ready, main_valid,
                         quiesce_ack, miss_stall};

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset) rst = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 5) $display("ERROR: unknown control output %b at %0t", control, $time);
      end
    end
    if (errors == 0) $display("PASS reset");
    else             $display("FAIL reset (%0d cycles with unknown outputs)", errors);
    $finish;
  end

endmodule
