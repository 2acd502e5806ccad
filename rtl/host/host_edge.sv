// ============================================================================
// host_edge.sv : registered boundary between the host unit and the core
// ============================================================================

// Every handshake that reaches the host unit from the core is cut here by a
// registered stage, so no ready signal runs through both units in a cycle.

module host_edge
  import atb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // completions, engines to host unit
  input  logic [3:0]              cpl_in_valid,
  input  completion_t [3:0]       cpl_in,
  output logic [3:0]              cpl_in_ready,
  output logic [3:0]              cpl_out_valid,
  output completion_t [3:0]       cpl_out,
  input  logic [3:0]              cpl_out_ready,
  input  logic                    cpl_posted_in,
  input  logic [1:0]              cpl_posted_port,
  output logic [3:0]              cpl_posted_out,

  // walker reads, cache to host unit
  input  logic                    walk_in_valid,
  input  logic                    walk_in_chan,
  input  chan_cmd_t               walk_in_cmd,
  output logic                    walk_in_ready,
  output logic                    walk_out_valid,
  output logic                    walk_out_chan,
  output chan_cmd_t               walk_out_cmd,
  input  logic                    walk_out_ready,

  // quiesce answers
  input  logic [3:0]              quiesce_ack_in,
  output logic [3:0]              quiesce_ack_out,

  // ECC events, held until the host unit takes them
  input  logic                    rgn_event,
  input  logic [11:0]             rgn_event_index,
  input  logic                    xl_event,
  input  logic [12:0]             xl_event_index,
  output logic [1:0]              ev_valid,
  output logic [1:0][7:0]         ev_code,
  output logic [1:0][15:0]        ev_info,
  output logic [1:0][63:0]        ev_detail,
  input  logic [1:0]              ev_ready
);

  // ==========================================================================
  // Completion stages
  // ==========================================================================
  // One entry each. The queue takes a record every nine cycles at most, so
  // half rate is enough. The posted pulses return to the engines, which
  // count a write as held until then.
  for (genvar p = 0; p < 4; p++) begin : g_cpl
    pipe_stage #(.WIDTH($bits(completion_t)), .SKID(1'b0)) u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (cpl_in_valid[p]),
      .in_data   (cpl_in[p]),
      .in_ready  (cpl_in_ready[p]),
      .out_valid (cpl_out_valid[p]),
      .out_data  (cpl_out[p]),
      .out_ready (cpl_out_ready[p])
    );
  end

  always_ff @(posedge clk) cpl_posted_out <= (rst || !cpl_posted_in) ? 4'h0 : 4'b0001 << cpl_posted_port;

  // ==========================================================================
  // Walker read stage
  // ==========================================================================
  pipe_stage #(.WIDTH(1 + $bits(chan_cmd_t))) u_walk (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (walk_in_valid),
    .in_data   ({walk_in_chan, walk_in_cmd}),
    .in_ready  (walk_in_ready),
    .out_valid (walk_out_valid),
    .out_data  ({walk_out_chan, walk_out_cmd}),
    .out_ready (walk_out_ready)
  );

  // ==========================================================================
  // Quiesce answers
  // ==========================================================================
  always_ff @(posedge clk) quiesce_ack_out <= rst ? 4'h0 : quiesce_ack_in;

  // ==========================================================================
  // ECC events
  // ==========================================================================
  // One event per table waits at a time. Errors of that table that arrive
  // while it waits are merged into it and counted in its word 2, so the
  // events ahead of a completion stay bounded. R_ECC_DOUBLE counts them all.
  logic [1:0]       event_in;
  logic [1:0][15:0] event_index;
  logic [1:0][15:0] merged;

  assign event_in    = {xl_event, rgn_event};
  assign event_index = {{3'h0, xl_event_index}, {4'h0, rgn_event_index}};

  for (genvar t = 0; t < 2; t++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst) begin
        ev_valid[t] <= 1'b0;
        merged[t]   <= '0;
      end else if (event_in[t] && (!ev_valid[t] || ev_ready[t])) begin
        ev_valid[t] <= 1'b1;
        ev_info[t]  <= event_index[t];
        merged[t]   <= '0;
      end else begin
        if (ev_ready[t]) ev_valid[t] <= 1'b0;
        if (event_in[t] && merged[t] != 16'hFFFF) merged[t] <= merged[t] + 16'd1;
      end
    end

    assign ev_detail[t] = {16'b0, merged[t], 32'b0};     // w2, w3
  end

  assign ev_code = {EV_ECC_DOUBLE, EV_ECC_DOUBLE};

endmodule
