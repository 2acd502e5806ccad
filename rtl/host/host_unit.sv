// ============================================================================
// host_unit.sv : register bus, host commands, drain and completion queue
// ============================================================================

module host_unit
  import atb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // bridge, core side
  input  logic                    cmd_valid,
  input  logic [96:0]             cmd_data,
  output logic                    cmd_pop,
  input  logic                    consumer_valid,
  input  logic [31:0]             consumer_index,
  output logic                    rec_write,
  output logic [32:0]             rec_word,
  input  logic                    rec_full,
  output logic                    ticket_write,
  output logic [30:0]             ticket,
  input  logic                    ticket_full,
  input  logic [1:0][15:0]        drain_read,
  input  logic                    bridge_held,
  input  logic [7:0]              reset_number,       // bridge domain, steps only in bridge reset
  input  logic [7:0]              core_reset_number,  // bridge domain, steps at each core reset

  // settings
  output logic [3:0]              port_enable,
  output logic [15:0]             backlog_limit,
  output logic [3:0]              walk_limit,

  // status
  input  logic [3:0]              port_up,
  input  logic [3:0]              loss_valid,       // engine has counted its aborts
  input  logic [3:0][11:0]        loss_info,        // {cause bits, writes aborted}
  output logic [3:0]              loss_hold,        // lost port kept down until its report is out

  // register bus to the targets outside the host unit
  output reg_req_t                bus_req,
  input  reg_resp_t               bus_resp,

  // events from the region table (0) and the translation cache (1)
  input  logic [1:0]              ev_valid,
  input  logic [1:0][7:0]         ev_code,
  input  logic [1:0][15:0]        ev_info,
  input  logic [1:0][63:0]        ev_detail,        // {w2, w3}
  output logic [1:0]              ev_ready,

  // region table write
  output logic                    hw_valid,
  output logic [11:0]             hw_index,
  output region_t                 hw_data,
  input  logic                    hw_ready,

  // cache sweep
  output logic                    inv_valid,
  output logic                    inv_all,
  output logic [11:0]             inv_index,
  input  logic                    inv_ready,
  input  logic                    inv_done,

  // placement quiesce
  output logic                    quiesce_req,
  input  logic [3:0]              quiesce_ack,

  // walker reads, merged into the priority lanes
  input  logic                    walk_valid,
  input  logic                    walk_chan,
  input  chan_cmd_t               walk_cmd,
  output logic                    walk_ready,

  // SDRAM channels
  output logic [1:0]              prio_valid,
  output chan_cmd_t [1:0]         prio_cmd,
  input  logic [1:0]              prio_ready,
  input  logic [1:0]              resp_valid,
  input  chan_resp_t [1:0]        resp,

  // write path, ring writes and drain reads
  output logic                    wr_valid,
  output logic                    wr_chan,
  output chan_cmd_t               wr_cmd,
  output logic                    wr_last,
  input  logic                    wr_ready,

  // completions from the placement engines
  input  logic [3:0]              cpl_valid,
  input  completion_t [3:0]       cpl,
  output logic [3:0]              cpl_ready,
  output logic                    cpl_posted,
  output logic [1:0]              cpl_posted_port,

  // region counters, registered link to the region table unit
  output logic                    cnt_req_valid,
  output logic [2:0]              cnt_req_op,
  output logic [7:0]              cnt_req_index,
  output logic [11:0]             cnt_req_tag,
  output logic [31:0]             cnt_req_bytes,
  output logic                    cnt_req_violation,
  input  logic                    cnt_ans_valid,
  input  logic [47:0]             cnt_ans_bytes,
  input  logic [31:0]             cnt_ans_violations
);

  localparam logic [31:0] CARD_ID         = 32'h4154_4252;
  localparam logic [31:0] CARD_VERSION    = 32'h0001_0003;
  localparam logic [3:0]  EV_SRC_TABLE    = 4'h4;       // translation cache is 5
  localparam logic [3:0]  EV_SRC_HOST     = 4'h6;
  localparam logic [15:0] DRAIN_LIMIT     = 16'd960;    // 1,024 words less one stripe
  localparam logic [31:0] RING_SIZE       = 32'd65536;

  // ==========================================================================
  // Timestamp
  // ==========================================================================
  logic [31:0] now;

  always_ff @(posedge clk) begin
    if (rst) now <= '0;
    else     now <= now + 32'd1;
  end

  // ==========================================================================
  // Settings and staging registers
  // ==========================================================================
  logic [31:0] stage0;
  logic [31:0] stage1;
  logic [31:0] stage2;
  logic [31:0] stage3;
  logic [14:0] ring_base;
  logic        ring_enable;
  logic [31:0] consumer;
  logic [31:0] next_seq;

  region_t staged;

  always_comb begin
    staged.valid    = stage3[31];
    staged.writable = stage3[30];
    staged.tag      = stage3[27:16];
    staged.root     = stage3[15:0];
    staged.length   = stage2[29:0];
    staged.base     = {stage1, stage0};
    staged.zero     = 4'b0;
  end

  // ==========================================================================
  // Command processor
  // ==========================================================================
  typedef enum logic [4:0] {
    C_IDLE, C_DECODE, C_EXEC, C_READ, C_BUS, C_PTE_WRITE, C_PTE_FENCE, C_DRAIN, C_BARRIER,
    C_FENCE_WAIT, C_REGION, C_INVALIDATE, C_SWEEP, C_QUIESCE, C_RELEASE,
    C_RESPOND, C_EVENT, C_COUNT, C_COUNT_WAIT
  } cmd_state_t;

  cmd_state_t  cmd_state;
  logic [7:0]  cmd_op;
  logic        op_read;       // cmd_op == HC_REG_READ
  logic        op_barrier;    // cmd_op == HC_BARRIER
  logic [23:0] cmd_field;
  logic [63:0] cmd_arg;
  logic [15:0] cmd_addr;
  logic [26:0] cmd_pa;
  logic        commit;
  logic        refuse;
  logic [1:0]  refuse_reason;
  logic [2:0]  bad_reason;
  logic        bad_enables;
  logic        unmapped;
  logic        read_only;
  logic        external;
  logic        external_q;
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_data;
  logic        drain_bad;
  logic        unmapped_q;
  logic        read_only_q;
  logic        refuse_q;
  logic        drain_bad_q;
  logic [32:0] drain_end;
  logic [27:0] drain_end_q;
  logic [30:0] region_end;
  logic        counted_read;
  logic        counter_q;
  logic        bus_word_q;
  logic        snapshot_q;
  logic        commit_counted_q;
  logic [2:0]  count_op_q;
  logic [7:0]  count_index_q;
  logic        count_send;
  logic        answer_valid;
  logic [47:0] answer_bytes;
  logic [31:0] answer_violations;

  logic [47:0] snap_bytes;
  logic [31:0] snap_violations;
  logic [31:0] snap_sequence;
  logic        snap_taken;
  logic        snap_cleared;
  logic [7:0]  snap_number;
  logic [7:0]  snap_index;

  logic [31:0] resp_word0;
  logic [31:0] resp_word1;
  logic        resp_taken;
  logic [7:0]  host_ev_code;
  logic [15:0] host_ev_info;
  logic [4:0][31:0] host_ev_words;
  logic        host_ev_taken;

  logic [1:0][7:0] fences_open;
  logic [1:0][4:0] fence_sequence;
  logic [1:0][4:0] fence_expected;
  logic        fences_idle;
  logic        pte_valid;
  logic        pte_chan;
  chan_cmd_t   pte_cmd;
  logic        pte_ready;

  logic        drain_busy;
  logic        drain_start;
  logic        drains_sent;
  logic [1:0]  drain_settle;
  logic        ring_done;
  logic        sweep_done;
  logic [31:0] read_value;

  assign cmd_addr    = cmd_field[15:0];
  assign unmapped    = !register_mapped(cmd_addr);
  assign read_only   = cmd_addr <= R_VERSION || cmd_addr == R_STATUS || cmd_addr == R_RING_PRODUCER
                       || cmd_addr == R_TIMESTAMP || (cmd_addr >= R_ECC_CORRECTED && cmd_addr <= R_WALKS)
                       || cmd_addr[15:2] == R_MDIO_RESULT[15:2] || cmd_addr[15:2] == R_PHY_INT_STATUS[15:2]
                       || (cmd_addr >= R_PORT_BASE && cmd_addr[4:0] != RP_LOSS_STATE)
                       || (cmd_addr >= R_SNAP_BYTES_LO && cmd_addr <= R_STALE_KEYS) || counted_read;
  assign counted_read = cmd_addr[15:9] == R_COUNT_BASE[15:9];
  assign external    = (cmd_addr >= R_ECC_CORRECTED && cmd_addr <= R_WALKS) || cmd_addr == R_PHY_CONTROL
                       || cmd_addr == R_MDIO_COMMAND || cmd_addr[15:2] == R_MDIO_RESULT[15:2]
                       || cmd_addr[15:2] == R_PHY_INT_STATUS[15:2] || cmd_addr[15:7] == R_PORT_BASE[15:7];
  assign cmd_pa      = {cmd_field, 3'b000};
  assign cmd_pop     = cmd_state == C_IDLE && cmd_valid;
  assign fences_idle = fences_open[0] == 8'd0 && fences_open[1] == 8'd0;

  // a descriptor whose last page number would not fit in 18 bits
  assign region_end = {19'b0, stage0[11:0]} + {1'b0, stage2[29:0]};
  assign refuse_reason = {staged.root[15], region_end > 31'h4000_0000};
  assign refuse        = staged.valid && refuse_reason != 2'b00;

  // drain requests of one byte or more inside the pool
  assign drain_end = {6'b0, cmd_pa} + {1'b0, cmd_arg[31:0]};
  assign drain_bad = cmd_arg[31:0] == 32'd0 || drain_end > 33'h0800_0000;

  assign drain_start = cmd_state == C_DRAIN && !drain_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state     <= C_IDLE;
      commit        <= 1'b0;
      port_enable   <= 4'h0;
      backlog_limit <= DEFAULT_BACKLOG;
      walk_limit    <= DEFAULT_WALK_LIMIT;
      ring_base     <= '0;
      ring_enable   <= 1'b0;
      stage0        <= '0;
      stage1        <= '0;
      stage2        <= '0;
      stage3        <= '0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (cmd_state)
        C_IDLE: begin
          if (cmd_valid) begin
            bad_enables <= cmd_data[96];
            cmd_op    <= cmd_data[95:88];
            op_read    <= cmd_data[95:88] == HC_REG_READ;
            op_barrier <= cmd_data[95:88] == HC_BARRIER;
            cmd_field <= cmd_data[87:64];
            cmd_arg   <= cmd_data[63:0];
            cmd_state <= C_DECODE;
          end
        end

        // The address decode, the extent check and the drain check take a
        // cycle of their own, so the execute step starts from registers.
        C_DECODE: begin
          unmapped_q  <= unmapped;
          read_only_q <= read_only;
          external_q  <= external && !unmapped;
          refuse_q    <= refuse;
          drain_bad_q <= drain_bad;
          drain_end_q <= drain_end[27:0];
          counter_q   <= counted_read || cmd_addr == R_STALE_KEYS;
          bus_word_q  <= (external || counted_read || cmd_addr == R_STALE_KEYS) && !unmapped;
          snapshot_q  <= counted_read;
          cmd_state   <= C_EXEC;
        end

        C_EXEC: begin
          cmd_state <= C_IDLE;
          if (bad_enables) begin
            bad_reason <= 3'd6;
            cmd_state  <= C_EVENT;
          end else case (cmd_op)
            HC_REG_WRITE: begin
              if (unmapped_q || read_only_q) begin
                bad_reason <= unmapped_q ? 3'd2 : 3'd3;
                cmd_state  <= C_EVENT;
              end else if (external_q) begin
                bus_valid <= 1'b1;
                cmd_state     <= C_BUS;
              end else case (cmd_addr)
                R_CONTROL:       port_enable   <= cmd_arg[3:0];
                R_BACKLOG_LIMIT: backlog_limit <= cmd_arg[15:0];
                R_WALK_LIMIT:    walk_limit    <= cmd_arg[3:0];
                R_RING_BASE: begin
                  ring_base   <= cmd_arg[14:0];
                  ring_enable <= cmd_arg[31];
                end
                R_DESC_STAGE0:   stage0        <= cmd_arg[31:0];
                R_DESC_STAGE1:   stage1        <= cmd_arg[31:0];
                R_DESC_STAGE2:   stage2        <= cmd_arg[31:0];
                R_DESC_STAGE3:   stage3        <= cmd_arg[31:0];
                R_DESC_COMMIT: begin
                  commit    <= 1'b1;
                  if (refuse_q) cmd_state <= C_EVENT;
                  else        cmd_state <= C_FENCE_WAIT;
                end
                R_INVALIDATE: begin
                  commit    <= 1'b0;
                  cmd_state <= C_FENCE_WAIT;
                end
                default: ;
              endcase
            end
            HC_REG_READ: begin
              bus_valid <= external_q;
              if (external_q)     cmd_state <= C_BUS;
              else if (counter_q) cmd_state <= C_COUNT;
              else                cmd_state <= C_READ;
            end
            HC_PTE_WRITE: cmd_state <= C_PTE_WRITE;
            HC_DRAIN: begin
              bad_reason <= 3'd4;
              if (drain_bad_q) cmd_state <= C_EVENT;
              else           cmd_state <= C_DRAIN;
            end
            HC_BARRIER:   cmd_state <= C_BARRIER;
            HC_SYNC: begin
              bad_reason <= 3'd1;
              if (cmd_field[23:8] != SYNC_PREFIX[15:0]) cmd_state <= C_EVENT;
            end
            default: begin
              bad_reason <= 3'd1;
              cmd_state  <= C_EVENT;
            end
          endcase
        end

        C_READ: cmd_state <= C_RESPOND;

        // a target outside the host unit answers after any number of cycles
        C_BUS: begin
          if (bus_resp.valid) begin
            bus_data  <= bus_resp.data;
            if (cmd_op == HC_REG_READ) cmd_state <= C_RESPOND;
            else                       cmd_state <= C_IDLE;
          end
        end

        // counter reads go through the counter block, in order with updates
        C_COUNT: if (count_send) cmd_state <= C_COUNT_WAIT;

        C_COUNT_WAIT: begin
          if (answer_valid) begin
            bus_data  <= answer_bytes[31:0];
            cmd_state <= C_RESPOND;
          end
        end

        C_PTE_WRITE: if (pte_ready) cmd_state <= C_PTE_FENCE;

        C_PTE_FENCE: if (pte_ready) cmd_state <= C_IDLE;

        C_DRAIN: if (!drain_busy) cmd_state <= C_IDLE;

        C_BARRIER: if (fences_idle && !drain_busy && drain_settle == 2'd0 && drains_sent) cmd_state <= C_RESPOND;

        // every earlier page-table write retired before the change
        C_FENCE_WAIT: begin
          if (fences_idle && commit)  cmd_state <= C_REGION;
          if (fences_idle && !commit) cmd_state <= C_INVALIDATE;
        end

        C_REGION:     if (hw_ready)  cmd_state <= C_INVALIDATE;
        C_INVALIDATE: if (inv_ready) cmd_state <= C_SWEEP;
        C_SWEEP:      if (sweep_done) cmd_state <= C_QUIESCE;
        C_QUIESCE:    if (&quiesce_ack && loss_hold == 4'h0) cmd_state <= C_RELEASE;
        C_RELEASE:    if (quiesce_ack == 4'h0) cmd_state <= C_RESPOND;

        // an unmapped read answers zero and then raises the event
        C_RESPOND: begin
          bad_reason <= 3'd2;
          if (resp_taken) begin
            if (cmd_op == HC_REG_READ && unmapped) cmd_state <= C_EVENT;
            else                                   cmd_state <= C_IDLE;
          end
        end
        C_EVENT:   if (host_ev_taken) cmd_state <= C_IDLE;

        default: cmd_state <= C_IDLE;
      endcase
    end
  end

  // register bus request, valid set by the command processor
  always_ff @(posedge clk) begin
    bus_write <= cmd_op == HC_REG_WRITE;
    bus_addr  <= cmd_addr;
    bus_wdata <= cmd_arg[31:0];
  end

  assign bus_req.valid = bus_valid;
  assign bus_req.write = bus_write;
  assign bus_req.addr  = bus_addr;
  assign bus_req.data  = bus_wdata;

  // local registers, read through C_EXEC and C_READ
  always_ff @(posedge clk) read_value <= register_value(cmd_addr);

  function automatic logic register_mapped(input logic [15:0] addr);
    if (addr[15:7] == R_PORT_BASE[15:7]) return addr[4:0] <= RP_LOSS_STATE;
    return addr <= R_TIMESTAMP || (addr >= R_DESC_STAGE0 && addr <= R_INVALIDATE)
           || (addr >= R_ECC_CORRECTED && addr <= R_WALKS) || addr == R_PHY_CONTROL
           || addr == R_MDIO_COMMAND || addr[15:2] == R_MDIO_RESULT[15:2]
           || addr[15:2] == R_PHY_INT_STATUS[15:2] || (addr >= R_SNAP_BYTES_LO && addr <= R_STALE_KEYS)
           || addr[15:9] == R_COUNT_BASE[15:9];
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] addr);
    logic [31:0] value;
    value = 32'd0;
    case (addr)
      R_ID:            value = CARD_ID;
      R_VERSION:       value = CARD_VERSION;
      R_CONTROL:       value = {28'b0, port_enable};
      R_STATUS:        value = {28'b0, port_up};
      R_BACKLOG_LIMIT: value = {16'b0, backlog_limit};
      R_WALK_LIMIT:    value = {28'b0, walk_limit};
      R_RING_BASE:     value = {ring_enable, 16'b0, ring_base};
      R_RING_CONSUMER: value = consumer;
      R_RING_PRODUCER: value = next_seq;
      R_TIMESTAMP:     value = now;
      R_DESC_STAGE0:   value = stage0;
      R_DESC_STAGE1:   value = stage1;
      R_DESC_STAGE2:   value = stage2;
      R_DESC_STAGE3:   value = stage3;
      R_SNAP_BYTES_LO:   value = snap_bytes[31:0];
      R_SNAP_BYTES_HI:   value = {16'b0, snap_bytes[47:32]};
      R_SNAP_VIOLATIONS: value = snap_violations;
      R_SNAP_SEQUENCE:   value = snap_sequence;
      R_SNAP_STAMP:      value = {snap_taken, 6'b0, snap_cleared, snap_number, 8'b0, snap_index};
      default: ;
    endcase
    return value;
  endfunction

  // responses
  always_comb begin
    if (op_read) begin
      resp_word0 = {REC_READ_DATA, 12'b0, cmd_addr};
      resp_word1 = bus_word_q ? bus_data : read_value;
    end else if (op_barrier) begin
      resp_word0 = {REC_CMD_ACK, 4'b0, HC_BARRIER, 16'b0};
      resp_word1 = {16'b0, cmd_field[15:0]};
    end else begin
      resp_word0 = {REC_CMD_ACK, 4'b0, HC_REG_WRITE, 16'b0};
      resp_word1 = {cmd_addr, cmd_arg[31:16]};
    end
  end

  // host events
  always_comb begin
    if (cmd_op == HC_REG_WRITE && cmd_addr == R_DESC_COMMIT && !bad_enables) begin
      host_ev_code  = EV_DESC_REFUSED;
      host_ev_info  = {4'b0, cmd_arg[11:0]};
      host_ev_words = {32'b0, 32'b0, 32'b0, {30'b0, refuse_reason[1] ? 2'd2 : 2'd1}, {16'b0, cmd_arg[31:16]}};
    end else begin
      host_ev_code  = EV_BAD_COMMAND;
      host_ev_info  = {13'b0, bad_reason};
      host_ev_words = {32'b0, 32'b0, 32'b0, 32'b0, {cmd_op, cmd_field}};
    end
  end

  // ==========================================================================
  // Region write and sweep
  // ==========================================================================
  assign hw_valid  = cmd_state == C_REGION;
  assign hw_index  = cmd_arg[11:0];
  assign hw_data   = staged;
  assign inv_valid = cmd_state == C_INVALIDATE;
  assign inv_all   = 1'b0;
  assign inv_index = cmd_arg[11:0];

  // inv_done is expected at least one cycle after the sweep was accepted
  always_ff @(posedge clk) begin
    if (rst)                          sweep_done <= 1'b0;
    else if (inv_valid && inv_ready)  sweep_done <= 1'b0;
    else if (inv_done)                sweep_done <= 1'b1;
  end

  // Placement engines answer once the packet they held at the request has
  // left for the write path, and drop the answer when the request falls.
  assign quiesce_req = cmd_state == C_QUIESCE;

  // ==========================================================================
  // Page-table writes
  // ==========================================================================
  // The room for another fence is registered, with two counts of margin for
  // its own lag and the counter's, so the lane grant does not wait for the
  // fence counters.
  logic [1:0] fence_room;

  always_ff @(posedge clk) begin
    fence_room[0] <= fences_open[0] < 8'hFD;
    fence_room[1] <= fences_open[1] < 8'hFD;
  end

  assign pte_valid = (cmd_state == C_PTE_WRITE && fence_room[pte_chan]) || cmd_state == C_PTE_FENCE;

  // settled during C_EXEC, before the first page-table state
  always_ff @(posedge clk) pte_chan <= pa_channel(cmd_pa);

  always_comb begin
    pte_cmd.kind = (cmd_state == C_PTE_FENCE) ? CMD_FENCE : CMD_WRITE;
    pte_cmd.addr = pa_sdram(cmd_pa);
    pte_cmd.mask = (cmd_state == C_PTE_FENCE) ? 8'h00 : 8'hFF;
    pte_cmd.data = cmd_arg;
    pte_cmd.tag  = {SRC_HOST, fence_sequence[pte_chan]};
  end

  // a fence per page-table write, counted until its channel acknowledges
  for (genvar c = 0; c < 2; c++) begin : g_fence
    logic opened;
    logic opened_q;
    logic answered;
    logic closed;

    // The count takes a fence a cycle after it leaves, because the lane grant
    // and the counters sit far apart. The next command that reads the count
    // is at least three cycles behind.
    assign opened   = cmd_state == C_PTE_FENCE && pte_ready && pte_chan == c;
    assign answered = resp_valid[c] && resp[c].kind == CMD_FENCE && resp[c].tag[7:5] == SRC_HOST;

    // A channel can repeat an acknowledgement after an SDRAM reset. Only the
    // sequence of the oldest open fence closes one, and any other is dropped,
    // because a repeat would otherwise release a commit early or wrap the count.
    assign closed   = answered && fences_open[c] != 8'd0 && resp[c].tag[4:0] == fence_expected[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        opened_q          <= 1'b0;
        fences_open[c]    <= '0;
        fence_sequence[c] <= '0;
        fence_expected[c] <= '0;
      end else begin
        opened_q       <= opened;
        fences_open[c] <= fences_open[c] + {7'b0, opened_q} - {7'b0, closed};
        if (opened_q) fence_sequence[c] <= fence_sequence[c] + 5'd1;
        if (closed) fence_expected[c] <= fence_expected[c] + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Priority lane merge
  // ==========================================================================
  logic [1:0] walk_turn;
  logic [1:0] host_req;
  logic [1:0] walk_req;
  logic [1:0] walk_grant;

  for (genvar c = 0; c < 2; c++) begin : g_prio
    assign host_req[c]   = pte_valid && pte_chan == c;
    assign walk_req[c]   = walk_valid && walk_chan == c;
    assign walk_grant[c] = walk_req[c] && (!host_req[c] || walk_turn[c]);
    assign prio_valid[c] = host_req[c] || walk_req[c];
    assign prio_cmd[c]   = walk_grant[c] ? walk_cmd : pte_cmd;

    always_ff @(posedge clk) begin
      if (rst)                                walk_turn[c] <= 1'b0;
      else if (prio_valid[c] && prio_ready[c]) walk_turn[c] <= !walk_grant[c];
    end
  end

  assign walk_ready = prio_ready[walk_chan] && walk_grant[walk_chan];
  assign pte_ready  = pte_valid && prio_ready[pte_chan] && !walk_grant[pte_chan];

  // ==========================================================================
  // Drain engine
  // ==========================================================================
  logic [18:0]      drain_stripe;      // PA[26:8]
  logic [19:0]      drain_end_stripe;
  logic             drain_end_edge;
  logic [4:0]       drain_first_pair;
  logic [5:0]       drain_last_word;
  logic             drain_final;
  logic             drain_chan;
  logic [1:0][15:0] drain_issued;      // words reserved per channel
  logic [1:0]       drain_room;
  logic             drain_ready;
  logic             drain_request;
  logic             drain_issue;

  // No stripe read for DRAIN_GUARD cycles after a core or bridge reset, so
  // the stripes of reads queued before it reach the bridge, which discards
  // them, ahead of any new read.
  logic [$clog2(DRAIN_GUARD):0] drain_guard;

  always_ff @(posedge clk) begin
    if (rst || bridge_held)                     drain_guard <= '0;
    else if (!drain_guard[$clog2(DRAIN_GUARD)]) drain_guard <= drain_guard + 1'b1;
  end

  // The channel, the room and the request are registered in turn, so a new
  // stripe is not judged until two cycles after the previous one left.
  assign drain_request = drain_ready && drain_settle == 2'd0 && drain_guard[$clog2(DRAIN_GUARD)];
  assign ticket_write  = drain_issue;
  assign ticket        = {drain_chan, drain_stripe, drain_first_pair, drain_final ? drain_last_word : 6'd63};

  always_ff @(posedge clk) begin
    drain_chan    <= pa_channel({drain_stripe, 8'b0});
    drain_final   <= {1'b0, drain_stripe} + 20'(drain_end_edge) == drain_end_stripe;
    drain_room[0] <= drain_issued[0] - drain_read[0] <= DRAIN_LIMIT;
    drain_room[1] <= drain_issued[1] - drain_read[1] <= DRAIN_LIMIT;
    drain_ready   <= drain_busy && drain_room[drain_chan] && !ticket_full;
  end

  // A bridge reset discards the drain data and zeroes drain_read, so the
  // drain in progress is dropped with its reservations.
  always_ff @(posedge clk) begin
    if (rst || bridge_held) begin
      drain_busy   <= 1'b0;
      drain_issued <= '0;
      drain_settle <= '0;
    end else begin
      if (drain_settle != 2'd0) drain_settle <= drain_settle - 2'd1;
      if (drain_start) begin
        drain_busy       <= 1'b1;
        drain_settle     <= 2'd3;
        drain_stripe     <= cmd_pa[26:8];
        drain_first_pair <= cmd_pa[7:3];
        drain_end_stripe <= drain_end_q[27:8];
        drain_end_edge   <= drain_end_q[7:0] == 8'd0;
        drain_last_word  <= drain_end_q[7:2] - 6'(drain_end_q[1:0] == 2'd0);
      end
      if (drain_issue) begin
        drain_issued[drain_chan] <= drain_issued[drain_chan] + 16'd64;
        drain_settle             <= 2'd3;
        drain_stripe             <= drain_stripe + 19'd1;
        drain_first_pair         <= 5'd0;
        if (drain_final) drain_busy <= 1'b0;
      end
    end
  end

  // A barrier is answered only once the bridge has taken every reserved word,
  // because a drain leaves the host unit when its last stripe read is queued
  // but its records reach the pins much later. The compare is registered, so
  // the barrier also waits out the settling after a stripe read.
  always_ff @(posedge clk) begin
    drains_sent <= drain_issued[0] == drain_read[0] && drain_issued[1] == drain_read[1];
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================
  // Aborted completions are taken only when no other engine has a normal
  // one waiting. An engine is chosen in one cycle and its record loaded in
  // the next, so the round-robin choice does not steer the record
  // multiplexer in the same cycle. The choice is checked again at the load,
  // and dropped if the record is no longer eligible.
  completion_t cq;
  logic [31:0] cq_time;
  logic        cq_counted;
  logic        cq_violation;
  logic        cq_up;
  logic [3:0]  cq_abort_port;  // one-hot port of cq when it holds an aborted record
  logic [1:0]  cq_last;
  logic [3:0]  normal;
  logic [3:0]  eligible;
  logic [1:0]  pick;
  logic        chosen;
  logic [1:0]  choice;
  logic        cq_accept;

  logic [3:0] loss_unposted;
  logic [3:0] aborted_held;
  logic [3:0] aborted_waiting;
  logic [3:0] cq_aborted;
  logic [3:0] early_abort;
  logic [3:0] up_pending;
  logic [3:0] ready_valid;

  for (genvar p = 0; p < 4; p++) begin : g_normal
    assign normal[p]          = cpl_valid[p] && cpl[p].status != ST_ABORTED;
    assign ready_valid[p]     = cpl_valid[p] && !(cpl[p].status == ST_ABORTED && aborted_held[p]);
    assign cq_aborted[p]      = cq_up && cq_abort_port[p];
    assign aborted_waiting[p] = (cpl_valid[p] && cpl[p].status == ST_ABORTED) || cq_aborted[p];
  end

  // An aborted record that had left its engine when the host unit saw the
  // loss is not in the engine's count. It is let through, and the loss event
  // waits until it has gone out. The mark is exact only because the host
  // unit sees port_up one cycle after the engines and the completion stage
  // between them holds one record.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst)               early_abort[p] <= 1'b0;
      else if (port_up[p])   early_abort[p] <= cpl_valid[p] && cpl[p].status == ST_ABORTED && !cpl_ready[p];
      else if (cpl_ready[p]) early_abort[p] <= 1'b0;
    end
  end

  assign eligible  = (normal != 4'h0) ? normal : ready_valid;
  assign cq_accept = chosen && !cq_up && eligible[choice];

  always_comb begin
    pick = cq_last;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[2'(cq_last + 2'(k))]) pick = 2'(cq_last + 2'(k));
    end
  end

  always_comb begin
    cpl_ready = 4'h0;
    if (cq_accept) cpl_ready[choice] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen  <= 1'b0;
      cq_last <= 2'd3;
    end else begin
      if (!chosen)     chosen <= eligible != 4'h0;
      else if (!cq_up) chosen <= 1'b0;
      if (cq_accept) cq_last <= choice;
    end
    if (!chosen) choice <= pick;
    if (chosen && !cq_up) begin
      cq           <= cpl[choice];
      cq_time      <= now;
      cq_counted   <= cpl[choice].key[23:20] == 4'h0;
      cq_violation <= cpl[choice].status >= ST_BAD_KEY && cpl[choice].status <= ST_XLATE_FAULT;
      for (int p = 0; p < 4; p++)
        cq_abort_port[p] <= cpl[choice].port == 2'(p) && cpl[choice].status == ST_ABORTED;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  localparam int EV_WIDTH = 4 + 8 + 16 + 64;

  logic                ev_push;
  logic [EV_WIDTH-1:0] ev_entry;
  logic                ev_full;
  logic                ev_pop;
  logic [EV_WIDTH-1:0] ev_head;
  logic                ev_head_valid;
  logic [3:0]          port_known;
  logic [3:0]          port_change;
  logic [3:0]          loss_seen;
  logic [3:0]          loss_pending;
  logic [1:0]          port_pick;
  logic [11:0]         loss_pick;
  logic [3:0]          hello_pending;
  logic [1:0]          hello_pick;
  logic [3:0]          ev_level_unused;
  logic                consumer_bad;
  logic                consumer_pending;
  logic [31:0]         consumer_value;

  // A loss is posted once its engine has counted the writes it aborts, and
  // the port's aborted completions wait until then. An up event stays due
  // from the cycle the port is seen up until it is queued, so a loss before
  // then is reported after it.
  assign loss_unposted = port_known & (~port_up | loss_valid | loss_pending);
  assign aborted_held  = up_pending | (loss_unposted & ~early_abort);
  assign port_change   = (port_known & loss_pending & ~early_abort & ~cq_aborted) | up_pending;

  // A lost port stays down until its loss is queued and its aborted records
  // are out, so a full queue cannot merge two losses.
  assign loss_hold = ~port_up & (port_known | up_pending | aborted_waiting);

  always_comb begin
    port_pick  = 2'd0;
    hello_pick = 2'd0;
    for (int p = 3; p >= 0; p--) if (port_change[p])   port_pick  = 2'(p);
    for (int p = 3; p >= 0; p--) if (hello_pending[p]) hello_pick = 2'(p);
  end

  assign loss_pick = loss_info[port_pick];

  // A consumer index must lie in [producer - 65,536, producer], else it is
  // ignored and reported.
  always_ff @(posedge clk) begin
    if (rst) begin
      consumer         <= '0;
      consumer_pending <= 1'b0;
      consumer_bad     <= 1'b0;
    end else begin
      if (consumer_valid) begin
        consumer_value   <= consumer_index;
        consumer_pending <= 1'b1;
      end else if (consumer_pending) begin
        consumer_pending <= 1'b0;
        if (next_seq - consumer_value <= RING_SIZE) consumer <= consumer_value;
        else                                        consumer_bad <= 1'b1;
      end
      if (ev_push && !ev_valid[0] && !ev_valid[1] && consumer_bad) consumer_bad <= 1'b0;
    end
  end

  // Commands taken for execution are counted from the last sync command,
  // and the count goes out with the notice of a bridge reset so that the
  // host knows which commands to send again. Only a bridge reset that began
  // while the core ran is reported, so power-up brings no notice.
  logic [15:0] cmd_count;
  logic [15:0] notice_count;
  logic [7:0]  number_core;
  logic [7:0]  notice_number;
  logic        commands_done;
  logic        bridge_seen;
  logic        bridge_cut;
  logic        bridge_notice;
  logic        notice_taken;

  assign notice_taken = ev_push && ev_valid == 2'b00 && !consumer_bad && port_change == 4'h0
                        && hello_pending == 4'h0;

  // The notice waits until every command taken before the reset has posted
  // its answer, so that no answer of an old command can follow it.
  assign commands_done = cmd_state == C_IDLE;

  // The reset number changes only while the bridge is held, and it has
  // settled long before bridge_held falls here.
  cdc_sync #(.WIDTH(8)) u_number_sync (.clk(clk), .d(reset_number), .q(number_core));

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_count     <= '0;
      bridge_seen   <= 1'b1;
      bridge_cut    <= 1'b0;
      bridge_notice <= 1'b0;
    end else begin
      if (cmd_pop) cmd_count <= cmd_count + 16'd1;
      if (cmd_state == C_EXEC && cmd_op == HC_SYNC && cmd_field[23:8] == SYNC_PREFIX[15:0] && !bad_enables)
        cmd_count <= '0;
      bridge_seen <= bridge_held;
      if (bridge_held && !bridge_seen) bridge_cut <= 1'b1;
      if (!bridge_held && bridge_seen && bridge_cut) begin
        bridge_cut    <= 1'b0;
        bridge_notice <= 1'b1;
        notice_count  <= cmd_count;
        notice_number <= number_core;
      end else if (notice_taken) begin
        bridge_notice <= 1'b0;
      end
    end
  end

  // One push per cycle: region table, cache, consumer index, ports, reset
  // notices. Host command events skip the queue and are sent from the
  // command registers.
  always_comb begin
    ev_push  = 1'b0;
    ev_entry = '0;
    ev_ready = 2'b00;
    if (!ev_full) begin
      if (ev_valid[0]) begin
        ev_push     = 1'b1;
        ev_ready[0] = 1'b1;
        ev_entry    = {EV_SRC_TABLE, ev_code[0], ev_info[0], ev_detail[0]};
      end else if (ev_valid[1]) begin
        ev_push     = 1'b1;
        ev_ready[1] = 1'b1;
        ev_entry    = {EV_SRC_TABLE + 4'd1, ev_code[1], ev_info[1], ev_detail[1]};
      end else if (consumer_bad) begin
        ev_push  = 1'b1;
        ev_entry = {EV_SRC_HOST, EV_BAD_COMMAND, 16'd5, {HC_REG_WRITE, 8'b0, R_RING_CONSUMER}, 32'b0};
      end else if (port_change != 4'h0) begin
        ev_push  = 1'b1;
        ev_entry = port_known[port_pick]
                   ? {2'b00, port_pick, EV_PORT_LOST, 12'b0, loss_pick[11:8], 24'b0, loss_pick[7:0], 32'b0}
                   : {2'b00, port_pick, EV_PORT_UP, 16'b0, 64'b0};
      end else if (hello_pending != 4'h0) begin
        ev_push  = 1'b1;
        ev_entry = {2'b00, hello_pick, EV_CORE_RESET, 16'b0, 64'b0};
      end else if (bridge_notice && commands_done) begin
        ev_push  = 1'b1;
        ev_entry = {EV_SRC_HOST, EV_BRIDGE_RESET, notice_count, 24'b0, notice_number, 32'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_known    <= 4'h0;
      hello_pending <= 4'hF;
      loss_seen     <= 4'h0;
      loss_pending  <= 4'h0;
      up_pending    <= 4'h0;
    end else begin
      loss_seen    <= loss_valid;
      loss_pending <= loss_pending | (loss_valid & ~loss_seen & (port_known | up_pending));
      up_pending   <= up_pending | (~port_known & port_up);
      if (ev_push && ev_valid == 2'b00 && !consumer_bad) begin
        if (port_change != 4'h0) begin
          port_known[port_pick] <= !port_known[port_pick];
          if (port_known[port_pick]) loss_pending[port_pick] <= 1'b0;
          else                       up_pending[port_pick]   <= 1'b0;
        end else begin
          hello_pending[hello_pick] <= 1'b0;
        end
      end
    end
  end

  sync_fifo #(.WIDTH(EV_WIDTH), .ADDR(3)) u_events (
    .clk(clk), .rst(rst),
    .wr_en(ev_push), .wr_data(ev_entry), .full(ev_full),
    .rd_en(ev_pop), .rd_data(ev_head), .rd_valid(ev_head_valid), .level(ev_level_unused)
  );

  // ==========================================================================
  // Upstream records and ring copies
  // ==========================================================================
  // Completions and events take the next sequence number when they start,
  // and with the ring enabled they wait while the ring is full. A record is
  // latched whole so that its ring copy is written from the same words.
  // Events go first, then completions, then read data and acknowledgements.
  typedef enum logic [1:0] {E_IDLE, E_RECORD, E_RESPONSE} emit_state_t;

  emit_state_t      emit_state;
  logic [2:0]       emit_index;
  logic [31:0]      emit_word;
  logic             emit_last;
  logic [7:0][31:0] record;          // word 0 in [0]
  logic [26:0]      ring_slot;
  logic             ring_pending;
  logic             ring_full;
  logic             may_post;
  logic             respond;

  // registered, so it lags one record, and a record takes nine cycles
  always_ff @(posedge clk) ring_full <= next_seq - consumer >= RING_SIZE;

  assign may_post   = !ring_pending && !(ring_enable && ring_full);
  assign respond    = cmd_state == C_RESPOND;
  assign emit_word  = (emit_state == E_RECORD) ? record[emit_index]
                                               : (emit_index[0] ? resp_word1 : resp_word0);
  assign emit_last  = (emit_state == E_RECORD) ? emit_index == 3'd7 : emit_index[0];
  // Records wait out a bridge reset while the ring is off, because no copy
  // exists to recover them from. With the ring on they are dropped.
  assign rec_write  = emit_state != E_IDLE && !rec_full && !(bridge_held && !ring_enable);
  assign rec_word   = {emit_last, emit_word};
  assign resp_taken = rec_write && emit_last && emit_state == E_RESPONSE;

  logic start_host;
  logic start_event;
  logic start_completion;
  logic start_response;
  logic count_busy;

  // A counted completion and a counted commit's acknowledgement each send a
  // counter request as they start, so both wait for the link to be free.
  always_comb begin
    start_host       = 1'b0;
    start_event      = 1'b0;
    start_completion = 1'b0;
    start_response   = 1'b0;
    if (emit_state == E_IDLE) begin
      if (may_post && cmd_state == C_EVENT)                      start_host = 1'b1;
      else if (may_post && ev_head_valid)                        start_event = 1'b1;
      else if (may_post && cq_up && !(cq_counted && count_busy)) start_completion = 1'b1;
      else if (respond && !(commit_counted_q && count_busy))     start_response = 1'b1;
    end
  end

  assign cpl_posted      = start_completion;
  assign cpl_posted_port = cq.port;
  assign host_ev_taken = start_host;
  assign ev_pop        = start_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_state   <= E_IDLE;
      emit_index   <= '0;
      next_seq     <= '0;
      cq_up        <= 1'b0;
      ring_pending <= 1'b0;
    end else begin
      if (cq_accept) cq_up <= 1'b1;
      if (start_host || start_event || start_completion) begin
        emit_state   <= E_RECORD;
        next_seq     <= next_seq + 32'd1;
        ring_pending <= ring_enable;
        if (start_completion) cq_up <= 1'b0;
      end
      if (start_response) emit_state <= E_RESPONSE;
      if (emit_state == E_IDLE) emit_index <= '0;
      if (rec_write) begin
        emit_index <= emit_index + 3'd1;
        if (emit_last) emit_state <= E_IDLE;
      end
      if (ring_done) ring_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_host || start_event || start_completion) begin
      ring_slot <= {ring_base, 12'b0} + {6'b0, next_seq[15:0], 5'b0};
      record[1] <= next_seq;
      record[7] <= start_completion ? cq_time : now;
    end
    if (start_host) begin
      record[0]   <= {REC_EVENT, EV_SRC_HOST, host_ev_code, host_ev_info};
      record[6:2] <= host_ev_words;
    end
    if (start_event) begin
      record[0]   <= {REC_EVENT, ev_head[91:64]};
      record[2]   <= ev_head[63:32];
      record[3]   <= ev_head[31:0];
      record[6:4] <= '0;
    end
    if (start_completion) begin
      record[0] <= {REC_COMPLETION, cq.port, cq.status, 6'b0, cq.write_id};
      record[2] <= {8'b0, cq.key};
      record[3] <= cq.va[63:32];
      record[4] <= cq.va[31:0];
      record[5] <= cq.length;
      record[6] <= cq.placed;
    end
  end

  // ==========================================================================
  // Region counters
  // ==========================================================================
  // One request is in flight at a time. A counter read is sent in a cycle in
  // which no completion starts, so next_seq of that cycle bounds exactly the
  // completions in its snapshot.
  logic        send_update;
  logic        send_commit;
  logic [7:0]  core_number;
  logic [31:0] count_sequence;

  // request fields of a counter read or a commit, settled in C_DECODE
  always_ff @(posedge clk) begin
    if (cmd_state == C_DECODE) begin
      commit_counted_q <= cmd_op == HC_REG_WRITE && cmd_addr == R_DESC_COMMIT && cmd_arg[11:8] == 4'h0;
      count_index_q    <= (cmd_op == HC_REG_WRITE) ? cmd_arg[7:0] : cmd_addr[8:1];
      if (cmd_op == HC_REG_WRITE) count_op_q <= CNT_COMMIT;
      else if (!counted_read)     count_op_q <= CNT_STALE;
      else if (cmd_addr[0])       count_op_q <= CNT_READ_CLEAR;
      else                        count_op_q <= CNT_READ;
    end
  end

  assign send_update = start_completion && cq_counted;
  assign send_commit = start_response && commit_counted_q;
  assign count_send  = cmd_state == C_COUNT && !count_busy && !start_completion;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_req_valid <= 1'b0;
      count_busy    <= 1'b0;
      answer_valid  <= 1'b0;
    end else begin
      cnt_req_valid <= send_update || send_commit || count_send;
      if (send_update || send_commit || count_send) count_busy <= 1'b1;
      else if (answer_valid)                        count_busy <= 1'b0;
      answer_valid  <= cnt_ans_valid;
    end
    if (send_update) begin
      cnt_req_op    <= CNT_UPDATE;
      cnt_req_index <= cq.key[19:12];
      cnt_req_tag   <= cq.key[11:0];
    end else begin
      cnt_req_op    <= count_op_q;
      cnt_req_index <= count_index_q;
      cnt_req_tag   <= stage3[27:16];
    end
    if (send_update) begin
      cnt_req_bytes     <= cq.placed;
      cnt_req_violation <= cq_violation;
    end
    answer_bytes      <= cnt_ans_bytes;
    answer_violations <= cnt_ans_violations;
  end

  // The number changes at the start of a core reset, which also resets this
  // unit, and has settled long before the first snapshot after it.
  cdc_sync #(.WIDTH(8)) u_core_number_sync (.clk(clk), .d(core_reset_number), .q(core_number));

  // The request leaves in the last cycle of C_COUNT, so the copy taken in
  // every cycle of that state ends as next_seq of the send cycle.
  always_ff @(posedge clk) begin
    if (cmd_state == C_COUNT) count_sequence <= next_seq;
  end

  // snapshot holding registers, kept through a bridge reset
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_bytes      <= '0;
      snap_violations <= '0;
      snap_sequence   <= '0;
      snap_taken      <= 1'b0;
      snap_cleared    <= 1'b0;
      snap_number     <= '0;
      snap_index      <= '0;
    end else begin
      if (cmd_state == C_COUNT_WAIT && answer_valid && snapshot_q) begin
        snap_bytes      <= answer_bytes;
        snap_violations <= answer_violations;
        snap_sequence   <= count_sequence;
        snap_taken      <= 1'b1;
        snap_cleared    <= count_op_q == CNT_READ_CLEAR;
        snap_number     <= core_number;
        snap_index      <= count_index_q;
      end
    end
  end

  // ==========================================================================
  // Write path requests
  // ==========================================================================
  // A ring record is one run of four words inside one stripe. Ring writes go
  // ahead of drain reads.
  typedef enum logic [1:0] {W_IDLE, W_RING, W_DRAIN} wr_state_t;

  wr_state_t  wr_state;
  logic [1:0] ring_word;
  logic       ring_chan;
  logic       ring_settled;

  assign ring_done   = wr_state == W_RING && wr_ready && ring_word == 2'd3;
  assign drain_issue = wr_state == W_DRAIN && wr_ready;
  assign wr_valid    = wr_state != W_IDLE;
  assign wr_last     = wr_state == W_DRAIN || ring_word == 2'd3;

  always_comb begin
    if (wr_state == W_DRAIN) begin
      wr_chan      = drain_chan;
      wr_cmd.kind  = CMD_DRAIN;
      wr_cmd.addr  = pa_sdram({drain_stripe, 8'b0});
      wr_cmd.mask  = 8'h00;
      wr_cmd.data  = 64'd0;
      wr_cmd.tag   = {SRC_HOST, 5'd0};
    end else begin
      wr_chan      = ring_chan;
      wr_cmd.kind  = CMD_WRITE;
      wr_cmd.addr  = pa_sdram({ring_slot[26:5], ring_word, 3'b000});
      wr_cmd.mask  = 8'hFF;
      wr_cmd.data  = {record[{ring_word, 1'b1}], record[{ring_word, 1'b0}]};
      wr_cmd.tag   = {SRC_RING, 5'd0};
    end
  end

  // the slot's channel settles one cycle before W_IDLE can start the run
  always_ff @(posedge clk) begin
    ring_chan    <= pa_channel(ring_slot);
    ring_settled <= ring_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_state  <= W_IDLE;
      ring_word <= '0;
    end else begin
      case (wr_state)
        W_IDLE: begin
          ring_word <= '0;
          if (ring_settled && ring_pending) wr_state <= W_RING;
          else if (drain_request)           wr_state <= W_DRAIN;
        end
        W_RING: begin
          if (wr_ready) ring_word <= ring_word + 2'd1;
          if (ring_done) wr_state <= W_IDLE;
        end
        W_DRAIN: if (wr_ready) wr_state <= W_IDLE;
        default: wr_state <= W_IDLE;
      endcase
    end
  end

endmodule
