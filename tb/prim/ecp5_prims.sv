// ============================================================================
// ecp5_prims.sv : behavioral models of the ECP5 primitives used
// ============================================================================

`timescale 1ns / 1ps

// The models keep the full parameter and port lists of the primitives, most
// of which they do not use, and compare untyped string parameters.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

// ============================================================================
// EHXPLLL
// ============================================================================
// The model measures the CLKI period, checks the divider settings against
// the device's PFD and VCO ranges and, after LOCK_CYCLES reference edges at
// a steady period, starts every enabled output. Before lock, an interval
// that departs from the one before by more than an eighth (a pause, a
// missed edge or a change of frequency) restarts the count at that edge. The feedback output is aligned to CLKI (the
// feedback path removes the clock tree delay), and each other output is
// offset by its CPHASE and FPHASE difference in VCO periods. RST (when
// PLLRST_ENA is set) drops LOCK and stops the outputs. When CLKI stops for
// three periods, LOCK drops but the outputs run on at their last frequency,
// as a free-running VCO does, and a returning CLKI relocks with a new phase.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_CYCLES      = 32              // model only
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam int FB_OUT_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam real FB_PHASE  = (FEEDBK_PATH == "CLKOS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                          CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;

  logic    held;
  logic    run;
  logic    locked;
  int      edges;
  int      generation;
  realtime last_edge;
  realtime interval;
  realtime ref_period;
  realtime vco_period;
  realtime epoch;

  assign held    = RST && (PLLRST_ENA == "ENABLED");
  assign LOCK    = locked;
  assign INTLOCK = locked;
  assign REFCLK  = CLKI;

  initial begin
    run        = 1'b0;
    locked     = 1'b0;
    edges      = 0;
    last_edge  = 0.0;
    interval   = 0.0;
    ref_period = 0.0;
    vco_period = 0.0;
    epoch      = 0.0;
    generation = 0;
  end

  // reference measurement and lock
  always @(posedge CLKI or posedge held) begin
    if (held) begin
      run    = 1'b0;
      locked = 1'b0;
      edges  = 0;
    end else begin
      if (edges > 0) begin
        interval = $realtime - last_edge;
        if (!locked && ref_period > 0.0 &&
            (interval > ref_period * 1.125 || interval < ref_period * 0.875)) begin
          edges      = 0;
          ref_period = 0.0;
        end else begin
          ref_period = interval;
        end
      end
      last_edge = $realtime;
      if (edges <= LOCK_CYCLES) edges = edges + 1;
      if (edges == LOCK_CYCLES && ref_period > 0.0) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_OUT_DIV);
        if (ref_period * CLKI_DIV > 320.0 || ref_period * CLKI_DIV < 2.5)
          $error("%m: PFD at %0.3f MHz is outside 3.125 to 400 MHz", 1000.0 / (ref_period * CLKI_DIV));
        else if (vco_period > 2.5 || vco_period < 1.25)
          $error("%m: VCO at %0.3f MHz is outside 400 to 800 MHz", 1000.0 / vco_period);
        else begin
          generation = generation + 1;
          epoch      = $realtime;
          run        = 1'b1;
          locked     = 1'b1;
        end
      end
    end
  end

  // loss of reference
  always begin
    wait (locked);
    #(ref_period);
    if ($realtime - last_edge > 3.0 * ref_period) begin
      locked = 1'b0;
      edges  = 0;
    end
  end

  // ==========================================================================
  // Output generators
  // ==========================================================================
  // Edge times are taken from the lock epoch, so rounding to the time
  // precision never accumulates. A new lock starts a new generation.
  localparam real OP_PHASE  = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
  localparam real OS_PHASE  = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
  localparam real OS2_PHASE = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
  localparam real OS3_PHASE = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;

  function automatic realtime edge_time(input real phase, input int divide, input longint half);
    realtime period;
    realtime offset;
    period = vco_period * divide;
    offset = (phase - FB_PHASE) * vco_period;
    while (offset < 0.0) offset = offset + period;
    return epoch + offset + half * period / 2.0;
  endfunction

  if (CLKOP_ENABLE == "ENABLED") begin : g_op
    longint half;
    int     owner;
    always begin
      CLKOP = 1'b0;
      wait (run);
      owner = generation;
      half  = 0;
      while (run && owner == generation) begin
        if (edge_time(OP_PHASE, CLKOP_DIV, half) > $realtime)
          #(edge_time(OP_PHASE, CLKOP_DIV, half) - $realtime);
        if (run && owner == generation) CLKOP = (half % 2 == 0);
        half = half + 1;
      end
    end
  end else begin : g_op_off
    assign CLKOP = 1'b0;
  end

  if (CLKOS_ENABLE == "ENABLED") begin : g_os
    longint half;
    int     owner;
    always begin
      CLKOS = 1'b0;
      wait (run);
      owner = generation;
      half  = 0;
      while (run && owner == generation) begin
        if (edge_time(OS_PHASE, CLKOS_DIV, half) > $realtime)
          #(edge_time(OS_PHASE, CLKOS_DIV, half) - $realtime);
        if (run && owner == generation) CLKOS = (half % 2 == 0);
        half = half + 1;
      end
    end
  end else begin : g_os_off
    assign CLKOS = 1'b0;
  end

  if (CLKOS2_ENABLE == "ENABLED") begin : g_os2
    longint half;
    int     owner;
    always begin
      CLKOS2 = 1'b0;
      wait (run);
      owner = generation;
      half  = 0;
      while (run && owner == generation) begin
        if (edge_time(OS2_PHASE, CLKOS2_DIV, half) > $realtime)
          #(edge_time(OS2_PHASE, CLKOS2_DIV, half) - $realtime);
        if (run && owner == generation) CLKOS2 = (half % 2 == 0);
        half = half + 1;
      end
    end
  end else begin : g_os2_off
    assign CLKOS2 = 1'b0;
  end

  if (CLKOS3_ENABLE == "ENABLED") begin : g_os3
    longint half;
    int     owner;
    always begin
      CLKOS3 = 1'b0;
      wait (run);
      owner = generation;
      half  = 0;
      while (run && owner == generation) begin
        if (edge_time(OS3_PHASE, CLKOS3_DIV, half) > $realtime)
          #(edge_time(OS3_PHASE, CLKOS3_DIV, half) - $realtime);
        if (run && owner == generation) CLKOS3 = (half % 2 == 0);
        half = half + 1;
      end
    end
  end else begin : g_os3_off
    assign CLKOS3 = 1'b0;
  end

  assign CLKINTFB = 1'b0;

endmodule

// ============================================================================
// DELAYG
// ============================================================================
// USER_DEFINED applies DEL_VALUE taps of TAP_NS each. The named modes are
// calibrated by the device against its clock tree, so the model passes them
// with no delay.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real TAP_NS = 0.025               // model only
) (
  input  logic A,
  output logic Z
);

  localparam real DELAY = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP_NS : 0.0;

  assign #(DELAY) Z = A;

endmodule

// ============================================================================
// IDDRX1F
// ============================================================================
// Q0 holds the value sampled at one rising edge and Q1 the value of the
// following falling edge. Both are presented at the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule

// ============================================================================
// ODDRX1F
// ============================================================================
// D0 and D1 are taken at the rising edge. D0 drives Q while SCLK is high and
// D1 while it is low.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic second;

  initial begin
    Q      = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q      <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q      <= D0;
      second <= D1;
    end else begin
      Q      <= second;
    end

endmodule

// ============================================================================
// BB
// ============================================================================
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// ============================================================================
// I/O register cells
// ============================================================================
// The initial values stand for the global set and reset at configuration.
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule

module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
