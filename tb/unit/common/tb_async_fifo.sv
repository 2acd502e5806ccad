// ============================================================================
// tb_async_fifo.sv : bursts through a dual-clock FIFO
// ============================================================================

`timescale 1ns / 1ps

module tb_async_fifo #(
  parameter bit FULL_REGISTERED = 1'b0
);

  localparam int ADDR  = 4;
  localparam int DEPTH = 1 << ADDR;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        rst = 1'b1;
  logic        wr_en = 1'b0, wr_full, rd_en = 1'b0, rd_valid;
  logic [15:0] wr_data = '0, rd_data;
  int          sent = 0, received = 0, errors = 0, full_cycles = 0, phase = 0;

  always #4    wr_clk = ~wr_clk;
  always #5.55 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(16), .ADDR(ADDR), .FULL_REGISTERED(FULL_REGISTERED)) dut (
    .wr_clk, .wr_rst (rst), .wr_en, .wr_data, .wr_full, .wr_level (),
    .rd_clk, .rd_rst (rst), .rd_en, .rd_data, .rd_valid, .rd_level (), .rd_written ()
  );

  // Phases alternate a fast writer with a slow reader and the reverse, so
  // the FIFO fills, writes arrive back to back at the full edge, and it drains.
  always @(posedge wr_clk) phase <= ($time / 2000) % 2;

  // writer: a counting sequence
  always @(posedge wr_clk) begin
    if (!rst) begin
      if (wr_en && !wr_full) begin
        sent++;
        wr_data <= wr_data + 16'd1;
      end
      if (wr_full) full_cycles++;
      wr_en <= phase == 0 ? $urandom_range(7) != 0 : $urandom_range(3) == 0;
    end
  end

  // reader: must see 0, 1, 2, ... in order
  always @(posedge rd_clk) begin
    if (!rst) begin
      if (rd_valid && rd_en) begin
        if (rd_data != 16'(received)) begin
          errors++;
          if (errors < 5) $display("tb_async_fifo: got %0d, expected %0d", rd_data, 16'(received));
        end
        received++;
      end
      rd_en <= phase == 0 ? $urandom_range(3) == 0 : $urandom_range(7) != 0;
    end
  end

  initial begin
    repeat (4) @(posedge rd_clk);
    rst = 1'b0;
    repeat (40000) @(posedge wr_clk);
    if (received < 8000) errors++;
    if (full_cycles < 1000) errors++;
    if (sent - received > DEPTH + 1 || sent < received) errors++;
    $display("tb_async_fifo: %0d sent, %0d received, %0d full cycles, %0d errors",
             sent, received, full_cycles, errors);
    if (errors == 0) $display("PASS tb_async_fifo");
    else             $display("FAIL tb_async_fifo");
    $finish;
  end

endmodule
