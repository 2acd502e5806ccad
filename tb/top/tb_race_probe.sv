// ============================================================================
// tb_race_probe.sv : race, walk and buffer observations for case scripts
// ============================================================================

`timescale 1ns / 1ps

module tb_race_probe;

  // ==========================================================================
  // Settings from the script
  // ==========================================================================
  // mask bit 0 sweeps and voids, 1 compare misses, 2 walks and their reads,
  // 3 page-table writes, 4 RNR arrivals
  logic [7:0] mask = 8'h01;
  int         f = 0;

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    f = $fopen({folder, "/probe.txt"}, "w");
  end

  task automatic note(input string text);
    $fwrite(f, "%0t %s\n", $realtime, text);
  endtask

  // ==========================================================================
  // Script operations 0x40 to 0x4F
  // ==========================================================================
  task automatic run(input logic [31:0] word);
    int value;
    int port;
    value = int'(word[19:0]);
    port  = int'(word[23:20]);
    case (word[27:24])
      4'h0: wait_rnr(port, value);
      4'h1: tb_top.u_host.accept = word[0];
      4'h2: note($sformatf("mark %0d", value));
      4'h3: mask = word[7:0];
      default: begin
        $display("tb_race_probe: unknown operation %08x", word);
        tb_top.failures++;
      end
    endcase
  endtask

  task automatic wait_rnr(input int port, input int count);
    forever begin
      case (port)
        0: if (tb_top.u_phy0.rnrs_seen >= count) return;
        1: if (tb_top.u_phy1.rnrs_seen >= count) return;
        2: if (tb_top.u_phy2.rnrs_seen >= count) return;
        default: if (tb_top.u_phy3.rnrs_seen >= count) return;
      endcase
      @(posedge tb_top.ft_clk);
    end
  endtask

  // ==========================================================================
  // Sweeps and the requests they void
  // ==========================================================================
  // Core signals are sampled at the falling edge, where every one of them
  // holds its value for the cycle that the next rising edge completes.
  wire        core_clk     = tb_top.dut.core_clk;
  wire        sweep_start  = tb_top.dut.u_cache.sweep_start;
  wire [11:0] sweep_region = tb_top.dut.u_cache.sweep_region;
  wire        accepted     = tb_top.dut.u_cache.inv_valid && tb_top.dut.u_cache.inv_ready;
  wire [11:0] accept_index = tb_top.dut.u_cache.inv_index;
  wire        act_miss     = tb_top.dut.u_cache.act_miss;
  wire [11:0] miss_index   = tb_top.dut.u_cache.act_request.index;
  wire [17:0] miss_rpn     = tb_top.dut.u_cache.act_request.rpn;
  wire [1:0]  miss_port    = tb_top.dut.u_cache.stage_port[7];
  wire [3:0]  demand_void  = tb_top.dut.u_cache.walk_unit.demand_void;
  wire [3:0]  demand_held  = tb_top.dut.u_cache.walk_unit.demand_valid;
  wire [11:0] demand_index [4];
  wire [17:0] demand_rpn   [4];

  for (genvar p = 0; p < 4; p++) begin : g_demand
    assign demand_index[p] = tb_top.dut.u_cache.walk_unit.demand[p].index;
    assign demand_rpn[p]   = tb_top.dut.u_cache.walk_unit.demand[p].rpn;
  end
  wire [2:0]  walk_state   = tb_top.dut.u_cache.walk_unit.state;
  wire [11:0] walk_index   = tb_top.dut.u_cache.walk_unit.active.index;
  wire [17:0] walk_rpn     = tb_top.dut.u_cache.walk_unit.active.rpn;
  wire        walk_fetch   = tb_top.dut.u_cache.walk_unit.active_prefetch;
  wire [1:0]  walk_port    = tb_top.dut.u_cache.walk_unit.active_port;
  wire [7:0]  stage_valid  = tb_top.dut.u_cache.stage_valid;
  wire [7:0]  stage_sweep  = tb_top.dut.u_cache.stage_sweep;
  wire [7:0]  void_hit     = tb_top.dut.u_cache.void_hit;

  int voided_queued   = 0;
  int voided_walks    = 0;
  int voided_flight   = 0;
  int compare_accept  = 0;
  int sweeps          = 0;

  always @(negedge core_clk) begin
    if (accepted) begin
      if (mask[0]) note($sformatf("accept %0d", accept_index));
      if (act_miss && miss_index == accept_index) begin
        compare_accept++;
        note($sformatf("compare_at_accept %0d port %0d rpn %0d", accept_index, miss_port, miss_rpn));
      end
    end
    if (sweep_start) begin
      sweeps++;
      if (mask[0]) note($sformatf("sweep %0d", sweep_region));
      for (int p = 0; p < 4; p++) begin
        if (demand_void[p]) begin
          voided_queued++;
          note($sformatf("void_queued %0d port %0d", sweep_region, p));
        end
        if (demand_held[p] && demand_index[p] == sweep_region)
          note($sformatf("queued_at_sweep %0d port %0d rpn %0d", sweep_region, p, demand_rpn[p]));
      end
      if (walk_state != 3'd0 && walk_index == sweep_region) begin
        voided_walks++;
        note($sformatf("void_walk %0d port %0d prefetch %0d rpn %0d", sweep_region, walk_port,
                       walk_fetch, walk_rpn));
      end
      for (int s = 0; s < 8; s++)
        if (stage_valid[s] && void_hit[s]) begin
          voided_flight++;
          note($sformatf("void_flight %0d stage %0d", sweep_region, s));
        end
    end
    if (mask[1] && act_miss)
      note($sformatf("miss %0d port %0d rpn %0d", miss_index, miss_port, miss_rpn));
  end

  // ==========================================================================
  // Walks and the priority lane
  // ==========================================================================
  wire        walk_start  = tb_top.dut.u_cache.walk_unit.start;
  wire        walk_finish = tb_top.dut.u_cache.walk_unit.finish;
  // A walk read is timed where it enters the priority lane at the host unit,
  // behind the boundary stage, so it orders against page-table writes.
  wire        read_issue  = tb_top.dut.u_host.u_host.walk_valid && tb_top.dut.u_host.u_host.walk_ready;
  wire [26:0] read_pa     = tb_top.dut.u_cache.walk_unit.address;
  wire        read_back   = tb_top.dut.u_cache.walk_unit.reply_valid &&
                            (walk_state == 3'd2 || walk_state == 3'd4);
  wire [63:0] read_data   = tb_top.dut.u_cache.walk_unit.reply_data;
  wire [3:0]  answers     = tb_top.dut.u_cache.walk_unit.answer;
  wire [1:0]  answer_code = tb_top.dut.u_cache.walk_unit.answer_status;
  wire        pte_taken   = tb_top.dut.u_host.u_host.pte_ready &&
                            tb_top.dut.u_host.u_host.pte_cmd.kind == 2'd0;
  wire [26:0] pte_pa      = tb_top.dut.u_host.u_host.cmd_pa;
  wire [63:0] pte_data    = tb_top.dut.u_host.u_host.cmd_arg;

  realtime walk_began;
  realtime walk_longest = 0;

  always @(negedge core_clk) begin
    if (walk_start) walk_began = $realtime;
    if (walk_finish) begin
      if ($realtime - walk_began > walk_longest) walk_longest = $realtime - walk_began;
      if (mask[2]) note($sformatf("walk_end port %0d prefetch %0d index %0d rpn %0d began %0t",
                                  walk_port, walk_fetch, walk_index, walk_rpn, walk_began));
    end
    if (mask[2] && walk_start) note("walk_start");
    if (mask[2] && read_issue) note($sformatf("read_issue %07x", read_pa));
    if (mask[2] && read_back)  note($sformatf("read_data %07x %016x", read_pa, read_data));
    if (mask[2] && answers != 4'h0) note($sformatf("answer %b status %0d", answers, answer_code));
    if (mask[3] && pte_taken) note($sformatf("pte %07x %016x", pte_pa, pte_data));
  end

  // ==========================================================================
  // RNR arrivals at the senders
  // ==========================================================================
  int rnr_last [4] = '{0, 0, 0, 0};

  always @(posedge tb_top.ft_clk) begin
    if (mask[4]) begin
      if (tb_top.u_phy0.rnrs_seen != rnr_last[0]) note($sformatf("rnr 0 %0d", tb_top.u_phy0.rnrs_seen));
      if (tb_top.u_phy1.rnrs_seen != rnr_last[1]) note($sformatf("rnr 1 %0d", tb_top.u_phy1.rnrs_seen));
      if (tb_top.u_phy2.rnrs_seen != rnr_last[2]) note($sformatf("rnr 2 %0d", tb_top.u_phy2.rnrs_seen));
      if (tb_top.u_phy3.rnrs_seen != rnr_last[3]) note($sformatf("rnr 3 %0d", tb_top.u_phy3.rnrs_seen));
    end
    rnr_last[0] = tb_top.u_phy0.rnrs_seen;
    rnr_last[1] = tb_top.u_phy1.rnrs_seen;
    rnr_last[2] = tb_top.u_phy2.rnrs_seen;
    rnr_last[3] = tb_top.u_phy3.rnrs_seen;
  end

  // ==========================================================================
  // Receive buffer occupancy
  // ==========================================================================
  int buffer_peak [4] = '{0, 0, 0, 0};

  always @(posedge tb_top.dut.g_port[0].u_rx.u_transport.clk)
    if (int'(tb_top.dut.g_port[0].u_rx.u_transport.used_words) > buffer_peak[0])
      buffer_peak[0] = int'(tb_top.dut.g_port[0].u_rx.u_transport.used_words);
  always @(posedge tb_top.dut.g_port[1].u_rx.u_transport.clk)
    if (int'(tb_top.dut.g_port[1].u_rx.u_transport.used_words) > buffer_peak[1])
      buffer_peak[1] = int'(tb_top.dut.g_port[1].u_rx.u_transport.used_words);
  always @(posedge tb_top.dut.g_port[2].u_rx.u_transport.clk)
    if (int'(tb_top.dut.g_port[2].u_rx.u_transport.used_words) > buffer_peak[2])
      buffer_peak[2] = int'(tb_top.dut.g_port[2].u_rx.u_transport.used_words);
  always @(posedge tb_top.dut.g_port[3].u_rx.u_transport.clk)
    if (int'(tb_top.dut.g_port[3].u_rx.u_transport.used_words) > buffer_peak[3])
      buffer_peak[3] = int'(tb_top.dut.g_port[3].u_rx.u_transport.used_words);

  // ==========================================================================
  // Totals at the end of the run
  // ==========================================================================
  final begin
    $fwrite(f, "total sweeps %0d\n", sweeps);
    $fwrite(f, "total void_queued %0d\n", voided_queued);
    $fwrite(f, "total void_walk %0d\n", voided_walks);
    $fwrite(f, "total void_flight %0d\n", voided_flight);
    $fwrite(f, "total compare_at_accept %0d\n", compare_accept);
    $fwrite(f, "total walk_longest_ns %0d\n", int'(walk_longest));
    for (int p = 0; p < 4; p++) $fwrite(f, "total buffer_peak%0d %0d\n", p, buffer_peak[p]);
    $fclose(f);
  end

endmodule
