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
  logic               cpl_posted_in = 1'b0;
  logic [1:0]         cpl_posted_port = '0;
  logic [3:0]         cpl_posted_out;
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
    logic [3:0]       posted_before;
    logic [1:0]       ev_valid_before;
    ready_before    = in_ready;
    valid_before    = out_valid;
    data_before     = out_data;
    quiesce_before  = quiesce_ack_out;
    posted_before   = cpl_posted_out;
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
    cpl_posted_in   = 1'($urandom);
    cpl_posted_port = 2'($urandom);

    #1;
    if (in_ready !== ready_before) fail("in_ready follows an input within the cycle");
    if (out_valid !== valid_before) fail("out_valid follows an input within the cycle");
    for (int i = 0; i < LANES; i++)
      if (out_data[i] !== data_before[i]) fail($sformatf("lane %0d data follows an input within the cycle", i));
    if (quiesce_ack_out !== quiesce_before) fail("quiesce answer follows its input within the cycle");
    if (cpl_posted_out !== posted_before) fail("posted pulse follows its input within the cycle");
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

  logic [3:0] posted_last = '0;

  always @(posedge clk) begin
    if (quiesce_ack_out !== (rst_last ? 4'h0 : quiesce_last))
      fail($sformatf("quiesce answer %b, expected %b", quiesce_ack_out, rst_last ? 4'h0 : quiesce_last));
    if (cpl_posted_out !== (rst_last ? 4'h0 : posted_last))
      fail($sformatf("posted pulses %b, expected %b", cpl_posted_out, rst_last ? 4'h0 : posted_last));
    quiesce_last = quiesce_ack_in;
    posted_last  = cpl_posted_in ? 4'b0001 << cpl_posted_port : 4'h0;
    rst_last     = rst;
  end

  // ==========================================================================
  // ECC events
  // ==========================================================================
  // Only one event per table waits, so every pulse between its capture and
  // the cycle it is taken must show up in its merged count (word 2). A pulse
  // in the cycle it is taken opens the next event.
  logic [15:0] event_sent [2][DEPTH];
  int          events_sent [2];
  int          events_taken [2];
  int          events_merged [2];
  int          events_saturated [2];   // pulses past a count of 0xFFFF
  int          take_cycle_pulses [2];
  int          event_next [2];
  bit          event_hold [2];
  logic [15:0] event_held [2];
  logic [15:0] merged_held [2];
  int          ready_percent = 50;     // below zero, the sequence drives ev_ready

  initial for (int i = 0; i < 2; i++) begin
    events_sent[i]       = 0;
    events_taken[i]      = 0;
    events_merged[i]     = 0;
    events_saturated[i]  = 0;
    take_cycle_pulses[i] = 0;
    event_next[i]        = 0;
    event_hold[i]        = 1'b0;
  end

  always @(negedge clk)
    if (ready_percent >= 0)
      for (int i = 0; i < 2; i++) ev_ready[i] = $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    logic [1:0]  pulse;
    logic [15:0] index [2];
    pulse    = {xl_event, rgn_event};
    index[0] = {4'h0, rgn_event_index};
    index[1] = {3'h0, xl_event_index};

    if (!rst) begin
      for (int i = 0; i < 2; i++) begin
        logic [15:0] merged;
        merged = ev_detail[i][47:32];
        if (ev_valid[i]) begin
          if (ev_code[i] !== EV_ECC_DOUBLE || ev_detail[i][63:48] !== 16'h0 || ev_detail[i][31:0] !== 32'h0)
            fail($sformatf("event %0d code %02x detail %016x", i, ev_code[i], ev_detail[i]));
          if (event_hold[i] && ev_info[i] !== event_held[i]) fail($sformatf("event %0d changed while held", i));
          if (event_hold[i] && merged < merged_held[i])
            fail($sformatf("event %0d merged count fell from %0d to %0d", i, merged_held[i], merged));
          if (ev_ready[i]) begin
            int covered;
            events_taken[i]++;
            event_hold[i] = 1'b0;
            covered = 1 + int'(merged);
            if (event_next[i] >= events_sent[i] || event_sent[i][event_next[i] % DEPTH] !== ev_info[i]) begin
              fail($sformatf("event %0d info %04x is not the oldest pulse not yet reported", i, ev_info[i]));
            end else if (merged == 16'hFFFF && event_next[i] + covered <= events_sent[i]) begin
              events_merged[i]    += int'(merged);
              events_saturated[i] += events_sent[i] - event_next[i] - covered;
            end else if (event_next[i] + covered != events_sent[i]) begin
              fail($sformatf("event %0d info %04x merges %0d pulses, %0d arrived while it waited", i,
                             ev_info[i], merged, events_sent[i] - event_next[i] - 1));
            end else begin
              events_merged[i] += int'(merged);
            end
            event_next[i] = events_sent[i];
            if (pulse[i]) take_cycle_pulses[i]++;
          end else begin
            event_hold[i]  = 1'b1;
            event_held[i]  = ev_info[i];
            merged_held[i] = merged;
          end
        end else if (event_hold[i]) begin
          fail($sformatf("event %0d dropped before it was taken", i));
          event_hold[i] = 1'b0;
        end
      end

      // pulses are recorded after the check, as the event taken now holds none of them
      for (int i = 0; i < 2; i++)
        if (pulse[i]) begin
          event_sent[i][events_sent[i] % DEPTH] = index[i];
          events_sent[i]++;
        end
    end
  end

  // every pulse reported, as an event or in a merged count, and merges seen
  // exactly when the case should make them
  task automatic expect_events(input string what, input bit merges);
    repeat (4) @(negedge clk);
    for (int i = 0; i < 2; i++) begin
      int reported;
      reported = events_taken[i] + events_merged[i] + events_saturated[i];
      if (ev_valid[i] || reported != events_sent[i] || (merges ? events_merged[i] == 0 : events_merged[i] != 0))
        fail($sformatf("%s, table %0d: %0d pulses, %0d events, %0d merged, %0d past saturation%s", what, i,
                       events_sent[i], events_taken[i], events_merged[i], events_saturated[i],
                       ev_valid[i] ? ", one still waiting" : ""));
      else
        $display("ok    %s, table %0d: %0d pulses, %0d events, %0d merged, %0d pulses in a take cycle", what, i,
                 events_sent[i], events_taken[i], events_merged[i], take_cycle_pulses[i]);
    end
  endtask

  // Pulses are driven at the falling edge, so the design and the monitor see
  // each one at exactly one rising edge.
  task automatic pulse_event(input int lane, input logic [12:0] index);
    if (lane == 0) begin
      rgn_event       = 1'b1;
      rgn_event_index = index[11:0];
    end else begin
      xl_event        = 1'b1;
      xl_event_index  = index;
    end
    @(negedge clk);
    if (lane == 0) rgn_event = 1'b0;
    else           xl_event  = 1'b0;
  endtask

  // One event at a time. Each pulse waits until the previous event was taken
  // and one more cycle has passed.
  task automatic spaced_events(input int count);
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      int lane;
      lane = $urandom_range(1);
      while (ev_valid[lane]) @(negedge clk);
      @(negedge clk);
      pulse_event(lane, 13'($urandom));
      repeat ($urandom_range(4)) @(negedge clk);
    end
  endtask

  // Pulses one to three cycles apart, whatever the latch holds.
  task automatic burst_events(input int count);
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      rgn_event       = 1'b1;
      rgn_event_index = 12'($urandom);
      xl_event        = 1'($urandom_range(1));
      xl_event_index  = 13'($urandom);
      @(negedge clk);
      rgn_event = 1'b0;
      xl_event  = 1'b0;
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  // ready held low while pulses arrive, then a pulse in the take cycle
  task automatic merged_events(input int lane);
    ready_percent = -1;
    @(negedge clk);
    ev_ready[lane] = 1'b0;
    while (ev_valid[lane]) @(negedge clk);
    pulse_event(lane, 13'h0111);
    pulse_event(lane, 13'h0222);
    pulse_event(lane, 13'h0333);
    repeat (3) @(negedge clk);
    pulse_event(lane, 13'h0444);
    repeat (2) @(negedge clk);
    if (!ev_valid[lane] || ev_info[lane] !== 16'h0111 || ev_detail[lane] !== 64'h0000_0003_0000_0000)
      fail($sformatf("table %0d: event %b info %04x detail %016x, expected info 0111 with 3 merged", lane,
                     ev_valid[lane], ev_info[lane], ev_detail[lane]));

    ev_ready[lane] = 1'b1;
    pulse_event(lane, 13'h0555);
    ev_ready[lane] = 1'b0;
    @(negedge clk);
    if (!ev_valid[lane] || ev_info[lane] !== 16'h0555 || ev_detail[lane] !== 64'h0)
      fail($sformatf("table %0d: pulse in the take cycle gave event %b info %04x detail %016x", lane,
                     ev_valid[lane], ev_info[lane], ev_detail[lane]));
    ev_ready[lane] = 1'b1;
    @(negedge clk);
    ev_ready[lane] = 1'b0;
    @(negedge clk);
    if (ev_valid[lane]) fail($sformatf("table %0d: event left after the take", lane));
    ready_percent = 50;
  endtask

  // 70,000 pulses on one waiting event
  task automatic saturated_events(input int lane);
    ready_percent = -1;
    @(negedge clk);
    ev_ready[lane] = 1'b0;
    while (ev_valid[lane]) @(negedge clk);
    pulse_event(lane, 13'h0ABC);
    if (lane == 0) rgn_event = 1'b1;
    else           xl_event  = 1'b1;
    repeat (70_000) @(negedge clk);
    if (lane == 0) rgn_event = 1'b0;
    else           xl_event  = 1'b0;
    @(negedge clk);
    if (ev_info[lane] !== 16'h0ABC || ev_detail[lane] !== 64'h0000_FFFF_0000_0000)
      fail($sformatf("table %0d: after 70,001 pulses info %04x detail %016x, expected 0abc and 0xFFFF merged",
                     lane, ev_info[lane], ev_detail[lane]));
    ev_ready[lane] = 1'b1;
    @(negedge clk);
    ev_ready[lane] = 1'b0;
    ready_percent = 50;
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
      "posted":  force dut.cpl_posted_out = {4{cpl_posted_in}};
      "event":   force dut.ev_info[0] = 16'h0FFF;
      "merge":   force dut.ev_detail = '0;
      "take":    force dut.event_in = {xl_event && !(dut.ev_valid[1] && ev_ready[1]),
                                       rgn_event && !(dut.ev_valid[0] && ev_ready[0])};
      default: ;
    endcase

    repeat (6) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    repeat (3) @(posedge clk);

    if (case_name == "event_burst") begin
      $display("case: ECC events one to three cycles apart");
      ready_percent = 60;
      burst_events(400);
      ready_percent = 100;
      expect_events("no pulse lost", 1'b1);
      for (int i = 0; i < 2; i++)
        if (take_cycle_pulses[i] == 0) fail($sformatf("table %0d: no pulse in a take cycle", i));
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
      ready_percent = 100;
      expect_events("each event held until taken", 1'b0);

      $display("case: ECC events merged while one waits");
      ready_percent = 50;
      merged_events(0);
      merged_events(1);
      expect_events("merged counts and take-cycle pulses", 1'b1);

      $display("case: merged count saturates");
      saturated_events(1);
      expect_events("saturated count", 1'b1);
      if (events_saturated[1] != 70_001 - 1 - 65_535)
        fail($sformatf("table 1: %0d pulses past saturation, expected %0d", events_saturated[1], 70_001 - 1 - 65_535));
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
