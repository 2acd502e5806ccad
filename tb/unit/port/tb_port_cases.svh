// ============================================================================
// tb_port_cases.svh : port testbench sequence
// ============================================================================

  // expected counter values
  int n_ok = 0;
  int n_bytes = 0;
  int n_fcs = 0;
  int n_hdr = 0;
  int n_dup = 0;
  int n_gap = 0;
  int n_rnr = 0;
  int n_silent = 0;

  task automatic accept_counted(input packet_t p);
    accept(p);
    n_ok++;
    n_bytes += p.pay_len;
  endtask

  // skip coalesced ACKs up to the reply of interest
  task automatic expect_after_acks(input string what, input logic [7:0] op, input int psn, input time limit);
    time start;
    seen_t s;
    start = $time;
    forever begin
      while (replies.size() == 0 && $time - start < limit) @(posedge core_clk);
      if (replies.size() == 0) begin
        check($sformatf("%s: %s %0d within %0.1f us", what, op_name(op), psn, real'(limit) / 1.0e6), 1'b0);
        return;
      end
      s = replies.pop_front();
      if (s.opcode == OP_ACK && (op != OP_ACK || s.psn < psn)) continue;
      check($sformatf("%s: %s %0d (got %s %0d)", what, op_name(op), psn, op_name(s.opcode), s.psn),
            s.opcode == op && s.psn == psn);
      return;
    end
  endtask

  // the region index is key[23:12]
  function automatic packet_t region_packet(input logic [7:0] opcode, input int psn, input int pay_len,
                                            input logic [11:0] region, input logic [63:0] va);
    packet_t p;
    p = packet(opcode, psn, pay_len, va);
    p.key[23:12] = region;
    return p;
  endfunction

  task automatic flush_replies();
    pause(12_000_000);
    while (replies.size() != 0) void'(replies.pop_front());
  endtask

  task automatic check_counters(input string what);
    settle_counters();
    check($sformatf("%s: counters ok %0d/%0d bytes %0d/%0d fcs %0d/%0d hdr %0d/%0d dup %0d/%0d gap %0d/%0d rnr %0d/%0d silent %0d/%0d",
                    what, counter(CNT_FRAMES_OK), n_ok, counter(CNT_BYTES), n_bytes,
                    counter(CNT_FCS_ERRORS), n_fcs, counter(CNT_HDR_ERRORS), n_hdr,
                    counter(CNT_DUPLICATES), n_dup, counter(CNT_SEQ_GAPS), n_gap,
                    counter(CNT_RNR_NAKS), n_rnr, counter(CNT_SYNC_DROPS), n_silent),
          counter(CNT_FRAMES_OK) == n_ok && counter(CNT_BYTES) == n_bytes
          && counter(CNT_FCS_ERRORS) == n_fcs && counter(CNT_HDR_ERRORS) == n_hdr
          && counter(CNT_DUPLICATES) == n_dup && counter(CNT_SEQ_GAPS) == n_gap
          && counter(CNT_RNR_NAKS) == n_rnr && counter(CNT_SYNC_DROPS) == n_silent
          && counter(CNT_REPLY_DROPS) == 0);
  endtask

  task automatic check_core(input string what);
    wait_drained(2_000_000_000);
    check($sformatf("%s: descriptors and buffer words (%0d frames read)", what, frames_read),
          desc_errors == 0 && data_errors == 0 && expected_q.size() == 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +broken=NAME changes one stimulus or expectation so that its check fails
  initial begin
    packet_t p;
    int      psn;
    logic [63:0] va;
    time     mark;
    bit      cut_sent;
    bit      cut_stopped;
    int      lens [8] = '{1, 2, 3, 4, 5, 6, 7, 200};

    if (!$value$plusargs("broken=%s", broken)) broken = "";
    if (broken == "start") tb_commit = 1;
    if (broken == "data")  data_flip = 8'h01;

    repeat (20) @(posedge core_clk);
    core_rst = 1'b0;
    rx_rst   = 1'b0;
    tx_rst   = 1'b0;
    mark = $time;
    while (!port_up && $time - mark < 40_000_000) @(posedge core_clk);
    check("port up after reset", port_up);
    repeat (20) @(posedge core_clk);
    check("waiting for SYNC after reset", need_sync);

    // ------------------------------------------------------------------------
    // SYNC and sequence rules
    // ------------------------------------------------------------------------
    send(packet(OP_ONLY, 50, 16, 64'h0));
    n_silent++;
    expect_quiet("frame before SYNC dropped", 12_000_000);

    p = packet(OP_ONLY, 100, 20, 64'h0000_0001_2345_6FF0);
    p.sync = (broken != "sync");
    accept_counted(p);
    if (broken == "sync") begin
      n_ok--;
      n_bytes -= p.pay_len;
      n_silent++;
    end
    expect_quiet("ACK held for 10 us", 9_000_000);
    expect_reply("coalesced ACK by the 10 us timer", OP_ACK, broken == "ack" ? 99 : 100, 3_000_000);
    check_core("SYNC frame");

    // eight packets, one ACK
    va = 64'h0000_0002_0000_0FFD;
    for (int i = 0; i < 8; i++) begin
      p = packet(i == 0 ? OP_FIRST : i == 7 ? OP_LAST : OP_MIDDLE, 101 + i, lens[i], va);
      va += lens[i];
      if (i == 7) check("no reply before the eighth packet", replies.size() == 0);
      accept_counted(p);
    end
    expect_reply("coalesced ACK after eight packets", OP_ACK, broken == "eight" ? 107 : 108, 2_000_000);
    check_core("eight packets across a page boundary");

    // errors, then a good frame at the same buffer position
    send(packet(OP_ONLY, 109, 100, 64'h3000), broken == "fcs" ? C_NONE : C_FCS);
    n_fcs++;
    send(packet(OP_ONLY, 109, 100, 64'h3000), broken == "ipsum" ? C_NONE : C_IPSUM);
    n_hdr++;
    send(packet(OP_ONLY, 109, 100, 64'h3000), broken == "udp" ? C_NONE : C_UDP);
    n_hdr++;
    send(packet(OP_ONLY, 109, 100, 64'h3000), broken == "rxer" ? C_NONE : C_RXER);
    n_fcs++;
    expect_quiet("bad frames dropped without reply", 2_000_000);
    check_counters("bad FCS, IP checksum, UDP port, RX_ER");
    accept_counted(packet(OP_ONLY, 109, 101, 64'h3000));
    expect_reply("ACK after bad frames", OP_ACK, 109, 12_000_000);
    check_core("good frame after bad frames");

    // duplicate, and a SYNC frame replayed after its ACK was lost
    send(packet(OP_ONLY, broken == "dup" ? 110 : 105, 10, 64'h4000));
    n_dup++;
    expect_reply("duplicate answered at once", OP_ACK, 109, 2_000_000);
    p = packet(OP_ONLY, 100, 20, 64'h0000_0001_2345_6FF0);
    p.sync = 1'b1;
    send(p);
    n_dup++;
    expect_reply("replayed SYNC frame treated as duplicate", OP_ACK, 109, 2_000_000);
    if (broken == "dup") begin
      n_dup--;
      expected_q.push_back(packet(OP_ONLY, 110, 10, 64'h4000));
    end
    check_core("duplicates not placed");
    if (broken == "dup") flush_replies();

    // gap, one NAK, replay, NAK re-armed
    psn = broken == "dup" ? 111 : 110;
    send(packet(OP_ONLY, psn + 2, 30, 64'h5000));
    n_gap++;
    expect_reply("gap gives one NAK", OP_NAK, broken == "gap" ? psn + 2 : psn, 2_000_000);
    send(packet(OP_ONLY, psn + 3, 30, 64'h5000));
    n_gap++;
    expect_quiet("second gap frame without NAK", 2_000_000);
    for (int i = 0; i < 4; i++) accept_counted(packet(OP_ONLY, psn + i, 30 + i, 64'h5000 + 64'(64 * i)));
    send(packet(OP_ONLY, psn + 5, 30, 64'h6000));
    n_gap++;
    expect_reply("NAK re-armed by an accepted frame", OP_NAK, psn + 4, 2_000_000);
    accept_counted(packet(OP_ONLY, psn + 4, 40, 64'h6000));
    accept_counted(packet(OP_ONLY, psn + 5, 40, 64'h6100));
    expect_reply("ACK after the replay", OP_ACK, psn + 5, 12_000_000);
    check_core("replay after gap");
    check_counters("sequence rules");
    psn += 6;

    // ------------------------------------------------------------------------
    // Admission refusals
    // ------------------------------------------------------------------------
    // buffer nearly full: eleven 1,440-byte frames fit, the twelfth needs 360 more words
    backlog_limit = 16'hFFFF;
    walk_limit    = 4'd15;
    core_stall    = (broken != "buffer");
    va = 64'h0010_0000;
    for (int i = 0; i < 11; i++) begin
      accept_counted(packet(OP_MIDDLE, psn + i, 1440, va));
      va += 1440;
    end
    send(packet(OP_MIDDLE, psn + 11, 1440, va));
    n_rnr++;
    expect_after_acks("buffer nearly full gives RNR", OP_RNR, psn + 11, 12_000_000);
    core_stall = 1'b0;
    check_core("buffer full backlog placed");
    accept_counted(packet(OP_MIDDLE, psn + 11, 1440, va));
    expect_after_acks("replayed frame accepted", OP_ACK, psn + 11, 12_000_000);
    check_core("frame after RNR");
    psn += 12;

    // backlog limit 3,600 bytes: fifteen 256-byte frames, the sixteenth refused
    flush_replies();
    backlog_limit = (broken == "backlog") ? 16'hFFFF : 16'd3600;
    core_stall    = 1'b1;
    pause(1_000_000);
    va = 64'h0020_0000;
    for (int i = 0; i < 15; i++) begin
      accept_counted(packet(OP_MIDDLE, psn + i, 256, va));
      va += 256;
    end
    send(packet(OP_MIDDLE, psn + 15, 256, va));
    n_rnr++;
    expect_after_acks("backlog limit gives RNR", OP_RNR, psn + 15, 12_000_000);
    core_stall = 1'b0;
    check_core("backlog placed");
    psn += 15;

    // walk limit 3: three frames on new pages wait, the fourth is refused
    flush_replies();
    backlog_limit = 16'hFFFF;
    walk_limit    = (broken == "walk") ? 4'd15 : 4'd3;
    core_stall    = 1'b1;
    pause(1_000_000);
    for (int i = 0; i < 3; i++) accept_counted(packet(OP_MIDDLE, psn + i, 64, 64'h0030_0000 + 64'(i * 4096)));
    send(packet(OP_MIDDLE, psn + 3, 64, 64'h0030_3000));
    n_rnr++;
    expect_after_acks("walk limit gives RNR", OP_RNR, psn + 3, 12_000_000);
    core_stall = 1'b0;
    check_core("walk limit placed");
    psn += 3;

    // ------------------------------------------------------------------------
    // Walk limit 2, regions and a cache sweep
    // ------------------------------------------------------------------------
    // Without a sweep, three frames on one page of region 0x123 are one page
    // ahead and all wait.
    flush_replies();
    walk_limit = 4'd2;
    core_stall = 1'b1;
    pause(1_000_000);
    for (int i = 0; i < 3; i++)
      accept_counted(region_packet(OP_MIDDLE, psn + i, 64, 12'h123, 64'h0060_0000 + 64'(i * 64)));
    expect_after_acks("one page of region 0x123, no sweep, all admitted", OP_ACK, psn + 2, 12_000_000);
    core_stall = 1'b0;
    check_core("one page of region 0x123");
    psn += 3;

    // The same frames while region 0x123 is swept count a page each.
    flush_replies();
    sweep_index = 12'h123;
    sweep_busy  = (broken != "sweep");
    core_stall  = 1'b1;
    pause(1_000_000);
    for (int i = 0; i < 2; i++)
      accept_counted(region_packet(OP_MIDDLE, psn + i, 64, 12'h123, 64'h0061_0000 + 64'(i * 64)));
    send(region_packet(OP_MIDDLE, psn + 2, 64, 12'h123, 64'h0061_0080));
    n_rnr++;
    expect_after_acks("third frame of the swept region gives RNR", OP_RNR, psn + 2, 12_000_000);
    core_stall = 1'b0;
    check_core("swept region placed");
    psn += 2;

    // frames of another region during the sweep
    flush_replies();
    core_stall = 1'b1;
    pause(1_000_000);
    for (int i = 0; i < 3; i++)
      accept_counted(region_packet(OP_MIDDLE, psn + i, 64, 12'h456, 64'h0061_0000 + 64'(i * 64)));
    expect_after_acks("one page of region 0x456 during the sweep, all admitted", OP_ACK, psn + 2, 12_000_000);
    core_stall = 1'b0;
    check_core("other region during the sweep");
    psn += 3;
    sweep_busy  = 1'b0;
    sweep_index = '0;

    // A frame that enters a new page and crosses into the next counts two
    // pages until the engine resolves its first page, then one.
    flush_replies();
    core_read_hold = 1'b1;
    pause(1_000_000);
    accept_counted(packet(OP_MIDDLE, psn, 512, 64'h0063_0F00));
    pause(2_000_000);
    accept_counted(packet(OP_MIDDLE, psn + 1, 64, 64'h0065_0000));
    expect_after_acks("frame behind a resolved first page admitted", OP_ACK, psn + 1, 12_000_000);
    core_read_hold = 1'b0;
    check_core("resolved first page placed");
    psn += 2;

    // one VA page, region index alternating: each frame is a page of its own
    flush_replies();
    core_stall = 1'b1;
    pause(1_000_000);
    accept_counted(region_packet(OP_MIDDLE, psn, 64, 12'h123, 64'h0062_0000));
    accept_counted(region_packet(OP_MIDDLE, psn + 1, 64, broken == "region" ? 12'h123 : 12'h456, 64'h0062_0040));
    send(region_packet(OP_MIDDLE, psn + 2, 64, 12'h123, 64'h0062_0080));
    n_rnr++;
    expect_after_acks("region change on one VA page gives RNR", OP_RNR, psn + 2, 12_000_000);
    core_stall = 1'b0;
    check_core("alternating regions placed");
    psn += 2;

    // open writes: 32 FIRST packets open writes, the 33rd FIRST is refused
    flush_replies();
    walk_limit = 4'd15;
    for (int i = 0; i < 32; i++) accept_counted(packet(OP_FIRST, psn + i, 1, 64'h0040_0000 + 64'(i)));
    check_core("32 open writes");
    send(packet(broken == "open" ? OP_MIDDLE : OP_FIRST, psn + 32, 1, 64'h0040_0100));
    n_rnr++;
    expect_after_acks("33rd open write gives RNR", OP_RNR, psn + 32, 12_000_000);
    if (broken == "open") begin
      n_rnr--;
      n_ok++;
      n_bytes++;
      expected_q.push_back(packet(OP_MIDDLE, psn + 32, 1, 64'h0040_0100));
      psn++;
    end
    accept_counted(packet(OP_MIDDLE, psn + 32, 1, 64'h0040_0200));
    accept_counted(packet(OP_LAST, psn + 33, 1, 64'h0040_0300));
    check_core("MIDDLE and LAST still admitted");
    accept_counted(packet(OP_FIRST, psn + 34, 1, 64'h0040_0400));
    psn += 35;
    for (int i = 0; i < 32; i++) accept_counted(packet(OP_LAST, psn + i, 1, 64'h0040_0500 + 64'(i)));
    psn += 32;
    check_core("writes closed");

    // descriptor FIFO with one-byte packets: 66 frames fit (64 entries, the output register and
    // the engine-side stage)
    flush_replies();
    core_stall = (broken != "desc");
    pause(1_000_000);
    for (int i = 0; i < 66; i++) accept_counted(packet(OP_MIDDLE, psn + i, 1, 64'h0050_0000 + 64'(i)));
    send(packet(OP_MIDDLE, psn + 66, 1, 64'h0050_0042));
    n_rnr++;
    expect_after_acks("descriptor FIFO full gives RNR", OP_RNR, psn + 66, 12_000_000);
    core_stall = 1'b0;
    check_core("66 one-byte frames in order");
    accept_counted(packet(OP_MIDDLE, psn + 66, 1, 64'h0050_0042));
    psn += 67;
    expect_after_acks("ACK after descriptor refusal", OP_ACK, psn - 1, 12_000_000);
    check_core("frame after descriptor refusal");
    check_counters("admission");

    // ------------------------------------------------------------------------
    // Port disable
    // ------------------------------------------------------------------------
    port_enable = 1'b0;
    repeat (10) @(posedge core_clk);
    send(packet(OP_ONLY, psn, 10, 64'h6000));
    n_silent++;
    expect_quiet("disabled port drops silently", 12_000_000);
    port_enable = 1'b1;
    repeat (10) @(posedge core_clk);
    check("disabled port waits for SYNC", need_sync);
    p = packet(OP_ONLY, psn, 10, 64'h6000);
    p.sync = 1'b1;
    accept_counted(p);
    expect_reply("SYNC after enable", OP_ACK, psn, 12_000_000);
    check_core("SYNC after enable");
    psn++;

    // ------------------------------------------------------------------------
    // Link loss mid-frame, then SYNC
    // ------------------------------------------------------------------------
    cut_sent    = 1'b0;
    cut_stopped = 1'b0;
    fork
      begin
        send(packet(OP_ONLY, psn, 1000, 64'h7000));
        cut_sent = 1'b1;
      end
      begin
        repeat (300) @(posedge rx_clk);
        rx_running = (broken == "loss");
        cut_stopped = 1'b1;
      end
    join_none
    while (!cut_stopped) @(posedge core_clk);
    mark = $time;
    while (!port_lost && $time - mark < 2_000_000) @(posedge core_clk);
    check($sformatf("stopped clock lost within 1.1 us (%0.2f us)", real'($time - mark) / 1.0e6),
          port_lost && $time - mark <= 1_100_000);
    pause(200_000);
    check("receive side held in reset", !rx_running_core && !desc_valid);
    pause(5_000_000);
    rx_running = 1'b1;
    while (!cut_sent) @(posedge core_clk);
    mark = $time;
    while (!port_up && $time - mark < 40_000_000) @(posedge core_clk);
    check("port up after the clock returns", port_up);
    pause(1_000_000);
    check("waiting for SYNC after link return", need_sync);
    tb_commit = 0;
    send(packet(OP_ONLY, psn + 1, 10, 64'h7000));
    n_silent++;
    p = packet(OP_ONLY, psn + 1, 10, 64'h7000);
    p.sync = 1'b1;
    accept_counted(p);
    expect_reply("SYNC accepted after link return", OP_ACK, psn + 1, 12_000_000);
    check_core("first frame after link return at word 0");
    check_counters("final");
    check("reply frames well formed", tx_errors == 0);

    if (errors == 0) $display("PASS tb_port");
    else             $display("FAIL tb_port: %0d errors", errors);
    $finish;
  end
