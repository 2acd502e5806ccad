// ============================================================================
// chip_model.sv : behavioral USB FIFO bridge chip, 245 synchronous mode
// ============================================================================

`timescale 1ns / 1ps

module chip_model (
  input  logic        clk,
  input  logic [31:0] card_data,
  input  logic [3:0]  card_be,
  input  logic        card_oe,
  output logic [31:0] chip_data,
  output logic [3:0]  chip_be,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n
);

  // host side queues and controls
  logic [35:0] h2c [$];             // {BE, DATA}
  logic [31:0] c2h [$];
  bit          pause     = 1'b0;   // host stops reading, TXE_N held high
  int          jitter    = 0;      // percent chance per cycle of a full period
  bit          short_txe = 1'b0;   // break the two-cycle TXE_N rule
  int          errors    = 0;
  int          refused   = 0;      // write attempts while TXE_N was high
  int          busy      = 0;
  bit          armed     = 1'b0;    // bus rules checked after reset

  logic [35:0] head;

  assign chip_data = !oe_n ? head[31:0] : 32'hDEAD_BEEF;
  assign chip_be   = !oe_n ? head[35:32] : 4'h0;

  initial begin
    txe_n = 1'b1;
    rxf_n = 1'b1;
    head  = '0;
  end

  always @(posedge clk) begin
    // card to host
    if (!wr_n && !txe_n) begin
      if (!card_oe || card_be != 4'hF) begin
        errors++;
        $display("%0t CHIP: write without DATA driven", $time);
      end
      c2h.push_back(card_data);
    end
    if (!wr_n && txe_n) refused++;

    // host to card
    if (!rd_n && !oe_n && !rxf_n) void'(h2c.pop_front());

    // bus rules
    if (armed && !oe_n && card_oe) begin
      errors++;
      $display("%0t CHIP: DATA driven from both sides", $time);
    end
    if (armed && !rd_n && oe_n) begin
      errors++;
      $display("%0t CHIP: RD_N low without OE_N", $time);
    end
    if (armed && !wr_n && !oe_n) begin
      errors++;
      $display("%0t CHIP: WR_N low while OE_N low", $time);
    end

    // full periods of the chip's transmit buffer
    if (busy > 0) busy--;
    else if (jitter > 0 && $urandom_range(99) < jitter)
      busy = short_txe ? 1 : $urandom_range(2, 8);

    txe_n <= #1 pause || busy > 0;
    rxf_n <= #1 h2c.size() == 0;
    head  <= #1 (h2c.size() != 0) ? h2c[0] : 36'h0;
  end

endmodule
