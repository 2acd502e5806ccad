// ============================================================================
// sdram_hold.sv : retire order for entries that wait on a response
// ============================================================================

// Fences and reads are retired only after the core has taken their response.
// Every other entry retires once it has settled in the array.

module sdram_hold #(
  parameter int PW    = 12,
  parameter int RW    = 8,
  parameter int IW    = 2                // depth 2**IW
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          push,
  input  logic [PW-1:0] push_pos,
  input  logic [7:0]    push_tag,
  output logic          full,            // two places kept for decisions in flight
  output logic [IW:0]   waiting,

  output logic          head_valid,      // oldest entry without a response
  output logic [PW-1:0] head_pos,
  output logic [7:0]    head_tag,
  input  logic          respond,
  input  logic [RW-1:0] respond_seq,

  input  logic [PW-1:0] retired,         // queue position of the oldest unretired entry
  input  logic [PW-1:0] settled,         // every entry before this one has settled
  input  logic [RW-1:0] taken,           // responses taken by the core
  output logic          retire
);

  localparam int DEPTH = 1 << IW;

  logic [PW-1:0] pos [DEPTH];
  logic [7:0]    tag [DEPTH];
  logic [RW-1:0] seq [DEPTH];
  logic [IW:0]   fill;
  logic [IW:0]   answer;
  logic [IW:0]   drop;
  logic [IW:0]   used;
  logic          oldest_held;
  logic [RW-1:0] since;

  assign used       = fill - drop;
  assign full       = used >= (IW+1)'(DEPTH - 2);
  assign waiting    = fill - answer;
  assign head_valid = fill != answer;
  assign head_pos   = pos[answer[IW-1:0]];
  assign head_tag   = tag[answer[IW-1:0]];

  // Retire gate, registered. A retire changes the inputs, so the cycle after
  // one never retires and the gate is always taken from the current state.
  logic retire_ready;
  logic retire_last;

  assign since = taken - seq[drop[IW-1:0]] - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ready <= 1'b0;
      oldest_held  <= 1'b0;
      retire_last  <= 1'b0;
    end else begin
      oldest_held  <= (drop != fill) && (pos[drop[IW-1:0]] == retired) && !retire;
      retire_ready <= (retired != settled) && !retire
                      && !((drop != fill) && (pos[drop[IW-1:0]] == retired)
                           && !((drop != answer) && !since[RW-1]));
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
