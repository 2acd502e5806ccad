// ============================================================================
// tb_port.sv : port receive and reply path testbench
// ============================================================================

`timescale 1ps/1ps

module tb_port;
  import atb_pkg::*;
  import port_pkg::*;

  localparam int ACK_DELAY = 1250;

  // ==========================================================================
  // Clocks and stimulus controls
  // ==========================================================================
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_clk = 1'b0;
  real  rx_half_ps = 4000.0;
  bit   rx_running = 1'b1;
  string broken;

  always #4000 tx_clk = ~tx_clk;
  always #5556 core_clk = ~core_clk;

  initial begin
    forever begin
      if (rx_running) begin
        #(rx_half_ps);
        rx_clk = ~rx_clk;
      end else begin
        #1000;
      end
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        rx_rst = 1'b1;
  logic        tx_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        gmii_rx_dv = 1'b0;
  logic        gmii_rx_er = 1'b0;
  logic [7:0]  gmii_rxd = 8'hDD;
  logic        reply_valid;
  reply_t      reply;
  logic        reply_pop;
  logic        desc_valid;
  frame_desc_t desc;
  logic        desc_pop = 1'b0;
  logic        buf_rd = 1'b0;
  logic [11:0] buf_addr = '0;
  buf_word_t   buf_data;
  logic        word_freed = 1'b0;
  logic        frame_done = 1'b0;
  logic        first_resolved = 1'b0;
  logic        write_closed = 1'b0;
  logic        port_enable = 1'b1;
  logic [15:0] backlog_limit = 16'd3600;
  logic [3:0]  walk_limit = 4'd3;
  logic        sweep_busy = 1'b0;
  logic [11:0] sweep_index = '0;
  logic        phy_int_n = 1'b1;
  logic        hold_request = 1'b0;
  logic        port_up;
  logic        port_lost;
  logic        rx_running_core;
  logic        need_sync;
  logic [COUNTERS-1:0][31:0] counters;
  logic        gmii_tx_en;
  logic        gmii_tx_er;
  logic [7:0]  gmii_txd;

  port_rx #(.ACK_DELAY(ACK_DELAY)) dut (
    .rx_clk (rx_clk), .rx_rst (rx_rst),
    .gmii_rx_dv (gmii_rx_dv), .gmii_rx_er (gmii_rx_er), .gmii_rxd (gmii_rxd),
    .tx_clk (tx_clk), .tx_rst (tx_rst),
    .reply_valid (reply_valid), .reply (reply), .reply_pop (reply_pop),
    .core_clk (core_clk), .core_rst (core_rst),
    .desc_valid (desc_valid), .desc (desc), .desc_pop (desc_pop), .desc_pending (),
    .buf_rd (buf_rd), .buf_addr (buf_addr), .buf_data (buf_data),
    .word_freed (word_freed), .frame_done (frame_done), .first_resolved (first_resolved),
    .write_closed (write_closed),
    .port_enable (port_enable), .backlog_limit (backlog_limit), .walk_limit (walk_limit),
    .sweep_busy (sweep_busy), .sweep_index (sweep_index),
    .phy_int_n (phy_int_n), .hold_request (hold_request),
    .port_up (port_up), .port_lost (port_lost), .rx_running (rx_running_core),
    .need_sync (need_sync), .counters (counters)
  );

  port_tx u_tx (
    .clk (tx_clk), .rst (tx_rst), .enable (port_enable),
    .reply_valid (reply_valid), .reply (reply), .reply_pop (reply_pop),
    .gmii_tx_en (gmii_tx_en), .gmii_tx_er (gmii_tx_er), .gmii_txd (gmii_txd)
  );

  // ==========================================================================
  // Checking helpers
  // ==========================================================================
  int errors = 0;

  task automatic check(input string what, input bit ok);
    if (ok) $display("ok    %s", what);
    else begin
      $display("ERROR: %s (at %0t)", what, $time);
      errors++;
    end
  endtask

  function automatic logic [31:0] crc_of(input logic [7:0] bytes[$]);
    logic [31:0] c;
    c = '1;
    foreach (bytes[i]) c = crc32_byte(c, bytes[i]);
    return ~c;
  endfunction

  function automatic logic [15:0] ip_sum(input logic [7:0] bytes[$], input int first);
    logic [31:0] s;
    s = 0;
    for (int i = 0; i < 20; i += 2) s += {bytes[first+i], bytes[first+i+1]};
    s = (s & 32'hFFFF) + (s >> 16);
    s = (s & 32'hFFFF) + (s >> 16);
    return ~s[15:0];
  endfunction

  function automatic logic [7:0] pay_byte(input int psn, input int i);
    return 8'(psn * 37 + i * 11 + (i >> 8));
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  localparam logic [47:0] CARD_MAC = 48'h02_00_00_00_0A_01;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_0B_02;
  localparam logic [31:0] CARD_IP  = 32'hC0A8_0A01;
  localparam logic [31:0] PEER_IP  = 32'hC0A8_0A02;
  localparam logic [15:0] PEER_UDP = 16'hC123;

  typedef enum int {C_NONE, C_FCS, C_IPSUM, C_UDP, C_RXER} corrupt_t;

  typedef struct packed {
    logic [7:0]  opcode;
    logic        sync;
    logic [31:0] psn;
    logic [15:0] write_id;
    logic [23:0] key;
    logic [63:0] va;
    logic [31:0] total_len;
    logic [31:0] pay_len;
  } packet_t;

  function automatic packet_t packet(input logic [7:0] opcode, input int psn, input int pay_len,
                                     input logic [63:0] va);
    packet_t p;
    p.opcode    = opcode;
    p.sync      = 1'b0;
    p.psn       = psn;
    p.write_id  = 16'(psn * 3);
    p.key       = 24'h123_456 ^ 24'(psn);
    p.va        = va;
    p.total_len = 32'(pay_len * 4);
    p.pay_len   = pay_len;
    return p;
  endfunction

  function automatic void build(input packet_t p, input corrupt_t corrupt, ref logic [7:0] f[$]);
    int ip_len;
    logic [15:0] sum;
    logic [31:0] fcs;
    f = {};
    ip_len = 20 + 8 + 32 + p.pay_len;
    for (int i = 5; i >= 0; i--) f.push_back(CARD_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(PEER_MAC[8*i +: 8]);
    f.push_back(8'h08); f.push_back(8'h00);
    // IPv4
    f.push_back(8'h45); f.push_back(8'h00);
    f.push_back(8'(ip_len >> 8)); f.push_back(8'(ip_len));
    f.push_back(8'h12); f.push_back(8'h34); f.push_back(8'h40); f.push_back(8'h00);
    f.push_back(8'd64); f.push_back(8'd17); f.push_back(8'h00); f.push_back(8'h00);
    for (int i = 3; i >= 0; i--) f.push_back(PEER_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) f.push_back(CARD_IP[8*i +: 8]);
    sum = ip_sum(f, 14);
    if (corrupt == C_IPSUM) sum = sum ^ 16'h0100;
    f[24] = sum[15:8];
    f[25] = sum[7:0];
    // UDP
    f.push_back(PEER_UDP[15:8]); f.push_back(PEER_UDP[7:0]);
    f.push_back(corrupt == C_UDP ? 8'hAB : TRANSPORT_UDP_PORT[15:8]);
    f.push_back(corrupt == C_UDP ? 8'h01 : TRANSPORT_UDP_PORT[7:0]);
    f.push_back(8'((ip_len - 20) >> 8)); f.push_back(8'(ip_len - 20));
    f.push_back(8'h00); f.push_back(8'h00);
    // transport header
    f.push_back(p.opcode);
    f.push_back(p.sync ? 8'h80 : 8'h00);
    f.push_back(p.write_id[15:8]); f.push_back(p.write_id[7:0]);
    f.push_back(8'h00);
    for (int i = 2; i >= 0; i--) f.push_back(8'(p.psn >> (8 * i)));
    f.push_back(8'h00);
    for (int i = 2; i >= 0; i--) f.push_back(p.key[8*i +: 8]);
    for (int i = 7; i >= 0; i--) f.push_back(p.va[8*i +: 8]);
    for (int i = 3; i >= 0; i--) f.push_back(p.total_len[8*i +: 8]);
    f.push_back(8'(p.pay_len >> 8)); f.push_back(8'(p.pay_len));
    repeat (6) f.push_back(8'h00);
    for (int i = 0; i < p.pay_len; i++) f.push_back(pay_byte(p.psn, i));
    fcs = crc_of(f);
    if (corrupt == C_FCS) fcs = fcs ^ 32'h0000_0010;
    for (int i = 0; i < 4; i++) f.push_back(fcs[8*i +: 8]);
  endfunction

  // GMII sender
  task automatic send(input packet_t p, input corrupt_t corrupt = C_NONE);
    logic [7:0] f[$];
    build(p, corrupt, f);
    @(posedge rx_clk);
    for (int i = 0; i < 8; i++) begin
      gmii_rx_dv <= 1'b1;
      gmii_rxd   <= (i == 7) ? 8'hD5 : 8'h55;
      @(posedge rx_clk);
    end
    foreach (f[i]) begin
      gmii_rxd   <= f[i];
      gmii_rx_er <= (corrupt == C_RXER) && (i == 50);
      @(posedge rx_clk);
    end
    gmii_rx_dv <= 1'b0;
    gmii_rx_er <= 1'b0;
    gmii_rxd   <= 8'hDD;
    repeat (12) @(posedge rx_clk);
  endtask

  // ==========================================================================
  // Core side model
  // ==========================================================================
  packet_t expected_q[$];
  int      tb_commit = 0;          // expected start word of the next frame
  bit      core_stall = 1'b0;
  bit      core_read_hold = 1'b0;   // a popped frame waits with its first page resolved
  int      frames_read = 0;
  logic [7:0] data_flip = 8'h00;
  int      desc_errors = 0;
  int      data_errors = 0;
  logic [1:0] read_pipe = '0;
  int      index_pipe [3];
  buf_word_t words [512];

  always @(posedge core_clk) begin
    read_pipe     <= {read_pipe[0], buf_rd};
    index_pipe[1] <= index_pipe[0];
    index_pipe[2] <= index_pipe[1];
  end

  always @(negedge core_clk) if (read_pipe[1]) words[index_pipe[2]] = buf_data;

  initial begin
    forever begin
      @(negedge core_clk);
      if (desc_valid && !core_stall && rx_running_core) begin
        frame_desc_t d;
        packet_t     e;
        int          n;
        d = desc;
        @(posedge core_clk);
        desc_pop       <= 1'b1;
        @(posedge core_clk);
        desc_pop       <= 1'b0;
        first_resolved <= broken != "first";
        @(posedge core_clk);
        first_resolved <= 1'b0;
        while (core_read_hold) @(posedge core_clk);
        if (expected_q.size() == 0) begin
          $display("ERROR: unexpected descriptor, opcode %h va %h", d.opcode, d.va);
          desc_errors++;
          continue;
        end
        e = expected_q.pop_front();
        if (d.opcode !== e.opcode || d.sync !== e.sync || d.write_id !== e.write_id || d.key !== e.key
            || d.va !== e.va || d.total_len !== e.total_len || d.pay_len !== 11'(e.pay_len)
            || d.start !== 12'(tb_commit)) begin
          $display("ERROR: descriptor mismatch psn %0d: got op %h sync %b id %h key %h va %h len %0d pay %0d start %0d, start expected %0d",
                   e.psn, d.opcode, d.sync, d.write_id, d.key, d.va, d.total_len, d.pay_len, d.start, tb_commit);
          desc_errors++;
        end
        n = (e.pay_len + 3) / 4;
        for (int w = 0; w < n; w++) begin
          buf_rd        <= 1'b1;
          buf_addr      <= 12'(d.start + w);
          index_pipe[0] <= w;
          @(posedge core_clk);
        end
        buf_rd <= 1'b0;
        repeat (3) @(posedge core_clk);
        for (int w = 0; w < n; w++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int  i;
            bit  valid;
            i     = 4 * w + lane;
            valid = i < e.pay_len;
            if (words[w].lanes[3-lane] !== valid
                || (valid && words[w].data[31-8*lane -: 8] !== (pay_byte(e.psn, i) ^ data_flip))) begin
              if (data_errors < 10)
                $display("ERROR: buffer psn %0d byte %0d lane valid %b data %h", e.psn, i,
                         words[w].lanes[3-lane], words[w].data[31-8*lane -: 8]);
              data_errors++;
            end
          end
        end
        tb_commit = (tb_commit + n) % BUF_WORDS;
        for (int w = 0; w < n; w++) begin
          word_freed <= 1'b1;
          @(posedge core_clk);
        end
        word_freed   <= 1'b0;
        frame_done   <= 1'b1;
        write_closed <= op_is_last(e.opcode);
        @(posedge core_clk);
        frame_done   <= 1'b0;
        write_closed <= 1'b0;
        frames_read++;
      end
    end
  end

  // ==========================================================================
  // Reply monitor on the GMII transmit side
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  opcode;
    logic [31:0] psn;
    logic [63:0] at;
  } seen_t;

  seen_t replies[$];
  int    tx_errors = 0;
  int    idle_run = 100;

  initial begin
    logic [7:0] f[$];
    forever begin
      @(negedge tx_clk);
      if (gmii_tx_en) begin
        if (idle_run < 12) begin
          $display("ERROR: transmit gap of %0d cycles", idle_run);
          tx_errors++;
        end
        f = {};
        while (gmii_tx_en) begin
          f.push_back(gmii_txd);
          @(negedge tx_clk);
        end
        idle_run = 1;
        decode(f);
      end else begin
        idle_run++;
      end
    end
  end

  task automatic decode(input logic [7:0] raw[$]);
    logic [7:0] f[$];
    logic [31:0] fcs;
    seen_t s;
    bit ok;
    ok = raw.size() == 86;
    for (int i = 0; i < 8 && ok; i++) ok = raw[i] == ((i == 7) ? 8'hD5 : 8'h55);
    if (!ok) begin
      $display("ERROR: transmit frame of %0d bytes with a bad preamble", raw.size());
      tx_errors++;
      return;
    end
    for (int i = 8; i < raw.size() - 4; i++) f.push_back(raw[i]);
    fcs = crc_of(f);
    ok = {raw[85], raw[84], raw[83], raw[82]} == (fcs ^ {31'd0, broken == "txfcs"});
    ok &= {f[0], f[1], f[2], f[3], f[4], f[5]} == PEER_MAC;
    ok &= {f[6], f[7], f[8], f[9], f[10], f[11]} == CARD_MAC;
    ok &= {f[12], f[13]} == 16'h0800 && f[14] == 8'h45 && {f[16], f[17]} == 16'd60 && f[23] == 8'd17;
    ok &= ip_sum(f, 14) == 16'h0000;
    ok &= {f[26], f[27], f[28], f[29]} == CARD_IP && {f[30], f[31], f[32], f[33]} == PEER_IP;
    ok &= {f[34], f[35]} == TRANSPORT_UDP_PORT && {f[36], f[37]} == PEER_UDP && {f[38], f[39]} == 16'd40;
    ok &= {f[40], f[41]} == 16'h0000;
    if (!ok) begin
      $display("ERROR: transmit frame fields or FCS wrong");
      tx_errors++;
    end
    s.opcode = f[42];
    s.psn    = {8'h00, f[47], f[48], f[49]};
    s.at     = $time;
    replies.push_back(s);
  endtask

  function automatic string op_name(input logic [7:0] op);
    case (op)
      OP_ACK:  return "ACK";
      OP_NAK:  return "NAK";
      OP_RNR:  return "RNR";
      default: return "???";
    endcase
  endfunction

  // next reply, within a time limit
  task automatic expect_reply(input string what, input logic [7:0] op, input int psn, input time limit);
    time start;
    start = $time;
    while (replies.size() == 0 && $time - start < limit) @(posedge core_clk);
    if (replies.size() == 0) begin
      check($sformatf("%s: %s %0d within %0.1f us", what, op_name(op), psn, real'(limit) / 1.0e6), 1'b0);
    end else begin
      seen_t s;
      s = replies.pop_front();
      check($sformatf("%s: %s %0d (got %s %0d after %0.2f us)", what, op_name(op), psn,
                      op_name(s.opcode), s.psn, real'(s.at - start) / 1.0e6),
            s.opcode == op && s.psn == psn);
    end
  endtask

  task automatic expect_quiet(input string what, input time span);
    time start;
    start = $time;
    while ($time - start < span) @(posedge core_clk);
    check($sformatf("%s: no reply", what), replies.size() == 0);
    while (replies.size() != 0) void'(replies.pop_front());
  endtask

  task automatic pause(input time span);
    time start;
    start = $time;
    while ($time - start < span) @(posedge core_clk);
  endtask

  task automatic wait_drained(input time limit);
    time start;
    start = $time;
    while ((expected_q.size() != 0 || desc_valid) && $time - start < limit) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
  endtask

  function automatic int counter(input int index);
    return int'(counters[index]);
  endfunction

  task automatic settle_counters();
    repeat (30) @(posedge core_clk);
  endtask

  // send and expect acceptance
  task automatic accept(input packet_t p);
    expected_q.push_back(p);
    send(p);
  endtask

  `include "tb_port_cases.svh"

endmodule
