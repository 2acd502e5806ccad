// ============================================================================
// cdc_sync.sv : two-flop level synchronizer
// ============================================================================

`ifdef ATB_SYNC_JITTER
// ============================================================================
// Simulation only: jitter streams and totals
// ============================================================================
package cdc_jitter_pkg;

  int instances = 0;
  int resets    = 0;
  int changes   = 0;
  int late      = 0;

  // Each instance draws from its own xorshift stream, seeded by +sync_seed
  // and its path. The simulator's $random(seed) is avoided because it also
  // moves the stream that the testbench draws from.
  function automatic int unsigned seed_of(input string path);
    int unsigned seed;
    if (!$value$plusargs("sync_seed=%d", seed)) seed = 1;
    for (int i = 0; i < path.len(); i++) seed = seed * 31 + int'(path[i]);
    return seed == 0 ? 32'h1234_5678 : seed;
  endfunction

  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
`endif

module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync;

`ifndef ATB_SYNC_JITTER
  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end
`else
  // ==========================================================================
  // Simulation only: a random extra cycle per bit change
  // ==========================================================================
  // Only the bits of the last change before an edge can be caught
  // metastable, so only they may be taken a cycle late. A bit that changed
  // earlier in the same cycle had a source period to settle, and delaying it
  // would show the first flop a value that the bus never held.
  realtime          changed [WIDTH];
  realtime          last_change = 0.0;
  realtime          last_edge   = 0.0;
  logic [WIDTH-1:0] d_seen;
  int unsigned      seed;
  int               index;

  initial begin
    seed  = cdc_jitter_pkg::seed_of($sformatf("%m"));
    index = cdc_jitter_pkg::instances++;
    for (int i = 0; i < WIDTH; i++) changed[i] = 0.0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== d_seen[i]) changed[i] = $realtime;
    last_change = $realtime;
    d_seen      = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    taken = d;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== meta[i] && changed[i] >= last_edge && changed[i] == last_change) begin
        cdc_jitter_pkg::changes++;
        seed = cdc_jitter_pkg::next_state(seed);
        if (seed[16]) begin
          taken[i] = meta[i];
          cdc_jitter_pkg::late++;
        end
      end
    end
    last_edge = $realtime;
    meta <= taken;
    sync <= meta;
  end

  final begin
    if (index == 0)
      $display("cdc_sync: jitter on %0d synchronizers and %0d reset synchronizers, %0d of %0d bit changes taken one cycle late",
               cdc_jitter_pkg::instances, cdc_jitter_pkg::resets, cdc_jitter_pkg::late, cdc_jitter_pkg::changes);
  end
`endif

  assign q = sync;

endmodule
