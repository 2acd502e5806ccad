// ============================================================================
// xlate_cache_tb.sv : translation cache and walker unit testbench
// ============================================================================

`timescale 1ns / 1ps

module xlate_cache_tb;

  import atb_pkg::*;
  import secded_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [PORTS-1:0]       xl_req = '0;
  logic [PORTS-1:0][11:0] xl_index = '0;
  logic [PORTS-1:0][11:0] xl_tag = '0;
  logic [PORTS-1:0][17:0] xl_rpn = '0;
  logic [PORTS-1:0][15:0] xl_root = '0;
  logic [PORTS-1:0]       xl_next_inside = '0;
  logic [PORTS-1:0]       xl_epoch = '0;
  logic [PORTS-1:0]       xl_gnt;
  logic [PORTS-1:0]       xl_valid;
  logic [PORTS-1:0][1:0]  xl_status;
  logic [PORTS-1:0][15:0] xl_ppn;
  logic                   walk_valid;
  logic                   walk_chan;
  chan_cmd_t              walk_cmd;
  logic                   walk_ready = 1'b0;
  logic [1:0]             walk_resp_valid = '0;
  chan_resp_t [1:0]       walk_resp = '0;
  logic                   inv_valid = 1'b0;
  logic                   inv_all = 1'b0;
  logic [11:0]            inv_index = '0;
  logic                   inv_ready;
  logic                   inv_done;
  logic [15:0]            ecc_corrected;
  logic [15:0]            ecc_double;
  logic [31:0]            walks;
  logic                   ecc_event;
  logic [12:0]            ecc_event_index;

  always #5 clk = !clk;

  logic                   sweep_busy;
  logic [11:0]            sweep_index;
  logic                   sweep_epoch;

  xlate_cache dut (.*);

  // ==========================================================================
  // Checking
  // ==========================================================================
  int    errors = 0;
  int    checks = 0;
  string plant = "";
  bit    planted = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Returns 1 once for the named check, which then sees a wrong expected value.
  function automatic bit spoil(input string name);
    if (plant == name && !planted) begin
      planted = 1;
      return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Page-table memory, pages 0 to 63 of the pool
  // ==========================================================================
  localparam int TABLE_PAGES = 64;

  logic [63:0] memory [TABLE_PAGES * 512];
  int          next_page = 16;
  int          latency = 20;
  int          reads = 0;
  bit          stall = 0;

  function automatic logic [26:0] pa_of(input logic chan, input sd_addr_t addr);
    logic [26:0] pa;
    pa          = '0;
    pa[13:12]   = addr.bank;
    pa[26:14]   = addr.row;
    pa[11:9]    = addr.col[7:5];
    pa[7:3]     = addr.col[4:0];
    pa[8]       = chan ^ (^pa[26:9]);
    return pa;
  endfunction

  function automatic logic [63:0] read_pte(input logic [26:0] pa);
    if (pa[26:12] >= TABLE_PAGES) return '0;
    return memory[pa[17:3]];
  endfunction

  function automatic logic [63:0] pte(input int ppn);
    return {1'b1, 47'b0, 16'(ppn)};
  endfunction

  // directory and leaf entries for one page, leaf pages taken in order
  task automatic map_page(input int root, input int rpn, input logic [63:0] entry);
    logic [63:0] dir;
    dir = memory[root * 512 + rpn / 512];
    if (!dir[63]) begin
      dir = pte(next_page);
      memory[root * 512 + rpn / 512] = dir;
      next_page++;
    end
    memory[int'(dir[15:0]) * 512 + rpn % 512] = entry;
  endtask

  function automatic logic [63:0] leaf_of(input int root, input int rpn);
    logic [63:0] dir;
    dir = memory[root * 512 + rpn / 512];
    if (!dir[63] || dir[15:0] >= TABLE_PAGES) return '0;
    return memory[int'(dir[15:0]) * 512 + rpn % 512];
  endfunction

  // walker reads
  logic        pending = 1'b0;
  int          due;
  logic [26:0] pending_pa;
  logic        pending_chan;
  logic [7:0]  pending_tag;
  int          cycle = 0;
  int          repeats = 0;

  // Each answer is sent again a random number of cycles later on its own
  // channel, as an SDRAM reset's replay would, and must be dropped.
  logic        repeat_armed = 1'b0;
  int          repeat_due;
  chan_resp_t  repeat_resp;
  logic        repeat_chan;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) walk_ready = stall ? $urandom_range(3) == 0 : 1'b1;

  always @(posedge clk) begin
    walk_resp_valid <= '0;
    if (walk_valid && walk_ready) begin
      check(!pending, "second walker read outstanding");
      check(walk_cmd.kind == CMD_READ && walk_cmd.tag == {SRC_WALK, 5'(reads)}, "walker command");
      pending      <= 1'b1;
      pending_pa   <= pa_of(walk_chan, walk_cmd.addr);
      pending_chan <= walk_chan;
      pending_tag  <= walk_cmd.tag;
      due          <= cycle + latency;
      reads        <= reads + 1;
    end
    if (repeat_armed && cycle >= repeat_due && !(pending && cycle >= due && pending_chan == repeat_chan)) begin
      repeat_armed                 <= 1'b0;
      repeats                      <= repeats + 1;
      walk_resp_valid[repeat_chan] <= 1'b1;
      walk_resp[repeat_chan]       <= repeat_resp;
    end
    if (pending && cycle >= due) begin
      pending                       <= 1'b0;
      walk_resp_valid[pending_chan] <= 1'b1;
      walk_resp[pending_chan]       <= {CMD_READ, pending_tag, read_pte(pending_pa)};
      if (!repeat_armed) begin
        repeat_armed <= 1'b1;
        repeat_due   <= cycle + 1 + $urandom_range(latency + 4);
        repeat_chan  <= pending_chan;
        repeat_resp  <= {CMD_READ, pending_tag, read_pte(pending_pa)};
      end
    end
  end

  // ==========================================================================
  // Cache RAM access
  // ==========================================================================
  function automatic logic [71:0] peek(input int index);
    case (index / 2048)
      0:       return dut.g_bank[0].cache_ram[index % 2048];
      1:       return dut.g_bank[1].cache_ram[index % 2048];
      2:       return dut.g_bank[2].cache_ram[index % 2048];
      default: return dut.g_bank[3].cache_ram[index % 2048];
    endcase
  endfunction

  function automatic logic valid_at(input int index);
    logic [71:0] word;
    word = peek(index);
    return word[63];
  endfunction

  task automatic poke(input int index, input logic [71:0] word);
    case (index / 2048)
      0:       dut.g_bank[0].cache_ram[index % 2048] = word;
      1:       dut.g_bank[1].cache_ram[index % 2048] = word;
      2:       dut.g_bank[2].cache_ram[index % 2048] = word;
      default: dut.g_bank[3].cache_ram[index % 2048] = word;
    endcase
  endtask

  function automatic logic [71:0] entry_word(input int region, input int tag, input int rpn,
                                             input int ppn);
    return secded_encode({1'b1, 12'(region), 12'(tag), 18'(rpn), 16'(ppn), 5'b0});
  endfunction

  // ==========================================================================
  // Port driver
  // ==========================================================================
  int gnt_while_busy = 0;
  bit hold_epoch [PORTS] = '{0, 0, 0, 0};
  int response_count [PORTS];
  int request_count  [PORTS];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (xl_valid[p]) response_count[p]++;
      if (xl_gnt[p] && request_count[p] != response_count[p]) gnt_while_busy++;
      if (xl_req[p] && xl_gnt[p]) request_count[p]++;
    end
  end

  task automatic translate(input int port, input int region, input int tag, input int rpn,
                           input int root, input bit next_inside,
                           output logic [1:0] status, output logic [15:0] ppn);
    @(negedge clk);
    xl_req[port]         = 1'b1;
    xl_index[port]       = 12'(region);
    xl_tag[port]         = 12'(tag);
    xl_rpn[port]         = 18'(rpn);
    xl_root[port]        = 16'(root);
    xl_next_inside[port] = next_inside;
    if (!hold_epoch[port]) xl_epoch[port] = sweep_epoch;
    do @(posedge clk); while (!xl_gnt[port]);
    @(negedge clk);
    xl_req[port] = 1'b0;
    do @(posedge clk); while (!xl_valid[port]);
    status = xl_status[port];
    ppn    = xl_ppn[port];
  endtask

  // translation with the expected answer from the page table
  task automatic expect_translation(input int port, input int region, input int tag,
                                    input int rpn, input int root, input bit next_inside,
                                    input string name);
    logic [1:0]  status;
    logic [15:0] ppn;
    logic [63:0] leaf;
    logic [1:0]  want;
    translate(port, region, tag, rpn, root, next_inside, status, ppn);
    leaf = leaf_of(root, rpn);
    want = (root < POOL_PAGES && leaf[63] && leaf[62:16] == '0 && leaf[15:0] < POOL_PAGES)
           ? 2'd0 : 2'd1;
    if (spoil(name)) want = ~want;
    check(status == want && (want != 2'd0 || ppn == leaf[15:0]),
          $sformatf("%s: port %0d region %0d rpn %0d got status %0d ppn %0d want %0d ppn %0d",
                    name, port, region, rpn, status, ppn, want, leaf[15:0]));
  endtask

  task automatic invalidate(input bit all, input int region);
    @(negedge clk);
    inv_valid = 1'b1;
    inv_all   = all;
    inv_index = 12'(region);
    do @(posedge clk); while (!inv_ready);
    @(negedge clk);
    inv_valid = 1'b0;
  endtask

  int dones = 0;
  int events = 0;
  int event_index = -1;

  always @(posedge clk) begin
    if (inv_done) dones++;
    if (ecc_event) begin
      events++;
      event_index = ecc_event_index;
    end
  end

  // a fill or scrub lands two cycles after its answer
  task automatic settle();
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_sweep();
    int seen;
    seen = dones;
    do @(posedge clk); while (dones == seen);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam int ROOT_A = 1;
  localparam int ROOT_B = 2;
  localparam int ROOT_C = 3;
  localparam int REGION_A = 5;
  localparam int REGION_B = 6;
  localparam int REGION_C = 7;
  localparam int ROOT_D   = 4;
  localparam int REGION_D = 8;

  initial begin
    logic [1:0]  status;
    logic [15:0] ppn;
    int          start;
    int          count_before;
    int          reads_before;
    int          cidx;
    logic [71:0] word;
    int          retries;
    int          answer_delay;
    int          walk_answer;
    int          late_answer;
    int          late_most;

    void'($value$plusargs("plant=%s", plant));
    for (int i = 0; i < TABLE_PAGES * 512; i++) memory[i] = '0;
    for (int p = 0; p < PORTS; p++) begin
      response_count[p] = 0;
      request_count[p]  = 0;
    end

    // page tables: A and B map 0..63 and 510..514, C maps 0..3 only
    for (int n = 0; n < 64; n++) begin
      map_page(ROOT_A, n, pte(1000 + n));
      map_page(ROOT_B, n, pte(2000 + n));
    end
    for (int n = 510; n < 515; n++) begin
      map_page(ROOT_A, n, pte(3000 + n));
      map_page(ROOT_B, n, pte(4000 + n));
    end
    for (int n = 0; n < 4; n++) map_page(ROOT_C, n, pte(5000 + n));
    for (int n = 0; n < 64; n++) map_page(ROOT_D, n, pte(6000 + n));
    map_page(ROOT_C, 8, {1'b1, 46'b0, 1'b1, 16'd77});      // reserved bit set
    map_page(ROOT_C, 9, pte(POOL_PAGES));                   // beyond the pool
    map_page(ROOT_C, 10, pte(5010) & ~(64'd1 << 63));       // not valid

    // reset and clear
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start = cycle;
    retries = 0;
    @(posedge clk);
    while (!inv_ready) begin
      if (xl_gnt != '0) retries++;
      @(posedge clk);
    end
    check(cycle - start >= CACHE_ENTRIES, $sformatf("clear took %0d cycles", cycle - start));
    check(retries == 0, "grant during the clear");

    // ------------------------------------------------------------------------
    // miss, walk, fill, then hit
    // ------------------------------------------------------------------------
    count_before = walks;
    expect_translation(0, REGION_A, 1, 3, ROOT_A, 0, "walk");
    check(walks == count_before + 1, "miss walk not counted");
    settle();
    cidx = cache_index(12'(REGION_A), 18'd3);
    check(peek(cidx) == entry_word(REGION_A, 1, 3, 1003), $sformatf("fill at %0d", cidx));
    start = cycle;
    expect_translation(1, REGION_A, 1, 3, ROOT_A, 0, "hit");
    check(walks == count_before + 1 && cycle - start < 16 + (spoil("hit") ? -14 : 0),
          $sformatf("hit took %0d cycles and %0d walks", cycle - start, walks - count_before));

    // a different tag misses
    expect_translation(2, REGION_A, 2, 3, ROOT_A, 0, "walk");
    check(walks == count_before + 2, "tag change did not walk");

    // directory crossing
    expect_translation(3, REGION_B, 1, 512, ROOT_B, 0, "walk");

    // ------------------------------------------------------------------------
    // faults: bad root, missing directory, reserved bit, beyond the pool,
    // invalid leaf
    // ------------------------------------------------------------------------
    expect_translation(0, REGION_C, 1, 0, POOL_PAGES + 5, 0, "fault");
    expect_translation(1, REGION_C, 1, 600, ROOT_C, 0, "fault");
    expect_translation(2, REGION_C, 1, 8, ROOT_C, 0, "fault");
    expect_translation(3, REGION_C, 1, 9, ROOT_C, 0, "fault");
    expect_translation(0, REGION_C, 1, 10, ROOT_C, 0, "fault");
    settle();
    check(!valid_at(cache_index(12'(REGION_C), 18'd10)), "fault filled the cache");

    // ------------------------------------------------------------------------
    // prefetch: the next page is walked once, then hits
    // ------------------------------------------------------------------------
    count_before = walks;
    expect_translation(0, REGION_B, 1, 20, ROOT_B, 1, "prefetch");
    repeat (3 * latency + 20) @(posedge clk);
    check(walks == count_before + 2, $sformatf("prefetch walks %0d", walks - count_before));
    expect_translation(0, REGION_B, 1, 20, ROOT_B, 1, "prefetch");
    repeat (3 * latency + 20) @(posedge clk);
    check(walks == count_before + 2 + (spoil("prefetch") ? 1 : 0),
          $sformatf("repeated candidate walked, %0d walks", walks - count_before));
    expect_translation(1, REGION_B, 1, 21, ROOT_B, 0, "prefetch");
    check(walks == count_before + 2, "prefetched page missed");

    // prefetch onto an invalid entry at the end of a mapping: no fault, no fill
    count_before = walks;
    expect_translation(2, REGION_C, 1, 3, ROOT_C, 1, "prefetch");
    repeat (3 * latency + 20) @(posedge clk);
    check(walks == count_before + 2, "prefetch past the end not walked");
    check(!valid_at(cache_index(12'(REGION_C), 18'd4)), "invalid prefetch filled");

    // prefetch rule: a faulting walk offers nothing, and a hit whose next
    // page is cached walks nothing
    count_before = walks;
    expect_translation(3, REGION_C, 1, 10, ROOT_C, 1, "rule_fault");
    repeat (3 * latency + 20) @(posedge clk);
    check(walks == count_before + 1, $sformatf("fault offered a prefetch, %0d walks",
                                               walks - count_before));
    expect_translation(2, REGION_B, 1, 20, ROOT_B, 1, "rule_cached");
    repeat (3 * latency + 20) @(posedge clk);
    check(walks == count_before + 1 + (spoil("rule") ? 1 : 0),
          $sformatf("cached next page walked, %0d walks", walks - count_before));

    // a demand miss on the page being prefetched waits for that walk
    latency = 200;
    count_before = walks;
    fork
      expect_translation(0, REGION_A, 1, 40, ROOT_A, 1, "prefetch");
      begin
        repeat (600) @(posedge clk);
        expect_translation(1, REGION_A, 1, 41, ROOT_A, 0, "prefetch");
      end
    join
    check(walks == count_before + 2, $sformatf("joined miss walked again, %0d walks",
                                               walks - count_before));
    latency = 20;

    // ------------------------------------------------------------------------
    // late_lookup: a second port looks a page up at every cycle offset around
    // the fill of its walk, and the page is walked once
    // ------------------------------------------------------------------------
    start = cycle;
    expect_translation(0, REGION_D, 1, 63, ROOT_D, 0, "late");
    answer_delay = cycle - start;
    late_most = 0;
    for (int offset = -24; offset <= 4; offset++) begin
      count_before = walks;
      fork
        begin
          expect_translation(0, REGION_D, 1, offset + 24, ROOT_D, 0, "late");
          walk_answer = cycle;
        end
        begin
          repeat (answer_delay + offset) @(posedge clk);
          expect_translation(1, REGION_D, 1, offset + 24, ROOT_D, 0, "late");
          late_answer = cycle;
        end
      join
      if (late_answer - walk_answer > late_most) late_most = late_answer - walk_answer;
      settle();
      check(walks == count_before + 1 + (offset == 0 && spoil("late") ? 1 : 0),
            $sformatf("lookup %0d cycles from the answer of its walk: %0d walks", offset,
                      walks - count_before));
    end
    $display("late_lookup: second answer at most %0d cycles after the walk's", late_most);

    // ------------------------------------------------------------------------
    // four ports colliding on two regions, hits and misses
    // ------------------------------------------------------------------------
    stall = 1;
    fork
      for (int n = 0; n < 150; n++) expect_translation(0, REGION_A, 1, $urandom_range(63), ROOT_A, 0, "order");
      for (int n = 0; n < 150; n++) expect_translation(1, REGION_B, 1, $urandom_range(63), ROOT_B, 0, "order");
      for (int n = 0; n < 150; n++) expect_translation(2, REGION_A, 1, $urandom_range(63), ROOT_A, $urandom_range(1), "order");
      for (int n = 0; n < 150; n++) expect_translation(3, REGION_B, 1, 510 + $urandom_range(4), ROOT_B, $urandom_range(1), "order");
    join
    stall = 0;
    settle();
    check(gnt_while_busy == 0, "grant while a translation was outstanding");
    for (int p = 0; p < PORTS; p++)
      check(request_count[p] == response_count[p], $sformatf("port %0d lost a response", p));

    // ------------------------------------------------------------------------
    // sweep of one region, then of every region
    // ------------------------------------------------------------------------
    for (int n = 0; n < 8; n++) begin
      expect_translation(0, REGION_A, 1, n, ROOT_A, 0, "sweep");
      expect_translation(1, REGION_B, 1, n, ROOT_B, 0, "sweep");
    end
    invalidate(0, REGION_A);
    wait_sweep();
    for (int n = 0; n < 8; n++) begin
      check(!valid_at(cache_index(12'(REGION_A), 18'(n))) && !spoil("sweep"),
            $sformatf("region A page %0d survived the sweep", n));
      check(peek(cache_index(12'(REGION_B), 18'(n))) == entry_word(REGION_B, 1, n, 2000 + n),
            $sformatf("region B page %0d lost in the sweep", n));
    end
    invalidate(1, 0);
    wait_sweep();
    for (int n = 0; n < 8; n++)
      check(!valid_at(cache_index(12'(REGION_B), 18'(n))), "inv_all left an entry");

    // ------------------------------------------------------------------------
    // invalidate_during_walk_fill: a remap and invalidate during a walk void
    // its fill, the port retries and gets the new page
    // ------------------------------------------------------------------------
    latency = 150;
    retries = 0;
    fork
      begin
        translate(2, REGION_A, 1, 30, ROOT_A, 0, status, ppn);
        check(status == 2'd3 && !spoil("void"), $sformatf("voided walk answered %0d", status));
        while (status == 2'd3) begin
          retries++;
          translate(2, REGION_A, 1, 30, ROOT_A, 0, status, ppn);
        end
        check(status == 2'd0 && ppn == 16'd7030, $sformatf("after retry ppn %0d", ppn));
      end
      begin
        repeat (200) @(posedge clk);
        map_page(ROOT_A, 30, pte(7030));
        invalidate(0, REGION_A);
      end
    join
    wait_sweep();
    settle();
    latency = 20;
    check(retries == 1, $sformatf("%0d retries", retries));
    check(peek(cache_index(12'(REGION_A), 18'd30)) != entry_word(REGION_A, 1, 30, 1030),
          "old translation filled by the voided walk");
    expect_translation(2, REGION_A, 1, 30, ROOT_A, 0, "void");

    // ------------------------------------------------------------------------
    // commit_at_region_check: lookups checked before a sweep and granted
    // after its start are voided in the swept region only
    // ------------------------------------------------------------------------
    count_before = walks;
    hold_epoch[1] = 1;
    hold_epoch[3] = 1;
    xl_epoch[1]   = sweep_epoch;
    xl_epoch[3]   = sweep_epoch;
    invalidate(0, REGION_A);
    fork
      translate(1, REGION_A, 1, 33, ROOT_A, 1, status, ppn);
      expect_translation(3, REGION_B, 1, 33, ROOT_B, 0, "epoch_other");
    join
    hold_epoch[1] = 0;
    hold_epoch[3] = 0;
    check(status == 2'd3 && !spoil("epoch"), $sformatf("lookup checked before the sweep answered %0d", status));
    wait_sweep();
    settle();
    check(walks == count_before + 1, $sformatf("%0d walks around the voided lookup", walks - count_before));
    check(!valid_at(cache_index(12'(REGION_A), 18'd33)) && !valid_at(cache_index(12'(REGION_A), 18'd34)),
          "voided lookup filled the cache");
    expect_translation(1, REGION_A, 1, 33, ROOT_A, 0, "epoch_retry");

    // ------------------------------------------------------------------------
    // single-bit error: corrected, counted and scrubbed
    // ------------------------------------------------------------------------
    for (int n = 0; n < 12; n++) begin
      expect_translation(n % PORTS, REGION_B, 1, 40 + n, ROOT_B, 0, "scrub");
      settle();
      cidx = cache_index(12'(REGION_B), 18'(40 + n));
      word = peek(cidx);
      poke(cidx, word ^ (72'd1 << (n * 6)));
      count_before = ecc_corrected;
      reads_before = walks;
      expect_translation(n % PORTS, REGION_B, 1, 40 + n, ROOT_B, 0, "scrub");
      repeat (4) @(posedge clk);
      check(peek(cidx) == word && !spoil("scrub"), $sformatf("bit %0d not scrubbed", n * 6));
      check(ecc_corrected == 16'(count_before + 1) && walks == reads_before && !spoil("count"),
            "corrected lookup counted or walked wrong");
    end

    // ------------------------------------------------------------------------
    // double-bit error: status 2, entry invalidated, counted, event
    // ------------------------------------------------------------------------
    for (int n = 0; n < 4; n++) begin
      expect_translation(n, REGION_B, 1, 50 + n, ROOT_B, 0, "double");
      settle();
      cidx = cache_index(12'(REGION_B), 18'(50 + n));
      poke(cidx, peek(cidx) ^ (72'd3 << (n * 17)));
      count_before = ecc_double;
      events = 0;
      translate(n, REGION_B, 1, 50 + n, ROOT_B, 0, status, ppn);
      repeat (4) @(posedge clk);
      check(status == (spoil("double") ? 2'd0 : 2'd2), $sformatf("double-bit status %0d", status));
      check(peek(cidx) == '0, "double-bit entry not invalidated");
      check(ecc_double == 16'(count_before + 1) && events == 1 && event_index == cidx,
            "double-bit count or event");
    end

    // ------------------------------------------------------------------------
    // scrub_after_invalidate: a corrected lookup raced by the sweep of its
    // region at every cycle offset must leave the entry invalid
    // ------------------------------------------------------------------------
    for (int offset = -8; offset <= 12; offset++) begin
      // Region 0 page 0 sits at cache index 0, the sweep's first read. The
      // page is remapped before the invalidate, so only the old word is wrong.
      map_page(ROOT_C, 0, pte(5000));
      poke(0, entry_word(0, 1, 0, 5000) ^ (72'd1 << 40));
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          translate(3, 0, 1, 0, ROOT_C, 0, status, ppn);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          map_page(ROOT_C, 0, pte(6000 + offset));
          invalidate(0, 0);
          wait_sweep();
        end
      join
      repeat (20) @(posedge clk);
      word = peek(0);
      check((word == '0 || word == entry_word(0, 1, 0, 6000 + offset)) &&
            !(offset == 0 && spoil("race")),
            $sformatf("offset %0d: invalidated entry restored %h", offset, word));
    end

    check(repeats > 20, $sformatf("only %0d repeated answers sent", repeats));

    if (plant != "" && !planted) begin
      errors++;
      $display("FAIL plant %s matched no check", plant);
    end
    if (errors == 0) $display("PASS xlate_cache_tb: %0d checks", checks);
    else             $display("FAIL xlate_cache_tb: %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL xlate_cache_tb: timeout");
    $finish;
  end

endmodule
