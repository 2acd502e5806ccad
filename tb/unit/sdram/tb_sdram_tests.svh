// ============================================================================
// tb_sdram_tests.svh : test scenarios of the SDRAM channel testbench
// ============================================================================

  string inject;
  initial if (!$value$plusargs("inject=%s", inject)) inject = "";

  // ==========================================================================
  // Random masked writes, page-table writes and walker reads, then read-back
  // ==========================================================================
  task automatic test_random();
    sd_addr_t pool [$];
    sd_addr_t table_words [$];
    int       stripes_read;

    for (int i = 0; i < 96; i++)
      pool.push_back(make_addr($urandom % 3, ($urandom % 6) * 1111 + 7, $urandom % 256));
    for (int i = 0; i < 16; i++)
      table_words.push_back(make_addr(3, 8100 + i % 4, $urandom % 256));

    for (int n = 0; n < 4000; n++) begin
      int r;
      r = $urandom % 100;
      if (r < 62) begin
        logic [7:0] m;
        m = 8'($urandom);
        if (m == 0) m = 8'h01;
        main_q.push_back(write_cmd(pool[$urandom % pool.size()], random64(), m));
      end else if (r < 70) begin
        main_q.push_back(fence_cmd());
      end else if (r < 78) begin
        prio_q.push_back(write_cmd(table_words[$urandom % table_words.size()], random64(), 8'hFF));
      end else if (r < 88) begin
        prio_q.push_back(read_cmd(pool[$urandom % pool.size()]));
      end else begin
        prio_q.push_back(read_cmd(table_words[$urandom % table_words.size()]));
      end
      // Fences and reads share 8-bit tags, so the channel's queue is kept
      // short enough that no tag comes round while its command is queued.
      if ($urandom % 4 == 0) core_cycles($urandom % 8);
      while (main_q.size() > 48 || prio_q.size() > 6 || dut.write_level > 200) core_cycles(1);
    end
    wait_idle(2ms);
    fence_and_wait(100us);

    // read back by walker reads and by stripes
    foreach (pool[i]) prio_q.push_back(read_cmd(pool[i]));
    foreach (table_words[i]) prio_q.push_back(read_cmd(table_words[i]));
    stripes_read = 0;
    foreach (pool[i]) begin
      if (i % 8 == 0) begin
        main_q.push_back(drain_cmd(pool[i]));
        stripes_read++;
      end
      while (stripes.size() > 6 || prio_q.size() > 6) core_cycles(1);
    end
    wait_idle(1ms);

    if (inject == "flip") part_lo.flip({pool[0].bank, pool[0].row, pool[0].col, 1'b0}, 3);
    verify_all();
    foreach (fence_acks[t]) check(fence_acks[t] == 1, $sformatf("fence %0d acknowledged %0d times", t, fence_acks[t]));
    check(repeats == 0, "repeated responses without a reset");
    check(drain_words == 64 * stripes_read, "drain word count");
    $display("random: %0d main commands, %0d walker reads, %0d drain words, %0d activations",
             main_sent, read_latency.size(), drain_words, stat_activates);
  endtask

  // ==========================================================================
  // Fences are acknowledged only once their writes are in the array
  // ==========================================================================
  task automatic test_fence();
    int fences;
    fences = 0;
    if (inject == "early_fence") force dut.u_engine.fence_gap = '0;
    for (int n = 0; n < 150; n++) begin
      int count;
      count = 1 + $urandom % 40;
      for (int i = 0; i < count; i++)
        main_q.push_back(write_cmd(make_addr(n % 4, 100 + n, i), random64(), 8'($urandom) | 8'h01));
      main_q.push_back(fence_cmd());
      fences++;
      if ($urandom % 3 == 0) core_cycles($urandom % 200);
      while (main_q.size() > 64) core_cycles(1);
    end
    wait_idle(2ms);
    foreach (fence_acks[t]) check(fence_acks[t] == 1, $sformatf("fence %0d acknowledged %0d times", t, fence_acks[t]));
    check(fence_acks.size() == fences, "fence count");
    verify_all();
    $display("fence: %0d fences checked against the array at acknowledgement", fences);
  endtask

  // ==========================================================================
  // Walker reads overtake a long write queue, page-table writes follow it
  // ==========================================================================
  task automatic test_priority();
    realtime   worst;
    int        level_min;
    chan_cmd_t w;
    sd_addr_t  pt;

    if (inject == "nobarrier") force dut.check_pending = 1'b0;

    for (int i = 0; i < 32; i++) main_q.push_back(write_cmd(make_addr(1, 50, i), random64(), 8'hFF));
    fence_and_wait(100us);

    // a full queue of writes that each open a new row
    for (int i = 0; i < 500; i++)
      main_q.push_back(write_cmd(make_addr(0, (i % 64) * 7 + 1, i % 256), random64(), 8'hFF));
    while (dut.write_level < 400) core_cycles(1);

    // each read is of a word that a queued write will change
    worst = 0.0;
    level_min = 1000;
    for (int i = 0; i < 20; i++) begin
      int seen_count;
      seen_count = read_latency.size();
      read_and_wait(make_addr(0, ((300 + i * 7) % 64) * 7 + 1, (300 + i * 7) % 256), 100us);
      if (read_latency.size() > seen_count && read_latency[seen_count] > worst) worst = read_latency[seen_count];
      if (int'(dut.write_level) < level_min) level_min = int'(dut.write_level);
    end
    $display("priority: worst walker read latency %0.0f ns with at least %0d writes queued", worst, level_min);
    check(worst <= 1000.0, $sformatf("walker read latency %0.0f ns over 1000 ns", worst));
    check(level_min >= 100, "write queue emptied before the walker reads finished");

    // a write behind the queue, then a page-table write of the same word
    pt = make_addr(1, 50, 5);
    w = write_cmd(pt, 64'h0123_4567_89AB_CDEF, 8'hFF);
    main_q.push_back(w);
    while (main_q.size() != 0 || main_valid) core_cycles(1);
    check(int'(dut.write_level) >= 100, "write queue emptied before the page-table write");
    prio_q.push_back(write_cmd(pt, 64'hFEDC_BA98_7654_3210, 8'hFF));
    wait_idle(1ms);
    check(array_word(pt) == 64'hFEDC_BA98_7654_3210,
          $sformatf("page-table write overtaken by a queued write, word holds %h", array_word(pt)));
    verify_all();
  endtask

  // ==========================================================================
  // Drain share under full write load, and drain alone
  // ==========================================================================
  int     writer_on = 0;
  int     drainer_on = 0;
  int     write_row = 0;
  int     write_col = 0;

  task automatic writer();
    while (writer_on) begin
      while (main_q.size() < 24) begin
        main_q.push_back(write_cmd(make_addr(write_row % 2, 10 + write_row / 2, write_col), random64(), 8'hFF));
        write_col++;
        if (write_col == 256) begin
          write_col = 0;
          write_row++;
        end
      end
      core_cycles(1);
    end
  endtask

  // the bridge reserves room for eight stripes
  task automatic drainer();
    int s;
    int done0;
    s = 0;
    done0 = stripes_done;
    while (drainer_on) begin
      if (s - (stripes_done - done0) < 8) begin
        main_q.push_back(drain_cmd(make_addr(2, 300 + (s / 8) % 2, (s % 8) * 32)));
        s++;
        core_cycles(2);
      end else begin
        core_cycles(1);
      end
    end
  endtask

  task automatic test_drain();
    int      words0, writes0;
    realtime t0, span;
    real     drain_rate, write_rate, alone_rate;

    for (int s = 0; s < 16; s++)
      for (int w = 0; w < 32; w++)
        main_q.push_back(write_cmd(make_addr(2, 300 + s / 8, (s % 8) * 32 + w), random64(), 8'hFF));
    fence_and_wait(200us);

    writer_on = 1;
    drainer_on = 1;
    fork
      writer();
      drainer();
    join_none
    #50us;
    words0 = drain_words;
    writes0 = part_lo.data_cmds;
    t0 = $realtime;
    #250us;
    span = $realtime - t0;
    drain_rate = real'(drain_words - words0) * 4.0 / span * 1000.0;
    write_rate = real'(part_lo.data_cmds - writes0) * 4.0 / span * 1000.0 - drain_rate;
    $display("drain: under full write load, drain %0.2f MB/s, writes %0.1f MB/s", drain_rate, write_rate);
    check(drain_rate >= 49.0 && drain_rate <= 52.5, $sformatf("drain share %0.2f MB/s outside 49 to 52.5", drain_rate));

    writer_on = 0;
    wait (main_q.size() == 0);
    #20us;
    words0 = drain_words;
    t0 = $realtime;
    #50us;
    span = $realtime - t0;
    alone_rate = real'(drain_words - words0) * 4.0 / span * 1000.0;
    $display("drain: alone %0.1f MB/s", alone_rate);
    check(alone_rate >= 300.0, $sformatf("drain alone %0.1f MB/s under 300", alone_rate));
    drainer_on = 0;
    wait_idle(1ms);
  endtask

  // ==========================================================================
  // Walker reads interrupt drain stripes at a word boundary
  // ==========================================================================
  int stripe_breaks = 0;

  always @(posedge sdram_clk) if (dut.u_engine.word_break && dut.u_engine.p_ok) stripe_breaks++;

  task automatic test_stripe();
    realtime  worst;
    int       during;
    int       stripes0;
    sd_addr_t targets [$];

    if (inject == "nobreak") force dut.u_engine.word_break = 1'b0;

    // half the reads share the bank of the stripes, so a stripe resumes with a new activation
    for (int i = 0; i < 40; i++) targets.push_back(make_addr(i % 2 ? 2 : 1, 400 + i, (i * 5) % 256));
    foreach (targets[i]) main_q.push_back(write_cmd(targets[i], random64(), 8'hFF));
    for (int s = 0; s < 16; s++)
      for (int w = 0; w < 32; w++)
        main_q.push_back(write_cmd(make_addr(2, 300 + s / 8, (s % 8) * 32 + w), random64(), 8'hFF));
    fence_and_wait(200us);

    drainer_on = 1;
    fork
      drainer();
    join_none
    #10us;

    worst = 0.0;
    during = 0;
    stripes0 = stripes_done;
    foreach (targets[i]) begin
      int seen_count;
      repeat (7 + (i * 11) % 60) @(posedge sdram_clk);
      if (dut.u_engine.state == 4'd8 && dut.u_engine.cur_src == 2'd2) during++;
      seen_count = read_latency.size();
      read_and_wait(targets[i], 100us);
      if (read_latency.size() > seen_count && read_latency[seen_count] > worst) worst = read_latency[seen_count];
    end
    drainer_on = 0;
    wait_idle(1ms);

    $display("stripe: worst walker read latency %0.0f ns, %0d of %0d reads sent in a stripe, %0d interrupts, %0d stripes",
             worst, during, targets.size(), stripe_breaks, stripes_done - stripes0);
    check(during >= targets.size() / 2, $sformatf("only %0d reads sent in a stripe", during));
    // one-read bound of the walk time (437.5 ns) less the walker step (33.3 ns), which lies outside the channel
    check(worst <= 404.0, $sformatf("walker read latency %0.0f ns during stripes over 404 ns", worst));
    verify_all();
  endtask

  // ==========================================================================
  // Refresh on time under load
  // ==========================================================================
  task automatic test_refresh();
    int      refs0;
    realtime t0, span;
    refs0 = part_lo.refreshes;
    t0 = $realtime;
    for (int n = 0; n < 60000; n++) begin
      main_q.push_back(write_cmd(make_addr($urandom % 4, $urandom % 8192, $urandom % 256), random64(), 8'hFF));
      if (n % 8 == 0) prio_q.push_back(read_cmd(make_addr($urandom % 4, $urandom % 8192, $urandom % 256)));
      while (main_q.size() > 32 || prio_q.size() > 2) core_cycles(1);
    end
    wait_idle(2ms);
    span = $realtime - t0;
    $display("refresh: %0d refreshes in %0.1f us under load (stat %0d)", part_lo.refreshes - refs0, span / 1000.0,
             stat_refreshes);
    check(real'(part_lo.refreshes - refs0) >= span / 7812.5, "too few refreshes");
    verify_all();
  endtask

  // ==========================================================================
  // Four streams in one bank on different rows, and other mixes
  // ==========================================================================
  int run_words;
  initial if (!$value$plusargs("run_words=%d", run_words)) run_words = 32;

  task automatic streams(input int count, input int bank_spread, input realtime span, output real efficiency);
    int col [4];
    int row [4];
    int busy0, act0;
    for (int s = 0; s < 4; s++) begin
      col[s] = 0;
      row[s] = 2000 + 100 * s;
    end
    writer_on = 1;
    fork
      begin
        while (writer_on) begin
          for (int s = 0; s < count; s++) begin
            for (int i = 0; i < run_words; i++) begin
              main_q.push_back(write_cmd(make_addr(bank_spread ? s : 0, row[s], col[s]), random64(), 8'hFF));
              col[s]++;
              if (col[s] == 256) begin
                col[s] = 0;
                row[s]++;
              end
            end
            main_q.push_back(fence_cmd());
            while (main_q.size() > 64) core_cycles(1);
          end
        end
      end
    join_none
    #20us;
    busy0 = stat_busy;
    act0 = stat_activates;
    window_open();
    #(span);
    efficiency = window_close();
    writer_on = 0;
    $display("streams: %0d stream(s), %0d words a run, %s: efficiency %0.1f %%, %0d activations, busy %0d cycles",
             count, run_words, bank_spread ? "own banks" : "one bank", efficiency * 100.0,
             stat_activates - act0, stat_busy - busy0);
    wait_idle(1ms);
  endtask

  task automatic test_streams();
    real e_one_bank, e_seq, e_spread;
    streams(4, 0, 200us, e_one_bank);
    streams(1, 0, 100us, e_seq);
    streams(4, 1, 100us, e_spread);
    check(e_one_bank >= 0.70, $sformatf("four streams in one bank at %0.1f %% under 70 %%", e_one_bank * 100.0));
    verify_all();
  endtask

  // ==========================================================================
  // SDRAM reset in mid-traffic, queues replayed
  // ==========================================================================
  task automatic test_reset();
    int n;
    int fences, reads_sent;
    logic [15:0] skip;
    n = 0;
    fences = 0;
    reads_sent = 0;
    writer_on = 1;
    fork
      begin
        while (writer_on) begin
          for (int i = 0; i < 8; i++) begin
            main_q.push_back(write_cmd(make_addr(n % 4, 3000 + n / 32, (n % 32) * 8 + i), random64(), 8'hFF));
          end
          main_q.push_back(fence_cmd());
          fences++;
          if (n > 4 && n % 3 == 0) begin
            prio_q.push_back(read_cmd(make_addr((n - 4) % 4, 3000 + (n - 4) / 32, ((n - 4) % 32) * 8)));
            reads_sent++;
          end
          n++;
          while (main_q.size() > 32 || prio_q.size() > 2) core_cycles(1);
        end
      end
    join_none
    #20us;
    @(negedge sdram_clk);
    sdram_rst_in = 1'b1;
    $display("%0t SDRAM reset asserted with %0d writes queued", $realtime, dut.write_level);
    if (inject == "norewind") begin
      skip = dut.write_ptr;
      force dut.rewind_write = skip;
    end
    #1us;
    sdram_rst_in = 1'b0;
    #20us;
    writer_on = 0;
    wait (sdram_ready === 1'b1);
    $display("%0t channel ready again", $realtime);
    #20us;
    wait_idle(2ms);
    fence_and_wait(200us);
    release dut.rewind_write;
    foreach (fence_acks[t]) check(fence_acks[t] >= 1, $sformatf("fence %0d never acknowledged", t));
    foreach (read_done[t]) check(read_done[t] >= 1, $sformatf("read %0d never answered", t));
    $display("reset: %0d fences, %0d walker reads, %0d repeated responses discarded by tag", fences, reads_sent, repeats);
    verify_all();
  endtask

  // ==========================================================================
  // SDRAM resets around the end of a drain stripe
  // ==========================================================================
  // Each reset is placed k cycles after word 56 of a stripe, so the sweep
  // puts the reset on the stripe's last word and on every cycle of the time
  // the core needs to learn of its retirement. Every stripe holds its own
  // data, so a stripe sent twice shows as a data error of the next one.
  task automatic test_drain_reset();
    int stripes_queued;
    int resets;
    stripes_queued = 0;
    resets = 0;
    for (int s = 0; s < 48; s++)
      for (int c = 0; c < 32; c++)
        main_q.push_back(write_cmd(make_addr(s % 4, 600 + s / 32, ((s / 4) % 8) * 32 + c), random64(), 8'hFF));
    wait_idle(2ms);

    drainer_on = 1;
    fork
      while (drainer_on) begin
        int s;
        s = stripes_queued % 48;
        main_q.push_back(drain_cmd(make_addr(s % 4, 600 + s / 32, ((s / 4) % 8) * 32)));
        stripes_queued++;
        while (main_q.size() > 4) core_cycles(1);
      end
    join_none

    for (int k = 0; k < 24; k++) begin
      @(posedge sdram_clk);
      while (drain_index != 56) @(posedge sdram_clk);
      repeat (k) @(posedge sdram_clk);
      sdram_rst_in = 1'b1;
      #1us;
      sdram_rst_in = 1'b0;
      resets++;

      // every third reset is followed by a second one soon after
      if (k % 3 == 2) begin
        #($urandom_range(0, 3000) * 1ns);
        sdram_rst_in = 1'b1;
        #500ns;
        sdram_rst_in = 1'b0;
        resets++;
      end
      wait (sdram_ready === 1'b1);
      #($urandom_range(1000, 4000) * 1ns);
    end

    drainer_on = 0;
    wait_idle(2ms);
    check(stripes_done == stripes_queued,
          $sformatf("%0d stripes sent for %0d drain reads", stripes_done, stripes_queued));
    $display("drain: %0d stripes across %0d SDRAM resets, %0d words", stripes_done, resets, drain_words);
  endtask

  // ==========================================================================
  // Commands slipped onto the pins, for the model's own checks
  // ==========================================================================
  task automatic test_inject();
    for (int i = 0; i < 4; i++) main_q.push_back(write_cmd(make_addr(0, 7, i), random64(), 8'hFF));
    fence_and_wait(100us);
    if (inject != "") begin
      @(negedge sdram_clk);
      inj_on  = 1'b1;
      inj_cmd = (inject == "read_closed") ? 4'b0101 : 4'b0011;
      inj_ba  = (inject == "read_closed") ? 2'd3 : 2'd0;
      inj_a   = 13'd9;
      @(negedge sdram_clk);
      inj_on  = 1'b0;
    end
    core_cycles(100);
    verify_all();
  endtask

  // ==========================================================================
  // Host fences in the priority lane, with walker reads and main traffic
  // ==========================================================================
  logic [4:0] host_seq = '0;
  logic [4:0] walk_seq = '0;
  logic [6:0] slot_seq = '0;
  bit         traffic_done;

  function automatic chan_cmd_t host_fence_cmd(input sd_addr_t a);
    chan_cmd_t c;
    c = '0;
    c.kind = CMD_FENCE;
    c.addr = a;
    c.tag  = {SRC_HOST, host_seq};
    return c;
  endfunction

  // a tag is issued again only after its last use was answered
  task automatic host_group(input sd_addr_t table_words [$], input int writes, input bit wait_ack);
    sd_addr_t  a;
    chan_cmd_t f;
    a = table_words[$urandom % table_words.size()];
    for (int i = 0; i < writes; i++) begin
      chan_cmd_t w;
      a = table_words[$urandom % table_words.size()];
      w = write_cmd(a, random64(), 8'hFF);
      w.tag = {SRC_HOST, host_seq};
      prio_q.push_back(w);
    end
    while (fence_acks.exists({SRC_HOST, host_seq}) && fence_acks[{SRC_HOST, host_seq}] == 0) core_cycles(1);
    if (lane_check && fence_acks.exists({SRC_HOST, host_seq}))
      check(fence_acks[{SRC_HOST, host_seq}] == 1, $sformatf("host fence %0h acknowledged %0d times",
            {SRC_HOST, host_seq}, fence_acks[{SRC_HOST, host_seq}]));
    f = host_fence_cmd(a);
    prio_q.push_back(f);
    host_seq++;
    if (wait_ack) begin
      realtime start;
      start = $realtime;
      while (!(fence_acks.exists(f.tag) && fence_acks[f.tag] > 0) && $realtime - start < 100us) core_cycles(1);
      check($realtime - start < 100us, $sformatf("host fence %0h not acknowledged", f.tag));
    end
  endtask

  task automatic walker_read(input sd_addr_t a);
    chan_cmd_t r;
    r = '0;
    r.kind = CMD_READ;
    r.addr = a;
    r.tag  = {SRC_WALK, walk_seq};
    while (read_done.exists(r.tag) && read_done[r.tag] == 0) core_cycles(1);
    prio_q.push_back(r);
    walk_seq++;
  endtask

  task automatic main_fence();
    chan_cmd_t f;
    f = '0;
    f.kind = CMD_FENCE;
    f.tag  = {1'b0, slot_seq};
    while (fence_acks.exists(f.tag) && fence_acks[f.tag] == 0) core_cycles(1);
    main_q.push_back(f);
    slot_seq++;
  endtask

  task automatic host_traffic(input sd_addr_t table_words [$], input int count);
    for (int n = 0; n < count; n++) begin
      int r;
      r = $urandom % 100;
      if (r < 30)      host_group(table_words, 1, $urandom % 2);
      else if (r < 40) host_group(table_words, 1 + $urandom % 3, 1'b0);
      else if (r < 45) host_group(table_words, 0, 1'b0);
      else if (r < 65) walker_read(table_words[$urandom % table_words.size()]);
      else if (r < 75) walker_read(make_addr($urandom % 3, 500 + $urandom % 4, $urandom % 256));
      else if (r < 80) main_fence();
      else
        for (int i = 0; i < 1 + $urandom % 12; i++)
          main_q.push_back(write_cmd(make_addr($urandom % 4, 500 + $urandom % 4, $urandom % 256),
                                     random64(), 8'($urandom) | 8'h01));
      if ($urandom % 4 == 0) core_cycles($urandom % 16);
      while (main_q.size() > 32 || prio_q.size() > 4) core_cycles(1);
    end
  endtask

  task automatic test_host();
    sd_addr_t table_words [$];
    int       host_fences;

    if (inject == "early_lane") force dut.u_engine.lane_gap = '0;
    for (int i = 0; i < 12; i++) table_words.push_back(make_addr(3, 7000 + i % 3, $urandom % 256));

    // in order, each answered once
    lane_check = 1'b1;
    host_traffic(table_words, 1500);
    wait_idle(2ms);
    check(lane_order.size() == 0, $sformatf("%0d priority lane answers missing", lane_order.size()));
    host_fences = 0;
    foreach (host_fence_writes[t]) begin
      check(fence_acks[t] == 1, $sformatf("host fence %0h acknowledged %0d times", t, fence_acks[t]));
      host_fences++;
    end
    $display("host: fences in the priority lane answered in order, worst %0.0f ns, %0d walker reads",
             host_fence_worst, read_latency.size());

    // SDRAM reset in mid-traffic, repeated answers allowed
    lane_check = 1'b0;
    traffic_done = 1'b0;
    fork
      begin
        host_traffic(table_words, 3000);
        traffic_done = 1'b1;
      end
    join_none
    #15us;
    @(negedge sdram_clk);
    sdram_rst_in = 1'b1;
    $display("%0t SDRAM reset asserted with %0d priority entries queued", $realtime, dut.prio_level);
    #1us;
    sdram_rst_in = 1'b0;
    wait (sdram_ready === 1'b1);
    wait (traffic_done);
    wait_idle(2ms);
    fence_and_wait(200us);
    foreach (fence_acks[t]) check(fence_acks[t] >= 1, $sformatf("fence %0h never acknowledged", t));
    foreach (read_done[t]) check(read_done[t] >= 1, $sformatf("read %0h never answered", t));
    $display("host: %0d repeated answers discarded by tag after the reset", repeats);
    verify_all();
  endtask
