// ============================================================================
// region_counters.sv : per-region byte and violation counters
// ============================================================================

module region_counters
  import atb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // requests, one at a time
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_index,
  input  logic [11:0] req_tag,
  input  logic [31:0] req_bytes,
  input  logic        req_violation,

  // answers
  output logic        ans_valid,
  output logic [47:0] ans_bytes,
  output logic [31:0] ans_violations
);

  // ==========================================================================
  // Request
  // ==========================================================================
  logic        sweeping;
  logic        pending;
  logic        launch;
  logic [3:0]  step;
  logic [7:0]  index;
  logic [11:0] tag;
  logic        violation;
  logic [31:0] addend;
  logic        is_update;
  logic        is_read;
  logic        is_stale;
  logic        is_commit;
  logic        is_zero;

  // A request that meets the sweep waits in the request registers.
  assign launch = !sweeping && (req_valid || pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      step    <= '0;
    end else begin
      if (req_valid && sweeping) pending <= 1'b1;
      else if (launch)           pending <= 1'b0;
      step <= {step[2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      index     <= req_index;
      tag       <= req_tag;
      violation <= req_violation;
      is_update <= req_op == CNT_UPDATE;
      is_read   <= req_op == CNT_READ || req_op == CNT_READ_CLEAR;
      is_stale  <= req_op == CNT_STALE;
      is_commit <= req_op == CNT_COMMIT;
      is_zero   <= req_op == CNT_READ_CLEAR || req_op == CNT_COMMIT;
    end
  end

  // the byte count is added in step 1 and the addend is zero for the
  // violation row in step 2
  always_ff @(posedge clk) begin
    if (step[1])        addend <= '0;
    else if (req_valid) addend <= req_bytes;
  end

  // ==========================================================================
  // Counter rows
  // ==========================================================================
  // Region r holds row 2r {tag, bytes} and row 2r + 1 {violations}. The rows
  // are read in launch and step 0 and written back in steps 2 and 3. The tag
  // sits in its own two 9-bit byte lanes, so only a commit and the sweep
  // write it.
  localparam int ROWS    = 2 * COUNTED_REGIONS;
  localparam int TAG_LSB = 54;

  (* no_rw_check *)
  logic [71:0] counts [ROWS];
  logic [71:0] row_out;
  logic [71:0] row;
  logic [8:0]  read_row;
  logic [8:0]  write_row;
  logic        write_count;
  logic        write_tag;
  logic        hit;
  logic        hit_q;
  logic        carry_in;
  logic [48:0] sum;
  logic [47:0] sum_q;
  logic [11:0] tag_out;
  logic [31:0] stale;

  initial for (int i = 0; i < ROWS; i++) counts[i] = '0;

  assign read_row = {req_valid ? req_index : index, step[0]};

  always_ff @(posedge clk) begin
    if (write_count) counts[write_row][53:0]  <= {6'b0, sum_q};
    if (write_tag)   counts[write_row][71:54] <= {6'b0, tag_out};
  end

  always_ff @(posedge clk) begin
    row_out <= counts[read_row];
    row     <= row_out;
  end

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================
  // One adder serves both rows: the byte sum in step 1 and the violation
  // increment, as its carry in, in step 2.
  assign hit = row[TAG_LSB +: 12] == tag;
  assign sum = {row[47:0], 1'b1} + {16'b0, addend, carry_in};

  always_ff @(posedge clk) begin
    carry_in <= step[1] && violation;
    if (step[1]) hit_q <= hit;

    // a clear, a commit and the sweep write zeros
    if (rst || sweeping || is_zero) sum_q <= '0;
    else                            sum_q <= sum[48:1];

    if (rst || sweeping) tag_out <= '0;
    else                 tag_out <= tag;
  end

  // The violation row takes any carry out of bit 31, which is never read.
  assign write_row   = sweeping ? stale[8:0] : {index, step[3]};
  assign write_count = sweeping || ((step[2] || step[3]) && (is_zero || (is_update && hit_q)));
  assign write_tag   = sweeping || (step[2] && is_commit);

  // ==========================================================================
  // Sweep and stale keys
  // ==========================================================================
  // The stale-key counter steps through the rows during the sweep and
  // restarts from zero at its end, which saves a row counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      stale    <= '0;
    end else if (sweeping && stale[9]) begin
      sweeping <= 1'b0;
      stale    <= '0;
    end else if (sweeping || (step[1] && is_update && !hit)) begin
      stale <= stale + 32'd1;
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================
  assign ans_valid = step[3];

  always_ff @(posedge clk) begin
    if (step[1]) begin
      if (is_read)       ans_bytes <= row[47:0];
      else if (is_stale) ans_bytes <= {16'b0, stale};
      else               ans_bytes <= '0;
    end
    if (step[2]) begin
      if (is_read) ans_violations <= row[31:0];
      else         ans_violations <= '0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && req_valid && (pending || step != 4'b0))
      $error("region_counters: request at %0t while one is in progress", $time);
  end
`endif

endmodule
