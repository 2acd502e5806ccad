// ============================================================================
// tb_pipe_stage.sv : random valid and ready through a pipe stage
// ============================================================================

`timescale 1ns / 1ps

module tb_pipe_stage #(
  parameter bit SKID = 1'b1
);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0, in_ready, out_valid, out_ready = 1'b0;
  logic [15:0] in_data = '0, out_data;
  int          sent = 0, received = 0, errors = 0;
  int          plant;

  always #5 clk = ~clk;

  pipe_stage #(.WIDTH(16), .SKID(SKID)) dut (.*);

  // source: a counting sequence
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        sent++;
        in_data <= in_data + 16'd1;
      end
      in_valid <= ($urandom_range(3) != 0);
    end
  end

  // sink: must see 0, 1, 2, ... in order
  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid && out_ready) begin
        if (out_data != 16'(received + plant)) begin
          errors++;
          if (errors < 5) $display("tb_pipe_stage: got %0d, expected %0d", out_data, 16'(received + plant));
        end
        received++;
      end
      out_ready <= ($urandom_range(2) != 0);
    end
  end

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (20000) @(posedge clk);
    if (received < (SKID ? 5000 : 3000)) errors++;
    if (sent - received > 2 || sent < received) errors++;
    $display("tb_pipe_stage: %0d sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) $display("PASS tb_pipe_stage");
    else             $display("FAIL tb_pipe_stage");
    $finish;
  end

endmodule
