// ============================================================================
// ecp5_cells.sv : cell models for the gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// ============================================================================
// TRELLIS_IO
// ============================================================================
// The install's model tests T against z, which Verilator takes for a
// tristate reaching the top level. Every pad of this design is bidirectional.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  initial if (DIR != "BIDIR") $fatal(1, "%m: direction %s is not modelled", DIR);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// ============================================================================
// DP16KD
// ============================================================================
// The array holds 1,024 rows of 18 bits. A 9-bit port addresses half rows
// with AD13 to AD3, an 18-bit port whole rows with AD13 to AD4 and byte
// enables on AD1 and AD0, and the 36-bit pseudo dual port pairs of rows
// with AD13 to AD5 (write on A with byte enables on AD3 to AD0, data on DIA
// and DIB; read on B, data on DOA and DOB). Only the modes that synthesis
// emits for this design are modelled, and any other stops the run.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter WID                 = 0,
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  localparam bit WIDE = DATA_WIDTH_A == 36;

  logic [17:0] row [1024];
  logic [17:0] out_a;
  logic [17:0] out_b;
  logic [17:0] out_pair;

  wire  [13:0] ad_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire  [13:0] ad_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire  [17:0] di_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire  [17:0] di_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire         clk_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire         clk_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire         rst_a_async = RSTA && RESETMODE == "ASYNC";
  wire         rst_b_async = RSTB && RESETMODE == "ASYNC";

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_pair : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // Supported modes
  initial begin
    if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)) &&
        !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "%m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: output registers and chip-select decode are not modelled");
  end

  // Initial contents
  initial begin
    for (int i = 0; i < 1024; i++) row[i] = INITVAL[i / 16][(i % 16) * 20 +: 18];
    out_a = '0;
    out_b = '0;
    out_pair = '0;
  end

  // Read data of one port in its own width
  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    case (width)
      9:       return {9'd0, row[address[13:4]][address[3] * 9 +: 9]};
      default: return row[address[13:4]];
    endcase
  endfunction

  // Write of one port in its own width, byte lanes of nine bits
  task automatic write_word(input int width, input logic [13:0] address, input logic [17:0] data);
    case (width)
      9:  row[address[13:4]][address[3] * 9 +: 9] <= data[8:0];
      18: begin
        if (address[0]) row[address[13:4]][8:0]  <= data[8:0];
        if (address[1]) row[address[13:4]][17:9] <= data[17:9];
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Port A
  // ==========================================================================
  wire sync_reset_a = RSTA && RESETMODE == "SYNC";
  wire write_a      = CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000 && !sync_reset_a;

  always @(posedge clk_a) begin
    if (write_a && WIDE) begin
      if (ad_a[0]) row[{ad_a[13:5], 1'b0}][8:0]  <= di_a[8:0];
      if (ad_a[1]) row[{ad_a[13:5], 1'b0}][17:9] <= di_a[17:9];
      if (ad_a[2]) row[{ad_a[13:5], 1'b1}][8:0]  <= di_b[8:0];
      if (ad_a[3]) row[{ad_a[13:5], 1'b1}][17:9] <= di_b[17:9];
    end else if (write_a) begin
      write_word(DATA_WIDTH_A, ad_a, di_a);
    end
  end

  always @(posedge clk_a or posedge rst_a_async) begin
    if (rst_a_async || sync_reset_a)
      out_a <= '0;
    else if (CEA && !WIDE && (!write_a || WRITEMODE_A == "READBEFOREWRITE"))
      out_a <= read_word(DATA_WIDTH_A, ad_a);
    else if (CEA && !WIDE && WRITEMODE_A == "WRITETHROUGH")
      out_a <= di_a;
  end

  // ==========================================================================
  // Port B
  // ==========================================================================
  wire sync_reset_b = RSTB && RESETMODE == "SYNC";
  wire write_b      = CEB && WEB && {CSB2, CSB1, CSB0} == 3'b000 && !sync_reset_b && !WIDE;

  always @(posedge clk_b) begin
    if (write_b) write_word(DATA_WIDTH_B, ad_b, di_b);
  end

  always @(posedge clk_b or posedge rst_b_async) begin
    if (rst_b_async || sync_reset_b) begin
      out_b    <= '0;
      out_pair <= '0;
    end else if (CEB && WIDE) begin
      out_pair <= row[{ad_b[13:5], 1'b0}];
      out_b    <= row[{ad_b[13:5], 1'b1}];
    end else if (CEB && (!write_b || WRITEMODE_B == "READBEFOREWRITE")) begin
      out_b <= read_word(DATA_WIDTH_B, ad_b);
    end else if (CEB && WRITEMODE_B == "WRITETHROUGH") begin
      out_b <= di_b;
    end
  end

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
