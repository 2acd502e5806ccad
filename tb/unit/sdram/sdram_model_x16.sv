// ============================================================================
// sdram_model_x16.sv : 256 Mb x16 SDR SDRAM model with timing checks
// ============================================================================

`timescale 1ns/1ps

module sdram_model_x16 #(
  parameter string NAME       = "sdram",
  parameter int    CL         = 3,
  parameter real   T_CK       = 7.5,
  parameter real   T_RCD      = 20.0,
  parameter real   T_RP       = 20.0,
  parameter real   T_RAS      = 44.0,
  parameter real   T_RAS_MAX  = 120000.0,
  parameter real   T_RC       = 66.0,
  parameter real   T_RRD      = 15.0,
  parameter real   T_WR       = 15.0,
  parameter real   T_RFC      = 66.0,
  parameter int    T_MRD_CK   = 2,
  parameter int    INIT_REFS  = 8,
  parameter real   T_REFI_MAX = 7812.5,
  parameter real   T_POWERUP  = 200000.0,
  parameter real   T_AC       = 5.4,
  parameter real   T_OH       = 2.7,
  // board, from the launching sdram_clk edge of the I/O cells
  parameter real   CLOCK_MIN  = 6.808,     // clock edge at the part
  parameter real   CLOCK_MAX  = 7.186,
  parameter real   FLIGHT     = 0.5        // part to FPGA ball
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_host,           // data driven by the controller
  input  logic        dq_host_drive,
  output logic [15:0] dq_part,           // data driven by this part
  output logic        dq_part_drive
);

  localparam real SLACK = 0.01;

  // ==========================================================================
  // Read window
  // ==========================================================================
  // Commands are sampled at the sdram_clk edge after the one that launched
  // them from the I/O cells, and the part's own clock edge lies between the
  // two. The word is valid at the FPGA balls from tAC after edge CL - 1 of
  // the part to tOH after edge CL, and the input registers see it only at
  // the whole sdram_clk edges inside that span, counted from the launch.
  localparam real FIRST_NS = CLOCK_MAX + (CL - 1) * T_CK + T_AC + FLIGHT;
  localparam real LAST_NS  = CLOCK_MIN + CL * T_CK + T_OH + FLIGHT;
  localparam int  FIRST    = int'($ceil(FIRST_NS / T_CK - 1.0e-6));
  localparam int  LAST     = int'($floor(LAST_NS / T_CK + 1.0e-6));
  localparam int  DEPTH    = LAST > CL ? LAST : CL;

  // ==========================================================================
  // Array and state
  // ==========================================================================
  logic [15:0] mem   [int unsigned];
  realtime     wtime [int unsigned];

  int      errors;
  int      data_cmds;
  int      refreshes;
  longint  cycles;

  typedef enum int { POWER, NEED_PRE, NEED_REF, NEED_MRS, READY } phase_t;
  phase_t  phase;
  realtime t_power;
  realtime t_cke;
  realtime t_init_pre;
  int      init_refs;

  bit      open     [4];
  int      open_row [4];
  realtime t_act    [4];
  realtime t_pre    [4];
  realtime t_write  [4];
  realtime t_act_any;
  realtime t_ref;
  realtime t_mrs;
  longint  mrs_cycle;
  longint  read_cycle;
  bit      cke_last;
  bit      overdue;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    logic [1:0]  mask;
  } pipe_t;
  pipe_t pipe [DEPTH];

  initial begin
    errors     = 0;
    data_cmds  = 0;
    refreshes  = 0;
    cycles     = 0;
    phase      = POWER;
    t_power    = -1.0;
    t_cke      = 0.0;
    t_init_pre = 0.0;
    init_refs  = 0;
    t_act_any  = -1.0e9;
    t_ref      = -1.0e9;
    t_mrs      = -1.0e9;
    mrs_cycle  = -100;
    read_cycle = -100;
    cke_last   = 0;
    overdue    = 0;
    for (int b = 0; b < 4; b++) begin
      open[b]    = 0;
      open_row[b] = 0;
      t_act[b]   = -1.0e9;
      t_pre[b]   = -1.0e9;
      t_write[b] = -1.0e9;
    end
    for (int i = 0; i < DEPTH; i++) pipe[i].valid = 0;
    dq_part       = '0;
    dq_part_drive = 0;
  end

  initial begin
    $display("%s: read word at the balls %0.3f to %0.3f ns after its launch, taken at edges %0d to %0d",
             NAME, FIRST_NS, LAST_NS, FIRST, LAST);
    if (FIRST < 2 || FIRST > LAST) fail("no sdram_clk edge inside the read window");
  end

  function automatic int unsigned key(input logic [1:0] bank, input int row, input logic [8:0] col);
    return {bank, row[12:0], col};
  endfunction

  function automatic logic [15:0] peek(input int unsigned k);
    if (mem.exists(k)) return mem[k];
    return 16'h0000;
  endfunction

  function automatic bit written(input int unsigned k);
    return mem.exists(k);
  endfunction

  function automatic realtime write_time(input int unsigned k);
    if (wtime.exists(k)) return wtime[k];
    return -1.0;
  endfunction

  // test corruption hook
  function automatic void flip(input int unsigned k, input int bit_index);
    if (mem.exists(k)) mem[k][bit_index] = ~mem[k][bit_index];
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("%0t %s ERROR: %s", $realtime, NAME, what);
  endtask

  task automatic need(input bit ok, input string what);
    if (!ok) fail(what);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  always @(posedge clk) begin
    realtime now;
    logic [3:0] cmd;
    int b;
    now = $realtime;
    cycles++;
    b = int'(ba);
    cmd = {cs_n, ras_n, cas_n, we_n};

    // A dropped CKE is taken as a controller reset. The part stays powered,
    // so initialization starts again without the power-up wait.
    if (!cke && cke_last && phase == READY) begin
      phase = NEED_PRE;
      $display("%0t %s: controller restart", $realtime, NAME);
    end
    if (cke && t_power < 0.0) t_power = now;
    if (cke && !cke_last) t_cke = now;
    cke_last = cke;

    if (dq_host_drive && dq_part_drive) fail("data bus driven by both sides");

    if (phase == READY && !overdue && now - t_ref > T_REFI_MAX + SLACK) begin
      overdue = 1;
      fail($sformatf("refresh overdue, %0.1f ns since the last one", now - t_ref));
    end

    if (cke && !cs_n && cmd != 4'b0111) begin
      if (phase == POWER) begin
        need(now - t_power >= T_POWERUP - SLACK, "command inside the power-up wait");
        phase = NEED_PRE;
      end
      case (cmd)
        // ACTIVE
        4'b0011: begin
          need(phase == READY, "ACTIVE before initialization");
          need(!open[b], $sformatf("ACTIVE to open bank %0d", b));
          need(now - t_pre[b] >= T_RP - SLACK, $sformatf("tRP on bank %0d", b));
          need(now - t_act[b] >= T_RC - SLACK, $sformatf("tRC on bank %0d", b));
          need(now - t_act_any >= T_RRD - SLACK, "tRRD");
          need(now - t_ref >= T_RFC - SLACK, "tRFC before ACTIVE");
          need(cycles - mrs_cycle >= T_MRD_CK, "tMRD before ACTIVE");
          open[b]     = 1;
          open_row[b] = int'(a);
          t_act[b]    = now;
          t_act_any   = now;
        end
        // READ
        4'b0101: begin
          need(open[b], $sformatf("READ to closed bank %0d", b));
          need(now - t_act[b] >= T_RCD - SLACK, $sformatf("tRCD before READ on bank %0d", b));
          need(!a[10], "READ with auto precharge");
          pipe[0].valid = 1;
          pipe[0].data  = peek(key(ba, open_row[b], a[8:0]));
          pipe[0].mask  = 2'b00;
          read_cycle    = cycles;
          data_cmds++;
        end
        // WRITE
        4'b0100: begin
          int unsigned k;
          need(open[b], $sformatf("WRITE to closed bank %0d", b));
          need(now - t_act[b] >= T_RCD - SLACK, $sformatf("tRCD before WRITE on bank %0d", b));
          need(!a[10], "WRITE with auto precharge");
          need(dq_host_drive, "WRITE without data driven");
          need(cycles - read_cycle > CL + 1, "WRITE inside the read bus turnaround");
          k = key(ba, open_row[b], a[8:0]);
          if (open[b]) begin
            logic [15:0] old;
            old = peek(k);
            if (!dqm[0]) old[7:0]  = dq_host[7:0];
            if (!dqm[1]) old[15:8] = dq_host[15:8];
            if (dqm != 2'b11) begin
              mem[k]   = old;
              wtime[k] = now;
            end
          end
          t_write[b] = now;
          data_cmds++;
        end
        // PRECHARGE
        4'b0010: begin
          for (int i = 0; i < 4; i++) begin
            if (a[10] || i == b) begin
              if (open[i]) begin
                need(now - t_act[i] >= T_RAS - SLACK, $sformatf("tRAS on bank %0d", i));
                need(now - t_act[i] <= T_RAS_MAX, $sformatf("tRAS max on bank %0d", i));
                need(now - t_write[i] >= T_WR - SLACK, $sformatf("tWR on bank %0d", i));
              end
              open[i]  = 0;
              t_pre[i] = now;
            end
          end
          if (phase == NEED_PRE) begin
            need(a[10], "first command after power-up is not PRECHARGE ALL");
            phase      = NEED_REF;
            init_refs  = 0;
            t_init_pre = now;
          end
        end
        // AUTO REFRESH
        4'b0001: begin
          for (int i = 0; i < 4; i++) begin
            need(!open[i], $sformatf("REFRESH with bank %0d open", i));
            need(now - t_pre[i] >= T_RP - SLACK, "tRP before REFRESH");
          end
          need(now - t_ref >= T_RFC - SLACK, "tRFC between refreshes");
          need(phase != NEED_PRE, "REFRESH before PRECHARGE ALL");
          if (phase == NEED_REF) begin
            init_refs++;
            if (init_refs == INIT_REFS) phase = NEED_MRS;
          end else begin
            refreshes++;
          end
          t_ref   = now;
          overdue = 0;
        end
        // LOAD MODE REGISTER
        4'b0000: begin
          for (int i = 0; i < 4; i++) need(!open[i], "MODE with a bank open");
          need(phase == NEED_MRS || phase == READY, $sformatf("MODE after %0d of %0d refreshes", init_refs, INIT_REFS));
          need(now - t_ref >= T_RFC - SLACK, "tRFC before MODE");
          need(a[2:0] == 3'b000, "burst length other than 1");
          need(a[3] == 1'b0, "interleaved burst");
          need(int'(a[6:4]) == CL, "CAS latency differs from the model");
          need(a[8:7] == 2'b00, "reserved operating mode");
          need(ba == 2'b00, "extended mode register");
          if (phase == NEED_MRS)
            $display("%0t %s: initialization, PRECHARGE ALL %0.3f us and LOAD MODE %0.3f us after CKE rose, %0d refreshes",
                     $realtime, NAME, (t_init_pre - t_cke) / 1000.0, (now - t_cke) / 1000.0, init_refs);
          mrs_cycle = cycles;
          t_mrs     = now;
          phase     = READY;
        end
        default: fail($sformatf("unknown command %b", cmd));
      endcase
    end

    // read pipeline, DQM masks the output two cycles after it is sampled
    if (CL >= 2 && pipe[CL-2].valid) pipe[CL-2].mask = dqm;

    // The word is set one edge ahead of each capture edge of its window, and
    // the bus floats at every other edge.
    begin
      bit          drive;
      logic [15:0] word;
      drive = 0;
      word  = '0;
      for (int i = LAST - 2; i >= FIRST - 2; i--) begin
        if (i >= 0 && pipe[i].valid) begin
          drive      = 1;
          word[7:0]  = pipe[i].mask[0] ? 8'hxx : pipe[i].data[7:0];
          word[15:8] = pipe[i].mask[1] ? 8'hxx : pipe[i].data[15:8];
        end
      end
      dq_part_drive <= drive;
      if (drive) dq_part <= word;
    end

    for (int i = DEPTH - 1; i > 0; i--) pipe[i] = pipe[i-1];
    pipe[0].valid = 0;
  end

endmodule
