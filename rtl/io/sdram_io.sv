// ============================================================================
// sdram_io.sv : SDR SDRAM channel pins, registered in the I/O cells
// ============================================================================

module sdram_io (
  input  logic        sdram_clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  // Low in the first half, high in the second, so the SDRAM samples each
  // command and write word half a period after the I/O registers launch it.
  ODDRX1F u_clk (
    .SCLK (sdram_clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sd_clk)
  );

  // ==========================================================================
  // Command and address
  // ==========================================================================
  // The command strobes power up high (deselect) and CKE powers up low.
  OFS1P3DX u_cke (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(cke), .Q(sd_cke));

  OFS1P3BX u_cs_n  (.SCLK(sdram_clk), .SP(1'b1), .PD(1'b0), .D(cs_n),  .Q(sd_cs_n));
  OFS1P3BX u_ras_n (.SCLK(sdram_clk), .SP(1'b1), .PD(1'b0), .D(ras_n), .Q(sd_ras_n));
  OFS1P3BX u_cas_n (.SCLK(sdram_clk), .SP(1'b1), .PD(1'b0), .D(cas_n), .Q(sd_cas_n));
  OFS1P3BX u_we_n  (.SCLK(sdram_clk), .SP(1'b1), .PD(1'b0), .D(we_n),  .Q(sd_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    OFS1P3DX u_ff (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(ba[i]), .Q(sd_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_a
    OFS1P3DX u_ff (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(addr[i]), .Q(sd_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    OFS1P3DX u_ff (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(dqm[i]), .Q(sd_dqm[i]));
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  // Output, tristate and input registers share each DQ I/O cell. The
  // tristate register powers up set, so the bus starts released.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_q;
    logic tri_q;
    logic pin_in;

    OFS1P3DX u_out (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(dq_out[i]), .Q(out_q));
    OFS1P3BX u_tri (.SCLK(sdram_clk), .SP(1'b1), .PD(1'b0), .D(!dq_oe),    .Q(tri_q));

    BB u_pad (.I(out_q), .T(tri_q), .O(pin_in), .B(sd_dq[i]));

    IFS1P3DX u_in (.SCLK(sdram_clk), .SP(1'b1), .CD(1'b0), .D(pin_in), .Q(dq_in[i]));
  end

endmodule
