// ============================================================================
// tb_clock_stop.sv : crossings reset while the write clock is stopped
// ============================================================================

`timescale 1ns / 1ps

module tb_clock_stop;

  localparam int WORDS = 12;

  logic        wr_clk_on = 1'b1;
  logic        rd_clk_on = 1'b1;
  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst = 1'b1;
  logic        rd_rst = 1'b1;
  logic        wr_en  = 1'b0;
  logic [15:0] wr_data = '0;
  logic [1:0]  wr_phase = '0;
  int          errors = 0;

  always #5.55 if (wr_clk_on) wr_clk = ~wr_clk; else wr_clk = 1'b0;
  always #5    if (rd_clk_on) rd_clk = ~rd_clk; else rd_clk = 1'b0;

  // ==========================================================================
  // Crossings under test
  // ==========================================================================
  logic        fifo_valid, frame_valid, stripe_valid;
  logic [15:0] fifo_data, frame_data, stripe_data;
  logic [11:0] count_dst;
  logic        copy_rst;

  reset_copy u_copy (.clk(wr_clk), .rst_in(wr_rst), .rst_out(copy_rst));

  async_fifo #(.WIDTH(16), .ADDR(4)) u_fifo (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_full (), .wr_level (),
    .rd_clk, .rd_rst, .rd_en (1'b1), .rd_data (fifo_data), .rd_valid (fifo_valid),
    .rd_level (), .rd_written ()
  );

  frame_fifo #(.WIDTH(16), .ADDR(5)) u_frame (
    .wr_clk, .wr_rst, .wr_drop (1'b0), .wr_en, .wr_end (1'b1), .wr_data, .wr_full (),
    .rd_clk, .rd_rst, .rd_en (1'b1), .rd_data (frame_data), .rd_valid (frame_valid),
    .rd_level (), .rd_written (), .rd_fetched ()
  );

  frame_fifo #(.WIDTH(16), .ADDR(5), .FRAME(2)) u_stripe (
    .wr_clk, .wr_rst, .wr_drop (1'b0), .wr_en, .wr_end (wr_phase == 2'd3), .wr_data, .wr_full (),
    .rd_clk, .rd_rst, .rd_en (1'b1), .rd_data (stripe_data), .rd_valid (stripe_valid),
    .rd_level (), .rd_written (), .rd_fetched ()
  );

  cdc_count #(.WIDTH(12)) u_count (
    .src_clk (wr_clk), .src_rst (wr_rst), .src_step (wr_en), .src_count (),
    .dst_clk (rd_clk), .dst_rst (rd_rst), .dst_count (count_dst)
  );

  // ==========================================================================
  // Reader: every word in order from the value expected next
  // ==========================================================================
  logic [15:0] fifo_next, frame_next, stripe_next;

  task automatic take(input string name, input logic valid, input logic [15:0] data,
                      ref logic [15:0] next);
    if (valid) begin
      if (data != next) begin
        errors++;
        if (errors < 10) $display("tb_clock_stop: %s read 0x%04x, expected 0x%04x at %0t", name, data, next, $time);
      end
      next = data + 16'd1;
    end
  endtask

  always @(posedge rd_clk) begin
    take("async_fifo", fifo_valid, fifo_data, fifo_next);
    take("frame_fifo", frame_valid, frame_data, frame_next);
    take("frame_fifo stripes", stripe_valid, stripe_data, stripe_next);
  end

  // ==========================================================================
  // Writer
  // ==========================================================================
  task automatic write_words(input logic [15:0] first);
    wr_data = first;
    wr_phase = '0;
    for (int i = 0; i < WORDS; i++) begin
      @(negedge wr_clk);
      wr_en = 1'b1;
      if (i > 0) begin
        wr_data  = wr_data + 16'd1;
        wr_phase = wr_phase + 2'd1;
      end
    end
    @(negedge wr_clk);
    wr_en = 1'b0;
  endtask

  task automatic expect_words(input logic [15:0] last, input int unsigned count);
    if (fifo_next != last + 16'd1 || frame_next != last + 16'd1 || stripe_next != last + 16'd1) begin
      errors++;
      $display("tb_clock_stop: reader ends at 0x%04x, 0x%04x, 0x%04x, expected 0x%04x",
               fifo_next, frame_next, stripe_next, last + 16'd1);
    end
    if (count_dst != 12'(count)) begin
      errors++;
      $display("tb_clock_stop: count 0x%03x at the reader, expected 0x%03x", count_dst, count);
    end
  endtask

  initial begin
    fifo_next   = 16'h1000;
    frame_next  = 16'h1000;
    stripe_next = 16'h1000;

    // first traffic, all of it read
    repeat (5) @(posedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    repeat (5) @(posedge wr_clk);
    write_words(16'h1000);
    repeat (30) @(posedge rd_clk);
    expect_words(16'h1000 + WORDS - 1, WORDS);

    // Both clocks stop with the reset asserted, and the read clock comes
    // back first and leaves reset while the write clock is still stopped.
    #3;
    wr_rst    = 1'b1;
    rd_rst    = 1'b1;
    wr_clk_on = 1'b0;
    rd_clk_on = 1'b0;
    #3000;
    rd_clk_on = 1'b1;
    repeat (3) @(posedge rd_clk);
    #1 rd_rst = 1'b0;
    fifo_next   = 16'h2000;
    frame_next  = 16'h2000;
    stripe_next = 16'h2000;
    repeat (100) @(posedge rd_clk);
    if (!copy_rst) begin
      errors++;
      $display("tb_clock_stop: reset copy not asserted while its clock is stopped");
    end
    if (count_dst != '0) begin
      errors++;
      $display("tb_clock_stop: count 0x%03x at the reader while the writer is held", count_dst);
    end

    // write clock back, then new traffic only
    wr_clk_on = 1'b1;
    repeat (3) @(posedge wr_clk);
    #1 wr_rst = 1'b0;
    repeat (3) @(posedge wr_clk);
    write_words(16'h2000);
    repeat (30) @(posedge rd_clk);
    expect_words(16'h2000 + WORDS - 1, WORDS);

    if (errors == 0) $display("PASS tb_clock_stop");
    else             $display("FAIL tb_clock_stop: %0d errors", errors);
    $finish;
  end

endmodule
