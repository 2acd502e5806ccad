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
  // One entry each, so an engine holds at most one completed write beyond its
  // fence list, which the latency bound counts. The queue takes a record
  // every nine cycles at most, so half rate is enough.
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
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= '0;
    end else begin
      if (ev_ready[0]) ev_valid[0] <= 1'b0;
      if (ev_ready[1]) ev_valid[1] <= 1'b0;
      if (rgn_event && !ev_valid[0]) begin
        ev_valid[0] <= 1'b1;
        ev_info[0]  <= {4'h0, rgn_event_index};
      end
      if (xl_event && !ev_valid[1]) begin
        ev_valid[1] <= 1'b1;
        ev_info[1]  <= {3'h0, xl_event_index};
      end
    end
  end

  assign ev_code   = {EV_ECC_DOUBLE, EV_ECC_DOUBLE};
  assign ev_detail = '0;

endmodule
