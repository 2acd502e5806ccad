// ============================================================================
// tb_host_edge.sv : registered stages between the core and the host unit
// ============================================================================

`timescale 1ns / 1ps

module tb_host_edge;
  import atb_pkg::*;

  localparam int LANES = 5;            // four completion lanes, then the walker lane
  localparam int WALK  = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.556 clk = ~clk;

  string fault = "";
  string case_name = "";
  int    errors = 0;

  function automatic bit faulty(input string name);
    return fault == name;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) $display("%0t ERROR: %s", $time, text);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [3:0]         cpl_in_valid = '0;
  completion_t [3:0]  cpl_in = '0;
  logic [3:0]         cpl_in_ready;
  logic [3:0]         cpl_out_valid;
  completion_t [3:0]  cpl_out;
  logic [3:0]         cpl_out_ready = '0;
  logic               walk_in_valid = 1'b0;
  logic               walk_in_chan = 1'b0;
  chan_cmd_t          walk_in_cmd = '0;
  logic               walk_in_ready;
  logic               walk_out_valid;
  logic               walk_out_chan;
  chan_cmd_t          walk_out_cmd;
  logic               walk_out_ready = 1'b0;
  logic [3:0]         quiesce_ack_in = '0;
  logic [3:0]         quiesce_ack_out;
  logic               rgn_event = 1'b0;
  logic [11:0]        rgn_event_index = '0;
  logic               xl_event = 1'b0;
  logic [12:0]        xl_event_index = '0;
  logic [1:0]         ev_valid;
  logic [1:0][7:0]    ev_code;
  logic [1:0][15:0]   ev_info;
  logic [1:0][63:0]   ev_detail;
  logic [1:0]         ev_ready = '0;

  host_edge dut (.*);

  // ==========================================================================
  // Lanes seen as one list, walker last
  // ==========================================================================
  localparam int ITEM = $bits(completion_t);

  logic [LANES-1:0]   in_valid, in_ready, out_valid, out_ready;
  logic [ITEM-1:0]    in_data [LANES];
  logic [ITEM-1:0]    out_data [LANES];

  for (genvar i = 0; i < 4; i++) begin : g_cpl
    assign cpl_in_valid[i]  = in_valid[i];
    assign cpl_in[i]        = in_data[i];
    assign in_ready[i]      = cpl_in_ready[i];
    assign out_valid[i]     = cpl_out_valid[i];
    assign out_data[i]      = cpl_out[i];
    assign cpl_out_ready[i] = out_ready[i];
  end

  assign walk_in_valid    = in_valid[WALK];
  assign {walk_in_chan, walk_in_cmd} = in_data[WALK][$bits(chan_cmd_t):0];
  assign in_ready[WALK]   = walk_in_ready;
  assign out_valid[WALK]  = walk_out_valid;
  assign out_data[WALK]   = ITEM'({walk_out_chan, walk_out_cmd});
  assign walk_out_ready   = out_ready[WALK];

  function automatic logic [ITEM-1:0] random_item(input int lane);
    logic [32 * ((ITEM + 31) / 32) - 1:0] words;
    logic [ITEM-1:0]                      item;
    for (int w = 0; w < (ITEM + 31) / 32; w++) words[w * 32 +: 32] = $urandom;
    item = ITEM'(words);
    if (lane == WALK) item = item & ITEM'({(1 + $bits(chan_cmd_t)){1'b1}});
    return item;
  endfunction

  // ==========================================================================
  // Sources and sinks, driven at the falling edge
  // ==========================================================================
  // Inputs change half a cycle before the edge that samples them, and every
  // output is compared across the change, so a path from an input to an
  // output without a register in between shows up as an error.
  int              source_percent = 50;
  int              sink_percent = 50;
  localparam int   DEPTH = 4096;
  logic [ITEM-1:0] sent [LANES][DEPTH];   // by item number, modulo DEPTH
  int              sent_count [LANES];
  int              received [LANES];
  int              mismatches [LANES];
  bit              sources_on = 1'b0;
  int              to_send [LANES];
  logic [LANES-1:0] taken = '0;

  initial for (int i = 0; i < LANES; i++) begin
    sent_count[i] = 0;
    received[i]   = 0;
    mismatches[i] = 0;
    to_send[i]    = 0;
    in_valid[i]   = 1'b0;
    out_ready[i]  = 1'b0;
    in_data[i]    = '0;
  end

  always @(negedge clk) begin
    logic [LANES-1:0] ready_before, valid_before;
    logic [ITEM-1:0]  data_before [LANES];
    logic [3:0]       quiesce_before;
    logic [1:0]       ev_valid_before;
    ready_before    = in_ready;
    valid_before    = out_valid;
    data_before     = out_data;
    quiesce_before  = quiesce_ack_out;
    ev_valid_before = ev_valid;

    for (int i = 0; i < LANES; i++) begin
      // a source keeps its item until it is taken
      if (taken[i]) begin
        in_valid[i] = 1'b0;
        taken[i]    = 1'b0;
      end
      if (!in_valid[i] && sources_on && to_send[i] > 0 && $urandom_range(99) < source_percent) begin
        in_valid[i] = 1'b1;
        in_data[i]  = random_item(i);
      end
      out_ready[i] = $urandom_range(99) < sink_percent;
    end
    quiesce_ack_in = 4'($urandom);

    #1;
    if (in_ready !== ready_before) fail("in_ready follows an input within the cycle");
    if (out_valid !== valid_before) fail("out_valid follows an input within the cycle");
    for (int i = 0; i < LANES; i++)
      if (out_data[i] !== data_before[i]) fail($sformatf("lane %0d data follows an input within the cycle", i));
    if (quiesce_ack_out !== quiesce_before) fail("quiesce answer follows its input within the cycle");
    if (ev_valid !== ev_valid_before) fail("event valid follows an input within the cycle");
  end

  // handshakes on the rising edge
  logic [ITEM-1:0] held_data [LANES];
  logic [LANES-1:0] held = '0;

  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst && in_valid[i] && in_ready[i]) begin
        sent[i][sent_count[i] % DEPTH] = in_data[i];
        sent_count[i]++;
        to_send[i]--;
        taken[i] = 1'b1;
      end
      if (!rst && out_valid[i]) begin
        if (held[i] && out_data[i] !== held_data[i]) fail($sformatf("lane %0d data changed while stalled", i));
        if (out_ready[i]) begin
          logic [ITEM-1:0] expect_item;
          held[i] = 1'b0;
          received[i]++;
          if (received[i] > sent_count[i]) begin
            fail($sformatf("lane %0d item with nothing sent", i));
          end else begin
            expect_item = sent[i][(received[i] - 1) % DEPTH];
            if (faulty("order") && i == 2 && received[i] == 50) expect_item = sent[i][received[i] % DEPTH];
            if (out_data[i] !== expect_item) begin
              mismatches[i]++;
              fail($sformatf("lane %0d item %0d differs from the one sent", i, received[i]));
            end
          end
        end else begin
          held[i]      = 1'b1;
          held_data[i] = out_data[i];
        end
      end else if (!rst && held[i]) begin
        fail($sformatf("lane %0d valid dropped before it was taken", i));
        held[i] = 1'b0;
      end

      // a completion stage holds one entry, the walker stage two
      if (sent_count[i] - received[i] > (i == WALK ? 2 : 1))
        fail($sformatf("lane %0d holds %0d items", i, sent_count[i] - received[i]));
    end
  end

  // ==========================================================================
  // Quiesce answers, one cycle late
  // ==========================================================================
  logic [3:0] quiesce_last = '0;
  logic       rst_last = 1'b1;

  always @(posedge clk) begin
    if (quiesce_ack_out !== (rst_last ? 4'h0 : quiesce_last))
      fail($sformatf("quiesce answer %b, expected %b", quiesce_ack_out, rst_last ? 4'h0 : quiesce_last));
    quiesce_last = quiesce_ack_in;
    rst_last     = rst;
  end

  // ==========================================================================
  // ECC events
  // ==========================================================================
  logic [15:0] event_sent [2][DEPTH];
  int          events_sent [2];
  int          events_taken [2];
  int          events_lost [2];
  int          event_next [2];
  bit          event_hold [2];
  logic [15:0] event_held [2];
  int          ready_percent = 50;

  initial for (int i = 0; i < 2; i++) begin
    events_sent[i]  = 0;
    events_taken[i] = 0;
    events_lost[i]  = 0;
    event_next[i]   = 0;
    event_hold[i]   = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (rgn_event) begin
        event_sent[0][events_sent[0] % DEPTH] = {4'h0, rgn_event_index};
        events_sent[0]++;
      end
      if (xl_event) begin
        event_sent[1][events_sent[1] % DEPTH] = {3'h0, xl_event_index};
        events_sent[1]++;
      end
      for (int i = 0; i < 2; i++) begin
        if (ev_valid[i]) begin
          if (ev_code[i] !== EV_ECC_DOUBLE || ev_detail[i] !== 64'h0)
            fail($sformatf("event %0d code %02x detail %016x", i, ev_code[i], ev_detail[i]));
          if (event_hold[i] && ev_info[i] !== event_held[i]) fail($sformatf("event %0d changed while held", i));
          if (ev_ready[i]) begin
            int skipped;
            events_taken[i]++;
            event_hold[i] = 1'b0;
            skipped = 0;
            while (event_next[i] + skipped < events_sent[i] &&
                   event_sent[i][(event_next[i] + skipped) % DEPTH] !== ev_info[i])
              skipped++;
            if (event_next[i] + skipped >= events_sent[i]) begin
              fail($sformatf("event %0d info %04x matches no pulse", i, ev_info[i]));
            end else begin
              if (skipped != 0) begin
                events_lost[i] += skipped;
                fail($sformatf("event %0d: %0d pulses lost before the one with info %04x", i, skipped, ev_info[i]));
              end
              event_next[i] += skipped + 1;
            end
          end else begin
            event_hold[i] = 1'b1;
            event_held[i] = ev_info[i];
          end
        end else if (event_hold[i]) begin
          fail($sformatf("event %0d dropped before it was taken", i));
          event_hold[i] = 1'b0;
        end
      end
    end
    ev_ready[0] <= $urandom_range(99) < ready_percent;
    ev_ready[1] <= $urandom_range(99) < ready_percent;
  end

  // One event at a time. Each pulse waits until the previous event was taken
  // and one more cycle has passed.
  task automatic spaced_events(input int count);
    for (int n = 0; n < count; n++) begin
      int lane;
      lane = $urandom_range(1);
      while (ev_valid[lane] || (lane == 0 ? rgn_event : xl_event)) @(posedge clk);
      @(posedge clk);
      if (lane == 0) begin
        rgn_event       <= 1'b1;
        rgn_event_index <= 12'($urandom);
      end else begin
        xl_event        <= 1'b1;
        xl_event_index  <= 13'($urandom);
      end
      @(posedge clk);
      rgn_event <= 1'b0;
      xl_event  <= 1'b0;
      repeat ($urandom_range(4)) @(posedge clk);
    end
  endtask

  // Pulses one to three cycles apart, whatever the latch holds.
  task automatic burst_events(input int count);
    for (int n = 0; n < count; n++) begin
      rgn_event       <= 1'b1;
      rgn_event_index <= 12'($urandom);
      xl_event        <= 1'($urandom_range(1));
      xl_event_index  <= 13'($urandom);
      @(posedge clk);
      rgn_event <= 1'b0;
      xl_event  <= 1'b0;
      repeat ($urandom_range(2)) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run_traffic(input int count, input int limit);
    int t;
    for (int i = 0; i < LANES; i++) to_send[i] = count;
    sources_on = 1'b1;
    t = 0;
    while (t < limit) begin
      bit done;
      done = 1'b1;
      for (int i = 0; i < LANES; i++)
        if (received[i] != sent_count[i] || to_send[i] > 0 || (in_valid[i] && !taken[i])) done = 1'b0;
      if (done) break;
      @(posedge clk);
      t++;
    end
    sources_on = 1'b0;
  endtask

  task automatic expect_lanes(input string what, input int count);
    bit ok;
    ok = 1'b1;
    for (int i = 0; i < LANES; i++)
      if (sent_count[i] < count || received[i] != sent_count[i] || mismatches[i] != 0)
        ok = 1'b0;
    if (ok) $display("ok    %s, at least %0d items on each lane", what, count);
    else begin
      for (int i = 0; i < LANES; i++)
        $display("      lane %0d: %0d sent, %0d received, %0d mismatched", i, sent_count[i], received[i], mismatches[i]);
      fail(what);
    end
  endtask

  initial begin
    int total;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", case_name));
    if (fault != "") $display("fault injected: %s", fault);
    case (fault)
      "stall":   force dut.u_walk.skid_valid = 1'b0;
      "depth":   force dut.cpl_in_ready[2] = 1'b1;
      "quiesce": force dut.quiesce_ack_out = quiesce_ack_in;
      "event":   force dut.ev_info[0] = 16'h0FFF;
      default: ;
    endcase

    repeat (6) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    repeat (3) @(posedge clk);

    if (case_name == "event_burst") begin
      $display("case: ECC events one to three cycles apart");
      ready_percent = 60;
      burst_events(400);
      repeat (50) @(posedge clk);
      for (int i = 0; i < 2; i++)
        if (events_taken[i] != events_sent[i])
          fail($sformatf("event lane %0d: %0d pulses, %0d events taken, %0d lost", i, events_sent[i],
                         events_taken[i], events_lost[i]));
    end else begin
      $display("case: random valid and ready on both sides");
      total = 2000;
      run_traffic(2000, 100_000);
      expect_lanes("every item once and in order", total);

      $display("case: sink stalls, source bursts");
      source_percent = 95;
      sink_percent   = 10;
      run_traffic(500, 100_000);
      total += 500;
      expect_lanes("every item once and in order", total);

      // one completion every other cycle, one walker read every cycle
      $display("case: full rate");
      source_percent = 100;
      sink_percent   = 100;
      begin
        int start_received [LANES];
        for (int i = 0; i < LANES; i++) begin
          start_received[i] = received[i];
          to_send[i]        = 1000;
        end
        sources_on = 1'b1;
        repeat (1000) @(posedge clk);
        sources_on = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          int moved;
          moved = received[i] - start_received[i];
          if (moved < (i == WALK ? 995 : 495))
            fail($sformatf("lane %0d moved %0d items in 1,000 cycles", i, moved));
          else
            $display("ok    lane %0d moved %0d items in 1,000 cycles", i, moved);
        end
        run_traffic(0, 10_000);
        total += 495;
        expect_lanes("every item once and in order", total);
      end

      $display("case: reset in mid-traffic");
      source_percent = 60;
      sink_percent   = 40;
      for (int i = 0; i < LANES; i++) to_send[i] = 1_000_000;
      sources_on = 1'b1;
      repeat (300) @(posedge clk);
      @(negedge clk) rst = 1'b1;
      sources_on = 1'b0;
      repeat (4) @(posedge clk);
      for (int i = 0; i < LANES; i++) begin
        sent_count[i] = 0;
        received[i]   = 0;
        to_send[i]    = 0;
        in_valid[i]   = 1'b0;
        taken[i]      = 1'b0;
        held[i]       = 1'b0;
      end
      @(negedge clk) rst = 1'b0;
      if (out_valid != '0) fail("items left after reset");
      run_traffic(300, 100_000);
      expect_lanes("first cycle after reset onwards", 300);

      $display("case: ECC events held until taken");
      spaced_events(300);
      repeat (50) @(posedge clk);
      for (int i = 0; i < 2; i++)
        if (events_taken[i] != events_sent[i])
          fail($sformatf("event lane %0d: %0d pulses, %0d events taken", i, events_sent[i], events_taken[i]));
        else
          $display("ok    event lane %0d: %0d events, each held until taken", i, events_taken[i]);
    end

    if (errors == 0) $display("PASS tb_host_edge");
    else             $display("FAIL tb_host_edge: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_host_edge: time-out");
    $finish;
  end

endmodule
