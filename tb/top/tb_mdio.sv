// ============================================================================
// tb_mdio.sv : clause 22 management side of four PHYs
// ============================================================================

`timescale 1ns / 1ps

module tb_mdio #(
  parameter int         PHYS     = 4,
  parameter logic [4:0] PHY_ADDR = 5'd0,
  parameter real        T_DRIVE  = 100.0     // MDC rise to MDIO out, 0 to 300 ns allowed
) (
  input  logic            mdc,
  inout  wire  [PHYS-1:0] mdio,
  input  logic [PHYS-1:0] reset_n,
  output logic [PHYS-1:0] interrupt
);

  localparam logic [4:0] REG_ID1       = 5'd2;
  localparam logic [4:0] REG_ID2       = 5'd3;
  localparam logic [4:0] REG_INT_MASK  = 5'd18;
  localparam logic [4:0] REG_INT_STATE = 5'd19;

  // ==========================================================================
  // Registers and records
  // ==========================================================================
  logic [15:0] regs [PHYS][32];
  logic [15:0] int_state [PHYS];
  logic [4:0]  address [PHYS];          // address straps
  logic [4:0]  status_address [PHYS];   // interrupt status register, cleared by a read

  logic [22:0] writes [$];              // {phy[1:0], register[4:0], data[15:0]}
  logic [7:0]  frame_log [$];           // {phy[1:0], write, register[4:0]} of each frame answered
  int          reads [PHYS];
  int          frames [PHYS];
  int          frames_in_reset = 0;
  int          foreign_frames = 0;
  int          bad_frames = 0;
  int          contention = 0;
  int          errors = 0;
  real         mdc_min_period = 1.0e9;

  function automatic logic [15:0] id_value(input int phy, input logic [4:0] addr);
    return (addr == REG_ID1) ? 16'h0193 : 16'hDC40 | 16'(phy);
  endfunction

  // power-up values, also restored by PHY_RESET_N
  function automatic void load_defaults(input int phy);
    for (int r = 0; r < 32; r++) regs[phy][r] = 16'h0100 * 16'(phy) + 16'(r);
    regs[phy][0]             = 16'h1140;
    regs[phy][1]             = 16'h796D;
    regs[phy][REG_ID1]       = id_value(phy, REG_ID1);
    regs[phy][REG_ID2]       = id_value(phy, REG_ID2);
    regs[phy][REG_INT_MASK]  = 16'h0000;
    int_state[phy]           = 16'h0000;
  endfunction

  // a status bit that the mask lets through asserts the interrupt
  function automatic void raise(input int phy, input logic [15:0] cause);
    int_state[phy] = int_state[phy] | cause;
  endfunction

  // top-level script control, word {8'h00, kind[7:0], value[15:0]}
  function automatic void script_op(input int phy, input logic [31:0] word);
    case (word[23:16])
      8'h00:   raise(phy, word[15:0]);
      8'h01:   address[phy] = word[4:0];
      8'h02:   status_address[phy] = word[4:0];
      default: begin
        errors++;
        $display("%0t tb_mdio: unknown script control %08x for PHY %0d", $time, word, phy);
      end
    endcase
  endfunction

  initial begin
    for (int p = 0; p < PHYS; p++) begin
      load_defaults(p);
      address[p]        = PHY_ADDR;
      status_address[p] = REG_INT_STATE;
      reads[p]          = 0;
      frames[p]         = 0;
    end
  end

  // ==========================================================================
  // MDC period
  // ==========================================================================
  realtime last_rise = 0.0;

  always @(posedge mdc) begin
    if (last_rise > 0.0 && $realtime - last_rise < mdc_min_period) mdc_min_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // ==========================================================================
  // One frame engine per PHY
  // ==========================================================================
  logic [PHYS-1:0] drive = '0;
  logic [PHYS-1:0] drive_bit = '1;

  for (genvar p = 0; p < PHYS; p++) begin : g_phy
    assign mdio[p]      = drive[p] ? drive_bit[p] : 1'bz;
    assign interrupt[p] = reset_n[p] === 1'b1 && (int_state[p] & regs[p][REG_INT_MASK]) != 16'h0;

    always @(negedge reset_n[p]) load_defaults(p);

    always @(posedge mdc)
      if (drive[p] && mdio[p] !== drive_bit[p]) begin
        contention++;
        errors++;
        $display("%0t tb_mdio: PHY %0d contention on MDIO", $time, p);
      end

    initial begin
      logic [13:0] head;
      logic [15:0] value;
      int          ones;
      forever begin
        // 32 ones of preamble, then the start bits
        ones = 0;
        while (1) begin
          @(posedge mdc);
          if (mdio[p] === 1'b1) ones++;
          else if (mdio[p] === 1'b0 && ones >= 32) break;
          else ones = 0;
        end
        head[13] = 1'b0;
        for (int i = 12; i >= 0; i--) begin
          @(posedge mdc);
          head[i] = mdio[p];
        end

        // head holds {ST, OP, PHYAD, REGAD}
        if (head[12] !== 1'b1 || (head[11:10] !== 2'b01 && head[11:10] !== 2'b10) || $isunknown(head)) begin
          bad_frames++;
          errors++;
          $display("%0t tb_mdio: PHY %0d malformed frame head %b", $time, p, head);
          continue;
        end
        if (!reset_n[p]) begin
          frames_in_reset++;
          continue;
        end
        if (head[9:5] != address[p]) begin
          foreign_frames++;
          continue;
        end
        frame_log.push_back({2'(p), head[11:10] == 2'b01, head[4:0]});

        if (head[11:10] == 2'b01) begin
          @(posedge mdc);
          if (mdio[p] !== 1'b1) begin
            bad_frames++;
            errors++;
            $display("%0t tb_mdio: PHY %0d write turnaround is not 10", $time, p);
          end
          @(posedge mdc);
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            value[i] = mdio[p];
          end
          if ($isunknown(value)) begin
            errors++;
            $display("%0t tb_mdio: PHY %0d unknown write data", $time, p);
          end
          if (head[4:0] != REG_ID1 && head[4:0] != REG_ID2 && head[4:0] != status_address[p])
            regs[p][head[4:0]] = value;
          writes.push_back({2'(p), head[4:0], value});
          frames[p]++;
        end else begin
          value = (head[4:0] == status_address[p]) ? int_state[p] : regs[p][head[4:0]];
          if (head[4:0] == status_address[p]) int_state[p] = 16'h0000;
          reads[p]++;
          @(posedge mdc);
          #(T_DRIVE);
          drive[p]     = 1'b1;
          drive_bit[p] = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            #(T_DRIVE) drive_bit[p] = value[i];
          end
          @(posedge mdc);
          #(T_DRIVE) drive[p] = 1'b0;
          drive_bit[p] = 1'b1;
          frames[p]++;
        end
      end
    end
  end

endmodule
