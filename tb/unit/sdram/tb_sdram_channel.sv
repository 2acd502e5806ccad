// ============================================================================
// tb_sdram_channel.sv : unit testbench for the SDRAM channel
// ============================================================================

`timescale 1ns/1ps

module tb_sdram_channel;
  import atb_pkg::*;

  parameter int T_RCD      = 3;
  parameter int T_RP       = 3;
  parameter int T_RAS      = 6;
  parameter int T_WR       = 2;
  parameter int T_RFC      = 9;
  parameter int REFI       = 950;
  parameter int SETTLE     = 2 + T_WR;
  parameter int TOKEN_RATE = 3;
  parameter real T_AC      = 5.4;
  parameter real T_OH      = 2.7;

  localparam real CORE_HALF  = 5.5556;
  localparam real SDRAM_HALF = 3.75;
  localparam real T_WR_NS    = 15.0;

  // ==========================================================================
  // Clocks, resets and the channel
  // ==========================================================================
  logic core_clk  = 1'b0;
  logic sdram_clk = 1'b0;
  logic core_rst_in  = 1'b0;
  logic sdram_rst_in = 1'b0;

  initial begin
    #1;
    core_rst_in  = 1'b1;
    sdram_rst_in = 1'b1;
  end
  logic core_rst, sdram_rst;

  always #(CORE_HALF)  core_clk  = ~core_clk;
  always #(SDRAM_HALF) sdram_clk = ~sdram_clk;

  reset_sync u_core_rst  (.clk(core_clk),  .rst_in(core_rst_in),  .rst_out(core_rst));
  reset_sync u_sdram_rst (.clk(sdram_clk), .rst_in(sdram_rst_in), .rst_out(sdram_rst));

  logic        main_valid = 1'b0;
  chan_cmd_t   main_cmd;
  logic        main_ready;
  logic        prio_valid = 1'b0;
  chan_cmd_t   prio_cmd;
  logic        prio_ready;
  logic        resp_valid;
  chan_resp_t  resp;
  logic        drain_valid;
  logic [31:0] drain_data;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_out, sd_dq_in;
  logic        sdram_ready;
  logic [31:0] stat_busy, stat_activates, stat_refreshes, stat_drain_words;

  sdram_channel #(
    .T_RCD(T_RCD), .T_RP(T_RP), .T_RAS(T_RAS), .T_WR(T_WR), .T_RFC(T_RFC), .REFI(REFI),
    .SETTLE(SETTLE), .TOKEN_RATE(TOKEN_RATE)
  ) dut (
    .core_clk(core_clk), .core_rst(core_rst),
    .main_valid(main_valid), .main_cmd(main_cmd), .main_ready(main_ready),
    .prio_valid(prio_valid), .prio_cmd(prio_cmd), .prio_ready(prio_ready),
    .resp_valid(resp_valid), .resp(resp),
    .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
    .drain_valid(drain_valid), .drain_data(drain_data),
    .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq_out(sd_dq_out), .sd_dq_oe(sd_dq_oe), .sd_dq_in(sd_dq_in),
    .sdram_ready(sdram_ready),
    .stat_busy(stat_busy), .stat_activates(stat_activates),
    .stat_refreshes(stat_refreshes), .stat_drain_words(stat_drain_words));

  // ==========================================================================
  // Board: I/O cells, two x16 parts, command injection
  // ==========================================================================
  logic        io_clk, io_cke, io_cs_n, io_ras_n, io_cas_n, io_we_n;
  logic [1:0]  io_ba;
  logic [12:0] io_a;
  logic [3:0]  io_dqm;
  wire  [31:0] io_dq;

  sdram_io u_io (
    .sdram_clk(sdram_clk),
    .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .addr(sd_a), .dqm(sd_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in),
    .sd_clk(io_clk), .sd_cke(io_cke), .sd_cs_n(io_cs_n), .sd_ras_n(io_ras_n), .sd_cas_n(io_cas_n),
    .sd_we_n(io_we_n), .sd_ba(io_ba), .sd_a(io_a), .sd_dqm(io_dqm), .sd_dq(io_dq));

  logic [3:0]  inj_cmd;
  logic [1:0]  inj_ba;
  logic [12:0] inj_a;
  logic        inj_on = 1'b0;
  logic [3:0]  pin_cmd;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [15:0] lo_dq, hi_dq;
  logic        lo_drive, hi_drive;
  logic        host_drive;

  assign pin_cmd = inj_on ? inj_cmd : {io_cs_n, io_ras_n, io_cas_n, io_we_n};
  assign pin_ba  = inj_on ? inj_ba  : io_ba;
  assign pin_a   = inj_on ? inj_a   : io_a;

  // The parts are clocked by sdram_clk itself and sample each command one
  // edge after the I/O cells launch it.
  sdram_model_x16 #(.NAME("part_lo"), .T_AC(T_AC), .T_OH(T_OH)) part_lo (
    .clk(sdram_clk), .cke(io_cke), .cs_n(pin_cmd[3]), .ras_n(pin_cmd[2]), .cas_n(pin_cmd[1]),
    .we_n(pin_cmd[0]), .ba(pin_ba), .a(pin_a), .dqm(io_dqm[1:0]),
    .dq_host(io_dq[15:0]), .dq_host_drive(host_drive), .dq_part(lo_dq), .dq_part_drive(lo_drive));

  sdram_model_x16 #(.NAME("part_hi"), .T_AC(T_AC), .T_OH(T_OH)) part_hi (
    .clk(sdram_clk), .cke(io_cke), .cs_n(pin_cmd[3]), .ras_n(pin_cmd[2]), .cas_n(pin_cmd[1]),
    .we_n(pin_cmd[0]), .ba(pin_ba), .a(pin_a), .dqm(io_dqm[3:2]),
    .dq_host(io_dq[31:16]), .dq_host_drive(host_drive), .dq_part(hi_dq), .dq_part_drive(hi_drive));

  // A floating bus reads as a poison pattern, so a word taken at an edge
  // outside its window is never mistaken for data.
  assign host_drive    = !u_io.g_dq[0].tri_q;
  assign io_dq[15:0]   = lo_drive ? lo_dq : host_drive ? 16'hzzzz : 16'hbeef;
  assign io_dq[31:16]  = hi_drive ? hi_dq : host_drive ? 16'hzzzz : 16'hdead;

  // ==========================================================================
  // Reference memory, one history of 64-bit values per word
  // ==========================================================================
  typedef logic [22:0] waddr_t;
  logic [63:0] history [waddr_t][$];
  int          errors = 0;
  string       test;
  int          seed;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) $display("%0t TB ERROR: %s", $realtime, what);
    end
  endtask

  function automatic waddr_t waddr(input sd_addr_t a);
    return {a.bank, a.row, a.col};
  endfunction

  function automatic logic [63:0] latest(input waddr_t w);
    if (history.exists(w) && history[w].size() > 0) return history[w][history[w].size()-1];
    return 64'h0;
  endfunction

  function automatic int version(input waddr_t w);
    if (history.exists(w)) return history[w].size();
    return 0;
  endfunction

  // word in the array as two 16-bit parts per 32-bit column
  function automatic logic [63:0] array_word(input sd_addr_t a);
    int unsigned k0, k1;
    k0 = {a.bank, a.row, a.col, 1'b0};
    k1 = {a.bank, a.row, a.col, 1'b1};
    return {part_hi.peek(k1), part_lo.peek(k1), part_hi.peek(k0), part_lo.peek(k0)};
  endfunction

  function automatic realtime array_time(input sd_addr_t a);
    realtime t;
    int unsigned k0, k1;
    k0 = {a.bank, a.row, a.col, 1'b0};
    k1 = {a.bank, a.row, a.col, 1'b1};
    t = part_lo.write_time(k0);
    if (part_hi.write_time(k0) > t) t = part_hi.write_time(k0);
    if (part_lo.write_time(k1) > t) t = part_lo.write_time(k1);
    if (part_hi.write_time(k1) > t) t = part_hi.write_time(k1);
    return t;
  endfunction

  function automatic void apply_write(input chan_cmd_t c);
    logic [63:0] v;
    waddr_t w;
    w = waddr(c.addr);
    v = latest(w);
    for (int i = 0; i < 8; i++) if (c.mask[i]) v[8*i +: 8] = c.data[8*i +: 8];
    history[w].push_back(v);
  endfunction

  // ==========================================================================
  // Core-side drivers
  // ==========================================================================
  chan_cmd_t main_q [$];
  chan_cmd_t prio_q [$];

  typedef struct {
    waddr_t  w;
    int      first;          // oldest acceptable version
    realtime sent;
  } read_t;
  read_t       reads [int];               // by tag
  int          read_done [int];
  realtime     read_latency [$];

  typedef struct {
    sd_addr_t addr;
    int       first;
  } stripe_t;
  stripe_t     stripes [$];
  int          drain_words = 0;
  int          drain_index = 0;
  int          stripes_done = 0;

  sd_addr_t    fence_writes [int][$];     // writes ahead of each fence, by tag
  sd_addr_t    open_writes [$];
  int          fence_acks [int];
  int          fence_pushes [int];
  int          repeats = 0;
  int          main_sent = 0;

  // priority lane writes ahead of each host fence, and the lane's answer order
  typedef struct {
    sd_addr_t addr;
    int       version;
  } lane_write_t;
  lane_write_t lane_writes [$];
  int          lane_version [waddr_t];    // version after the last lane write
  lane_write_t host_fence_writes [int][$];
  logic [7:0]  lane_order [$];
  bit          lane_check = 1'b0;
  realtime     fence_sent [int];
  realtime     host_fence_worst = 0.0;

  always @(posedge core_clk) begin
    if (main_valid && main_ready) begin
      chan_cmd_t c;
      c = main_q.pop_front();
      main_sent++;
      case (c.kind)
        CMD_WRITE: begin
          apply_write(c);
          open_writes.push_back(c.addr);
        end
        CMD_FENCE: begin
          fence_writes[c.tag] = open_writes;
          open_writes.delete();
          fence_acks[c.tag] = 0;
          fence_pushes[c.tag] = 0;
        end
        CMD_DRAIN: begin
          stripe_t s;
          s.addr = c.addr;
          s.addr.col[4:0] = 5'd0;
          s.first = 0;
          stripes.push_back(s);
        end
        default: check(0, "bad main command in the testbench");
      endcase
    end
    if (prio_valid && prio_ready) begin
      chan_cmd_t c;
      c = prio_q.pop_front();
      if (c.kind == CMD_WRITE) begin
        lane_write_t lw;
        apply_write(c);
        lw.addr    = c.addr;
        lw.version = version(waddr(c.addr));
        lane_writes.push_back(lw);
        lane_version[waddr(c.addr)] = lw.version;
      end else if (c.kind == CMD_FENCE) begin
        host_fence_writes[c.tag] = lane_writes;
        lane_writes.delete();
        fence_acks[c.tag] = 0;
        fence_pushes[c.tag] = 0;
        fence_sent[c.tag] = $realtime;
        lane_order.push_back(c.tag);
      end else begin
        // A walker read sees every earlier lane write and every write in the
        // array, but may overtake writes still in the main queue.
        read_t r;
        r.w     = waddr(c.addr);
        r.first = array_version(c.addr);
        if (lane_version.exists(r.w) && lane_version[r.w] > r.first) r.first = lane_version[r.w];
        r.sent  = $realtime;
        reads[c.tag] = r;
        read_done[c.tag] = 0;
        lane_order.push_back(c.tag);
      end
    end
    main_valid <= main_q.size() != 0;
    if (main_q.size() != 0) main_cmd <= main_q[0];
    prio_valid <= prio_q.size() != 0;
    if (prio_q.size() != 0) prio_cmd <= prio_q[0];
  end

  // the read result must be one of the versions from the one current when sent
  function automatic bit version_ok(input waddr_t w, input int first, input logic [63:0] value);
    int n;
    n = version(w);
    if (first == 0 && value == 64'h0) return 1;
    for (int i = (first > 0 ? first - 1 : 0); i < n; i++) if (history[w][i] == value) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Version held by the array, the older of the two 32-bit columns, because a
  // later write to the word can be half issued when the answer is checked.
  function automatic int array_version(input sd_addr_t a);
    waddr_t      w;
    logic [63:0] v;
    int          low, high;
    w = waddr(a);
    v = array_word(a);
    low = 0;
    high = 0;
    for (int i = version(w); i > 0 && low == 0; i--) if (history[w][i-1][31:0] == v[31:0]) low = i;
    for (int i = version(w); i > 0 && high == 0; i--) if (history[w][i-1][63:32] == v[63:32]) high = i;
    return low < high ? low : high;
  endfunction

  always @(posedge core_clk) begin
    if (resp_valid && lane_check && (resp.kind == CMD_READ || resp.tag[7:5] == SRC_HOST)) begin
      if (lane_order.size() == 0) begin
        check(0, $sformatf("priority lane answer %0h with none expected", resp.tag));
      end else begin
        check(lane_order[0] == resp.tag,
              $sformatf("priority lane answered %0h ahead of %0h", resp.tag, lane_order[0]));
        void'(lane_order.pop_front());
      end
    end
    if (resp_valid && resp.kind == CMD_FENCE && host_fence_writes.exists(resp.tag)) begin
      if (fence_acks.exists(resp.tag) && fence_acks[resp.tag] == 0 && $realtime - fence_sent[resp.tag] > host_fence_worst)
        host_fence_worst = $realtime - fence_sent[resp.tag];
      foreach (host_fence_writes[resp.tag][i])
        check(array_version(host_fence_writes[resp.tag][i].addr) >= host_fence_writes[resp.tag][i].version,
              $sformatf("host fence %0h taken by the core before its writes are in the array", resp.tag));
    end
  end

  always @(posedge core_clk) begin
    if (resp_valid) begin
      if (resp.kind == CMD_READ) begin
        if (!reads.exists(resp.tag)) begin
          check(0, $sformatf("read response with unknown tag %0d", resp.tag));
        end else begin
          if (read_done[resp.tag] > 0) repeats++;
          else read_latency.push_back($realtime - reads[resp.tag].sent);
          read_done[resp.tag]++;
          check(version_ok(reads[resp.tag].w, reads[resp.tag].first, resp.data),
                $sformatf("walker read tag %0d word %h got %h, latest %h", resp.tag,
                          reads[resp.tag].w, resp.data, latest(reads[resp.tag].w)));
        end
      end else if (resp.kind == CMD_FENCE) begin
        if (!fence_acks.exists(resp.tag)) begin
          check(0, $sformatf("fence acknowledgement with unknown tag %0d", resp.tag));
        end else begin
          if (fence_acks[resp.tag] > 0) repeats++;
          fence_acks[resp.tag]++;
          if (test == "fence")
            foreach (fence_writes[resp.tag][i])
              check(array_word(fence_writes[resp.tag][i]) == latest(waddr(fence_writes[resp.tag][i])),
                    $sformatf("fence %0d taken by the core before its writes are in the array", resp.tag));
        end
      end else begin
        check(0, "response of unknown kind");
      end
    end
  end

  // fence pushed in the SDRAM domain: every earlier write settled for tWR
  always @(posedge sdram_clk) begin
    if (dut.u_engine.resp_push && dut.u_engine.resp_data.kind == CMD_FENCE) begin
      int t;
      realtime pushed;
      // the push happened on the previous edge
      pushed = $realtime - 2.0 * SDRAM_HALF;
      t = dut.u_engine.resp_data.tag;
      if (host_fence_writes.exists(t)) begin
        foreach (host_fence_writes[t][i]) begin
          lane_write_t lw;
          int          seen;
          lw   = host_fence_writes[t][i];
          seen = array_version(lw.addr);
          check(seen >= lw.version,
                $sformatf("host fence %0h acknowledged before word %h is in the array", t, waddr(lw.addr)));
          if (seen == lw.version)
            check(pushed - array_time(lw.addr) >= T_WR_NS - 0.01,
                  $sformatf("host fence %0h acknowledged %0.1f ns after its last write", t,
                            pushed - array_time(lw.addr)));
        end
        fence_pushes[t]++;
      end else if (fence_writes.exists(t)) begin
        if (test == "fence") begin
          foreach (fence_writes[t][i]) begin
            sd_addr_t a;
            a = fence_writes[t][i];
            check(array_word(a) == latest(waddr(a)),
                  $sformatf("fence %0d acknowledged before word %h is in the array", t, waddr(a)));
            check(pushed - array_time(a) >= T_WR_NS - 0.01,
                  $sformatf("fence %0d acknowledged %0.1f ns after its last write", t, pushed - array_time(a)));
          end
        end
        fence_pushes[t]++;
      end
    end
  end

  // the decision takes the last column's gate as open (state 8 is ST_COL)
  always @(posedge sdram_clk) begin
    if (dut.u_engine.state == 4'd8 && dut.u_engine.col_last)
      check(dut.u_engine.col_go, "last column waiting on its gate");
    if (dut.u_engine.word_break)
      check(dut.u_engine.state == 4'd8 && dut.u_engine.col_go, "stripe word boundary without its column");
  end

  // The bridge drops the words of a stripe cut by an SDRAM reset, so the
  // replay must start it again whole and send every finished stripe once.
  always @(posedge sdram_clk) begin
    if (sdram_rst) begin
      drain_index = 0;
    end else if (drain_valid) begin
      if (stripes.size() == 0) begin
        check(0, "drain word without a stripe");
      end else begin
        sd_addr_t a;
        logic [63:0] v;
        a = stripes[0].addr;
        a.col[4:0] = 5'(drain_index / 2);
        v = latest(waddr(a));
        check(drain_data == (drain_index[0] ? v[63:32] : v[31:0]),
              $sformatf("drain word %0d of stripe %h got %h", drain_index, waddr(stripes[0].addr), drain_data));
        drain_words++;
        drain_index++;
        if (drain_index == 64) begin
          drain_index = 0;
          stripes_done++;
          void'(stripes.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  int tag_next = 0;

  function automatic sd_addr_t make_addr(input int bank, input int row, input int col);
    sd_addr_t a;
    a.bank = 2'(bank);
    a.row  = 13'(row);
    a.col  = 8'(col);
    return a;
  endfunction

  function automatic chan_cmd_t write_cmd(input sd_addr_t a, input logic [63:0] d, input logic [7:0] m);
    chan_cmd_t c;
    c.kind = CMD_WRITE;
    c.addr = a;
    c.mask = m;
    c.data = d;
    c.tag  = 8'h00;
    return c;
  endfunction

  function automatic chan_cmd_t fence_cmd();
    chan_cmd_t c;
    c = '0;
    c.kind = CMD_FENCE;
    c.tag  = 8'(tag_next);
    tag_next++;
    return c;
  endfunction

  function automatic chan_cmd_t read_cmd(input sd_addr_t a);
    chan_cmd_t c;
    c = '0;
    c.kind = CMD_READ;
    c.addr = a;
    c.tag  = 8'(tag_next);
    tag_next++;
    return c;
  endfunction

  function automatic chan_cmd_t drain_cmd(input sd_addr_t a);
    chan_cmd_t c;
    c = '0;
    c.kind = CMD_DRAIN;
    c.addr = a;
    return c;
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_idle(input realtime limit);
    realtime start;
    start = $realtime;
    while ((main_q.size() != 0 || prio_q.size() != 0 || main_valid || prio_valid ||
            dut.write_level != 0 || dut.prio_level != 0 || dut.drain_level != 0 || stripes.size() != 0)
           && $realtime - start < limit)
      core_cycles(1);
    core_cycles(50);
    check($realtime - start < limit, "queues did not drain in time");
  endtask

  task automatic fence_and_wait(input realtime limit);
    chan_cmd_t f;
    realtime start;
    f = fence_cmd();
    main_q.push_back(f);
    start = $realtime;
    while (!(fence_acks.exists(f.tag) && fence_acks[f.tag] > 0) && $realtime - start < limit) core_cycles(1);
    check($realtime - start < limit, $sformatf("fence %0d not acknowledged", f.tag));
  endtask

  task automatic read_and_wait(input sd_addr_t a, input realtime limit);
    chan_cmd_t r;
    realtime start;
    r = read_cmd(a);
    prio_q.push_back(r);
    start = $realtime;
    while (!(read_done.exists(r.tag) && read_done[r.tag] > 0) && $realtime - start < limit) core_cycles(1);
    check($realtime - start < limit, $sformatf("read %0d not answered", r.tag));
  endtask

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // final contents of every touched word, read back three ways
  task automatic verify_all();
    waddr_t w;
    int n;
    n = 0;
    if (history.first(w)) begin
      do begin
        sd_addr_t a;
        a = sd_addr_t'(w);
        check(array_word(a) == latest(w),
              $sformatf("array word %h holds %h, expected %h", w, array_word(a), latest(w)));
        n++;
      end while (history.next(w));
    end
    $display("verified %0d words in the array", n);
  endtask

  task automatic start_up();
    string s;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "random";
    core_cycles(5);
    core_rst_in  = 1'b0;
    sdram_rst_in = 1'b0;
    wait (sdram_ready === 1'b1);
    core_cycles(10);
    $display("%0t channel ready, test %s", $realtime, test);
  endtask

  // efficiency window from the model's command count
  longint win_cycles;
  int     win_cmds;
  task automatic window_open();
    win_cycles = part_lo.cycles;
    win_cmds   = part_lo.data_cmds;
  endtask

  function automatic real window_close();
    return real'(part_lo.data_cmds - win_cmds) / real'(part_lo.cycles - win_cycles);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "tb_sdram_tests.svh"

  initial begin
    start_up();
    case (test)
      "random":   test_random();
      "fence":    test_fence();
      "priority": test_priority();
      "drain":    test_drain();
      "refresh":  test_refresh();
      "streams":  test_streams();
      "reset":    test_reset();
      "drain_reset": test_drain_reset();
      "inject":   test_inject();
      "host":     test_host();
      "stripe":   test_stripe();
      default:    check(0, {"unknown test ", test});
    endcase
    core_cycles(200);
    errors += part_lo.errors + part_hi.errors;
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out: main_q %0d prio_q %0d write_level %0d prio_level %0d drain_level %0d stripes %0d state %0d", main_q.size(), prio_q.size(), dut.write_level, dut.prio_level, dut.drain_level, stripes.size(), dut.u_engine.state);
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
