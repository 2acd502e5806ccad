// ============================================================================
// sdram_hold.sv : retire order for entries that wait on a response
// ============================================================================

// Fences and reads are retired only after the core has taken their response.
// Every other entry retires once it has settled in the array.
//
// Positions are kept and compared in CW bits. Every position in play lies
// within one queue depth of the retire position, so CW = queue address bits
// plus one keeps equality and the sign of a difference exact.

module sdram_hold #(
  parameter int CW    = 10,
  parameter int RW    = 8,
  parameter int IW    = 2                // depth 2**IW
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          push,
  input  logic [CW-1:0] push_pos,
  input  logic [7:0]    push_tag,
  output logic          full,            // two places kept for decisions in flight
  output logic [IW:0]   waiting,

  output logic          head_valid,      // oldest entry without a response
  output logic [CW-1:0] head_pos,
  output logic [7:0]    head_tag,
  input  logic          respond,
  input  logic [RW-1:0] respond_seq,

  input  logic [CW-1:0] retired,         // queue position of the oldest unretired entry
  input  logic [CW-1:0] settled,         // every entry before this one has settled
  input  logic [RW-1:0] taken,           // responses taken by the core
  output logic          retire
);

  localparam int DEPTH = 1 << IW;

  logic [CW-1:0] pos [DEPTH];
  logic [7:0]    tag [DEPTH];
  logic [RW-1:0] seq [DEPTH];
  logic [IW:0]   fill;
  logic [IW:0]   answer;
  logic [IW:0]   drop;
  logic [IW:0]   used;
  logic          oldest_held;
  logic          drop_here;
  logic [RW-1:0] since;
  logic [CW-1:0] drop_pos;
  logic [RW-1:0] drop_seq;
  logic          drop_stale;

  // Full is registered and counts the push of this cycle, but not the drop.
  assign used       = fill - drop;
  assign waiting    = fill - answer;
  assign head_valid = fill != answer;
  assign head_pos   = pos[answer[IW-1:0]];
  assign head_tag   = tag[answer[IW-1:0]];

  // Retire gate, registered. A retire changes the inputs, so the cycle after
  // one never retires and the gate is always taken from the current state.
  logic retire_ready;
  logic retire_last;

  // The oldest entry is read into registers, which trail a new entry, a new
  // response or a push into an empty hold by one cycle. No retire is
  // decided from them in that cycle.
  always_ff @(posedge clk) begin
    drop_pos <= pos[drop[IW-1:0]];
    drop_seq <= seq[drop[IW-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) drop_stale <= 1'b1;
    else     drop_stale <= (retire && oldest_held) || (push && fill == drop) || (respond && answer == drop);
  end

  assign since     = taken - drop_seq - 1'b1;
  assign drop_here = (drop != fill) && (drop_pos == retired);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ready <= 1'b0;
      oldest_held  <= 1'b0;
      retire_last  <= 1'b0;
    end else begin
      oldest_held  <= drop_here && !retire;
      retire_ready <= (retired != settled) && !retire && !drop_stale
                      && !(drop_here && !((drop != answer) && !since[RW-1]));
      retire_last  <= retire;
    end
  end

  assign retire = retire_ready && !retire_last;

  always_ff @(posedge clk) begin
    if (push) begin
      pos[fill[IW-1:0]] <= push_pos;
      tag[fill[IW-1:0]] <= push_tag;
    end
    if (respond) seq[answer[IW-1:0]] <= respond_seq;
  end

  // Both levels are kept as nets, so the push enters at the last LUT.
  (* keep *) logic full_now;
  (* keep *) logic full_pushed;

  assign full_now    = used >= (IW+1)'(DEPTH - 2);
  assign full_pushed = used >= (IW+1)'(DEPTH - 3);

  always_ff @(posedge clk) begin
    if (rst) full <= 1'b0;
    else     full <= full_now || (push && full_pushed);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill   <= '0;
      answer <= '0;
      drop   <= '0;
    end else begin
      if (push)                  fill   <= fill + 1'b1;
      if (respond)               answer <= answer + 1'b1;
      if (retire && oldest_held) drop   <= drop + 1'b1;
    end
  end

endmodule
