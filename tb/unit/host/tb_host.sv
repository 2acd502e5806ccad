// ============================================================================
// tb_host.sv : self-checking testbench of the bridge and host unit
// ============================================================================

`timescale 1ns / 1ps

module tb_host;
  import atb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic bridge_clk = 1'b0;
  logic core_clk   = 1'b0;
  logic sdram_clk  = 1'b0;
  logic bridge_rst = 1'b1;
  logic core_rst   = 1'b1;
  logic sdram_rst  = 1'b1;

  always #5.0   bridge_clk = ~bridge_clk;
  always #5.556 core_clk   = ~core_clk;
  always #3.75  sdram_clk  = ~sdram_clk;

  string fault = "";
  int    errors = 0;
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic bit faulty(input string name);
    return fault == name;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR: %s", $time, text);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [31:0]           data_out;
  logic [3:0]            be_out;
  logic                  data_oe;
  logic [31:0]           data_in;
  logic [3:0]            be_in;
  logic                  txe_n, rxf_n, wr_n, rd_n, oe_n;
  logic                  chip_reset_n, siwu_n, wakeup_n;
  logic [1:0]            gpio;
  logic                  tx_order_error;
  logic [1:0]            drain_valid;
  logic [1:0][31:0]      drain_data;
  logic [3:0]            port_enable;
  logic [15:0]           backlog_limit;
  logic [3:0]            walk_limit;
  logic [3:0]            port_up = 4'h0;
  logic [3:0]            loss_valid = 4'h0;
  logic [3:0][11:0]      loss_info = '0;
  logic [3:0]            loss_hold;
  reg_req_t              bus_req;
  reg_resp_t             bus_resp;
  logic [1:0]            ev_valid = '0;
  logic [1:0][7:0]       ev_code  = '0;
  logic [1:0][15:0]      ev_info  = '0;
  logic [1:0][63:0]      ev_detail = '0;
  logic [1:0]            ev_ready;
  logic                  hw_valid;
  logic [11:0]           hw_index;
  region_t               hw_data;
  logic                  hw_ready = 1'b0;
  logic                  inv_valid, inv_all;
  logic [11:0]           inv_index;
  logic                  inv_ready = 1'b0;
  logic                  inv_done  = 1'b0;
  logic                  quiesce_req;
  logic [3:0]            quiesce_ack = '0;
  logic                  walk_valid = 1'b0;
  logic                  walk_chan  = 1'b0;
  chan_cmd_t             walk_cmd   = '0;
  logic                  walk_ready;
  logic [1:0]            prio_valid;
  chan_cmd_t [1:0]       prio_cmd;
  logic [1:0]            prio_ready = '0;
  logic [1:0]            resp_valid = '0;
  chan_resp_t [1:0]      resp       = '0;
  logic                  wr_valid, wr_chan, wr_last;
  chan_cmd_t             wr_cmd;
  logic                  wr_ready = 1'b0;
  logic [3:0]            cpl_valid = '0;
  completion_t [3:0]     cpl       = '0;
  logic [3:0]            cpl_ready;
  logic                  cpl_posted;
  logic [1:0]            cpl_posted_port;
  logic                  cnt_req_valid, cnt_req_violation;
  logic [2:0]            cnt_req_op;
  logic [7:0]            cnt_req_index;
  logic [11:0]           cnt_req_tag;
  logic [31:0]           cnt_req_bytes;
  logic                  cnt_ans_valid = 1'b0;
  logic [47:0]           cnt_ans_bytes = '0;
  logic [31:0]           cnt_ans_violations = '0;

  host_block dut (.*);

  // region counters answer every request two cycles later
  logic cnt_req_seen = 1'b0;

  always @(posedge core_clk) begin
    cnt_req_seen  <= cnt_req_valid;
    cnt_ans_valid <= cnt_req_seen;
  end

  // ==========================================================================
  // Bridge chip
  // ==========================================================================
  logic [31:0] pin_data;
  logic [3:0]  pin_be;
  logic        pin_txe_n, pin_rxf_n;
  logic [31:0] card_data;
  logic [3:0]  card_be;
  logic        card_oe = 1'b0;
  logic        pin_wr_n = 1'b1, pin_rd_n = 1'b1, pin_oe_n = 1'b1;

  chip_model chip (
    .clk(bridge_clk), .card_data, .card_be, .card_oe,
    .chip_data(pin_data), .chip_be(pin_be), .txe_n(pin_txe_n), .rxf_n(pin_rxf_n),
    .wr_n(pin_wr_n), .rd_n(pin_rd_n), .oe_n(pin_oe_n)
  );

  // output and input registers of the I/O cells
  always_ff @(posedge bridge_clk) begin
    card_data <= data_out;
    card_be   <= be_out;
    card_oe   <= data_oe;
    pin_wr_n  <= wr_n;
    pin_rd_n  <= rd_n;
    pin_oe_n  <= oe_n;
  end

  always_ff @(posedge bridge_clk) begin
    data_in <= pin_data;
    be_in   <= pin_be;
    txe_n   <= pin_txe_n;
    rxf_n   <= pin_rxf_n;
  end

  // ==========================================================================
  // Bridge turns toward the host
  // ==========================================================================
  // A read burst begins when OE_N falls at the pins. It may begin only once
  // 512 words have gone up since the previous one, or when the bridge held
  // nothing for upstream in the cycle it decided (the cycle before the fall).
  // The first burst after the check is armed is not judged, because words
  // refused by TXE_N before it count as sent in the design but not here.
  bit turn_check = 1'b0;
  bit turn_first = 1'b1;
  int turn_words = 512;
  int turn_bursts = 0;
  int turn_busy_bursts = 0;
  int turn_busy_words_min = 100000;
  int host_wait = 0;
  int host_wait_max = 0;
  bit oe_last = 1'b1;
  bit upstream_now = 1'b0;
  bit upstream_before = 1'b0;
  string upstream_what = "";
  string upstream_what_before = "";

  always @(posedge bridge_clk) begin
    upstream_before      = upstream_now;
    upstream_what_before = upstream_what;
    upstream_what = $sformatf("%0d words in the ring, records FIFO %s, stripe %s",
                              4'(dut.u_bridge.ring_fill - dut.u_bridge.ring_send),
                              dut.u_bridge.rec_valid ? "holding a word" : "empty",
                              dut.u_bridge.ticket_valid && dut.u_bridge.stripe_ready[dut.u_bridge.ticket_channel]
                                ? "ready" : "not ready");
    // a stripe that has just become ready may wait one command burst
    upstream_now  = dut.u_bridge.ring_fill != dut.u_bridge.ring_send || dut.u_bridge.rec_valid;
    if (!pin_wr_n && !pin_txe_n) turn_words++;

    if (!pin_oe_n && oe_last) begin
      if (turn_check && !turn_first) begin
        turn_bursts++;
        if (upstream_before) begin
          turn_busy_bursts++;
          if (turn_words < turn_busy_words_min) turn_busy_words_min = turn_words;
          if (turn_words < 512)
            fail($sformatf("read burst after %0d upstream words while words waited to go up (%s)", turn_words,
                           upstream_what_before));
        end
      end
      if (turn_check) turn_first = 1'b0;
      turn_words = 0;
    end
    oe_last = pin_oe_n;

    // cycles in which the host had a word and the bridge room for it, none read
    if (!pin_rxf_n && dut.u_bridge.rx_room && !(!pin_rd_n && !pin_oe_n)) host_wait++;
    else host_wait = 0;
    if (turn_check && host_wait > host_wait_max) host_wait_max = host_wait;
  end

  // ==========================================================================
  // Register targets outside the host unit
  // ==========================================================================
  // One access at a time, answered after 0 to 20 cycles (or bus_hold cycles
  // when that is set). A delay of 0 answers within the request cycle.
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } bus_access_t;

  logic [31:0] phy_control  = '0;
  logic [31:0] mdio_command = '0;
  logic [31:0] mdio_result [4];
  logic [31:0] int_status [4];
  bus_access_t bus_log [$];
  int          bus_hold = -1;
  int          bus_delay = 0;
  int          bus_remaining = 0;
  bit          bus_busy = 1'b0;
  longint      bus_answer_cycle = 0;
  int          bus_accesses = 0;
  int          bus_immediate = 0;
  int          bus_slowest = 0;
  reg_resp_t   late_resp = '0;
  logic [31:0] bus_noise = '0;
  logic        glitch = 1'b0;

  function automatic logic [31:0] counter_value(input int p, input int k);
    return {8'hC0 + 8'(p), 8'(k), 16'h1000 + 16'(p * 16 + k)};
  endfunction

  function automatic bit target_readable(input logic [15:0] addr);
    if (addr[15:7] == R_PORT_BASE[15:7]) return addr[4:0] <= RP_LOSS_STATE;
    return (addr >= R_ECC_CORRECTED && addr <= R_WALKS) || addr == R_PHY_CONTROL || addr == R_MDIO_COMMAND
           || (addr >= R_MDIO_RESULT && addr <= R_MDIO_RESULT + 16'd3)
           || (addr >= R_PHY_INT_STATUS && addr <= R_PHY_INT_STATUS + 16'd3);
  endfunction

  function automatic logic [31:0] target_value(input logic [15:0] addr);
    if (addr[15:7] == R_PORT_BASE[15:7]) begin
      int p, k;
      p = int'(addr[6:5]);
      k = int'(addr[4:0]);
      return counter_value(p, k) + ((faulty("reg") && p == 1 && k == 3) ? 32'd1 : 32'd0);
    end
    case (addr)
      R_ECC_CORRECTED: return 32'h0003_0007;
      R_ECC_DOUBLE:    return 32'h0000_0002;
      R_WALKS:         return 32'h0001_2345;
      R_PHY_CONTROL:   return phy_control;
      R_MDIO_COMMAND:  return mdio_command;
      default: begin
        if (addr[15:2] == R_PHY_INT_STATUS[15:2]) return int_status[addr[1:0]];
        return mdio_result[addr[1:0]] ^ ((faulty("bus_data") && addr[1:0] == 2'd2) ? 32'h1 : 32'h0);
      end
    endcase
  endfunction

  function automatic int draw_delay();
    return bus_hold >= 0 ? bus_hold : $urandom_range(20);
  endfunction

  initial for (int n = 0; n < 4; n++) begin
    mdio_result[n] = {1'b1, 2'b00, 4'(n + 1), 4'b0, 5'(n + 2), 16'hD00D + 16'(n)};
    int_status[n]  = {1'b1, 2'b00, 4'(n + 9), 4'b0, 5'd19, 16'h0400 + 16'(n)};
  end

  assign bus_resp.valid = late_resp.valid || (bus_req.valid && bus_delay == 0) || glitch;
  assign bus_resp.data  = late_resp.valid ? late_resp.data
                        : (bus_req.valid && bus_delay == 0) ? (bus_req.write ? 32'h0 : target_value(bus_req.addr))
                        : bus_noise;

  always @(posedge core_clk) begin
    bus_noise       <= $urandom;
    late_resp.valid <= 1'b0;
    glitch          <= 1'b0;

    if (bus_req.valid) begin
      bus_access_t a;
      bus_accesses++;
      if (bus_busy) fail($sformatf("register request for %04x while one is outstanding", bus_req.addr));
      if (!target_readable(bus_req.addr))
        fail($sformatf("request for %04x, which no target holds, reached the bus", bus_req.addr));
      else if (bus_req.write && bus_req.addr != R_PHY_CONTROL && bus_req.addr != R_MDIO_COMMAND
               && !(bus_req.addr[15:7] == R_PORT_BASE[15:7] && bus_req.addr[4:0] == RP_LOSS_STATE))
        fail($sformatf("write to read-only register %04x reached the bus", bus_req.addr));

      a.write = bus_req.write;
      a.addr  = bus_req.addr;
      a.data  = bus_req.data ^ (faulty("bus_write") ? 32'h100 : 32'h0);
      bus_log.push_back(a);
      if (bus_req.write && bus_req.addr == R_PHY_CONTROL)  phy_control  = a.data;
      if (bus_req.write && bus_req.addr == R_MDIO_COMMAND) mdio_command = a.data;

      if (bus_delay == 0) begin
        bus_immediate++;
        bus_answer_cycle = core_cycle;
      end else begin
        bus_busy       = 1'b1;
        bus_remaining  = bus_delay;
        late_resp.data <= bus_req.write ? 32'h0 : target_value(bus_req.addr);
        if (bus_delay > bus_slowest) bus_slowest = bus_delay;
        if (faulty("bus_wait") && bus_delay > 100) glitch <= 1'b1;
      end
    end
    bus_delay <= draw_delay();

    if (bus_remaining > 0) begin
      bus_remaining--;
      if (bus_remaining == 0) begin
        late_resp.valid  <= 1'b1;
        bus_busy         = 1'b0;
        bus_answer_cycle = core_cycle + 1;
      end
    end
  end

  // ==========================================================================
  // Memory of both channels, keyed by channel and SDRAM address
  // ==========================================================================
  logic [63:0] mem [int];

  function automatic int mem_key(input logic chan, input sd_addr_t addr);
    return int'({chan, addr});
  endfunction

  function automatic int pa_key(input logic [26:0] pa);
    return mem_key(pa_channel(pa), pa_sdram(pa));
  endfunction

  function automatic logic [63:0] mem_read(input int key);
    if (mem.exists(key)) return mem[key];
    return {32'(key) * 32'h9E37_79B1, ~32'(key) * 32'h85EB_CA6B};
  endfunction

  // ==========================================================================
  // Region table and cache sweep
  // ==========================================================================
  typedef struct packed {
    logic [11:0] index;
    region_t     data;
    logic [63:0] cycle;
  } region_write_t;

  region_write_t region_writes [$];
  int            sweep_index [$];
  longint        sweep_start_cycle;
  longint        sweep_done_cycle;
  int            sweep_length = 200;

  always @(posedge core_clk) begin
    hw_ready <= $urandom_range(3) != 0;
    if (hw_valid && hw_ready) begin
      region_write_t w;
      w.index = hw_index;
      w.data  = hw_data;
      w.cycle = core_cycle;
      region_writes.push_back(w);
    end
  end

  int sweep_timer = 0;

  always @(posedge core_clk) begin
    inv_done <= 1'b0;
    if (sweep_timer > 0) begin
      sweep_timer <= sweep_timer - 1;
      if (sweep_timer == 1) begin
        inv_done         <= 1'b1;
        sweep_done_cycle <= core_cycle;
      end
    end else if (inv_valid && inv_ready) begin
      if (inv_all) fail("sweep of every index requested");
      sweep_index.push_back(int'(inv_index));
      sweep_start_cycle <= core_cycle;
      sweep_timer       <= sweep_length;
    end
    inv_ready <= sweep_timer == 0 && !(inv_valid && inv_ready) && $urandom_range(1) != 0;
  end

  // ==========================================================================
  // Placement engines: completions and quiesce answers
  // ==========================================================================
  completion_t engine_queue [4][$];
  int          engine_hold [4];        // cycles to finish the packet held at a request
  bit          engine_drain_first [4]; // answer only once every completion is posted
  longint      engine_free_cycle [4];
  longint      quiesce_rise_cycle;
  completion_t accepted [$];
  int          taken_count [4];
  int          posted_count [4];
  longint      accept_cycle [$];
  bit          req_seen = 1'b0;

  initial for (int p = 0; p < 4; p++) begin
    engine_hold[p] = 0;
    engine_drain_first[p] = 1'b0;
  end

  // Each posted pulse names the port of a completion taken earlier, and a
  // core reset voids the completions not yet posted.
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_rst) begin
        taken_count[p]  = 0;
        posted_count[p] = 0;
      end else if ((cpl_posted && cpl_posted_port == 2'(p)) ^ (faulty("posted") && p == 2 && taken_count[p] == 3)) begin
        posted_count[p]++;
        if (posted_count[p] > taken_count[p])
          fail($sformatf("port %0d: %0d completions posted, %0d taken", p, posted_count[p], taken_count[p]));
      end
    end
  end

  always @(posedge core_clk) begin
    // completions handed over on this edge
    for (int p = 0; p < 4; p++) begin
      if (cpl_valid[p] && cpl_ready[p]) begin
        bit aborted;
        aborted = (cpl[p].status == ST_ABORTED) ^ faulty("aborted");
        if (aborted)
          for (int q = 0; q < 4; q++)
            if (q != p && cpl_valid[q] && cpl[q].status != ST_ABORTED)
              fail($sformatf("aborted completion of port %0d taken ahead of port %0d", p, q));
        accepted.push_back(engine_queue[p][0]);
        accept_cycle.push_back(core_cycle);
        taken_count[p]++;
        void'(engine_queue[p].pop_front());
      end
    end
    for (int p = 0; p < 4; p++) begin
      cpl_valid[p] <= engine_queue[p].size() != 0;
      if (engine_queue[p].size() != 0) begin
        completion_t c;
        c = engine_queue[p][0];
        if (faulty("cpl") && p == 3 && c.write_id == 16'd7) c.write_id = 16'hFFFF;
        cpl[p] <= c;
      end
    end

    // quiesce: four-phase request and answer
    if (quiesce_req && !req_seen) begin
      quiesce_rise_cycle = core_cycle;
      for (int p = 0; p < 4; p++) engine_free_cycle[p] = core_cycle + longint'(engine_hold[p]);
    end
    req_seen <= quiesce_req;
    for (int p = 0; p < 4; p++) begin
      if (!quiesce_req)
        quiesce_ack[p] <= 1'b0;
      else if (faulty("quiesce") && p == 2)
        quiesce_ack[p] <= 1'b1;
      else if (core_cycle >= engine_free_cycle[p] && !(engine_drain_first[p] && (engine_queue[p].size() != 0 || cpl_valid[p])))
        quiesce_ack[p] <= 1'b1;
    end
  end

  // ==========================================================================
  // Priority lanes and responses
  // ==========================================================================
  chan_cmd_t   prio_queue [2][$];
  bit          prio_hold [2];
  bit          fence_hold [2];         // fence answer held back
  logic [7:0]  replay [2][$];          // acknowledgements repeated by the channel
  logic [7:0]  host_fence_tag [2];     // last host fence sent
  logic [4:0]  host_sequence [2];
  int          write_delay = 40;
  logic [63:0] walk_data;
  bit          walk_data_valid = 1'b0;
  int          pte_seen = 0;

  initial for (int c = 0; c < 2; c++) begin
    prio_hold[c]      = 1'b0;
    fence_hold[c]     = 1'b0;
    host_fence_tag[c] = '0;
    host_sequence[c]  = '0;
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (prio_valid[c] && prio_ready[c]) begin
        prio_queue[c].push_back(prio_cmd[c]);
        if (prio_cmd[c].tag[7:5] == SRC_HOST && prio_cmd[c].kind == CMD_WRITE) begin
          pte_seen++;
          if (prio_cmd[c].mask != 8'hFF) fail("page-table write not a whole word");
        end

        // host sequence grows by one per fence on each channel
        if (prio_cmd[c].tag[7:5] == SRC_HOST) begin
          if (prio_cmd[c].tag[4:0] != host_sequence[c])
            fail($sformatf("host tag %02x on channel %0d, expected sequence %0d",
                           prio_cmd[c].tag, c, host_sequence[c]));
          if (prio_cmd[c].kind == CMD_FENCE) begin
            host_fence_tag[c] = prio_cmd[c].tag;
            host_sequence[c]  = prio_cmd[c].tag[4:0] + 5'd1;
          end
        end
      end
      prio_ready[c] <= !prio_hold[c] && $urandom_range(3) != 0;
    end
  end

  task automatic respond(input int c, input logic [1:0] kind, input logic [7:0] tag, input logic [63:0] data);
    resp_valid[c]   <= 1'b1;
    resp[c].kind    <= kind;
    resp[c].tag     <= tag;
    resp[c].data    <= data;
    @(posedge core_clk);
    resp_valid[c] <= 1'b0;
  endtask

  task automatic channel_service(input int c);
    chan_cmd_t cmd;
    forever begin
      @(posedge core_clk);
      if (replay[c].size() != 0) begin
        respond(c, CMD_FENCE, replay[c].pop_front(), 64'd0);
      end else if (prio_queue[c].size() != 0) begin
        cmd = prio_queue[c].pop_front();
        case (cmd.kind)
          CMD_WRITE: begin
            // the faulty channel retires the write behind later commands
            if (faulty("early_fence")) begin
              fork
                begin
                  chan_cmd_t late;
                  late = cmd;
                  repeat (write_delay) @(posedge core_clk);
                  mem[mem_key(1'(c), late.addr)] = late.data;
                end
              join_none
            end else begin
              repeat (write_delay) @(posedge core_clk);
              mem[mem_key(1'(c), cmd.addr)] = cmd.data;
            end
          end
          CMD_FENCE: begin
            while (fence_hold[c] || replay[c].size() != 0) begin
              if (replay[c].size() != 0) respond(c, CMD_FENCE, replay[c].pop_front(), 64'd0);
              else @(posedge core_clk);
            end
            respond(c, CMD_FENCE, cmd.tag, 64'd0);
          end
          CMD_READ: begin
            repeat (12) @(posedge core_clk);
            respond(c, CMD_READ, cmd.tag, mem_read(mem_key(1'(c), cmd.addr)));
          end
          default: fail("drain read in a priority lane");
        endcase
      end
    end
  endtask

  initial fork
    channel_service(0);
    channel_service(1);
  join_none

  always @(posedge core_clk) begin
    for (int c = 0; c < 2; c++)
      if (resp_valid[c] && resp[c].kind == CMD_READ && resp[c].tag[7:5] == SRC_WALK) begin
        walk_data       <= resp[c].data;
        walk_data_valid <= 1'b1;
      end
  end

  bit          walk_request = 1'b0;
  logic [26:0] walk_pa;

  always @(posedge core_clk) begin
    if (walk_valid && walk_ready) begin
      walk_valid   <= 1'b0;
      walk_request <= 1'b0;
    end else if (walk_request && !walk_valid) begin
      walk_valid    <= 1'b1;
      walk_chan     <= pa_channel(walk_pa);
      walk_cmd.kind <= CMD_READ;
      walk_cmd.addr <= pa_sdram(walk_pa);
      walk_cmd.mask <= 8'h00;
      walk_cmd.data <= 64'd0;
      walk_cmd.tag  <= {SRC_WALK, 5'd0};
    end
  end

  task automatic walk_read(input logic [26:0] pa, output logic [63:0] data);
    walk_data_valid <= 1'b0;
    walk_pa         <= pa;
    walk_request    <= 1'b1;
    @(posedge core_clk);
    do @(posedge core_clk); while (walk_request || !walk_data_valid);
    data = walk_data;
  endtask

  always @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) if (ev_valid[i] && ev_ready[i]) ev_valid[i] <= 1'b0;
  end

  // ==========================================================================
  // Write path: ring records and drain reads
  // ==========================================================================
  typedef struct packed {
    logic            chan;
    sd_addr_t        addr;
    logic [3:0][63:0] data;
  } ring_run_t;

  ring_run_t ring_runs [$];
  int        ring_writes = 0;
  chan_cmd_t run_words [$];
  logic      run_chan;
  sd_addr_t  drain_jobs [2][$];
  bit        write_path_stall = 1'b0;

  always @(posedge core_clk) begin
    wr_ready <= !write_path_stall && $urandom_range(3) != 0;
    if (wr_valid && wr_ready) begin
      if (run_words.size() != 0 && wr_chan != run_chan) fail("channel changed inside a run");
      run_chan = wr_chan;
      run_words.push_back(wr_cmd);
      if (wr_last) begin
        if (run_words[0].kind == CMD_DRAIN) begin
          if (run_words.size() != 1) fail("drain read run longer than one word");
          drain_jobs[wr_chan].push_back(run_words[0].addr);
        end else begin
          ring_run_t r;
          if (run_words.size() != 4) fail($sformatf("ring run of %0d words", run_words.size()));
          r.chan = wr_chan;
          r.addr = run_words[0].addr;
          for (int i = 0; i < 4 && i < run_words.size(); i++) begin
            if (run_words[i].kind != CMD_WRITE || run_words[i].mask != 8'hFF || run_words[i].tag[7:5] != SRC_RING)
              fail("ring word with a wrong kind, mask or tag");
            r.data[i] = run_words[i].data;
            if (faulty("ring") && ring_runs.size() == 3 && i == 2) r.data[i] ^= 64'h100;
            mem[mem_key(wr_chan, run_words[i].addr)] = r.data[i];
          end
          if (r.data[0][31:28] == REC_COMPLETION) ring_runs.push_back(r);
          ring_writes++;
        end
        run_words.delete();
      end
    end
  end

  // ==========================================================================
  // SDRAM drain output, no back-pressure
  // ==========================================================================
  int drain_overflows = 0;
  int drain_gap = 0;                   // extra SDRAM cycles ahead of each stripe
  int drain_word [2];                  // word being sent, -1 between stripes
  int stripes_cut = 0;

  // Like the channel, an SDRAM reset cuts the stripe in progress, which is
  // read again whole after the release. Core and bridge resets do not stop
  // the stripes already queued.
  for (genvar c = 0; c < 2; c++) begin : g_sdram
    logic        valid = 1'b0;
    logic [31:0] data  = '0;

    assign drain_valid[c] = valid;
    assign drain_data[c]  = data;

    initial begin
      sd_addr_t    start;
      logic [63:0] word;
      int          count;
      int          stripes = 0;
      bit          cut;
      drain_word[c] = -1;
      forever begin
        @(posedge sdram_clk);
        if (drain_jobs[c].size() != 0 && !sdram_rst) begin
          start = drain_jobs[c][0];
          repeat ($urandom_range(4, 30) + drain_gap) @(posedge sdram_clk);
          count = faulty("overflow") ? 66 : 64;
          cut   = 1'b0;
          for (int j = 0; j < count && !cut; j++) begin
            sd_addr_t a;
            cut = sdram_rst;
            if (!cut) begin
              drain_word[c] = j;
              a = start;
              a.col = start.col + 8'(j / 2);
              word = mem_read(mem_key(1'(c), a));
              valid <= 1'b1;
              // bits [31:0] sit in the even column, which a drain reads first
              data  <= (j % 2 == 0) ? word[31:0] : word[63:32];
              if (faulty("drain_data") && c == 1 && stripes == 5 && j == 17) data <= word[63:32] ^ 32'h4;
              @(posedge sdram_clk);
              valid <= 1'b0;
              if ($urandom_range(3) == 0) @(posedge sdram_clk);
            end
          end
          drain_word[c] = -1;
          if (cut) begin
            stripes_cut++;
            wait (!sdram_rst);
          end else begin
            void'(drain_jobs[c].pop_front());
            stripes++;
          end
        end
      end
    end

    always @(posedge sdram_clk) begin
      if (drain_valid[c] && dut.u_bridge.g_drain[c].u_fifo.wr_full) begin
        drain_overflows++;
        fail($sformatf("drain FIFO %0d written while full", c));
      end
    end
  end

  // ==========================================================================
  // Host: commands
  // ==========================================================================
  task automatic send(input logic [31:0] word);
    chip.h2c.push_back({4'hF, word});
  endtask

  // sync commands carry the number of the last bridge reset the host has seen
  logic [7:0] bridge_number = '0;

  task automatic sync3();
    repeat (3) send({SYNC_PREFIX, bridge_number});
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    send({HC_REG_WRITE, 8'h00, addr});
    send(value);
  endtask

  task automatic reg_read(input logic [15:0] addr);
    send({HC_REG_READ, 8'h00, addr});
  endtask

  task automatic pte_write(input logic [26:0] pa, input logic [63:0] value);
    send({HC_PTE_WRITE, pa[26:3]});
    send(value[31:0]);
    send(value[63:32]);
  endtask

  task automatic drain(input logic [26:0] pa, input logic [31:0] length);
    send({HC_DRAIN, pa[26:3]});
    send(length);
  endtask

  task automatic stage(input region_t r);
    reg_write(R_DESC_STAGE0, r.base[31:0]);
    reg_write(R_DESC_STAGE1, r.base[63:32]);
    reg_write(R_DESC_STAGE2, {2'b0, r.length});
    reg_write(R_DESC_STAGE3, {r.valid, r.writable, 2'b0, r.tag, r.root});
  endtask

  // ==========================================================================
  // Host: upstream records
  // ==========================================================================
  logic [255:0] up_completions [$];
  logic [255:0] up_events [$];
  logic [47:0]  up_reads [$];
  logic [63:0]  up_acks [$];
  logic [26:0]  up_drain_pa [$];
  int           up_drain_n [$];
  int           ack_after_drains [$]; // drain records received when each acknowledgement arrived
  logic [31:0]  up_drain_words [$];
  logic [255:0] record_by_sequence [int];
  longint       ack_cycle [$];
  int           ack_after_seq [$];   // sequence number expected next when each acknowledgement arrived
  logic [31:0]  record [$];
  logic [31:0]  held [$];
  int           record_need = 0;
  int           drained_words = 0;

  // Markers at record boundaries are counted in runs. A record whose last
  // word has the marker value waits for the next word, and is void when that
  // word is a marker too.
  int           marker_run = 0;
  int           marker_runs [$];
  int           absorbed [$];
  int           voided = 0;
  int           fillers = 0;
  bit           holding = 1'b0;

  function automatic int trailing_markers(input logic [31:0] words [$]);
    int n;
    n = 0;
    for (int i = words.size() - 1; i >= 0 && words[i] == STREAM_MARKER; i--) n++;
    return n;
  endfunction

  task automatic take_word(input logic [31:0] w);
    bit after_hold;
    bit after_run;
    after_hold = 1'b0;
    after_run  = 1'b0;
    if (holding) begin
      holding = 1'b0;
      if (w == STREAM_MARKER) begin
        voided++;
        absorbed.push_back(trailing_markers(held));
      end else begin
        if (w[31:28] != REC_FILLER) fail($sformatf("record ending in the marker value followed by %08x", w));
        after_hold = 1'b1;
        record = held;
        take_record();
        record.delete();
      end
    end
    if (record.size() == 0) begin
      if (w == STREAM_MARKER) begin
        marker_run++;
        return;
      end
      if (marker_run != 0 && w[31:28] != REC_FILLER) fail($sformatf("marker run ended by %08x", w));
      if (marker_run != 0) begin
        int cut;
        cut = (absorbed.size() > marker_runs.size()) ? absorbed[absorbed.size() - 1] : 0;
        if (marker_run + cut != MARKER_RUN)
          fail($sformatf("marker run of %0d after %0d absorbed, expected %0d in all", marker_run, cut, MARKER_RUN));
        while (absorbed.size() <= marker_runs.size()) absorbed.push_back(0);
        marker_runs.push_back(marker_run);
      end
      after_run  = marker_run != 0;
      marker_run = 0;
      if (w[31:28] == REC_FILLER) begin
        if (!after_hold && !after_run) fail("filler after an ordinary record");
        fillers++;
        bridge_number = w[7:0];
        return;
      end
      case (w[31:28])
        REC_COMPLETION, REC_EVENT: record_need = 8;
        REC_READ_DATA, REC_CMD_ACK: record_need = 2;
        REC_DRAIN: record_need = 2 + int'(w[23:16]);
        default: begin
          fail($sformatf("unknown upstream word %08x", w));
          return;
        end
      endcase
    end
    record.push_back(w);
    if (record.size() == record_need) begin
      if (w == STREAM_MARKER) begin
        held    = record;
        holding = 1'b1;
      end else begin
        take_record();
      end
      record.delete();
    end
  endtask

  always @(posedge bridge_clk) begin
    while (chip.c2h.size() != 0) take_word(chip.c2h.pop_front());
  end

  function automatic logic [255:0] pack8();
    logic [255:0] r;
    for (int i = 0; i < 8; i++) r[255 - 32 * i -: 32] = record[i];
    return r;
  endfunction

  int arrival_seq = 0;
  bit sequence_restart = 1'b0;   // a core reset starts the numbers again at zero
  bit sequence_gap = 1'b0;       // a bridge reset may lose records

  task automatic take_record();
    if (record[0][31:28] == REC_COMPLETION || record[0][31:28] == REC_EVENT) begin
      if (sequence_restart && record[1] == 32'd0) begin
        sequence_restart = 1'b0;
      end else if (sequence_gap && record[1] > 32'(arrival_seq)) begin
        sequence_gap = 1'b0;
      end else if (record[1] != 32'(arrival_seq)) begin
        fail($sformatf("record sequence %0d, expected %0d", record[1], arrival_seq));
      end
      arrival_seq = int'(record[1]) + 1;
      record_by_sequence[int'(record[1])] = pack8();
    end
    case (record[0][31:28])
      REC_COMPLETION: up_completions.push_back(pack8());
      REC_EVENT:      up_events.push_back(pack8());
      REC_READ_DATA:  up_reads.push_back({record[0][15:0], record[1]});
      REC_CMD_ACK: begin
        up_acks.push_back({record[0], record[1]});
        ack_after_drains.push_back(up_drain_pa.size());
        ack_cycle.push_back(core_cycle);
        ack_after_seq.push_back(arrival_seq);
      end
      REC_DRAIN: begin
        logic [26:0] pa;
        int          n;
        pa = record[1][26:0];
        n  = int'(record[0][23:16]);
        if (n < 1 || n > 64 || pa[1:0] != 2'b00 || int'(pa[7:2]) + n > 64)
          fail($sformatf("drain record at PA %07x with %0d words leaves its stripe", pa, n));
        up_drain_pa.push_back(pa);
        up_drain_n.push_back(n);
        for (int j = 0; j < n && j < 64; j++) begin
          logic [26:0] word_pa;
          logic [63:0] word;
          logic [31:0] expect_word;
          word_pa     = pa + 27'(4 * j);
          word        = mem_read(pa_key({word_pa[26:3], 3'b000}));
          expect_word = word_pa[2] ? word[63:32] : word[31:0];
          if (record[2 + j] != expect_word)
            fail($sformatf("drain PA %07x word %0d is %08x, expected %08x", pa, j, record[2 + j], expect_word));
          up_drain_words.push_back(record[2 + j]);
          drained_words++;
        end
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Waits and checks
  // ==========================================================================
  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Ring space is set through the consumer index, which bypasses the
  // commands. The producer is read only before a stall, because a read
  // queued behind a waiting commit would not be answered.
  logic [31:0] stall_producer = '0;

  task automatic read_producer();
    reg_read(R_RING_PRODUCER);
    while (up_reads.size() == 0) @(posedge core_clk);
    stall_producer = up_reads[0][31:0];
    expect_read(R_RING_PRODUCER, stall_producer);
  endtask

  task automatic stall_posting();
    read_producer();
    reg_write(R_RING_CONSUMER, stall_producer - 32'd65536);
    settle(100);
  endtask

  task automatic resume_posting();
    reg_write(R_RING_CONSUMER, stall_producer);
    settle(100);
  endtask

  // table events until the event queue is full, nine with its output register
  int queue_fill = 0;

  task automatic fill_event_queue();
    queue_fill = 0;
    for (int i = 0; i < 12 && !dut.u_host.ev_full; i++) begin
      int t;
      ev_valid[0]  <= 1'b1;
      ev_code[0]   <= EV_ECC_DOUBLE;
      ev_info[0]   <= 16'(i);
      ev_detail[0] <= '0;
      @(posedge core_clk);
      t = 0;
      while (ev_valid[0] && t < 1000) begin
        @(posedge core_clk);
        t++;
      end
      if (ev_valid[0]) fail("table event not taken into the event queue");
      queue_fill++;
      settle(2);
    end
    if (!dut.u_host.ev_full) fail($sformatf("event queue not full after %0d events", queue_fill));
  endtask

  task automatic wait_completions(input int count);
    int t;
    t = 0;
    while (up_completions.size() < count && t < 20000) begin
      @(posedge core_clk);
      t++;
    end
    if (up_completions.size() < count)
      fail($sformatf("%0d completions upstream, expected %0d", up_completions.size(), count));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    int t;
    t = 0;
    while (up_reads.size() == 0 && t < 20000) begin
      @(posedge core_clk);
      t++;
    end
    if (up_reads.size() == 0) begin
      fail($sformatf("no read data for register %04x", addr));
      return;
    end
    begin
      logic [47:0] r;
      r = up_reads.pop_front();
      if (r[47:32] != addr || r[31:0] != value)
        fail($sformatf("read %04x = %08x, expected %04x = %08x", r[47:32], r[31:0], addr, value));
    end
  endtask


  // the oldest access on the bus since the log was cleared, or the one at index
  task automatic expect_bus(input bit write, input logic [15:0] addr, input logic [31:0] data, input int index);
    bus_access_t a;
    if (index >= bus_log.size()) begin
      fail($sformatf("register access %0d to %04x missing on the bus", index, addr));
      return;
    end
    a = bus_log[index];
    if (a.write != write || a.addr != addr || a.data != data)
      fail($sformatf("bus access %0d: write %b %04x %08x, expected write %b %04x %08x", index, a.write, a.addr,
                     a.data, write, addr, data));
  endtask

  task automatic expect_event(input logic [3:0] source, input logic [7:0] code, input logic [15:0] info,
                              output logic [255:0] rec);
    int t;
    t = 0;
    rec = '0;
    while (up_events.size() == 0 && t < 20000) begin
      @(posedge core_clk);
      t++;
    end
    if (up_events.size() == 0) begin
      fail($sformatf("no event %02x", code));
      return;
    end
    rec = up_events.pop_front();
    if (rec[255:224] != {REC_EVENT, source, code, info})
      fail($sformatf("event %08x, expected %08x", rec[255:224], {REC_EVENT, source, code, info}));
  endtask

  task automatic expect_ack(input logic [7:0] opcode, input logic [31:0] tag, input int limit);
    int t;
    t = 0;
    while (up_acks.size() == 0 && t < limit) begin
      @(posedge core_clk);
      t++;
    end
    if (up_acks.size() == 0) begin
      fail($sformatf("no acknowledgement for tag %08x", tag));
      return;
    end
    begin
      logic [63:0] a;
      a = up_acks.pop_front();
      void'(ack_cycle.pop_front());
      if (a != {REC_CMD_ACK, 4'b0, opcode, 16'b0, tag})
        fail($sformatf("acknowledgement %016x, expected opcode %02x tag %08x", a, opcode, tag));
    end
  endtask

  task automatic expect_no_upstream(input int cycles);
    settle(cycles);
    if (up_acks.size() != 0)   fail("unexpected acknowledgement");
    if (up_events.size() != 0) fail("unexpected event");
  endtask

  // ==========================================================================
  // Completions: upstream against accepted, ring against upstream
  // ==========================================================================
  logic [31:0] last_stamp = 0;
  int          ring_checked = 0;
  logic [14:0] ring_ppn = 15'h7E00;

  task automatic check_completions(input int count, input int limit);
    int t;
    t = 0;
    while ((up_completions.size() < count || ring_runs.size() < count) && t < limit) begin
      @(posedge core_clk);
      t++;
    end
    if (up_completions.size() < count || ring_runs.size() < count) begin
      fail($sformatf("%0d completions upstream and %0d ring records, expected %0d",
                     up_completions.size(), ring_runs.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      logic [255:0] rec;
      completion_t  c;
      ring_run_t    r;
      logic [26:0]  slot;
      rec = up_completions.pop_front();
      r   = ring_runs.pop_front();
      c   = accepted.pop_front();
      void'(accept_cycle.pop_front());
      if (rec[255:224] != {REC_COMPLETION, c.port, c.status, 6'b0, c.write_id}
          || rec[191:160] != {8'b0, c.key} || rec[159:96] != c.va
          || rec[95:64] != c.length || rec[63:32] != c.placed)
        fail($sformatf("completion %0d fields differ from port %0d write %04x", i, c.port, c.write_id));
      if (rec[31:0] < last_stamp) fail("timestamp went backwards");
      last_stamp = rec[31:0];
      slot = {ring_ppn, 12'b0} + {6'b0, rec[207:192], 5'b0};
      if (r.chan != pa_channel(slot) || r.addr != pa_sdram(slot))
        fail($sformatf("ring record %0d at the wrong place", rec[223:192]));
      // pool order: record word 2k in bits [31:0], word 2k+1 in bits [63:32]
      for (int k = 0; k < 4; k++)
        if (r.data[k] != {rec[223 - 64 * k -: 32], rec[255 - 64 * k -: 32]})
          fail($sformatf("ring record %0d SDRAM word %0d is %016x, expected %016x", rec[223:192], k, r.data[k],
                         {rec[223 - 64 * k -: 32], rec[255 - 64 * k -: 32]}));
      ring_checked++;
    end
  endtask

  function automatic completion_t make_completion(input int port, input int id, input logic [3:0] status);
    completion_t c;
    c.port     = 2'(port);
    c.status   = status;
    c.write_id = 16'(id);
    c.key      = 24'(id * 4099 + port);
    c.va       = {32'h0000_1000 + 32'(port), 32'(id) * 32'h0000_0100};
    c.length   = 32'(256 + id);
    c.placed   = (status == ST_ABORTED) ? 32'(id) : 32'(256 + id);
    return c;
  endfunction


  // ==========================================================================
  // Stream recovery helpers
  // ==========================================================================
  `define WAIT_FOR(what, limit, cond) \
    begin \
      int t; \
      t = 0; \
      while (!(cond) && t < (limit)) begin @(posedge core_clk); t++; end \
      if (!(cond)) fail({"time-out waiting for ", what}); \
    end

  function automatic bit same_completion(input logic [255:0] rec, input completion_t c);
    return rec[255:224] == {REC_COMPLETION, c.port, c.status, 6'b0, c.write_id} && rec[191:160] == {8'b0, c.key}
           && rec[159:96] == c.va && rec[95:64] == c.length && rec[63:32] == c.placed;
  endfunction

  task automatic core_reset_pulse();
    @(posedge core_clk) core_rst <= 1'b1;
    sequence_restart = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
  endtask

  // four EV_CORE_RESET events in port order, port events of the bench's
  // port_up setting allowed in between
  task automatic expect_core_notices();
    int seen;
    int t;
    seen = 0;
    t    = 0;
    while (seen < 4 && t < 40000) begin
      if (up_events.size() != 0) begin
        logic [255:0] rec;
        rec = up_events.pop_front();
        if (rec[247:240] == EV_CORE_RESET) begin
          if (rec[251:248] != 4'(seen)) fail($sformatf("EV_CORE_RESET of port %0d out of order", rec[251:248]));
          seen++;
        end else if (rec[247:240] != EV_PORT_UP && rec[247:240] != EV_PORT_LOST) begin
          fail($sformatf("event %08x after a core reset", rec[255:224]));
        end
      end else begin
        @(posedge core_clk);
        t++;
      end
    end
    if (seen != 4) fail($sformatf("%0d EV_CORE_RESET events after a core reset", seen));
  endtask

  task automatic expect_bridge_notice();
    `WAIT_FOR("EV_BRIDGE_RESET", 40000, up_events.size() != 0)
    if (up_events.size() != 0) begin
      logic [255:0] rec;
      rec = up_events.pop_front();
      if (rec[255:240] != {REC_EVENT, 4'h6, EV_BRIDGE_RESET})
        fail($sformatf("event %08x, expected EV_BRIDGE_RESET", rec[255:224]));
      else if (rec[191:160] != {24'b0, bridge_number})
        fail($sformatf("EV_BRIDGE_RESET names reset %0d, the last filler %0d", rec[191:160], bridge_number));
    end
  endtask

  task automatic check_stripes(input logic [26:0] base, input int count);
    if (up_drain_pa.size() != count) fail($sformatf("%0d stripes drained, expected %0d", up_drain_pa.size(), count));
    for (int i = 0; i < up_drain_pa.size() && i < count; i++)
      if (up_drain_pa[i] != base + 27'(256 * i))
        fail($sformatf("stripe %0d at %07x, expected %07x", i, up_drain_pa[i], base + 27'(256 * i)));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  logic [255:0] ev;
  logic [63:0]  walk_value;
  region_t      region;
  int           count;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);
    if (faulty("bus_ro")) force dut.u_host.read_only = 1'b0;
    if (faulty("turn")) force dut.u_bridge.may_read = 1'b1;
    if (faulty("turn_starve")) force dut.u_bridge.sent = 10'd0;
    if (faulty("hunt")) force dut.u_bridge.hunting = 1'b0;
    if (faulty("marker")) force dut.u_bridge.mark_count = 7'(MARKER_RUN - 1);
    if (faulty("rec_drop")) force dut.u_bridge.u_rec.wr_drop = 1'b0;
    if (faulty("sdram_drop")) begin
      force dut.u_bridge.g_drain[0].u_fifo.wr_drop = 1'b0;
      force dut.u_bridge.g_drain[1].u_fifo.wr_drop = 1'b0;
    end
    // A force on the skip flag changes the clean run as well under this
    // simulator, so the skip fault forces the first-word test instead.
    if (faulty("skip")) force dut.u_bridge.drain_first = 2'b11;
    if (faulty("purge")) force dut.u_bridge.purging = 1'b0;
    if (faulty("guard")) force dut.u_host.drain_guard = '1;
    if (faulty("notice")) force dut.u_host.notice_count = 16'd0;
    if (faulty("filler")) force dut.u_bridge.record_marker_end = 1'b0;
    if (faulty("stripe_filler")) force dut.u_bridge.stripe_marker_end = 1'b0;
    if (faulty("number")) force dut.u_bridge.reset_number = 8'd1;
    if (faulty("notice_number")) force dut.u_host.notice_number = 8'd0;
    if (faulty("notice_wait")) force dut.u_host.commands_done = 1'b1;
    if (faulty("barrier_drain")) force dut.u_host.drains_sent = 1'b1;
    if (faulty("drain_keep")) force dut.u_bridge.stripe_keep = 1'b1;
    if (faulty("kept_marker")) force dut.u_bridge.stripe_kept_marker = 1'b0;
    chip.jitter = 3;
    chip.short_txe = faulty("txe");

    repeat (20) @(posedge core_clk);
    core_rst   <= 1'b0;
    @(posedge bridge_clk) bridge_rst <= 1'b0;
    @(posedge sdram_clk)  sdram_rst  <= 1'b0;
    settle(20);
    chip.armed = 1'b1;
    `WAIT_FOR("the power-up marker run", 40000, fillers != 0);
    sync3();

    // ------------------------------------------------------------------------
    $display("case: reset notice and register access");
    for (int p = 0; p < 4; p++) expect_event(4'(p), EV_CORE_RESET, 16'h0, ev);
    reg_read(R_ID);
    reg_read(R_VERSION);
    reg_read(R_CONTROL);
    reg_read(R_BACKLOG_LIMIT);
    reg_read(R_WALK_LIMIT);
    reg_read(R_RING_BASE);
    expect_read(R_ID, 32'h4154_4252);
    expect_read(R_VERSION, 32'h0001_0003);
    expect_read(R_CONTROL, 32'h0);
    expect_read(R_BACKLOG_LIMIT, {16'b0, DEFAULT_BACKLOG});
    expect_read(R_WALK_LIMIT, {28'b0, DEFAULT_WALK_LIMIT});
    expect_read(R_RING_BASE, 32'h0);

    reg_write(R_CONTROL, 32'h0000_000A);
    reg_write(R_BACKLOG_LIMIT, 32'd5000);
    reg_write(R_WALK_LIMIT, 32'd5);
    reg_write(R_RING_BASE, 32'h8000_0200);
    reg_write(R_DESC_STAGE0, 32'h1111_2222);
    reg_write(R_DESC_STAGE1, 32'h3333_4444);
    reg_write(R_DESC_STAGE2, 32'h0555_6666);
    reg_write(R_DESC_STAGE3, 32'hC777_8888);
    ring_ppn = 15'h0200;
    for (int a = 16'h0002; a <= 16'h0006; a++) reg_read(16'(a));
    for (int a = 16'h0010; a <= 16'h0013; a++) reg_read(16'(a));
    expect_read(R_CONTROL, 32'hA);
    expect_read(R_STATUS, 32'h0);
    expect_read(R_BACKLOG_LIMIT, 32'd5000);
    expect_read(R_WALK_LIMIT, 32'd5);
    expect_read(R_RING_BASE, 32'h8000_0200);
    expect_read(R_DESC_STAGE0, 32'h1111_2222);
    expect_read(R_DESC_STAGE1, 32'h3333_4444);
    expect_read(R_DESC_STAGE2, 32'h0555_6666);
    expect_read(R_DESC_STAGE3, 32'hC777_8888);
    if (port_enable != 4'hA || backlog_limit != 16'd5000 || walk_limit != 4'd5)
      fail("settings outputs do not follow the registers");

    port_up <= 4'b0101;
    settle(10);
    expect_event(4'h0, EV_PORT_UP, 16'h0, ev);
    expect_event(4'h2, EV_PORT_UP, 16'h0, ev);
    reg_read(R_STATUS);
    expect_read(R_STATUS, 32'h5);
    port_up <= 4'b0001;
    settle(10);
    if (up_events.size() != 0) fail("EV_PORT_LOST posted before the engine's count");
    if (loss_hold != 4'b0100) fail($sformatf("port hold %b before the loss of port 2 is queued", loss_hold));
    loss_info[2]  <= {4'h4, 8'd3};
    loss_valid[2] <= 1'b1;
    expect_event(4'h2, EV_PORT_LOST, 16'h4, ev);
    if (ev[191:160] != 32'd3) fail($sformatf("EV_PORT_LOST counts %0d writes, expected 3", ev[191:160]));
    loss_valid[2] <= 1'b0;
    if (loss_hold != 4'h0) fail($sformatf("port hold %b once the loss of port 2 is out", loss_hold));

    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 14; k++) reg_read(R_PORT_BASE + 16'(32 * p + k));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 14; k++)
        expect_read(R_PORT_BASE + 16'(32 * p + k), k <= 12 ? counter_value(p, k) : 32'h0);
    for (int p = 0; p < 4; p++) expect_event(4'h6, EV_BAD_COMMAND, 16'd2, ev);
    reg_read(R_ECC_CORRECTED);
    reg_read(R_ECC_DOUBLE);
    reg_read(R_WALKS);
    reg_read(16'h0C00);
    expect_read(R_ECC_CORRECTED, 32'h0003_0007);
    expect_read(R_ECC_DOUBLE, 32'h2);
    expect_read(R_WALKS, 32'h0001_2345);
    expect_read(16'h0C00, 32'h0);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd2, ev);
    reg_write(R_ID, 32'h1234_5678);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd3, ev);
    if (ev[191:160] != {HC_REG_WRITE, 8'h00, R_ID}) fail("read-only write event words wrong");
    chip.h2c.push_back({4'hF, HC_REG_WRITE, 8'h00, R_CONTROL});
    chip.h2c.push_back({4'h7, 32'h0000_0003});
    expect_event(4'h6, EV_BAD_COMMAND, 16'd6, ev);
    reg_read(R_CONTROL);
    expect_read(R_CONTROL, 32'hA);

    ev_valid[1] <= 1'b1;
    ev_code[1]  <= EV_ECC_DOUBLE;
    ev_info[1]  <= 16'h0ABC;
    ev_detail[1] <= {32'h0012_3456, 32'h0000_0002};
    expect_event(4'h5, EV_ECC_DOUBLE, 16'h0ABC, ev);
    if (ev[191:128] != {32'h0012_3456, 32'h0000_0002}) fail("ECC event words wrong");

    send({HC_BARRIER, 8'h00, 16'hBEEF});
    expect_ack(HC_BARRIER, 32'h0000_BEEF, 20000);

    // ------------------------------------------------------------------------
    $display("case: registers outside the host unit");
    bus_log.delete();
    for (int n = 0; n < 4; n++) reg_read(R_MDIO_RESULT + 16'(n));
    for (int n = 0; n < 4; n++) reg_read(R_PHY_INT_STATUS + 16'(n));
    reg_read(R_PHY_CONTROL);
    for (int n = 0; n < 4; n++) expect_read(R_MDIO_RESULT + 16'(n), mdio_result[n]);
    for (int n = 0; n < 4; n++) expect_read(R_PHY_INT_STATUS + 16'(n), int_status[n]);
    expect_read(R_PHY_CONTROL, 32'h0);

    reg_write(R_PHY_CONTROL, 32'h0000_0005);
    reg_write(R_MDIO_COMMAND, 32'h8213_1234);
    reg_read(R_PHY_CONTROL);
    reg_read(R_MDIO_COMMAND);
    expect_read(R_PHY_CONTROL, 32'h0000_0005);
    expect_read(R_MDIO_COMMAND, 32'h8213_1234);
    expect_bus(1'b1, R_PHY_CONTROL, 32'h0000_0005, 9);
    expect_bus(1'b1, R_MDIO_COMMAND, 32'h8213_1234, 10);

    // unmapped and read-only accesses stay off the bus
    bus_log.delete();
    reg_read(16'h0022);
    expect_read(16'h0022, 32'h0);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd2, ev);
    reg_write(16'h0023, 32'h1111_2222);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd2, ev);
    reg_read(16'h002C);
    expect_read(16'h002C, 32'h0);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd2, ev);
    reg_write(R_MDIO_RESULT + 16'd1, 32'h3333_4444);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd3, ev);
    if (ev[191:160] != {HC_REG_WRITE, 8'h00, R_MDIO_RESULT + 16'd1}) fail("read-only write event words wrong");
    reg_write(R_PHY_INT_STATUS + 16'd2, 32'h5555_6666);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd3, ev);
    reg_write(R_ECC_DOUBLE, 32'h5555_6666);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd3, ev);
    reg_write(R_PORT_BASE + 16'h0021, 32'h7777_8888);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd3, ev);
    settle(100);
    if (bus_log.size() != 0) fail($sformatf("%0d unmapped or read-only accesses reached the bus", bus_log.size()));

    // a slow answer holds the command stream
    $display("case: command stream waits for the register bus");
    bus_hold = 400;
    settle(30);
    reg_write(R_PHY_CONTROL, 32'h0000_0003);
    reg_write(R_CONTROL, 32'h0000_0006);
    reg_read(R_MDIO_RESULT + 16'd3);
    reg_read(R_ID);
    begin
      int t;
      logic [3:0] enable_before;
      enable_before = port_enable;
      t = 0;
      while (port_enable == enable_before && t < 5000) begin
        @(posedge core_clk);
        t++;
      end
      if (port_enable != 4'h6) fail("write after a held register access never executed");
      else if (core_cycle - 1 <= bus_answer_cycle || bus_busy)
        fail("write executed before the register bus answered the access ahead of it");
    end
    expect_read(R_MDIO_RESULT + 16'd3, mdio_result[3]);
    expect_read(R_ID, 32'h4154_4252);
    bus_hold = -1;
    reg_write(R_CONTROL, 32'h0000_000A);

    // random delays, 0 to 20 cycles
    $display("case: register bus with random answer delays");
    for (int n = 0; n < 120; n++) begin
      logic [15:0] addr;
      logic [31:0] data;
      bus_log.delete();
      case ($urandom_range(6))
        0:       addr = R_PHY_CONTROL;
        1:       addr = R_MDIO_COMMAND;
        2:       addr = R_MDIO_RESULT + 16'($urandom_range(3));
        3:       addr = R_ECC_CORRECTED + 16'($urandom_range(2));
        4:       addr = R_PHY_INT_STATUS + 16'($urandom_range(3));
        default: addr = R_PORT_BASE + 16'(32 * $urandom_range(3) + $urandom_range(11));
      endcase
      data = $urandom;
      if ((addr == R_PHY_CONTROL || addr == R_MDIO_COMMAND) && $urandom_range(1) == 0) begin
        reg_write(addr, data);
        reg_read(addr);
        expect_read(addr, data);
        expect_bus(1'b1, addr, data, 0);
      end else begin
        reg_read(addr);
        expect_read(addr, target_value(addr));
      end
    end
    $display("  %0d register bus accesses, %0d answered in the request cycle, slowest %0d cycles",
             bus_accesses, bus_immediate, bus_slowest);
    if (bus_immediate == 0 || bus_slowest < 20) fail("answer delays not spread over 0 to 20 cycles");
    reg_write(R_PHY_CONTROL, 32'h0);

    // ------------------------------------------------------------------------
    $display("case: descriptor commit and quiesce");
    region.valid    = 1'b1;
    region.writable = 1'b1;
    region.tag      = 12'h5A5;
    region.root     = 16'h0123;
    region.length   = 30'h0001_2000;
    region.base     = 64'h0000_7F00_1234_5000;
    region.zero     = 4'b0;
    engine_hold[2] = 300;
    stage(region);
    reg_write(R_DESC_COMMIT, {16'h55AA, 4'b0, 12'h123});
    expect_ack(HC_REG_WRITE, {R_DESC_COMMIT, 16'h55AA}, 40000);
    if (region_writes.size() != 1) fail($sformatf("%0d region writes, expected 1", region_writes.size()));
    else begin
      region_write_t w;
      w = region_writes.pop_front();
      if (w.index != 12'h123 || w.data != region) fail("region write index or data wrong");
      if (sweep_index.size() != 1 || sweep_index[0] != 'h123) fail("sweep index wrong");
      if (sweep_start_cycle < w.cycle) fail("sweep started before the region write");
    end
    sweep_index.delete();
    if (quiesce_rise_cycle < sweep_done_cycle) fail("quiesce requested before the sweep finished");
    if (core_cycle - quiesce_rise_cycle < 300)
      fail("acknowledged before every engine finished its packet");
    engine_hold[2] = 0;

    $display("case: descriptor refused, last page number beyond 18 bits");
    region.base   = 64'h0000_0000_0040_0FFF;
    region.length = 30'h3FFF_F002;
    stage(region);
    reg_write(R_DESC_COMMIT, {16'h0666, 4'b0, 12'h045});
    expect_event(4'h6, EV_DESC_REFUSED, 16'h0045, ev);
    if (ev[191:160] != 32'h0666 || ev[159:128] != 32'd1) fail("refusal event words wrong");
    expect_no_upstream(2000);
    if (region_writes.size() != 0 || sweep_index.size() != 0) fail("refused descriptor was written");

    $display("case: descriptor at the limit accepted");
    region.length = faulty("dr6") ? 30'h3FFF_F002 : 30'h3FFF_F001;
    stage(region);
    reg_write(R_DESC_COMMIT, {16'h0667, 4'b0, 12'h046});
    expect_ack(HC_REG_WRITE, {R_DESC_COMMIT, 16'h0667}, 40000);
    if (region_writes.size() != 1) fail("descriptor at the limit not written");
    region_writes.delete();
    sweep_index.delete();

    // ------------------------------------------------------------------------
    $display("case: page-table write retired before the invalidate");
    begin
      logic [26:0] pte_pa;
      logic [26:0] other_pa;
      int          chan;
      pte_pa   = 27'h012_3458;
      other_pa = 27'h012_3558;
      chan     = pa_channel(pte_pa);
      if (pa_channel(other_pa) == pa_channel(pte_pa)) other_pa = 27'h012_3658;
      mem[pa_key(pte_pa)] = 64'h8000_0000_0000_0011;
      prio_hold[chan] = 1'b1;
      write_delay     = 150;
      pte_seen        = 0;
      pte_write(other_pa, 64'h8000_0000_0000_0077);
      pte_write(pte_pa, 64'h8000_0000_0000_0022);
      reg_write(R_INVALIDATE, {16'h0777, 4'b0, 12'h007});
      settle(400);
      if (sweep_index.size() != 0) fail("sweep started while the page-table write was held");
      prio_hold[chan] = 1'b0;
      do @(posedge core_clk); while (sweep_index.size() == 0);
      if (mem_read(pa_key(pte_pa)) != 64'h8000_0000_0000_0022)
        fail("sweep started before the page-table write was in the array");
      if (mem_read(pa_key(other_pa)) != 64'h8000_0000_0000_0077)
        fail("sweep started before the other channel's page-table write");
      if (sweep_index[0] != 7) fail("invalidate index wrong");
      do @(posedge core_clk); while (sweep_timer != 0 || inv_done);
      walk_read(pte_pa, walk_value);
      if (walk_value != 64'h8000_0000_0000_0022) fail($sformatf("walk after the sweep read %016x", walk_value));
      expect_ack(HC_REG_WRITE, {R_INVALIDATE, 16'h0777}, 40000);
      if (pte_seen != 2) fail($sformatf("%0d page-table writes seen, expected 2", pte_seen));
      if (region_writes.size() != 0) fail("invalidate wrote the region table");
      sweep_index.delete();
      write_delay = 40;
    end

    // ------------------------------------------------------------------------
    // A channel repeats acknowledgements after an SDRAM reset. The repeats
    // below are the last one answered, an older sequence, and a sequence that
    // belongs to the other channel.
    $display("case: repeated and stale host fence acknowledgements");
    begin
      logic [26:0] pte_pa;
      logic [7:0]  answered;
      logic [7:0]  open_tag;
      int          chan;
      int          t;
      pte_pa = 27'h012_3468;
      chan   = pa_channel(pte_pa);

      pte_write(pte_pa, 64'h8000_0000_0000_0031);
      send({HC_BARRIER, 8'h00, 16'hB001});
      expect_ack(HC_BARRIER, 32'h0000_B001, 20000);

      // repeats while a commit waits for its fence
      region.valid    = 1'b1;
      region.writable = 1'b0;
      region.tag      = 12'h3C3;
      region.root     = 16'h0456;
      region.length   = 30'h0000_4000;
      region.base     = 64'h0000_0000_0800_0000;
      stage(region);
      fence_hold[chan] = 1'b1;
      answered = host_fence_tag[chan];
      pte_write(pte_pa, 64'h8000_0000_0000_0032);
      reg_write(R_DESC_COMMIT, {16'h0AAA, 4'b0, 12'h0AB});
      t = 0;
      while (host_fence_tag[chan] == answered && t < 20000) begin
        @(posedge core_clk);
        t++;
      end
      if (host_fence_tag[chan] == answered) fail("page-table fence never sent");
      open_tag = host_fence_tag[chan];
      for (int step = 0; step < 2; step++) begin
        if (step == 0) begin
          replay[chan].push_back(answered);
        end else begin
          replay[chan].push_back({SRC_HOST, open_tag[4:0] - 5'd4});
          replay[1 - chan].push_back(open_tag);
        end
        settle(400);
        if (replay[0].size() != 0 || replay[1].size() != 0) fail("repeated acknowledgements not sent");
        if (region_writes.size() != 0 || sweep_index.size() != 0)
          fail("commit went ahead while its page-table fence was open");
        if (up_acks.size() != 0) fail("commit acknowledged while its page-table fence was open");
      end
      fence_hold[chan] = 1'b0;
      expect_ack(HC_REG_WRITE, {R_DESC_COMMIT, 16'h0AAA}, 40000);
      if (region_writes.size() != 1 || region_writes[0].index != 12'h0AB || region_writes[0].data != region)
        fail("commit after repeated acknowledgements not written");
      if (mem_read(pa_key(pte_pa)) != 64'h8000_0000_0000_0032) fail("page-table write lost");
      region_writes.delete();
      sweep_index.delete();

      // repeats while no fence is open
      answered = host_fence_tag[chan];
      replay[chan].push_back(answered);
      replay[chan].push_back({SRC_HOST, answered[4:0] - 5'd3});
      replay[1 - chan].push_back({SRC_HOST, host_sequence[1 - chan]});
      settle(50);
      pte_write(pte_pa, 64'h8000_0000_0000_0033);
      send({HC_BARRIER, 8'h00, 16'hB002});
      expect_ack(HC_BARRIER, 32'h0000_B002, 20000);
      if (mem_read(pa_key(pte_pa)) != 64'h8000_0000_0000_0033)
        fail("barrier acknowledged before the page-table write was in the array");
    end

    // ------------------------------------------------------------------------
    $display("case: drain across both channels with the host paused");
    drain(27'h7FF_FF00, 32'd512);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd4, ev);
    drain(27'h000_4000, 32'd0);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd4, ev);
    drain(27'h7FF_FFF8, 32'd9);
    expect_event(4'h6, EV_BAD_COMMAND, 16'd4, ev);
    send({8'h77, 24'h123456});
    expect_event(4'h6, EV_BAD_COMMAND, 16'd1, ev);
    if (ev[191:160] != 32'h7712_3456) fail("bad command word not reported");

    drained_words = 0;
    chip.pause = 1'b1;
    drain(27'h004_0000, 32'd48 * 256);
    reg_read(R_ID);
    repeat (20000) @(posedge bridge_clk);
    if (up_reads.size() != 0) fail("upstream moved while the host was paused");
    chip.pause = 1'b0;
    expect_read(R_ID, 32'h4154_4252);
    count = 0;
    while (up_drain_pa.size() < 48 && count < 100000) begin
      @(posedge core_clk);
      count++;
    end
    if (up_drain_pa.size() != 48) fail($sformatf("%0d stripes drained, expected 48", up_drain_pa.size()));
    for (int i = 0; i < 48 && up_drain_pa.size() != 0; i++) begin
      logic [26:0] pa;
      pa = up_drain_pa.pop_front();
      if (pa != 27'h004_0000 + 27'(256 * i)) fail($sformatf("stripe %0d at %07x out of order", i, pa));
    end
    if (drained_words != 48 * 64) fail($sformatf("%0d drained words", drained_words));
    begin
      int per_channel [2];
      per_channel[0] = 0;
      per_channel[1] = 0;
      for (int i = 0; i < 48; i++) per_channel[pa_channel(27'h004_0000 + 27'(256 * i))]++;
      $display("  stripes per channel: %0d and %0d", per_channel[0], per_channel[1]);
      if (per_channel[0] <= 16 || per_channel[1] <= 16) fail("drain did not exceed one channel's reservation");
    end

    // ------------------------------------------------------------------------
    // Each drain is followed by a barrier, whose acknowledgement must come
    // after the drain's last record.
    $display("case: drains of any 8-byte aligned PA and length, each with a barrier");
    begin
      logic [26:0] drain_pa [$];
      int          drain_length [$];
      drain_pa = '{27'h000_4080, 27'h000_4040, 27'h233_2008, 27'h233_2000, 27'h233_2100, 27'h233_2108,
                   27'h233_27F8, 27'h233_2000, 27'h233_2FF8, 27'h233_2020, 27'h7F6_A070, 27'h7FF_FFF8,
                   27'h233_3000};
      drain_length = '{100, 256, 1, 4, 248, 256, 16, 257, 8, 100, 2047, 8, 1024};
      for (int d = 0; d < drain_pa.size(); d++) begin
        int first_word;
        int last_word;
        int records;
        first_word = int'(drain_pa[d]) / 4;
        last_word  = (int'(drain_pa[d]) + drain_length[d] - 1) / 4;
        records    = last_word / 64 - first_word / 64 + 1;
        up_drain_pa.delete();
        up_drain_n.delete();
        ack_after_drains.delete();
        drain(drain_pa[d], 32'(drain_length[d]));
        send({HC_BARRIER, 8'h00, 16'(16'h0100 + d)});
        expect_ack(HC_BARRIER, 32'(16'h0100 + d), 40000);
        if (ack_after_drains.size() != 1 || ack_after_drains[0] != records)
          fail($sformatf("barrier after the drain of %0d bytes at %07x acknowledged after %0d of %0d records",
                         drain_length[d], drain_pa[d], ack_after_drains.size() != 0 ? ack_after_drains[0] : -1, records));
        `WAIT_FOR("the drain records", 40000, up_drain_pa.size() >= records);
        if (up_drain_pa.size() != records)
          fail($sformatf("%0d drain records for %0d bytes at %07x, expected %0d",
                         up_drain_pa.size(), drain_length[d], drain_pa[d], records));
        for (int r = 0; r < records && r < up_drain_pa.size(); r++) begin
          int from;
          int to;
          from = (r == 0) ? first_word : (first_word / 64 + r) * 64;
          to   = (r == records - 1) ? last_word : (first_word / 64 + r) * 64 + 63;
          if (up_drain_pa[r] != 27'(4 * from) || up_drain_n[r] != to - from + 1)
            fail($sformatf("drain record %0d at %07x with %0d words, expected %07x with %0d",
                           r, up_drain_pa[r], up_drain_n[r], 4 * from, to - from + 1));
        end
      end
      up_drain_pa.delete();
      up_drain_n.delete();
      up_drain_words.delete();
    end

    // ------------------------------------------------------------------------
    // Each drain queues some 30 stripes ahead of the commands behind it, so
    // the register reads that follow meet a busy upstream side. A command
    // word waits at most 512 upstream words, the end of a 64-word write burst
    // and the turnaround, which is 600 bridge cycles.
    $display("case: host commands without pause while drain data go up");
    chip.jitter = 0;
    settle(20);
    drained_words = 0;
    up_drain_pa.delete();
    turn_check = 1'b1;
    for (int n = 0; n < 3; n++) begin
      drain(27'h010_0000 + 27'(n * 64 * 256), 32'd64 * 256);
      for (int i = 0; i < 300; i++) reg_read(R_ID);
    end
    count = 0;
    while ((up_drain_pa.size() < 192 || up_reads.size() < 900) && count < 200000) begin
      @(posedge core_clk);
      count++;
    end
    turn_check = 1'b0;
    if (up_drain_pa.size() != 192 || up_reads.size() != 900)
      fail($sformatf("%0d stripes and %0d reads arrived, expected 192 and 900", up_drain_pa.size(), up_reads.size()));
    for (int i = 0; i < 192 && up_drain_pa.size() != 0; i++)
      if (up_drain_pa.pop_front() != 27'h010_0000 + 27'(256 * i)) fail($sformatf("stripe %0d out of order", i));
    while (up_reads.size() != 0)
      if (up_reads.pop_front() != {R_ID, 32'h4154_4252}) fail("register read under load returned a wrong word");
    $display("  %0d read bursts judged, %0d with words waiting to go up, fewest upstream words before one of these %0d",
             turn_bursts, turn_busy_bursts, turn_busy_words_min);
    $display("  longest wait of a host word with room in the bridge: %0d cycles", host_wait_max);
    if (turn_busy_bursts < 6) fail("fewer than 6 read bursts met a busy upstream side");
    if (host_wait_max > 600)
      fail($sformatf("a host word waited %0d cycles with room in the bridge, over 600", host_wait_max));
    chip.jitter = 3;

    // ------------------------------------------------------------------------
    $display("case: completions to the host and to the ring");
    for (int i = 0; i < 60; i++) begin
      int p;
      p = i % 4;
      engine_queue[p].push_back(make_completion(p, i, (i % 7 == 3) ? ST_ABORTED : ST_OK));
    end
    check_completions(60, 100000);
    settle(50);
    reg_read(R_RING_PRODUCER);
    expect_read(R_RING_PRODUCER, 32'(arrival_seq));

    // The host reads ring copies back through a drain, so the stripe that
    // holds eight of these records must return them word for word.
    $display("case: ring copies drained back in pool order");
    begin
      int          first;
      logic [26:0] stripe_pa;
      first     = (arrival_seq / 8 - 1) * 8;
      stripe_pa = {ring_ppn, 12'b0} + 27'(32 * first);
      up_drain_words.delete();
      drain(stripe_pa, 32'd256);
      count = 0;
      while (up_drain_pa.size() == 0 && count < 20000) begin
        @(posedge core_clk);
        count++;
      end
      if (up_drain_pa.size() != 1 || up_drain_pa[0] != stripe_pa || up_drain_words.size() != 64) begin
        fail($sformatf("ring stripe at %07x not drained", stripe_pa));
      end else begin
        for (int j = 0; j < 64; j++) begin
          logic [255:0] rec;
          rec = record_by_sequence.exists(first + j / 8) ? record_by_sequence[first + j / 8] : '0;
          if (up_drain_words[j] != rec[255 - 32 * (j % 8) -: 32])
            fail($sformatf("ring slot %0d word %0d drained as %08x, record word %08x", first + j / 8, j % 8,
                           up_drain_words[j], rec[255 - 32 * (j % 8) -: 32]));
        end
        $display("  ring slots %0d to %0d drained and equal to their records", first, first + 7);
      end
      up_drain_pa.delete();
    end

    // ------------------------------------------------------------------------
    $display("case: full ring stalls posting, consumer bypass releases a queued revoke");
    begin
      logic [31:0] base_consumer;
      int          posted;
      reg_write(R_RING_CONSUMER, 32'(arrival_seq) + 32'd1);
      expect_event(4'h6, EV_BAD_COMMAND, 16'd5, ev);
      reg_read(R_RING_PRODUCER);
      while (up_reads.size() == 0) @(posedge core_clk);
      base_consumer = up_reads[0][31:0] - 32'd65536 + 32'd16;
      expect_read(R_RING_PRODUCER, up_reads[0][31:0]);
      reg_write(R_RING_CONSUMER, base_consumer);
      settle(200);
      for (int i = 0; i < 24; i++) engine_queue[i % 2].push_back(make_completion(i % 2, 100 + i, ST_OK));
      engine_drain_first[1] = 1'b1;
      settle(3000);
      posted = up_completions.size();
      if (posted != 16) fail($sformatf("%0d completions posted into a ring with 16 free slots", posted));
      check_completions(16, 20000);
      settle(2000);
      if (accepted.size() > 1 || up_completions.size() != 0 || ring_runs.size() != 0)
        fail("posting continued on a full ring");

      region.valid = 1'b0;
      stage(region);
      reg_write(R_DESC_COMMIT, {16'h0999, 4'b0, 12'h009});
      settle(3000);
      if (up_acks.size() != 0) fail("revoke acknowledged while an engine still held completions");
      if (!quiesce_req) fail("revoke did not reach the quiesce step");
      reg_write(R_RING_CONSUMER, base_consumer + (faulty("ring_full") ? 32'd7 : 32'd8));
      check_completions(8, 40000);
      expect_ack(HC_REG_WRITE, {R_DESC_COMMIT, 16'h0999}, 40000);
      engine_drain_first[1] = 1'b0;
      region_writes.delete();
      sweep_index.delete();
    end

    // ------------------------------------------------------------------------
    // Posting stalls on a full ring. A lost port stays held down until its
    // EV_PORT_LOST is queued, an up event stays due until queued, and an
    // aborted record that had left the engine before the loss goes out
    // ahead of the loss event.
    $display("case: port losses while posting stalls");
    begin
      logic [31:0] seq_lost;
      logic [31:0] seq_up;
      logic [31:0] seq_of [int];

      read_producer();
      resume_posting();
      port_up <= 4'b1011;
      expect_event(4'h1, EV_PORT_UP, 16'h0, ev);
      expect_event(4'h3, EV_PORT_UP, 16'h0, ev);
      if (faulty("loss_hold")) force dut.u_host.loss_hold = 4'h0;
      if (faulty("up_pending")) force dut.u_host.up_pending = 4'h0;
      if (faulty("early_abort")) force dut.u_host.early_abort = 4'h0;

      // port 3: an aborted record at the engine output when the loss comes
      stall_posting();
      engine_queue[0].push_back(make_completion(0, 310, ST_OK));
      settle(20);
      engine_queue[3].push_back(make_completion(3, 311, ST_ABORTED));
      fill_event_queue();
      port_up[3] <= 1'b0;
      settle(5);
      loss_info[3]  <= {4'h2, 8'd2};
      loss_valid[3] <= 1'b1;
      engine_queue[3].push_back(make_completion(3, 312, ST_ABORTED));
      engine_queue[3].push_back(make_completion(3, 313, ST_ABORTED));
      settle(300);
      if (loss_hold != 4'b1000) fail($sformatf("port hold %b while the loss of port 3 waits, expected 1000", loss_hold));
      if (up_events.size() != 0 || up_completions.size() != 0) fail("records posted into a full ring");
      resume_posting();
      for (int i = 0; i < queue_fill; i++) expect_event(4'h4, EV_ECC_DOUBLE, 16'(i), ev);
      expect_event(4'h3, EV_PORT_LOST, 16'h2, ev);
      seq_lost = ev[223:192];
      if (ev[191:160] != 32'd2) fail($sformatf("EV_PORT_LOST of port 3 counts %0d writes, expected 2", ev[191:160]));
      wait_completions(4);
      for (int i = 0; i < up_completions.size(); i++)
        seq_of[int'(up_completions[i][239:224])] = up_completions[i][223:192];
      if (!seq_of.exists(311) || !seq_of.exists(312) || seq_of[311] > seq_lost || seq_of[312] < seq_lost)
        fail("the aborted record that left the engine before the loss is not the one ahead of EV_PORT_LOST");
      check_completions(4, 20000);
      settle(20);
      if (loss_hold != 4'h0) fail("port 3 still held once its loss and aborted records are out");
      port_up[3]    <= 1'b1;
      loss_valid[3] <= 1'b0;
      expect_event(4'h3, EV_PORT_UP, 16'h0, ev);

      // port 1: lost with the queue full, up again, and lost again before
      // its up event is queued
      stall_posting();
      fill_event_queue();
      port_up[1] <= 1'b0;
      settle(5);
      loss_info[1]  <= {4'h1, 8'd0};
      loss_valid[1] <= 1'b1;
      settle(300);
      if (loss_hold != 4'b0010) fail($sformatf("port hold %b while the loss of port 1 waits, expected 0010", loss_hold));
      resume_posting();
      for (int i = 0; i < queue_fill; i++) expect_event(4'h4, EV_ECC_DOUBLE, 16'(i), ev);
      expect_event(4'h1, EV_PORT_LOST, 16'h1, ev);
      if (ev[191:160] != 32'd0) fail("EV_PORT_LOST of port 1 counts a write, expected none");
      settle(20);
      if (loss_hold != 4'h0) fail("port 1 still held once its loss is out");

      stall_posting();
      fill_event_queue();
      port_up[1]    <= 1'b1;
      loss_valid[1] <= 1'b0;
      settle(5);
      engine_queue[1].push_back(make_completion(1, 320, ST_ABORTED));
      settle(100);
      port_up[1] <= 1'b0;
      settle(5);
      loss_info[1]  <= {4'h4, 8'd1};
      loss_valid[1] <= 1'b1;
      engine_queue[1].push_back(make_completion(1, 321, ST_ABORTED));
      settle(300);
      if (accepted.size() != 0) fail("aborted record of port 1 taken before its EV_PORT_UP was queued");
      resume_posting();
      for (int i = 0; i < queue_fill; i++) expect_event(4'h4, EV_ECC_DOUBLE, 16'(i), ev);
      expect_event(4'h1, EV_PORT_UP, 16'h0, ev);
      seq_up = ev[223:192];
      expect_event(4'h1, EV_PORT_LOST, 16'h4, ev);
      seq_lost = ev[223:192];
      if (ev[191:160] != 32'd1) fail($sformatf("EV_PORT_LOST of port 1 counts %0d writes, expected 1", ev[191:160]));
      wait_completions(2);
      seq_of.delete();
      for (int i = 0; i < up_completions.size(); i++)
        seq_of[int'(up_completions[i][239:224])] = up_completions[i][223:192];
      if (!seq_of.exists(320) || !seq_of.exists(321) || seq_of[320] < seq_up || seq_of[320] > seq_lost
          || seq_of[321] < seq_lost)
        fail("port 1 records out of order around its up and lost events");
      check_completions(2, 20000);
      port_up[1]    <= 1'b1;
      loss_valid[1] <= 1'b0;
      expect_event(4'h1, EV_PORT_UP, 16'h0, ev);

      // A commit waits at its quiesce step for the loss of port 3 and its
      // aborted record, which wait for ring space.
      stall_posting();
      ack_after_seq.delete();
      port_up[3] <= 1'b0;
      settle(5);
      loss_info[3]  <= {4'h8, 8'd1};
      loss_valid[3] <= 1'b1;
      engine_queue[3].push_back(make_completion(3, 330, ST_ABORTED));
      region.valid = 1'b1;
      stage(region);
      reg_write(R_DESC_COMMIT, {16'h0777, 4'b0, 12'h00A});
      settle(3000);
      if (!quiesce_req || quiesce_ack != 4'hF) fail("commit not waiting at its quiesce step with every engine answered");
      if (up_acks.size() != 0) fail("commit acknowledged while the loss of port 3 waits");
      resume_posting();
      expect_event(4'h3, EV_PORT_LOST, 16'h8, ev);
      seq_lost = ev[223:192];
      expect_ack(HC_REG_WRITE, {R_DESC_COMMIT, 16'h0777}, 40000);
      wait_completions(1);
      if (up_completions.size() != 0 && up_completions[0][223:192] < seq_lost)
        fail("aborted record of port 3 ahead of its EV_PORT_LOST");
      if (ack_after_seq.size() != 1 || ack_after_seq[0] <= up_completions[0][223:192])
        fail("commit acknowledged before the aborted record of the lost port");
      check_completions(1, 20000);
      region_writes.delete();
      sweep_index.delete();
      port_up[3]    <= 1'b1;
      loss_valid[3] <= 1'b0;
      expect_event(4'h3, EV_PORT_UP, 16'h0, ev);

      // ports 1 and 3 down again with nothing aborted, as before the case
      release dut.u_host.loss_hold;
      release dut.u_host.up_pending;
      release dut.u_host.early_abort;
      port_up <= 4'b0001;
      settle(5);
      loss_info[1]  <= '0;
      loss_info[3]  <= '0;
      loss_valid[1] <= 1'b1;
      loss_valid[3] <= 1'b1;
      expect_event(4'h1, EV_PORT_LOST, 16'h0, ev);
      expect_event(4'h3, EV_PORT_LOST, 16'h0, ev);
      loss_valid <= 4'h0;
    end


    // ------------------------------------------------------------------------
    // Stream recovery. The ring is off from here, so records wait out a
    // bridge reset in the host unit and none goes to the ring.
    $display("case: sync commands");
    reg_write(R_RING_BASE, 32'h0);
    send({SYNC_PREFIX, 8'h77});
    send({HC_SYNC, 24'h123456});
    expect_event(4'h6, EV_BAD_COMMAND, 16'd1, ev);
    if (ev[191:160] != {HC_SYNC, 24'h123456}) fail("a code 0x06 word other than the sync command not reported");
    expect_no_upstream(500);
    accepted.delete();
    accept_cycle.delete();
    up_completions.delete();

    // ------------------------------------------------------------------------
    // Nothing else is sent, so the host gets the held record only from the
    // filler behind it.
    $display("case: records ending in the marker value");
    begin
      int fillers_before;
      fillers_before = fillers;
      reg_write(R_DESC_STAGE0, STREAM_MARKER);
      reg_read(R_DESC_STAGE0);
      expect_read(R_DESC_STAGE0, STREAM_MARKER);
      mem[pa_key(27'h070_0000 + 27'd248)] = {STREAM_MARKER, 32'h0000_1234};
      mem[pa_key(27'h070_0000 + 27'd16)]  = {STREAM_MARKER, 32'h0000_5678};
      up_drain_pa.delete();
      up_drain_words.delete();
      drain(27'h070_0000, 32'd256);
      `WAIT_FOR("a stripe ending in the marker value", 40000, up_drain_pa.size() != 0);
      if (up_drain_words.size() != 0 && up_drain_words[up_drain_words.size() - 1] != STREAM_MARKER)
        fail("the stripe does not end in the marker value");
      if (fillers != fillers_before + 2)
        fail($sformatf("%0d fillers for two records ending in the marker value", fillers - fillers_before));

      // a record that ends in the marker value inside its stripe, then one
      // that ends before the marker value at the stripe's end
      up_drain_pa.delete();
      up_drain_words.delete();
      drain(27'h070_0010, 32'd8);
      `WAIT_FOR("a short record ending in the marker value", 40000, up_drain_pa.size() != 0);
      if (up_drain_words.size() != 2 || up_drain_words[1] != STREAM_MARKER)
        fail("the short record does not end in the marker value");
      drain(27'h070_00F0, 32'd8);
      `WAIT_FOR("a short record before the marker value", 40000, up_drain_pa.size() == 2);
      settle(200);
      if (fillers != fillers_before + 3)
        fail($sformatf("%0d fillers for three records ending in the marker value", fillers - fillers_before));
      up_drain_pa.delete();
      up_drain_words.delete();
    end

    // ------------------------------------------------------------------------
    $display("case: core reset with a record on the pins and another half written");
    begin
      int sent_before;
      int partial;
      int runs;
      chip.jitter = 0;
      chip.pause  = 1'b1;
      runs        = marker_runs.size();
      for (int i = 0; i < 100; i++) engine_queue[i % 4].push_back(make_completion(i % 4, 200 + i, ST_OK));
      `WAIT_FOR("a full record FIFO", 40000, dut.u_bridge.rec_full);
      chip.pause = 1'b0;
      `WAIT_FOR("a completion partly at the host", 40000, record.size() >= 3 && record[0][31:28] == REC_COMPLETION);
      chip.pause = 1'b1;
      `WAIT_FOR("the host unit stopped inside a record", 40000, dut.u_bridge.rec_full && dut.u_host.emit_index != 3'd0);
      partial = record.size();
      sent_before = up_completions.size();
      $display("  %0d words of a completion at the host, %0d completions before it", partial, sent_before);
      core_reset_pulse();
      for (int p = 0; p < 4; p++) engine_queue[p].delete();
      chip.pause = 1'b0;
      settle(20000);
      if (record.size() != 0) fail($sformatf("a record left unfinished at the host with %0d words", record.size()));
      if (up_completions.size() <= sent_before + 1)
        fail("no completion that had crossed before the core reset was sent after it");
      if (up_completions.size() > accepted.size())
        fail($sformatf("%0d completions upstream, %0d accepted", up_completions.size(), accepted.size()));
      for (int i = 0; i < up_completions.size() && i < accepted.size(); i++)
        if (!same_completion(up_completions[i], accepted[i]))
          fail($sformatf("completion %0d after the core reset is not the one accepted in its place", i));
      $display("  %0d of %0d accepted completions sent, the rest lost with the core reset",
               up_completions.size(), accepted.size());
      expect_core_notices();
      if (marker_runs.size() != runs || marker_run != 0) fail("markers sent after a core reset");
      settle(2000);
      up_events.delete();
      up_completions.delete();
      accepted.delete();
      accept_cycle.delete();
      chip.jitter = 3;
    end

    // ------------------------------------------------------------------------
    $display("case: bridge reset cuts a record and a command");
    begin
      int runs;
      int void_before;
      bit cut;
      int from;
      sync3();
      for (int i = 0; i < 5; i++) reg_read(R_ID);
      for (int i = 0; i < 5; i++) expect_read(R_ID, 32'h4154_4252);
      runs        = marker_runs.size();
      void_before = voided;
      for (int i = 0; i < 60; i++) engine_queue[i % 4].push_back(make_completion(i % 4, 400 + i, ST_OK));

      // the first word of a register write is read, the second waits in the chip
      send({HC_REG_WRITE, 8'h00, R_CONTROL});
      `WAIT_FOR("the card to read the first word", 20000, chip.h2c.size() == 0);
      settle(10);
      `WAIT_FOR("a completion partly at the host", 40000, record.size() >= 2 && record[0][31:28] == REC_COMPLETION);
      cut = record.size() != 0;
      bridge_rst   <= 1'b1;
      sequence_gap  = 1'b1;
      send({HC_REG_READ, 8'h00, R_ID});
      repeat (50) @(posedge bridge_clk);
      bridge_rst <= 1'b0;
      `WAIT_FOR("the marker run", 40000, marker_runs.size() > runs);
      sync3();
      expect_event(4'h6, EV_BRIDGE_RESET, 16'd5, ev);
      if (ev[191:160] != {24'b0, bridge_number})
        fail($sformatf("EV_BRIDGE_RESET names reset %0d, the last filler %0d", ev[191:160], bridge_number));
      if (voided != void_before + (cut ? 1 : 0))
        fail($sformatf("%0d records voided after a reset that %s a record", voided - void_before, cut ? "cut" : "did not cut"));
      settle(2000);
      if (up_reads.size() != 0) fail("the rest of a cut command was executed as a command");
      reg_read(R_CONTROL);
      expect_read(R_CONTROL, 32'h0);
      `WAIT_FOR("every completion", 40000, engine_queue[0].size() + engine_queue[1].size()
                                          + engine_queue[2].size() + engine_queue[3].size() == 0);
      settle(5000);
      from = 0;
      for (int i = 0; i < up_completions.size(); i++) begin
        while (from < accepted.size() && !same_completion(up_completions[i], accepted[from])) from++;
        if (from == accepted.size()) fail($sformatf("completion %0d upstream was never accepted or out of order", i));
        from++;
      end
      $display("  %0d record cut by the reset, %0d of %0d completions upstream", cut,
               up_completions.size(), accepted.size());
      up_completions.delete();
      accepted.delete();
      accept_cycle.delete();
      sequence_gap = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Sync commands and a read sent for the previous reset are still in the
    // chip at the release, as from a host that had not yet seen the run.
    $display("case: stale sync commands after a bridge reset");
    begin
      int runs;
      logic [7:0] old;
      runs = marker_runs.size();
      old  = bridge_number;
      up_reads.delete();
      bridge_rst <= 1'b1;
      repeat (50) @(posedge bridge_clk);
      sync3();
      reg_read(R_ID);
      bridge_rst <= 1'b0;
      `WAIT_FOR("the marker run", 40000, marker_runs.size() > runs);
      if (bridge_number == old) fail("the filler after the run names the previous reset");
      settle(500);
      sync3();
      expect_bridge_notice();
      settle(2000);
      if (up_reads.size() != 0) fail("a command behind sync commands of the previous reset was executed");
      up_reads.delete();
    end

    // ------------------------------------------------------------------------
    // The second reset falls after the hunt of the first has ended, while
    // its EV_BRIDGE_RESET cannot leave. The host sees one filler per reset
    // that reached it and answers each.
    $display("case: two bridge resets, the first notice lost");
    begin
      int runs;
      runs = marker_runs.size();
      bridge_rst <= 1'b1;
      repeat (50) @(posedge bridge_clk);
      bridge_rst <= 1'b0;
      `WAIT_FOR("the first marker run", 40000, marker_runs.size() > runs);
      chip.pause = 1'b1;
      sync3();
      `WAIT_FOR("the sync commands of the first reset", 40000, dut.u_bridge.sync_run == 2'd3);
      settle(200);
      runs = marker_runs.size();
      bridge_rst   <= 1'b1;
      sequence_gap  = 1'b1;
      repeat (50) @(posedge bridge_clk);
      bridge_rst <= 1'b0;
      chip.pause = 1'b0;
      `WAIT_FOR("the second marker run", 40000, marker_runs.size() > runs);
      sync3();
      expect_bridge_notice();
      settle(2000);
      if (up_events.size() != 0) fail($sformatf("%0d events after the notice of the second reset", up_events.size()));
      up_events.delete();
      sequence_gap = 1'b0;
    end

    // ------------------------------------------------------------------------
    $display("case: answer of a command taken before a bridge reset");
    begin
      int runs;
      runs     = marker_runs.size();
      bus_hold = 3000;
      up_reads.delete();
      reg_read(R_ECC_CORRECTED);
      `WAIT_FOR("the read on the register bus", 20000, bus_req.valid);
      bridge_rst <= 1'b1;
      repeat (50) @(posedge bridge_clk);
      bridge_rst <= 1'b0;
      `WAIT_FOR("the marker run", 40000, marker_runs.size() > runs);
      sync3();
      `WAIT_FOR("EV_BRIDGE_RESET", 40000, up_events.size() != 0);
      if (up_reads.size() == 0) fail("EV_BRIDGE_RESET ahead of the answer of a command taken before the reset");
      expect_bridge_notice();
      bus_hold = -1;
      up_reads.delete();
    end

    // ------------------------------------------------------------------------
    $display("case: SDRAM reset cuts a stripe");
    begin
      int cut_before;
      cut_before = stripes_cut;
      up_drain_pa.delete();
      drain(27'h020_0000, 32'd16 * 256);
      `WAIT_FOR("a stripe under way", 40000, drain_word[0] >= 10 || drain_word[1] >= 10);
      @(posedge sdram_clk) sdram_rst <= 1'b1;
      repeat (20) @(posedge sdram_clk);
      sdram_rst <= 1'b0;
      `WAIT_FOR("16 stripes", 100000, up_drain_pa.size() >= 16);
      if (stripes_cut == cut_before) fail("no stripe was cut by the SDRAM reset");
      check_stripes(27'h020_0000, 16);
    end

    // ------------------------------------------------------------------------
    // The channels are slowed so that stripes of the lost drain keep arriving
    // well after the release, and the release falls inside a stripe.
    $display("case: bridge reset in a drain");
    begin
      int runs;
      drain_gap = 600;
      up_drain_pa.delete();
      runs = marker_runs.size();
      drain(27'h030_0000, 32'd32 * 256);
      `WAIT_FOR("two stripes", 100000, up_drain_pa.size() >= 2);
      bridge_rst   <= 1'b1;
      sequence_gap  = 1'b1;
      repeat (30) @(posedge bridge_clk);
      `WAIT_FOR("a stripe under way", 100000, (drain_word[0] >= 10 && drain_word[0] < 50)
                                             || (drain_word[1] >= 10 && drain_word[1] < 50));
      bridge_rst <= 1'b0;
      `WAIT_FOR("the marker run", 40000, marker_runs.size() > runs);
      sync3();
      expect_bridge_notice();
      sequence_gap = 1'b0;
      up_drain_pa.delete();
      drain(27'h040_0000, 32'd8 * 256);
      `WAIT_FOR("8 stripes", 200000, up_drain_pa.size() >= 8);
      settle(2000);
      check_stripes(27'h040_0000, 8);
      drain_gap = 0;
    end

    // ------------------------------------------------------------------------
    $display("case: core reset in a drain");
    begin
      int runs;
      drain_gap = 600;
      up_drain_pa.delete();
      runs = marker_runs.size();
      drain(27'h050_0000, 32'd32 * 256);
      `WAIT_FOR("a drain record partly at the host", 200000, up_drain_pa.size() >= 2 && record.size() >= 20
                                                           && record[0][31:28] == REC_DRAIN);
      core_reset_pulse();
      `WAIT_FOR("the drain record on the pins", 20000, record.size() == 0);
      expect_core_notices();
      settle(30000);
      if (up_drain_pa.size() > 3) fail($sformatf("%0d stripes of a drain cut by a core reset arrived", up_drain_pa.size()));
      up_drain_pa.delete();
      drain(27'h060_0000, 32'd8 * 256);
      `WAIT_FOR("8 stripes", 200000, up_drain_pa.size() >= 8);
      settle(2000);
      check_stripes(27'h060_0000, 8);
      if (marker_runs.size() != runs) fail("markers sent after a core reset");
      drain_gap = 0;
      up_events.delete();
    end

    // ------------------------------------------------------------------------
    settle(500);
    if (tx_order_error) fail("bridge reports a TXE_N order error");
    if (chip.errors != 0) fail($sformatf("%0d bus errors at the chip", chip.errors));
    if (up_completions.size() != 0 || up_events.size() != 0 || up_reads.size() != 0)
      fail("records left over");
    for (int p = 0; p < 4; p++)
      if (posted_count[p] != taken_count[p])
        fail($sformatf("port %0d: %0d completions posted, %0d taken", p, posted_count[p], taken_count[p]));
    $display("write attempts refused by TXE_N: %0d", chip.refused);
    if (chip.refused == 0) fail("TXE_N never refused a word, replay not exercised");
    if (errors == 0) $display("PASS tb_host");
    else             $display("FAIL tb_host: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL tb_host: time-out");
    $finish;
  end

endmodule
