// ============================================================================
// pipe_stage.sv : registered valid and ready stage with a skid entry
// ============================================================================

// Both the forward path and the ready path leave from registers, so a stage
// can be placed between two units that sit far apart. Order is kept. Without
// the skid entry the stage holds one item and passes one every other cycle.

module pipe_stage #(
  parameter int WIDTH = 32,
  parameter bit SKID  = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = SKID ? !skid_valid : !out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!SKID) begin
      if (!out_valid) begin
        out_valid <= in_valid;
        out_data  <= in_data;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end else begin
      if (!out_valid || out_ready) begin
        // output register free: the skid entry goes first
        if (skid_valid) begin
          out_valid  <= 1'b1;
          out_data   <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          out_data  <= in_data;
        end
      end else if (SKID && in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
        skid_data  <= in_data;
      end
    end
  end

endmodule
