// ============================================================================
// write_path.sv : shared 64-bit write path to both channels
// ============================================================================

module write_path
  import atb_pkg::*;
#(
  parameter int REQUESTERS = 5
) (
  input  logic                       clk,
  input  logic                       rst,

  // requesters, four engines and the completion ring writer
  input  logic      [REQUESTERS-1:0] wr_valid,
  input  logic      [REQUESTERS-1:0] wr_chan,
  input  chan_cmd_t [REQUESTERS-1:0] wr_cmd,
  input  logic      [REQUESTERS-1:0] wr_last,
  output logic      [REQUESTERS-1:0] wr_ready,

  // channel main queues
  output logic      [1:0]            main_valid,
  output chan_cmd_t [1:0]            main_cmd,
  input  logic      [1:0]            main_ready
);

  // ==========================================================================
  // Run arbiter
  // ==========================================================================
  // The grant is held from a run's first word until its last word is taken.
  // The next owner is chosen in that same cycle, with the finishing owner
  // left out, so back-to-back runs of different requesters leave no bubble.
  // Priority goes first to the requesters above the last owner.
  logic [REQUESTERS-1:0] owner_hot;
  logic [REQUESTERS-1:0] above;
  logic                  busy;
  logic [1:0]            chan_ready;
  logic                  take;
  logic                  finish;
  logic                  take_chan;
  chan_cmd_t             take_cmd;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] pick_hot;
  logic [REQUESTERS-1:0] pick_above;

  assign busy = |owner_hot;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) wr_ready[i] = owner_hot[i] && chan_ready[wr_chan[i]];
  end

  assign take      = |(wr_ready & wr_valid);
  assign finish    = |(wr_ready & wr_valid & wr_last);
  assign take_chan = |(owner_hot & wr_chan);

  always_comb begin
    take_cmd = '0;
    for (int i = 0; i < REQUESTERS; i++) if (owner_hot[i]) take_cmd = take_cmd | wr_cmd[i];
  end

  // round robin
  assign candidates = wr_valid & ~(finish ? owner_hot : '0);

  always_comb begin
    logic found;
    logic [REQUESTERS-1:0] high;
    high     = candidates & above;
    pick_hot = '0;
    found    = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (!found && high[i]) begin
        pick_hot[i] = 1'b1;
        found       = 1'b1;
      end
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      if (!found && candidates[i]) begin
        pick_hot[i] = 1'b1;
        found       = 1'b1;
      end
    end
    pick_above = '0;
    for (int i = 1; i < REQUESTERS; i++) pick_above[i] = pick_above[i-1] | pick_hot[i-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_hot <= '0;
      above     <= '0;
    end else if (!busy || finish) begin
      owner_hot <= pick_hot;
      if (|pick_hot) above <= pick_above;
    end
  end

  // ==========================================================================
  // Channel output registers with skid
  // ==========================================================================
  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic      skid_valid;
    chan_cmd_t skid_cmd;
    logic      push;

    assign chan_ready[c] = !skid_valid;
    assign push          = take && take_chan == 1'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        main_valid[c] <= 1'b0;
        skid_valid    <= 1'b0;
      end else if (main_ready[c] || !main_valid[c]) begin
        if (skid_valid) begin
          main_valid[c] <= 1'b1;
          skid_valid    <= 1'b0;
        end else begin
          main_valid[c] <= push;
        end
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (main_ready[c] || !main_valid[c]) begin
        main_cmd[c] <= skid_valid ? skid_cmd : take_cmd;
      end else if (push) begin
        skid_cmd <= take_cmd;
      end
    end
  end

endmodule
