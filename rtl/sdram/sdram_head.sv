// ============================================================================
// sdram_head.sv : two-entry register stage behind a queue
// ============================================================================

// Every word enters through the spare register, so the block RAM output of
// the queue drives nothing but its D inputs. The take depends on registers
// only, which keeps the queue's read enable off the scheduler's path. A word
// popped every second cycle streams without a gap once the spare is full.

module sdram_head #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare;

  assign in_take = in_valid && !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid   <= spare_valid;
        spare_valid <= 1'b0;
      end
      if (in_take) spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) out_data <= spare;
    if (in_take)           spare    <= in_data;
  end

endmodule
