// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,       // active high, any domain
  output logic rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

`ifndef ATB_SYNC_JITTER
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end
`else
  // ==========================================================================
  // Simulation only: the release taken one cycle late at random
  // ==========================================================================
  realtime     released  = 0.0;
  realtime     last_edge = 0.0;
  int unsigned seed;

  initial begin
    seed = cdc_jitter_pkg::seed_of($sformatf("%m"));
    cdc_jitter_pkg::resets++;
  end

  always @(negedge rst_in) released = $realtime;

  always @(posedge clk or posedge rst_in) begin
    if (rst_in) begin
      chain <= '1;
    end else begin
      logic late;
      late = 1'b0;
      if (chain[0] && released >= last_edge) begin
        cdc_jitter_pkg::changes++;
        seed = cdc_jitter_pkg::next_state(seed);
        late = seed[16];
        if (late) cdc_jitter_pkg::late++;
      end
      last_edge = $realtime;
      chain <= {chain[STAGES-2:0], late};
    end
  end
`endif

  assign rst_out = chain[STAGES-1];

endmodule
