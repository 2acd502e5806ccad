// ============================================================================
// region_table_tb.sv : region table unit testbench
// ============================================================================

`timescale 1ns / 1ps

module region_table_tb;

  import atb_pkg::*;
  import secded_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic    [PORTS-1:0]       rgn_req = '0;
  logic    [PORTS-1:0][11:0] rgn_index = '0;
  logic    [PORTS-1:0]       rgn_gnt;
  logic    [PORTS-1:0]       rgn_valid;
  region_t [PORTS-1:0]       rgn_data;
  logic    [PORTS-1:0][1:0]  rgn_ecc;
  logic                      hw_valid = 1'b0;
  logic    [11:0]            hw_index = '0;
  region_t                   hw_data = '0;
  logic                      hw_ready;
  logic    [15:0]            ecc_corrected;
  logic    [15:0]            ecc_double;
  logic                      ecc_event;
  logic    [11:0]            ecc_event_index;
  logic                      cnt_req_valid = 1'b0;
  logic    [2:0]             cnt_req_op = '0;
  logic    [7:0]             cnt_req_index = '0;
  logic    [11:0]            cnt_req_tag = '0;
  logic    [31:0]            cnt_req_bytes = '0;
  logic                      cnt_req_violation = 1'b0;
  logic                      cnt_ans_valid;
  logic    [47:0]            cnt_ans_bytes;
  logic    [31:0]            cnt_ans_violations;

  always #5 clk = !clk;

  region_table dut (.*);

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

  // Returns 1 once for the named check, so that check sees a wrong
  // expected value.
  function automatic bit spoil(input string name);
    if (plant == name && !planted) begin
      planted = 1;
      return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================
  region_t model [REGIONS];
  int      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial for (int i = 0; i < REGIONS; i++) model[i] = '0;

  function automatic logic [143:0] encode(input region_t value);
    return {secded_encode(value[127:64]), secded_encode(value[63:0])};
  endfunction

  function automatic logic [143:0] peek(input int index);
    if (index < 2048) return dut.g_bank[0].table_ram[index];
    else              return dut.g_bank[1].table_ram[index - 2048];
  endfunction

  task automatic poke(input int index, input logic [143:0] word);
    if (index < 2048) dut.g_bank[0].table_ram[index] = word;
    else              dut.g_bank[1].table_ram[index - 2048] = word;
  endtask

  // ==========================================================================
  // Lookup drivers and monitors
  // ==========================================================================
  typedef struct packed {
    region_t    data;
    logic [1:0] ecc;
    logic       any;       // old or new data both accepted
    region_t    other;
  } expect_t;

  // per-port rings, indexed modulo RING
  localparam int RING = 1024;
  int      request_ring [PORTS][RING];
  int      request_head [PORTS];
  int      request_tail [PORTS];
  expect_t expect_ring  [PORTS][RING];
  int      expect_head  [PORTS];
  int      expect_tail  [PORTS];
  int      responses     [PORTS];
  int      single_index = -1;
  int      double_index = -1;
  int      race_index = -1;
  region_t race_old;
  region_t race_new;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge clk) begin
      expect_t e;
      if (rgn_req[p] && rgn_gnt[p]) begin
        e.data  = model[rgn_index[p]];
        e.ecc   = 2'd0;
        e.any   = 1'b0;
        e.other = '0;
        if (int'(rgn_index[p]) == single_index) e.ecc = 2'd1;
        if (int'(rgn_index[p]) == double_index) e.ecc = 2'd2;
        if (int'(rgn_index[p]) == double_index) e.data.valid = 1'b0;
        if (int'(rgn_index[p]) == race_index) begin
          e.any   = 1'b1;
          e.data  = race_old;
          e.ecc   = 2'd1;
          e.other = race_new;
        end
        expect_ring[p][expect_tail[p] % RING] = e;
        expect_tail[p]++;
        request_head[p]++;
      end

      if (rgn_valid[p]) begin
        check(expect_tail[p] > expect_head[p], $sformatf("port %0d response without request", p));
        if (expect_tail[p] > expect_head[p]) begin
          e = expect_ring[p][expect_head[p] % RING];
          expect_head[p]++;
          if (p == 0 && spoil("data")) e.data[7:0] = ~e.data[7:0];
          if (p == 0 && spoil("ecc")) e.ecc = ~e.ecc;
          if (e.ecc == 2'd2)
            check(rgn_ecc[p] == 2'd2 && !rgn_data[p].valid,
                  $sformatf("port %0d double-bit lookup got ecc %0d valid %b", p, rgn_ecc[p],
                            rgn_data[p].valid));
          else if (e.any)
            check((rgn_data[p] == e.data && rgn_ecc[p] == e.ecc) ||
                  (rgn_data[p] == e.other && rgn_ecc[p] == 2'd0),
                  $sformatf("port %0d raced lookup got %h ecc %0d", p, rgn_data[p], rgn_ecc[p]));
          else
            check(rgn_data[p] == e.data && rgn_ecc[p] == e.ecc,
                  $sformatf("port %0d got %h ecc %0d want %h ecc %0d", p, rgn_data[p],
                            rgn_ecc[p], e.data, e.ecc));
        end
        responses[p]++;
      end
    end
  end

  // The driver keeps the head of the queue on the port until it is granted.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rgn_req[p] = request_tail[p] > request_head[p];
      if (rgn_req[p]) rgn_index[p] = 12'(request_ring[p][request_head[p] % RING]);
    end
  end

  // event monitor
  int events = 0;
  int event_index = -1;

  always @(posedge clk) begin
    if (ecc_event) begin
      events++;
      event_index = ecc_event_index;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic host_write(input int index, input region_t value);
    @(negedge clk);
    hw_valid = 1'b1;
    hw_index = 12'(index);
    hw_data  = value;
    do @(posedge clk); while (!hw_ready);
    model[index] = value;
    @(negedge clk);
    hw_valid = 1'b0;
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (request_tail[p] > request_head[p] || expect_tail[p] > expect_head[p]) busy = 1;
    end while (busy);
    repeat (12) @(posedge clk);
  endtask

  function automatic region_t random_region();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic lookup(input int port, input int index);
    request_ring[port][request_tail[port] % RING] = index;
    request_tail[port]++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int written [64];

  initial begin
    int index;
    int start;
    int count_before;
    int flip;
    region_t value;
    logic [143:0] word;

    void'($value$plusargs("plant=%s", plant));
    for (int p = 0; p < PORTS; p++) begin
      responses[p]    = 0;
      request_head[p] = 0;
      request_tail[p] = 0;
      expect_head[p]  = 0;
      expect_tail[p]  = 0;
    end

    // reset
    repeat (4) @(posedge clk);
    check(rgn_gnt == '0 && hw_ready == 1'b0, "ready during reset");
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // descriptors
    for (int n = 0; n < 64; n++) begin
      index = n == 0 ? 0 : n == 1 ? 4095 : $urandom_range(4095);
      host_write(index, random_region());
      written[n] = index;
    end
    repeat (4) @(posedge clk);

    // one lookup per port
    for (int p = 0; p < PORTS; p++) begin
      lookup(p, written[p]);
      wait_idle();
    end

    // four ports colliding
    start = cycle;
    for (int n = 0; n < 200; n++)
      for (int p = 0; p < PORTS; p++)
        lookup(p, $urandom_range(1) ? written[$urandom_range(63)]
                                   : $urandom_range(4095));
    wait_idle();
    check(cycle - start <= 800 + 24 + (spoil("rate") ? -100 : 0),
          $sformatf("800 lookups took %0d cycles", cycle - start));
    for (int p = 0; p < PORTS; p++)
      check(responses[p] == 201, $sformatf("port %0d answered %0d lookups", p, responses[p]));

    // single-bit errors, corrected and scrubbed
    for (int n = 0; n < 24; n++) begin
      index = written[n];
      flip  = n < 16 ? n * 9 : $urandom_range(143);
      single_index = index;
      poke(index, encode(model[index]) ^ (144'd1 << flip));
      count_before = ecc_corrected;
      lookup(n % PORTS, index);
      wait_idle();
      check(peek(index) == encode(model[index]) && !spoil("scrub"),
            $sformatf("index %0d bit %0d not scrubbed", index, flip));
      check(ecc_corrected == 16'(count_before + 1) && !spoil("count"),
            $sformatf("corrected count %0d after %0d", ecc_corrected, count_before));
      single_index = -1;
      lookup(n % PORTS, index);
      wait_idle();
    end

    // double-bit errors
    for (int n = 0; n < 8; n++) begin
      index = written[30 + n];
      word  = encode(model[index]) ^ (144'd3 << (n < 4 ? 10 + n : 80 + n));
      double_index = index;
      poke(index, word);
      count_before = ecc_double;
      events = 0;
      lookup(n % PORTS, index);
      wait_idle();
      check(ecc_double == 16'(count_before + 1), $sformatf("double count %0d", ecc_double));
      check(events == 1 && event_index == index && !spoil("event"),
            $sformatf("events %0d index %0d want %0d", events, event_index, index));
      check(peek(index) == word, "double-bit entry was rewritten");
      double_index = -1;
      poke(index, encode(model[index]));
    end

    // scrub_after_revoke_same_index: a corrected lookup raced by a revoke at
    // every cycle offset. The final word must be the revoke, clean.
    for (int offset = -4; offset <= 12; offset++) begin
      index = written[40];
      value = model[index];
      value.valid = 1'b1;
      model[index] = value;
      poke(index, encode(value) ^ (144'd1 << 77));
      race_index = index;
      race_old = value;
      value = random_region();
      value.valid = 1'b0;
      race_new = value;
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          lookup(offset % PORTS < 0 ? 0 : offset % PORTS, index);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          host_write(index, value);
        end
      join
      wait_idle();
      word = encode(value);
      if (spoil("race")) word[0] = !word[0];
      check(peek(index) == word,
            $sformatf("revoke at offset %0d overwritten: %h", offset, peek(index)));
      race_index = -1;
    end

    if (plant != "" && !planted) begin
      errors++;
      $display("FAIL plant %s matched no check", plant);
    end
    if (errors == 0) $display("PASS region_table_tb: %0d checks", checks);
    else             $display("FAIL region_table_tb: %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL region_table_tb: timeout");
    $finish;
  end

endmodule
