// ============================================================================
// tb_sdram.sv : one 32-bit SDR SDRAM channel with timing checks
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram #(
  parameter int  CHANNEL = 0,
  // assumed figures of a 256 Mb x16 part at 133 MHz, CL 3
  parameter real T_RCD   = 15.0,
  parameter real T_RP    = 15.0,
  parameter real T_RAS   = 37.0,
  parameter real T_RAS_MAX = 120000.0,
  parameter real T_RC    = 60.0,
  parameter real T_RRD   = 14.0,
  parameter real T_WR    = 14.0,
  parameter real T_RFC   = 66.0,
  parameter real T_AC    = 5.4,
  parameter real T_OH    = 2.7,
  parameter real T_INIT  = 100000.0,
  parameter real T_REFI  = 7812.5,
  parameter int  INIT_REFRESHES = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  `include "tb_pattern.svh"

  // ==========================================================================
  // Array, unwritten words read as the background pattern
  // ==========================================================================
  bit [31:0] mem     [1 << 24];
  bit        written [1 << 24];

  // byte lanes written, and each word once in order of its first write
  bit [3:0]    touched [1 << 24];
  logic [23:0] touched_list [$];

  function automatic logic [31:0] word_addr(input logic [1:0] bank, input logic [12:0] row,
                                            input logic [8:0] col);
    return {8'h0, bank, row, col};
  endfunction

  function automatic logic [26:0] pa_of(input logic [23:0] addr);
    logic [26:0] pa;
    pa = '0;
    pa[13:12] = addr[23:22];
    pa[26:14] = addr[21:9];
    pa[11:9]  = addr[8:6];
    pa[7:3]   = addr[5:1];
    pa[8]     = 1'(CHANNEL) ^ (^{pa[11:9], pa[26:12]});
    return pa;
  endfunction

  function automatic logic [31:0] read_word(input logic [23:0] addr);
    logic [63:0] background;
    if (written[addr]) return mem[addr];
    background = background_word(32'(pa_of(addr) >> 3));
    return addr[0] ? background[63:32] : background[31:0];
  endfunction

  // 64-bit word of a physical address, for dumps
  function automatic logic [63:0] peek64(input logic [26:0] pa);
    logic [23:0] addr;
    addr = {pa[13:12], pa[26:14], pa[11:9], pa[7:3], 1'b0};
    return {read_word(addr | 24'd1), read_word(addr)};
  endfunction

  task automatic poke32(input logic [23:0] addr, input logic [31:0] value, input logic [3:0] mask_n);
    logic [31:0] old;
    old = read_word(addr);
    for (int i = 0; i < 4; i++) if (!mask_n[i]) old[8*i +: 8] = value[8*i +: 8];
    mem[addr]     = old;
    written[addr] = 1'b1;
    // a WRITE with every DQM bit high writes no byte and is not recorded
    if (mask_n != 4'hF) begin
      if (touched[addr] == 4'h0) touched_list.push_back(addr);
      touched[addr] |= ~mask_n;
    end
  endtask

  // ==========================================================================
  // Record of written bytes for the whole-pool check
  // ==========================================================================
  // one line per 32-bit word: byte address, value, byte lanes written
  task automatic dump_written(input int f);
    logic [23:0] addr;
    logic [26:0] pa;
    foreach (touched_list[i]) begin
      addr = touched_list[i];
      pa   = pa_of(addr) | {24'd0, addr[0], 2'b00};
      $fwrite(f, "%07x %08x %1x\n", pa, mem[addr], touched[addr]);
    end
  endtask

  // ==========================================================================
  // State and checks
  // ==========================================================================
  int          errors = 0;
  int          refreshes = 0;
  int          activates = 0;
  int          reads = 0;
  int          writes = 0;
  bit          init_done = 1'b0;
  bit          precharged_all = 1'b0;
  int          init_refreshes = 0;
  bit          mode_set = 1'b0;
  logic [12:0] mode = '0;
  realtime     t_init_done;

  // AUTO REFRESH commands between PRECHARGE ALL and LOAD MODE, by initialization
  int          init_counts [$];
  realtime     init_times  [$];

  bit          open   [4];
  logic [12:0] row_of [4];
  realtime     t_act  [4];
  realtime     t_pre  [4];
  realtime     t_wr   [4];
  realtime     t_act_any = -1.0e9;
  realtime     t_ref = -1.0e9;
  realtime     t_mrs = -1.0e9;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open[b]  = 1'b0;
      t_act[b] = -1.0e9;
      t_pre[b] = -1.0e9;
      t_wr[b]  = -1.0e9;
    end
  end

  // The controller's own domain was reset while the parts stayed powered and
  // clocked, so the parts need a new precharge, refreshes and mode before any
  // access, but not the 100 us power-up wait.
  task automatic controller_reset();
    init_done      = 1'b0;
    precharged_all = 1'b0;
    init_refreshes = 0;
  endtask

  task automatic violation(input string what);
    errors++;
    if (errors <= 20) $display("%0t SDRAM%0d: %s", $time, CHANNEL, what);
  endtask

  // burst state
  int          burst_left = 0;
  bit          burst_write = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_col;
  // read pipeline, an entry set at index i drives its slot i + 1 edges later
  bit          rd_valid [4];
  logic [23:0] rd_addr  [4];

  function automatic int burst_length();
    case (mode[2:0])
      3'b000:  return 1;
      3'b001:  return 2;
      3'b010:  return 4;
      3'b011:  return 8;
      3'b111:  return 512;
      default: return 1;
    endcase
  endfunction

  // ==========================================================================
  // Data bus
  // ==========================================================================
  logic [31:0] dq_out = '0;
  logic        dq_en = 1'b0;
  assign dq = dq_en ? dq_out : 'z;

  logic [31:0] slot_data;
  bit          slot_valid;

  // old data held for tOH, new data valid after tAC
  task automatic drive_slot(input bit valid, input logic [31:0] data);
    fork
      begin
        #(T_OH);
        if (valid) begin
          dq_en  = 1'b1;
          dq_out = ~data;
        end else begin
          dq_en  = 1'b0;
        end
        #(T_AC - T_OH);
        if (valid) dq_out = data;
      end
    join_none
  endtask

  always @(posedge clk) begin : command
    realtime now;
    int      cl;
    now = $realtime;
    cl  = int'(mode[6:4]);

    // read slot of this edge
    slot_valid = rd_valid[0];
    if (rd_valid[0]) slot_data = read_word(rd_addr[0]);
    for (int i = 0; i < 3; i++) begin
      rd_valid[i] = rd_valid[i+1];
      rd_addr[i]  = rd_addr[i+1];
    end
    rd_valid[3] = 1'b0;

    // a new column command or a precharge ends the burst in progress
    if (cke && !cs_n && ({ras_n, cas_n, we_n} == 3'b101 || {ras_n, cas_n, we_n} == 3'b100 ||
                         {ras_n, cas_n, we_n} == 3'b010 || {ras_n, cas_n, we_n} == 3'b110))
      burst_left = 0;

    // write data of a burst in progress
    if (cke && burst_left > 0) begin
      if (burst_write) begin
        poke32(word_addr(burst_bank, row_of[burst_bank], burst_col), dq, dqm);
        t_wr[burst_bank] = now;
      end else begin
        rd_valid[cl-2] = 1'b1;
        rd_addr[cl-2]  = word_addr(burst_bank, row_of[burst_bank], burst_col);
      end
      burst_col = burst_col + 9'd1;
      burst_left--;
    end

    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin                                        // ACTIVE
          if (!init_done) violation("ACTIVE before initialization");
          if (open[ba]) violation($sformatf("ACTIVE to open bank %0d", ba));
          if (now - t_pre[ba] < T_RP - 0.01) violation("tRP");
          if (now - t_act[ba] < T_RC - 0.01) violation("tRC");
          if (now - t_act_any < T_RRD - 0.01) violation("tRRD");
          if (now - t_ref < T_RFC - 0.01) violation("tRFC before ACTIVE");
          open[ba]   = 1'b1;
          row_of[ba] = a;
          t_act[ba]  = now;
          t_act_any  = now;
          activates++;
        end
        3'b101, 3'b100: begin                                // READ, WRITE
          if (!open[ba]) violation($sformatf("%s to closed bank %0d", we_n ? "READ" : "WRITE", ba));
          if (now - t_act[ba] < T_RCD - 0.01) violation("tRCD");
          if (a[10]) violation("auto precharge is not expected");
          burst_bank  = ba;
          burst_col   = a[8:0];
          burst_write = !we_n;
          burst_left  = (!we_n && mode[9]) ? 1 : burst_length();
          if (!we_n) begin
            poke32(word_addr(ba, row_of[ba], a[8:0]), dq, dqm);
            t_wr[ba] = now;
            writes++;
          end else begin
            if (cl != 2 && cl != 3) violation("CAS latency not set");
            rd_valid[cl-2] = 1'b1;
            rd_addr[cl-2]  = word_addr(ba, row_of[ba], a[8:0]);
            reads++;
          end
          burst_col = burst_col + 9'd1;
          burst_left--;
        end
        3'b010: begin                                        // PRECHARGE
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (open[b]) begin
                if (now - t_act[b] < T_RAS - 0.01) violation($sformatf("tRAS bank %0d", b));
                if (now - t_act[b] > T_RAS_MAX) violation($sformatf("tRAS max bank %0d", b));
                if (now - t_wr[b] < T_WR - 0.01) violation($sformatf("tWR bank %0d", b));
              end
              open[b]  = 1'b0;
              t_pre[b] = now;
            end
          end
          if (!init_done && a[10]) precharged_all = 1'b1;
          burst_left = 0;
        end
        3'b001: begin                                        // AUTO REFRESH
          for (int b = 0; b < 4; b++) begin
            if (open[b]) violation("REFRESH with a bank open");
            if (now - t_pre[b] < T_RP - 0.01) violation("tRP before REFRESH");
          end
          if (now - t_ref < T_RFC - 0.01) violation("tRFC");
          t_ref = now;
          if (init_done) refreshes++;
          else if (precharged_all) init_refreshes++;
        end
        3'b000: begin                                        // LOAD MODE
          for (int b = 0; b < 4; b++) if (open[b]) violation("LOAD MODE with a bank open");
          if (!init_done) begin
            init_counts.push_back(init_refreshes);
            init_times.push_back(now);
          end
          if (!precharged_all) violation("LOAD MODE before PRECHARGE ALL");
          if (init_refreshes < INIT_REFRESHES)
            violation($sformatf("LOAD MODE after %0d AUTO REFRESH commands, %0d required", init_refreshes,
                                INIT_REFRESHES));
          if (now < T_INIT) violation("initialization wait too short");
          mode     = a;
          mode_set = 1'b1;
          t_mrs    = now;
          if (!init_done) begin
            init_done   = 1'b1;
            t_init_done = now;
          end
          if (a[6:4] != 3'd3 && a[6:4] != 3'd2) violation("CAS latency other than 2 or 3");
        end
        3'b110: burst_left = 0;                              // BURST TERMINATE
        default: ;
      endcase
      if (mode_set && {ras_n, cas_n, we_n} != 3'b000 && {ras_n, cas_n, we_n} != 3'b111 &&
          now - t_mrs < 15.0 - 0.01) violation("tMRD");
    end

    // refresh rate, eight postponed refreshes allowed
    if (init_done && now - t_init_done > 9.0 * T_REFI &&
        real'(refreshes) < (now - t_init_done) / T_REFI - 9.0) begin
      violation("refresh rate");
      t_init_done = now;
      refreshes   = 0;
    end

    drive_slot(slot_valid, slot_data);
  end

endmodule
