// ============================================================================
// tb_controls.svh : domain resets, PHY controls and reset-time checks
// ============================================================================

  // ==========================================================================
  // Control log
  // ==========================================================================
  int f_controls = 0;
  int reset_violations = 0;

  task automatic control_log(input string kind, input int unit, input longint value);
    if (f_controls == 0) f_controls = $fopen({folder, "/controls.txt"}, "w");
    $fwrite(f_controls, "%0.1f %s %0d %0d\n", $realtime, kind, unit, value);
  endtask

  task automatic reset_violation(input string what);
    reset_violations++;
    if (reset_violations <= 20) $display("%0t tb_top: %s", $time, what);
    control_log({"violation_", what}, 0, 0);
  endtask

  `define TB_ON_PHY(port, action) \
    case (port) \
      0: u_phy0.action; \
      1: u_phy1.action; \
      2: u_phy2.action; \
      default: u_phy3.action; \
    endcase

  // ==========================================================================
  // Domain resets as the card sees them
  // ==========================================================================
  // Domains 0 to 3 are the receive domains of ports 0 to 3, then tx, core,
  // sdram and bridge.
  logic [7:0] domain_resets;

  assign domain_resets = {dut.bridge_rst, dut.sdram_rst, dut.core_rst, dut.tx_rst,
                          dut.g_port[3].u_rx.rx_reset, dut.g_port[2].u_rx.rx_reset,
                          dut.g_port[1].u_rx.rx_reset, dut.g_port[0].u_rx.rx_reset};

  for (genvar d = 0; d < 8; d++) begin : g_domain_log
    always @(domain_resets[d]) begin
      if (board_reset_n === 1'b1) control_log("reset", d, domain_resets[d] === 1'b1 ? 1 : 0);
    end
  end

  // ==========================================================================
  // SDRAM models restart their initialization check
  // ==========================================================================
  // A command issued before the channel's registered reset copy rose still
  // reaches the pins, through the pin and I/O registers, up to three edges on.
  always @(posedge dut.sdram_rst) begin
    if (board_reset_n === 1'b1) begin
      repeat (3) @(posedge dut.sdram_clk);
      u_sdram0.controller_reset();
      u_sdram1.controller_reset();
    end
  end

  // ==========================================================================
  // Answers around a transmit reset
  // ==========================================================================
  // Every answer names the PSN the port expects next: an ACK of n names
  // n + 1, a NAK or an RNR its own PSN. From a tx_clk assertion until the
  // port's sender restarts, the port is lost or the core is reset, no answer
  // may name a PSN behind one named before, because answers requested in the
  // hold are discarded and the first after the release is the current one.
  // A port that had answered before the hold must answer within 10 us of the
  // release, the longest an ACK can be held back.
  bit          answer_watch [4];
  bit          answer_known [4];
  logic [23:0] answer_next  [4];
  int          answer_count [4];
  int          answer_faults = 0;

  initial for (int p = 0; p < 4; p++) begin
    answer_watch[p] = 1'b0;
    answer_known[p] = 1'b0;
    answer_count[p] = 0;
  end

  task automatic take_answer(input int port, input logic [7:0] opcode, input logic [23:0] psn);
    logic [23:0] named;
    named = (opcode == 8'h11) ? psn + 24'd1 : psn;
    answer_count[port]++;
    if (answer_watch[port]) begin
      control_log(opcode == 8'h11 ? "answer_ack" : opcode == 8'h12 ? "answer_nak" : "answer_rnr", port, psn);
      if (answer_known[port] && $signed(named - answer_next[port]) < 0) begin
        answer_faults++;
        reset_violation($sformatf("port %0d %s of PSN %06x after an answer naming %06x", port,
                                  opcode == 8'h11 ? "ACK" : opcode == 8'h12 ? "NAK" : "RNR", psn,
                                  answer_next[port]));
      end
    end
    if (!answer_known[port] || $signed(named - answer_next[port]) > 0) answer_next[port] = named;
    answer_known[port] = 1'b1;
  endtask

  task automatic answer_forget(input int port);
    answer_watch[port] = 1'b0;
    answer_known[port] = 1'b0;
  endtask

  `define TB_ANSWER_WATCH(port, phy) \
    always @(phy.acks_seen or phy.naks_seen or phy.rnrs_seen) begin \
      int at; \
      at = 0; \
      while (at < 16 && phy.rx_frame[at] == 8'h55) at++; \
      at++; \
      take_answer(port, phy.rx_frame[at + 42], {phy.rx_frame[at + 47], phy.rx_frame[at + 48], \
                                                phy.rx_frame[at + 49]}); \
    end \
    always @(phy.restarts) answer_forget(port); \
    always @(posedge dut.g_port[port].u_rx.rx_reset) answer_forget(port);

  `TB_ANSWER_WATCH(0, u_phy0)
  `TB_ANSWER_WATCH(1, u_phy1)
  `TB_ANSWER_WATCH(2, u_phy2)
  `TB_ANSWER_WATCH(3, u_phy3)

  always @(posedge dut.core_rst) for (int p = 0; p < 4; p++) answer_forget(p);

  always @(posedge dut.tx_rst) begin
    if (board_reset_n === 1'b1) for (int p = 0; p < 4; p++) answer_watch[p] = 1'b1;
  end

  always @(negedge dut.tx_rst) begin
    bit awaited [4];
    int counted [4];
    if (board_reset_n === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        awaited[p] = answer_watch[p] && answer_known[p];
        counted[p] = answer_count[p];
      end
      #10000;
      for (int p = 0; p < 4; p++) begin
        if (awaited[p] && answer_watch[p] && answer_count[p] == counted[p]) begin
          answer_faults++;
          reset_violation($sformatf("port %0d sent no answer within 10 us of the tx_clk release", p));
        end
      end
    end
  end

  // ==========================================================================
  // Cut answer frames are expected while tx_clk is held
  // ==========================================================================
  always @(dut.tx_rst) begin
    if (dut.tx_rst === 1'b1) begin
      u_phy0.tx_cut_allowed = 1'b1;
      u_phy1.tx_cut_allowed = 1'b1;
      u_phy2.tx_cut_allowed = 1'b1;
      u_phy3.tx_cut_allowed = 1'b1;
    end else begin
      // the first answer after the release may still follow a cut one
      #200;
      u_phy0.tx_cut_allowed = 1'b0;
      u_phy1.tx_cut_allowed = 1'b0;
      u_phy2.tx_cut_allowed = 1'b0;
      u_phy3.tx_cut_allowed = 1'b0;
    end
  end

  // ==========================================================================
  // No frame admitted while the logic behind its port is in reset
  // ==========================================================================
  // A frame any byte of which arrived while the port was lost, or its
  // receive domain or the core was held, must never be committed. Signals are sampled on the
  // falling edge, away from the registers' updates.
  for (genvar p = 0; p < 4; p++) begin : g_port_watch
    bit was_valid = 1'b0;
    bit tainted = 1'b0;
    bit last_tainted = 1'b0;
    always @(negedge dut.g_port[p].rx_clk) begin
      if (dut.g_port[p].gmii_rx_dv && !was_valid) tainted = 1'b0;
      if (dut.g_port[p].gmii_rx_dv && (dut.g_port[p].u_rx.rx_reset || dut.core_rst || !dut.port_up[p]))
        tainted = 1'b1;
      if (!dut.g_port[p].gmii_rx_dv && was_valid) last_tainted = tainted;
      was_valid = dut.g_port[p].gmii_rx_dv;
      if (dut.g_port[p].u_rx.desc_push === 1'b1 && last_tainted)
        reset_violation($sformatf("port %0d committed a frame received in reset", p));
    end
  end

  // ==========================================================================
  // A drain stripe is kept by the bridge exactly when its channel retires it
  // ==========================================================================
  // A channel retires a stripe on its last word unless an SDRAM reset drops
  // that word, and the bridge's drain FIFO, behind its input stage, keeps
  // the stripe one cycle later under the same reset, delayed with it. Both
  // are sampled at the clock edge, before the registers update. A bridge
  // reset, and the stripe it cuts, are left out.
  for (genvar c = 0; c < 2; c++) begin : g_drain_watch
    bit retired_last = 1'b0;
    bit held_last = 1'b1;
    always @(posedge dut.sdram_clk) begin
      bit kept, retired, held;
      kept    = dut.u_host.u_bridge.g_drain[c].u_fifo.wr_en === 1'b1
                && dut.u_host.u_bridge.g_drain[c].u_fifo.wr_full === 1'b0
                && dut.u_host.u_bridge.g_drain[c].u_fifo.wr_end === 1'b1
                && dut.u_host.u_bridge.g_drain[c].u_fifo.wr_drop === 1'b0;
      retired = dut.g_chan[c].u_sdram.u_drain_queue.rd_retire === 1'b1
                && dut.g_chan[c].u_sdram.u_drain_queue.rd_rst === 1'b0
                && dut.g_chan[c].u_sdram.u_drain_queue.rd_rewind === 1'b0;
      held    = dut.u_host.u_bridge.bridge_held_sdram !== 1'b0
                || dut.u_host.u_bridge.drain_skip[c] !== 1'b0;
      if (!held && !held_last && kept != retired_last)
        reset_violation($sformatf("channel %0d: drain stripe %s", c,
                                  kept ? "kept by the bridge and not retired" : "retired and not kept by the bridge"));
      retired_last = retired;
      held_last    = held;
    end
  end

  // ==========================================================================
  // No bus cycle in bridge reset, no new command or record in core reset
  // ==========================================================================
  // The core-reset checks are armed once every domain has left its
  // power-up reset, unless a case asks for them from the start.
  int command_left = 0;
  bit core_checks = 1'b0;

  initial begin
    wait (board_reset_n === 1'b1 && domain_resets[7:4] === 4'b0000);
    core_checks = 1'b1;
  end

  function automatic int command_words(input logic [7:0] opcode);
    case (opcode)
      8'h01, 8'h04: return 2;
      8'h03:        return 3;
      default:      return 1;
    endcase
  endfunction

  function automatic int record_words(input logic [31:0] word);
    case (word[31:28])
      4'h1, 4'h2: return 8;
      4'h4:       return 2 + int'(word[23:16]);
      4'hE:       return 1;
      default:    return 2;
    endcase
  endfunction

  always @(posedge ft_clk) begin
    if (dut.bridge_rst === 1'b1) begin
      if ((!ft_rd_n && !ft_rxf_n) || (!ft_wr_n && !ft_txe_n))
        reset_violation("bridge moved a word in bridge reset");
      command_left = 0;
    end else begin
      if (!ft_rd_n && !ft_rxf_n) begin
        if (command_left == 0) begin
          if (dut.core_rst === 1'b1 && core_checks) reset_violation("bridge read a new command in core reset");
          command_left = command_words(ft_data[31:24]);
        end
        command_left--;
      end
    end
  end

  // A record or drain stripe begins when the bridge's framing leaves its
  // idle state for it. Its first word can reach the pins later, because the
  // replay ring holds up to eight words. The bridge sees a core reset one
  // core cycle after the assertion and acts at its next edge, and a start is
  // seen here an edge late, so starts in the first 40 ns are allowed.
  realtime core_rst_rise = 0.0;
  int      frame_last = 0;

  always @(posedge dut.core_rst) core_rst_rise = $realtime;

  always @(posedge dut.bridge_clk) begin
    int frame_now;
    frame_now = int'(dut.u_host.u_bridge.frame_state);
    if (core_checks && dut.core_rst === 1'b1 && $realtime - core_rst_rise > 40.0 && frame_last == 0
        && (frame_now == 1 || frame_now == 2))
      reset_violation("bridge began a record in core reset");
    frame_last = frame_now;
  end

  // ==========================================================================
  // No answer frame in transmit reset
  // ==========================================================================
  // The reset reaches the pins through a copy and the output registers, so
  // four cycles are allowed.
  int tx_held_cycles = 0;

  always @(posedge dut.tx_clk) begin
    if (dut.tx_rst === 1'b1) tx_held_cycles++;
    else                     tx_held_cycles = 0;
    if (tx_held_cycles > 4 && tx_ctl != 4'h0) reset_violation("answer frame sent in tx reset");
  end

  // ==========================================================================
  // Records at the pins, for settling and timing
  // ==========================================================================
  logic [31:0] upstream [8];
  int          upstream_count = 0;
  int          upstream_need = 0;
  realtime     port_activity [4];
  bit          final_seen [4][int];

  initial for (int p = 0; p < 4; p++) port_activity[p] = 0.0;

  // sender state by port
  function automatic int phy_writes(input int port);
    case (port)
      0: return u_phy0.n_writes;
      1: return u_phy1.n_writes;
      2: return u_phy2.n_writes;
      default: return u_phy3.n_writes;
    endcase
  endfunction

  function automatic logic [15:0] phy_write_id(input int port, input int index);
    case (port)
      0: return u_phy0.id_of(index);
      1: return u_phy1.id_of(index);
      2: return u_phy2.id_of(index);
      default: return u_phy3.id_of(index);
    endcase
  endfunction

  function automatic int phy_restart_write(input int port);
    case (port)
      0: return u_phy0.restart_write;
      1: return u_phy1.restart_write;
      2: return u_phy2.restart_write;
      default: return u_phy3.restart_write;
    endcase
  endfunction

  function automatic bit phy_idle(input int port);
    case (port)
      0: return u_phy0.idle();
      1: return u_phy1.idle();
      2: return u_phy2.idle();
      default: return u_phy3.idle();
    endcase
  endfunction

  task automatic take_upstream(input logic [31:0] word);
    int port;
    if (upstream_count == 0 && word == atb_pkg::STREAM_MARKER) return;
    if (upstream_count == 0) upstream_need = record_words(word);
    if (upstream_count < 8) upstream[upstream_count] = word;
    upstream_count++;
    if (upstream_count < upstream_need) return;
    upstream_count = 0;
    port = int'(upstream[0][27:26]);
    if (upstream[0][31:28] == 4'h1) begin
      port_activity[port] = $realtime;
      if (upstream[0][25:22] != 4'h6) final_seen[port][int'(upstream[0][15:0])] = 1'b1;
    end else if (upstream[0][31:28] == 4'h2 && upstream[0][27:26] == 2'b00) begin
      port_activity[int'(upstream[0][25:24])] = $realtime;
    end
  endtask

  always @(posedge ft_clk) begin
    if (dut.bridge_rst !== 1'b1 && !ft_wr_n && !ft_txe_n) take_upstream(ft_data);
    else if (dut.bridge_rst === 1'b1) upstream_count = 0;
  end

  // A port has settled when its sender is idle, the last write it must
  // complete has a completion other than an abort, and no record of the port
  // has arrived for 20 us.
  function automatic bit port_settled(input int port);
    int last;
    if (!phy_idle(port)) return 1'b0;
    if ($realtime - port_activity[port] < 20000.0) return 1'b0;
    last = phy_writes(port) - 1;
    if (last < phy_restart_write(port)) return 1'b1;
    return final_seen[port].exists(int'(phy_write_id(port, last)));
  endfunction

  // ==========================================================================
  // Record boundaries at the bridge pins
  // ==========================================================================
  // Once PINS has opened pins.txt, it holds every whole record with the times
  // of its first and last word, every marker run, every core and bridge reset
  // edge with the words sent and owed of the record then on the pins, and the
  // first word read after each release.
  int          f_pins = 0;
  int          pin_begun [16];
  int          pin_sent = 0;
  int          pin_left = 0;
  logic [31:0] pin_first = '0;
  logic [31:0] pin_second = '0;
  realtime     pin_start = 0.0;
  int          pin_markers = 0;
  realtime     pin_marker_start = 0.0;
  bit          pin_released = 1'b0;

  initial for (int t = 0; t < 16; t++) pin_begun[t] = 0;

  task automatic pin_run_end();
    if (pin_markers != 0 && f_pins != 0) $fwrite(f_pins, "markers %0.1f %0d\n", pin_marker_start, pin_markers);
    pin_markers = 0;
  endtask

  task automatic pin_reset(input int domain, input logic level);
    if (f_pins != 0)
      $fwrite(f_pins, "reset %0.1f %0d %0d %08x %0d %0d\n", $realtime, domain, level, pin_first, pin_sent, pin_left);
  endtask

  always @(dut.core_rst) begin
    if (board_reset_n === 1'b1) begin
      pin_reset(5, dut.core_rst);
      if (dut.core_rst === 1'b0) pin_released = 1'b1;
    end
  end

  always @(dut.bridge_rst) begin
    if (board_reset_n === 1'b1) begin
      pin_reset(7, dut.bridge_rst);
      if (dut.bridge_rst === 1'b1) begin
        pin_run_end();
        if (pin_left != 0 && f_pins != 0)
          $fwrite(f_pins, "cut %0.1f %08x %08x %0d %0d\n", $realtime, pin_first, pin_second, pin_sent,
                  pin_sent + pin_left);
        pin_left = 0;
      end else begin
        pin_released = 1'b1;
      end
    end
  end

  always @(posedge ft_clk) begin
    if (dut.bridge_rst !== 1'b1) begin
      if (!ft_rd_n && !ft_rxf_n && pin_released) begin
        if (f_pins != 0) $fwrite(f_pins, "first_read %0.1f %08x\n", $realtime, ft_data);
        pin_released = 1'b0;
      end
      if (!ft_wr_n && !ft_txe_n) begin
        if (pin_left == 0 && ft_data == atb_pkg::STREAM_MARKER) begin
          if (pin_markers == 0) pin_marker_start = $realtime;
          pin_markers++;
        end else begin
          if (pin_left == 0) begin
            pin_run_end();
            pin_first = ft_data;
            pin_start = $realtime;
            pin_sent  = 0;
            pin_left  = record_words(ft_data);
            pin_begun[ft_data[31:28]]++;
          end
          if (pin_sent == 1) pin_second = ft_data;
          pin_sent++;
          pin_left--;
          if (pin_left == 0 && f_pins != 0)
            $fwrite(f_pins, "record %0.1f %0.1f %08x %08x %0d\n", pin_start, $realtime, pin_first, pin_second,
                    pin_sent);
        end
      end
    end
  end

  // ==========================================================================
  // Board reset
  // ==========================================================================
  // The parts stay powered through a board reset, so the SDRAM models need a
  // new initialization but no power-up wait. The host opens the card again
  // at the next marker run, as at power-up, and drops the record it was
  // receiving.
  int board_resets = 0;

  task automatic board_reset(input bit level);
    if (!level) begin
      // asserted away from the edge on which the host takes a word
      @(negedge ft_clk);
      board_resets++;
      control_log("phy_reset_n_before", 0, phy_reset_n);
      u_sdram0.controller_reset();
      u_sdram1.controller_reset();
      u_host.marker_runs  = 0;
      u_host.opened       = 1'b0;
      u_host.recovering   = 1'b0;
      u_host.record_len   = 0;
      u_host.holding      = 1'b0;
      u_host.marker_count = 0;
      u_host.absorbed     = 0;
      core_checks = 1'b0;
      pin_run_end();
      pin_left = 0;
      if (f_pins != 0) $fwrite(f_pins, "board %0.1f 0\n", $realtime);
    end else begin
      if (f_pins != 0) $fwrite(f_pins, "board %0.1f 1\n", $realtime);
      // core-reset checks armed again as after power-up
      fork
        begin
          wait (domain_resets[7:4] === 4'b0000);
          core_checks = 1'b1;
          control_log("core_checks", 0, 1);
        end
        begin
          #1000;
          control_log("phy_reset_n_after_release_ns", 1000, phy_reset_n);
        end
      join_none
    end
    board_reset_n = level;
    control_log("board_reset_n", 0, level);
  endtask

  // PHY_RESET_N is sampled every 100 ns while BOARD_RESET_N is low, from
  // 100 ns after the assertion, and logged just ahead of it, at a few fixed
  // points and 1 us after the release.
  realtime board_fall = 0.0;

  always @(negedge board_reset_n) begin
    if ($realtime > 1000.0) begin
      board_fall = $realtime;
      #100;
      while (board_reset_n === 1'b0) begin
        if (phy_reset_n !== 4'h0)
          reset_violation($sformatf("PHY_RESET_N %h with BOARD_RESET_N low for %0.1f ns", phy_reset_n,
                                    $realtime - board_fall));
        #100;
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_board_points
    localparam real AT_NS = k == 0 ? 100.0 : k == 1 ? 1000.0 : k == 2 ? 3000.0 : k == 3 ? 10000.0 : 20000.0;
    always @(negedge board_reset_n) begin
      if ($realtime > 1000.0) begin
        #(AT_NS);
        if (board_reset_n === 1'b0) control_log("phy_reset_n_at_ns", int'(AT_NS), phy_reset_n);
      end
    end
  end

  // ==========================================================================
  // Script operations 0x10 to 0x1F
  // ==========================================================================
  //   0x10 RXC port, w1 0 stop or 1 run
  //   0x11 DRIFT port, w1 offset in ppm, signed
  //   0x12 INBAND port, w1 in-band status byte (0xDD up at 1000 Mb/s)
  //   0x13 PHY_INT port, w1 1 asserted
  //   0x14 DROP_ACKS port, w1 ACK frames lost
  //   0x15 REF clock (0 PLL UL, 1 PLL UR, 2 PLL LL, 3 bridge CLK, 4 BOARD_RESET_N), w1 0 stop or 1 run
  //   0x16 WAIT_RESET domain, w1 level awaited
  //   0x17 RESTART port, the sender restarts its stream with SYNC
  //   0x18 TIMEOUT port, w1 sender retransmit time in ns
  //   0x19 WAIT_SETTLED, every port settled
  //   0x1A WAIT_NS n
  //   0x1B PAUSE port, w1 1 holds new frames
  //   0x1C POWER_UP_CHECKS, core-reset checks armed from time zero
  //   0x1D RNR_MODE port, w1 1 the sender ignores RNR, 0 rewinds and holds
  //   0x1E PINS type, pin log opened, then a wait for a record of the type
  //   0x1F BRIDGE_CUT, w1 words of the host's last command read, then CLK stops
  task automatic controls_op();
    logic [7:0] op;
    int         unit;
    int         value;
    int         seen;
    int         count;
    op    = script[pc][31:24];
    unit  = int'(script[pc][23:0]);
    value = int'(script[pc + 1]);
    case (op)
      8'h10: begin
        if (value == 0) begin `TB_ON_PHY(unit, stop_clock()) end
        else            begin `TB_ON_PHY(unit, clock_run = 1'b1) end
        control_log("rxc", unit, value);
        pc += 2;
      end
      8'h11: begin
        `TB_ON_PHY(unit, ppm = real'(value))
        control_log("drift_ppm", unit, value);
        pc += 2;
      end
      8'h12: begin
        `TB_ON_PHY(unit, inband_status = 8'(value))
        control_log("inband", unit, value);
        pc += 2;
      end
      8'h13: begin
        phy_int_n[unit] = !value[0];
        control_log("phy_int", unit, value);
        pc += 2;
      end
      8'h14: begin
        `TB_ON_PHY(unit, drop_acks = value)
        control_log("drop_acks", unit, value);
        pc += 2;
      end
      8'h15: begin
        if (unit < 3)       ref_run[unit] = value[0];
        else if (unit == 3) u_host.clock_run = value[0];
        else                board_reset(value[0]);
        control_log("ref_clock", unit, value);
        pc += 2;
      end
      8'h16: begin
        wait (domain_resets[unit] === value[0]);
        control_log("waited_reset", unit, value);
        pc += 2;
      end
      8'h17: begin
        `TB_ON_PHY(unit, restart())
        control_log("restart", unit, phy_restart_write(unit));
        pc += 1;
      end
      8'h18: begin
        `TB_ON_PHY(unit, timeout_ns = value)
        pc += 2;
      end
      8'h19: begin
        while (!(port_settled(0) && port_settled(1) && port_settled(2) && port_settled(3))) #100;
        control_log("settled", 0, 0);
        pc += 1;
      end
      8'h1A: begin
        #(real'(unit));
        pc += 1;
      end
      8'h1B: begin
        `TB_ON_PHY(unit, paused = value[0])
        control_log("pause", unit, value);
        pc += 2;
      end
      8'h1C: begin
        core_checks = 1'b1;
        pc += 1;
      end
      8'h1D: begin
        `TB_ON_PHY(unit, rnr_ignore = value[0])
        control_log("rnr_ignore", unit, value);
        pc += 2;
      end
      8'h1E: begin
        if (f_pins == 0) f_pins = $fopen({folder, "/pins.txt"}, "w");
        if (unit != 0) begin
          seen = pin_begun[unit % 16];
          wait (pin_begun[unit % 16] != seen);
        end
        pc += 1;
      end
      8'h1F: begin
        if (u_host.recovering) begin
          $display("tb_top: BRIDGE_CUT while the host recovers");
          failures++;
        end
        count = u_host.hold_last(value);
        wait (u_host.h2c_head == u_host.h2c_gate);
        u_host.clock_run = 1'b0;
        control_log("bridge_cut", count, value);

        // the rest of the command waits in the chip for the release
        wait (dut.bridge_rst === 1'b1);
        u_host.h2c_gate = u_host.h2c_tail;
        pc += 2;
      end
      default: begin
        $display("tb_top: script word %08x at %0d is not a control", script[pc], pc);
        failures++;
        finish();
      end
    endcase
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
  // Restarts after a sender timeout are logged here as well, with the first
  // write the sender sent again.
  task automatic controls_finish();
    int f;
    f = $fopen({folder, "/restarts.txt"}, "w");
    $fwrite(f, "%0d %0d %0d\n", 0, u_phy0.restarts, u_phy0.restart_write);
    $fwrite(f, "%0d %0d %0d\n", 1, u_phy1.restarts, u_phy1.restart_write);
    $fwrite(f, "%0d %0d %0d\n", 2, u_phy2.restarts, u_phy2.restart_write);
    $fwrite(f, "%0d %0d %0d\n", 3, u_phy3.restarts, u_phy3.restart_write);
    $fclose(f);
    f = $fopen({folder, "/progress.txt"}, "w");
    for (int i = 0; i < u_phy0.progress_count; i++)
      $fwrite(f, "0 %0.1f %0d\n", u_phy0.progress_time[i], u_phy0.progress_open[i]);
    for (int i = 0; i < u_phy1.progress_count; i++)
      $fwrite(f, "1 %0.1f %0d\n", u_phy1.progress_time[i], u_phy1.progress_open[i]);
    for (int i = 0; i < u_phy2.progress_count; i++)
      $fwrite(f, "2 %0.1f %0d\n", u_phy2.progress_time[i], u_phy2.progress_open[i]);
    for (int i = 0; i < u_phy3.progress_count; i++)
      $fwrite(f, "3 %0.1f %0d\n", u_phy3.progress_time[i], u_phy3.progress_open[i]);
    $fclose(f);
    control_log("cut_tx_frames", 0, u_phy0.cut_tx_frames + u_phy1.cut_tx_frames +
                u_phy2.cut_tx_frames + u_phy3.cut_tx_frames);
    control_log("acks_dropped", 0, u_phy0.acks_dropped + u_phy1.acks_dropped +
                u_phy2.acks_dropped + u_phy3.acks_dropped);
    f = $fopen({folder, "/sdram_init.txt"}, "w");
    foreach (u_sdram0.init_counts[i]) $fwrite(f, "0 %0.1f %0d\n", u_sdram0.init_times[i], u_sdram0.init_counts[i]);
    foreach (u_sdram1.init_counts[i]) $fwrite(f, "1 %0.1f %0d\n", u_sdram1.init_times[i], u_sdram1.init_counts[i]);
    $fclose(f);
    control_log("answer_faults", 0, answer_faults);
    control_log("board_resets", 0, board_resets);
    control_log("reset_violations", 0, reset_violations);
    if (f_controls != 0) $fclose(f_controls);
    if (f_pins != 0) $fclose(f_pins);
    failures += reset_violations;
  endtask
