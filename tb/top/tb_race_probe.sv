// ============================================================================
// tb_race_probe.sv : race observations and event triggers for case scripts
// ============================================================================

`timescale 1ns / 1ps

module tb_race_probe;

  // ==========================================================================
  // Settings from the script and the command line
  // ==========================================================================
  // mask bit 0 sweeps and voids, 1 compare misses, 2 walks and their reads,
  // 3 page-table writes, 4 RNR arrivals, 5 refused frames, 6 trigger events,
  // 7 counter reads taken by the host unit
  logic [7:0] mask = 8'h01;
  int         f = 0;
  int         window_peak [4] = '{0, 0, 0, 0};   // buffer peaks since the last mark
  wire        core_clk = tb_top.dut.core_clk;
  realtime    core_period = 1000.0 / 90.0;
  bit         trigger_off = 1'b0;
  int         host_delay = 0;

  task automatic note(input string text);
    $fwrite(f, "%0t %s\n", $realtime, text);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    f = $fopen({folder, "/probe.txt"}, "w");

    // Both knobs exist to show that the cases find their window without
    // tuned offsets, and that the window checks fail when they do not.
`ifdef TB_RACE_TRIGGER_OFF
    trigger_off = 1'b1;
`endif
`ifdef TB_HOST_DELAY
    host_delay = `TB_HOST_DELAY;
`endif
    if ($test$plusargs("race_trigger_off")) trigger_off = 1'b1;
    void'($value$plusargs("host_delay=%d", host_delay));
    tb_top.u_host.host_delay = host_delay;
    if (trigger_off) note("trigger off");
    if (host_delay != 0) note($sformatf("host_delay %0d", host_delay));
  end

  // ==========================================================================
  // Trigger events
  // ==========================================================================
  localparam int EV_FRAME   = 1;      // transport header received, region of its key
  localparam int EV_REGION  = 2;      // region check granted
  localparam int EV_LOOKUP  = 3;      // translation lookup granted
  localparam int EV_MISS    = 4;      // miss at the tag compare
  localparam int EV_COMPARE = 5;      // port lookup at the tag compare, cache entry
  localparam int EV_ACCEPT  = 6;      // invalidate or commit accepted by the cache
  localparam int EV_SWEEP   = 7;      // sweep at the tag compare, cache entry
  localparam int EV_WALK    = 8;      // walk began
  localparam int EV_READ    = 9;      // walk read entered the priority lane
  localparam int EV_PTE     = 10;     // page-table write taken, entry address [18:3]
  localparam int EV_DESC    = 11;     // descriptor written to the region table
  localparam int EV_QUIESCE = 12;     // host unit waits for the engines
  localparam int EV_RNR     = 13;     // RNR frame reached the sender
  localparam int EV_RELEASE = 14;     // host unit ends its wait for the engines

  localparam int ANY_PORT  = 15;
  localparam int ANY_INDEX = 'hFFFF;
  localparam int NO_PORT   = 4;       // key of the lag slot for events without a port
  localparam realtime FIRE_LIMIT = 1_000_000.0;

  // armed trigger event, target and effect
  int      when_class   = 0;
  int      when_port    = ANY_PORT;
  int      when_index   = ANY_INDEX;
  int      target_class = 0;
  int      target_index = ANY_INDEX;
  int      target_nth   = 1;
  int      effect_class = 0;
  int      effect_index = ANY_INDEX;

  // occurrences since the trigger was armed
  int      when_count = 0;
  realtime when_time [256];
  int      when_from [256];

  // trigger event to target, measured per port
  localparam int PENDING = 16;

  // Fixed arrays rather than queues, because a queue element of an unpacked
  // array incremented in a task lost entries in Verilator 5.046.
  realtime pending_time  [5][PENDING];
  int      pending_seen  [5][PENDING];
  int      pending_count [5] = '{0, 0, 0, 0, 0};

  // A measurement serves only a trigger with the same events and indexes, so
  // that a plain wait between two aimed firings keeps both calibrations.
  realtime lag [5];
  bit      lag_known [5] = '{0, 0, 0, 0, 0};
  longint  lag_owner [5] = '{0, 0, 0, 0, 0};

  // firing to effect, the host path of the racing command
  realtime fired_at = 0;
  bit      fire_open = 1'b0;
  int      open_class = 0;
  int      open_index = ANY_INDEX;
  realtime latency = 0;
  bit      latency_known = 1'b0;
  longint  latency_owner = 0;

  realtime effect_at = 0;
  int      before_effect = 0;
  int      after_effect = 0;

  int      fires = 0;
  int      late_fires = 0;
  int      trigger_timeouts = 0;

  function automatic bit index_match(input int wanted, input int index);
    return wanted == ANY_INDEX || wanted == index;
  endfunction

  function automatic longint pairing();
    return {when_class[3:0], when_index[15:0], target_class[3:0], target_index[15:0],
            target_nth[3:0]};
  endfunction

  function automatic longint effect_key(input int kind, input int index);
    return {kind[3:0], index[15:0]};
  endfunction

  task automatic clear_pending();
    for (int k = 0; k < 5; k++) pending_count[k] = 0;
  endtask

  task automatic drop_oldest(input int key);
    for (int i = 1; i < pending_count[key]; i++) begin
      pending_time[key][i - 1] = pending_time[key][i];
      pending_seen[key][i - 1] = pending_seen[key][i];
    end
    pending_count[key]--;
  endtask

  task automatic advance_pending(input int key);
    for (int i = 0; i < pending_count[key]; i++) pending_seen[key][i]++;
    while (pending_count[key] > 0 && pending_seen[key][0] >= target_nth) begin
      lag[key]       = $realtime - pending_time[key][0];
      lag_known[key] = 1'b1;
      lag_owner[key] = pairing();
      drop_oldest(key);
    end
  endtask

  // Each monitor below reports its events here. The effect and the target
  // are taken before the trigger event, so that one event class can serve
  // as trigger and target alike.
  task automatic event_seen(input int kind, input int port, input int index);
    int key;
    if (mask[6]) note($sformatf("event %0d port %0d index %0d", kind, port, index));

    if (fire_open && kind == open_class && index_match(open_index, index)) begin
      latency       = $realtime - fired_at;
      latency_known = 1'b1;
      latency_owner = effect_key(open_class, open_index);
      fire_open     = 1'b0;
      effect_at     = $realtime;
      before_effect = when_count;
      note($sformatf("effect %0d index %0d latency_ns %0d after %0d events", kind, index,
                     int'(latency), when_count));
    end

    if (kind == target_class && index_match(target_index, index)) begin
      if (port == NO_PORT) for (int k = 0; k < 5; k++) advance_pending(k);
      else begin
        advance_pending(port);
        advance_pending(NO_PORT);
      end
    end

    if (kind == when_class && (when_port == ANY_PORT || when_port == port) &&
        index_match(when_index, index)) begin
      if (when_count < 256) begin
        when_time[when_count] = $realtime;
        when_from[when_count] = port;
      end
      when_count++;
      if (fires > 0 && !fire_open && open_class != 0 && effect_at >= fired_at) after_effect++;
      if (target_class != 0) begin
        key = port;
        if (pending_count[key] == PENDING) drop_oldest(key);
        pending_time[key][pending_count[key]] = $realtime;
        pending_seen[key][pending_count[key]] = 0;
        pending_count[key]++;
      end
    end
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
      4'h2: begin
        note($sformatf("mark %0d", value));
        for (int p = 0; p < 4; p++) begin
          note($sformatf("window_peak %0d %0d", p, window_peak[p]));
          window_peak[p] = 0;
        end
      end
      4'h3: mask = word[7:0];
      4'h4: begin
        if (int'(word[19:16]) != when_class) clear_pending();
        when_class = int'(word[19:16]);
        when_port  = port;
        when_index = int'(word[15:0]);
        when_count = 0;
      end
      4'h5: begin
        if (int'(word[19:16]) != target_class || port != target_nth) clear_pending();
        target_class = int'(word[19:16]);
        target_index = int'(word[15:0]);
        target_nth   = port == 0 ? 1 : port;
      end
      4'h6: begin
        effect_class = int'(word[19:16]);
        effect_index = int'(word[15:0]);
      end
      4'h7: fire(int'(word[19:12]), int'(signed'(word[11:0])));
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

  // Returns when the racing command must be pushed: at the count-th trigger
  // event, plus the lag to the target last measured on that event's port,
  // plus the offset in core cycles, less the last host path to the effect.
  // A term without its measurement counts as zero.
  task automatic fire(input int count, input int offset);
    realtime began;
    realtime seen;
    realtime goal;
    int      from;
    string   aim;
    began = $realtime;
    if (count < 1) count = 1;

    if (trigger_off) begin
      note("fire off");
    end else begin
      while (when_count < count) begin
        @(negedge core_clk);
        if ($realtime - began > FIRE_LIMIT) begin
          trigger_timeouts++;
          note($sformatf("trigger_timeout event %0d count %0d seen %0d", when_class, count,
                         when_count));
          $display("%0t tb_race_probe: event %0d seen %0d times, fire needs %0d", $time, when_class,
                   when_count, count);
          return;
        end
      end
      seen = when_time[count - 1];
      from = when_from[count - 1];
      goal = seen + real'(offset) * core_period;
      aim  = "";
      if (target_class != 0) begin
        if (lag_known[from] && lag_owner[from] == pairing()) goal += lag[from];
        else aim = " uncalibrated";
      end
      if (effect_class != 0) begin
        if (latency_known && latency_owner == effect_key(effect_class, effect_index))
          goal -= latency;
        else
          aim = " uncalibrated";
      end
      if (goal < $realtime - 2.0 * core_period) begin
        late_fires++;
        aim = {aim, " late"};
      end
      while ($realtime < goal) @(negedge core_clk);
      note($sformatf("fire event %0d port %0d seen %0t lag_ns %0d latency_ns %0d offset %0d%s",
                     when_class, from, seen,
                     lag_known[from] && lag_owner[from] == pairing() ? int'(lag[from]) : -1,
                     latency_known && latency_owner == effect_key(effect_class, effect_index) ?
                     int'(latency) : -1, offset, aim));
    end
    fires++;
    if (effect_class != 0) begin
      after_effect = 0;
      fired_at     = $realtime;
      fire_open    = 1'b1;
      open_class   = effect_class;
      open_index   = effect_index;
    end
  endtask

  // ==========================================================================
  // Sweeps and the requests they void
  // ==========================================================================
  // Core signals are sampled at the falling edge, where every one of them
  // holds its value for the cycle that the next rising edge completes.
  wire        sweep_start  = tb_top.dut.u_cache.sweep_start;
  wire [11:0] sweep_region = tb_top.dut.u_cache.sweep_region;
  wire        accepted     = tb_top.dut.u_cache.inv_valid && tb_top.dut.u_cache.inv_ready;
  wire [11:0] accept_index = tb_top.dut.u_cache.inv_index;
  wire        act_valid    = tb_top.dut.u_cache.act_valid;
  wire        act_port     = tb_top.dut.u_cache.act_port;
  wire        act_miss     = tb_top.dut.u_cache.act_miss;
  wire        act_sweep    = tb_top.dut.u_cache.stage_sweep[7];
  wire [12:0] act_entry    = tb_top.dut.u_cache.stage_cidx[7];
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
  realtime core_edge  = 0;

  always @(negedge core_clk) begin
    if (core_edge > 0) core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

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
  // Descriptor reads meeting a host write of their index
  // ==========================================================================
  // The region table reads a descriptor at the edge after rd_valid and
  // writes a host descriptor two edges after host_valid. A read of the same
  // index up to four cycles from the write is counted as a read at the write.
  wire        desc_write   = tb_top.dut.u_regions.host_valid;
  wire [11:0] write_index  = tb_top.dut.u_regions.host_index;
  wire        desc_read    = tb_top.dut.u_regions.rd_valid;
  wire [11:0] read_index   = tb_top.dut.u_regions.rd_index;
  wire [1:0]  read_port    = tb_top.dut.u_regions.rd_port;

  longint  core_cycle = 0;
  longint  write_cycle = -100;
  int      written_index = -1;
  longint  read_cycle [8] = '{-100, -100, -100, -100, -100, -100, -100, -100};
  int      read_slot_index [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int      read_slot_port [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int      desc_at_write = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (desc_write) begin
      write_cycle   = core_cycle;
      written_index = int'(write_index);
      for (int s = 0; s < 8; s++)
        if (read_slot_index[s] == written_index && core_cycle - read_cycle[s] <= 4) begin
          desc_at_write++;
          note($sformatf("desc_read_at_write %0d port %0d read_minus_write %0d", written_index,
                         read_slot_port[s], int'(read_cycle[s] - core_cycle)));
        end
    end
    if (desc_read) begin
      read_cycle[core_cycle % 8]      = core_cycle;
      read_slot_index[core_cycle % 8] = int'(read_index);
      read_slot_port[core_cycle % 8]  = int'(read_port);
      if (int'(read_index) == written_index && core_cycle - write_cycle <= 4) begin
        desc_at_write++;
        note($sformatf("desc_read_at_write %0d port %0d read_minus_write %0d", written_index,
                       read_port, int'(core_cycle - write_cycle)));
      end
    end
  end

  // ==========================================================================
  // Consumer index written while a command is in progress
  // ==========================================================================
  wire        quiesce_req    = tb_top.dut.u_host.u_host.quiesce_req;
  wire        consumer_write = tb_top.dut.u_host.u_host.consumer_valid;
  wire [11:0] command_index  = tb_top.dut.u_host.u_host.cmd_arg[11:0];
  wire [4:0]  command_state  = tb_top.dut.u_host.u_host.cmd_state;

  int consumer_command = 0;

  always @(negedge core_clk) begin
    if (consumer_write && command_state != 5'd0) begin
      consumer_command++;
      note($sformatf("consumer_in_command %0d state %0d", command_index, command_state));
    end
  end

  // ==========================================================================
  // Port losses during the quiesce wait
  // ==========================================================================
  // A loss is taken where the host unit sees the port go down, one cycle
  // after the engines.
  wire [3:0] port_up      = tb_top.dut.u_host.u_host.port_up;
  wire [3:0] engine_ready = tb_top.dut.u_host.u_host.quiesce_ack;

  logic [3:0] port_up_before     = 4'h0;
  int         loss_in_quiesce    = 0;
  int         loss_before_answer = 0;

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++)
      if (!port_up[p] && port_up_before[p]) begin
        if (quiesce_req) loss_in_quiesce++;
        if (quiesce_req && !engine_ready[p]) loss_before_answer++;
        note($sformatf("loss %0d %s %s", p, quiesce_req ? "in_quiesce" : "outside_quiesce",
                       engine_ready[p] ? "answered" : "unanswered"));
      end
    port_up_before = port_up;
  end

  // ==========================================================================
  // Counter reads against completion starts
  // ==========================================================================
  // A read of 0x0400 to 0x05FF is taken where the host unit pops it, and
  // noted with the core cycles since the last completion started.
  wire        command_pop  = tb_top.dut.u_host.u_host.cmd_pop;
  wire [96:0] command_data = tb_top.dut.u_host.u_host.cmd_data;
  wire        record_start = tb_top.dut.u_host.u_host.start_completion;

  longint counter_cycle = 0;
  longint last_start = -1000;

  always @(negedge core_clk) begin
    counter_cycle++;
    if (record_start) last_start = counter_cycle;
    if (mask[7] && command_pop && command_data[95:88] == 8'h02 && command_data[79:73] == 7'b0000010)
      note($sformatf("count_arrival %0d %04x", int'(counter_cycle - last_start), command_data[79:64]));
  end

  // ==========================================================================
  // Trigger event monitors
  // ==========================================================================
  wire [3:0]         region_req   = tb_top.dut.u_regions.rgn_req & tb_top.dut.u_regions.rgn_gnt;
  wire [3:0][11:0]   region_index = tb_top.dut.u_regions.rgn_index;
  wire [3:0]         lookup_req   = tb_top.dut.u_cache.xl_req & tb_top.dut.u_cache.xl_gnt;
  wire [3:0][11:0]   lookup_index = tb_top.dut.u_cache.xl_index;
  wire               desc_taken   = tb_top.dut.u_regions.hw_valid && tb_top.dut.u_regions.hw_ready;
  wire [11:0]        desc_index   = tb_top.dut.u_regions.hw_index;

  logic [2:0] walk_state_before = 3'd0;
  bit         quiesce_before    = 1'b0;

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (region_req[p]) event_seen(EV_REGION, p, int'(region_index[p]));
      if (lookup_req[p]) event_seen(EV_LOOKUP, p, int'(lookup_index[p]));
    end
    if (act_port) event_seen(EV_COMPARE, int'(miss_port), int'(act_entry));
    if (act_miss) event_seen(EV_MISS, int'(miss_port), int'(miss_index));
    if (act_valid && act_sweep) event_seen(EV_SWEEP, NO_PORT, int'(act_entry));
    if (accepted) event_seen(EV_ACCEPT, NO_PORT, int'(accept_index));
    if (walk_state != 3'd0 && walk_state_before == 3'd0)
      event_seen(EV_WALK, int'(walk_port), int'(walk_index));
    if (read_issue) event_seen(EV_READ, int'(walk_port), int'(walk_index));
    if (pte_taken) event_seen(EV_PTE, NO_PORT, int'(pte_pa[18:3]));
    if (desc_taken) event_seen(EV_DESC, NO_PORT, int'(desc_index));
    if (quiesce_req && !quiesce_before) event_seen(EV_QUIESCE, NO_PORT, int'(command_index));
    if (!quiesce_req && quiesce_before) event_seen(EV_RELEASE, NO_PORT, int'(command_index));
    walk_state_before = walk_state;
    quiesce_before    = quiesce_req;
  end

  // A frame's key is complete when byte 12 of its transport header arrives,
  // sampled in the port's own receive clock.
  for (genvar p = 0; p < 4; p++) begin : g_frame
    always @(negedge tb_top.dut.g_port[p].u_rx.u_transport.clk)
      if (tb_top.dut.g_port[p].u_rx.u_transport.pkt_valid &&
          tb_top.dut.g_port[p].u_rx.u_transport.position == 11'd12)
        event_seen(EV_FRAME, p, int'(tb_top.dut.g_port[p].u_rx.u_transport.key[23:12]));
  end

  // ==========================================================================
  // RNR arrivals at the senders
  // ==========================================================================
  int rnr_last [4] = '{0, 0, 0, 0};
  int rnr_now  [4];

  always @(posedge tb_top.ft_clk) begin
    rnr_now[0] = tb_top.u_phy0.rnrs_seen;
    rnr_now[1] = tb_top.u_phy1.rnrs_seen;
    rnr_now[2] = tb_top.u_phy2.rnrs_seen;
    rnr_now[3] = tb_top.u_phy3.rnrs_seen;
    for (int p = 0; p < 4; p++) begin
      if (rnr_now[p] != rnr_last[p]) begin
        if (mask[4]) note($sformatf("rnr %0d %0d", p, rnr_now[p]));
        event_seen(EV_RNR, p, 0);
      end
      rnr_last[p] = rnr_now[p];
    end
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

  // peaks since the last mark
  for (genvar p = 0; p < 4; p++) begin : g_window
    always @(posedge tb_top.dut.g_port[p].u_rx.u_transport.clk)
      if (int'(tb_top.dut.g_port[p].u_rx.u_transport.used_words) > window_peak[p])
        window_peak[p] = int'(tb_top.dut.g_port[p].u_rx.u_transport.used_words);
  end

  // ==========================================================================
  // Refused frames and the buffer level at each
  // ==========================================================================
  // The level is taken at the refusal, after the frame's end. It cannot be
  // higher than at the admission decision, because no other frame of the
  // port commits in between, so a refusal above FULL_WORDS was for space.
  localparam int FULL_WORDS = 4096 - 360;

  int refused      [4] = '{0, 0, 0, 0};
  int refused_full [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_refusal
    wire [12:0] used = tb_top.dut.g_port[p].u_rx.u_transport.used_words;

    always @(negedge tb_top.dut.g_port[p].u_rx.u_transport.clk) begin
      if (tb_top.dut.g_port[p].u_rx.u_transport.ev_refused === 1'b1) begin
        refused[p]++;
        if (int'(used) > FULL_WORDS) refused_full[p]++;
        if (mask[5]) note($sformatf("refuse %0d %0d", p, used));
      end
    end
  end

  // ==========================================================================
  // Totals at the end of the run
  // ==========================================================================
  final begin
    $fwrite(f, "total sweeps %0d\n", sweeps);
    $fwrite(f, "total void_queued %0d\n", voided_queued);
    $fwrite(f, "total void_walk %0d\n", voided_walks);
    $fwrite(f, "total void_flight %0d\n", voided_flight);
    $fwrite(f, "total compare_at_accept %0d\n", compare_accept);
    $fwrite(f, "total desc_read_at_write %0d\n", desc_at_write);
    $fwrite(f, "total consumer_in_command %0d\n", consumer_command);
    $fwrite(f, "total loss_in_quiesce %0d\n", loss_in_quiesce);
    $fwrite(f, "total loss_before_answer %0d\n", loss_before_answer);
    $fwrite(f, "total fires %0d\n", fires);
    $fwrite(f, "total late_fires %0d\n", late_fires);
    $fwrite(f, "total before_effect %0d\n", before_effect);
    $fwrite(f, "total after_effect %0d\n", after_effect);
    $fwrite(f, "total trigger_timeouts %0d\n", trigger_timeouts);
    $fwrite(f, "total walk_longest_ns %0d\n", int'(walk_longest));
    for (int p = 0; p < 4; p++) $fwrite(f, "total buffer_peak%0d %0d\n", p, buffer_peak[p]);
    for (int p = 0; p < 4; p++) $fwrite(f, "total refused%0d %0d\n", p, refused[p]);
    for (int p = 0; p < 4; p++) $fwrite(f, "total refused_full%0d %0d\n", p, refused_full[p]);
    $fclose(f);
  end

endmodule
