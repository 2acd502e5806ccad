// ============================================================================
// sdram_head.sv : two-entry register stage behind a queue
// ============================================================================

// Every word enters through the spare register, so the block RAM output of
// the queue drives nothing but its D inputs. The take depends on registers
// only, which keeps the queue's read enable off the scheduler's path. A word
// popped every second cycle streams without a gap once the spare is full.
//
// The low LATE bits follow the rest one cycle later, which takes them off the
// pop's fanout. The spare holds still in that cycle, and no head is popped
// or decided on in the first cycle after it loads, so the user must read them
// no earlier than the second cycle.

module sdram_head #(
  parameter int WIDTH = 8,
  parameter int LATE  = 0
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

  logic load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic load_late;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load = !out_valid || pop;

  always_ff @(posedge clk) load_late <= load;

  always_ff @(posedge clk) begin
    if (load)    out_data[WIDTH-1:LATE] <= spare[WIDTH-1:LATE];
    if (in_take) spare                  <= in_data;
  end

  if (LATE > 0) begin : g_late
    always_ff @(posedge clk) if (load_late) out_data[LATE-1:0] <= spare[LATE-1:0];
  end

endmodule
