// ============================================================================
// tb_rgmii_port.sv : behavioral PHY and go-back-N transport sender
// ============================================================================

`timescale 1ns / 1ps

module tb_rgmii_port #(
  parameter int  PORT        = 0,
  parameter int  MAX_WRITES  = 4096,
  parameter int  MAX_PACKETS = 16384,
  parameter int  WINDOW      = 32
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  `include "tb_pattern.svh"

  // ==========================================================================
  // Controls set by the testbench
  // ==========================================================================
  real    ppm          = 0.0;       // receive clock offset
  real    jitter_ns    = 0.0;       // peak, uniform per edge
  bit     clock_run    = 1'b1;
  real    period_scale = 1.0;       // 1.0 is 125 MHz
  real    tx_sample_ns = 2.0;       // PHY's own transmit delay after TXC edges
  int     rnr_backoff_ns = 2000;
  bit     rnr_ignore   = 1'b0;      // keep the window going on RNR
  int     timeout_ns   = 200000;
  bit     inband_link  = 1'b1;      // in-band status during inter-frame
  logic [7:0] inband_status = 8'hDD;  // link up, 1000 Mb/s, full duplex
  bit     paused       = 1'b0;      // no new frame starts
  int     drop_acks    = 0;         // ACK frames still to be lost
  bit     tx_cut_allowed = 1'b0;    // transmit domain in reset, cut frames expected

  // ==========================================================================
  // Write and packet lists
  // ==========================================================================
  logic [15:0] w_id   [MAX_WRITES];
  logic [23:0] w_key  [MAX_WRITES];
  logic [63:0] w_va   [MAX_WRITES];
  logic [31:0] w_len  [MAX_WRITES];
  int          n_writes = 0;

  int          p_write [MAX_PACKETS];
  logic [7:0]  p_op    [MAX_PACKETS];
  logic [63:0] p_va    [MAX_PACKETS];
  int          p_len   [MAX_PACKETS];
  int          p_off   [MAX_PACKETS];
  realtime     p_end   [MAX_PACKETS];   // last FCS byte at the pins, last send
  int          n_packets = 0;

  logic [23:0] psn_base;
  int          send_ptr = 0;            // next packet to send
  int          acked = 0;               // packets acknowledged
  int          sync_index = 0;          // packet carrying SYNC
  realtime     last_progress = 0;
  realtime     hold_until = 0;

  int          frames_sent = 0;
  int          acks_seen = 0;
  int          naks_seen = 0;
  int          rnrs_seen = 0;
  int          bad_tx_frames = 0;
  int          cut_tx_frames = 0;
  int          acks_dropped = 0;
  int          restarts = 0;
  int          restart_write = 0;       // first write sent again after the last restart

  // times at which the stream moved: acknowledgements that advance, and
  // sends that start it from idle, with the packets still open after each
  localparam int PROGRESS = 65536;
  realtime     progress_time [PROGRESS];
  int          progress_open [PROGRESS];
  int          progress_count = 0;

  task automatic note_progress();
    if (progress_count < PROGRESS) begin
      progress_time[progress_count] = $realtime;
      progress_open[progress_count] = send_ptr - acked;
      progress_count++;
    end
  endtask

  initial psn_base = 24'h000100 * 24'(PORT + 1);

  task automatic add_write(input logic [15:0] id, input logic [23:0] key, input logic [63:0] va,
                           input logic [31:0] len, input int seg);
    int offset;
    int size;
    int slot;
    if (n_writes - writes_acked() >= MAX_WRITES) $fatal(1, "port %0d: write list full", PORT);
    w_id[n_writes % MAX_WRITES]  = id;
    w_key[n_writes % MAX_WRITES] = key;
    w_va[n_writes % MAX_WRITES]  = va;
    w_len[n_writes % MAX_WRITES] = len;
    offset = 0;
    do begin
      size = (int'(len) - offset > seg) ? seg : int'(len) - offset;
      if (n_packets - acked >= MAX_PACKETS) $fatal(1, "port %0d: packet list full", PORT);
      slot = n_packets % MAX_PACKETS;
      p_write[slot] = n_writes;
      p_va[slot]    = va + 64'(offset);
      p_len[slot]   = size;
      p_off[slot]   = offset;
      if (int'(len) <= seg)               p_op[slot] = 8'h01;
      else if (offset == 0)               p_op[slot] = 8'h02;
      else if (offset + size == int'(len)) p_op[slot] = 8'h04;
      else                                p_op[slot] = 8'h03;
      n_packets++;
      offset += size;
    end while (offset < int'(len));
    n_writes++;
  endtask

  // end of each write's last transmitted frame, for completion latency
  task automatic dump_ends(input int fd);
    realtime last [MAX_WRITES];
    int first;
    int slot;
    first = n_writes > MAX_WRITES ? n_writes - MAX_WRITES : 0;
    for (int w = 0; w < MAX_WRITES; w++) last[w] = 0;
    for (int i = (n_packets > MAX_PACKETS ? n_packets - MAX_PACKETS : 0); i < n_packets; i++) begin
      slot = i % MAX_PACKETS;
      if (p_write[slot] >= first && p_end[slot] > last[p_write[slot] % MAX_WRITES])
        last[p_write[slot] % MAX_WRITES] = p_end[slot];
    end
    for (int w = first; w < n_writes; w++)
      $fwrite(fd, "%0d %04x %0t\n", PORT, w_id[w % MAX_WRITES], last[w % MAX_WRITES]);
  endtask

  function automatic bit idle();
    return acked == n_packets;
  endfunction

  function automatic logic [15:0] id_of(input int index);
    return w_id[index % MAX_WRITES];
  endfunction

  // the lists are rings, so a long run reuses the slots of acknowledged writes
  function automatic int writes_acked();
    return acked == 0 ? 0 : p_write[(acked - 1) % MAX_PACKETS] + 1;
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  logic [7:0] frame [2048];
  int         frame_len;

  task automatic build_frame(input int index);
    int          n;
    int          write;
    int          slot;
    logic [15:0] ip_len;
    logic [31:0] sum;
    logic [31:0] crc;
    logic [23:0] psn;
    slot  = index % MAX_PACKETS;
    write = p_write[slot] % MAX_WRITES;
    psn   = psn_base + 24'(index);
    n = 0;
    // preamble and SFD
    for (int i = 0; i < 7; i++) frame[n++] = 8'h55;
    frame[n++] = 8'hD5;
    // Ethernet
    frame[n++] = 8'h02; frame[n++] = 8'h00; frame[n++] = 8'h00;
    frame[n++] = 8'h00; frame[n++] = 8'h00; frame[n++] = 8'(8'h10 + PORT);
    frame[n++] = 8'h02; frame[n++] = 8'h00; frame[n++] = 8'h00;
    frame[n++] = 8'h00; frame[n++] = 8'h01; frame[n++] = 8'(PORT);
    frame[n++] = 8'h08; frame[n++] = 8'h00;
    // IPv4
    ip_len = 16'(20 + 8 + 32 + p_len[slot]);
    frame[n++] = 8'h45; frame[n++] = 8'h00;
    frame[n++] = ip_len[15:8]; frame[n++] = ip_len[7:0];
    frame[n++] = 8'h00; frame[n++] = 8'h00;
    frame[n++] = 8'h40; frame[n++] = 8'h00;
    frame[n++] = 8'h40; frame[n++] = 8'h11;
    frame[n++] = 8'h00; frame[n++] = 8'h00;             // checksum below
    frame[n++] = 8'd10; frame[n++] = 8'd0; frame[n++] = 8'(PORT); frame[n++] = 8'd2;
    frame[n++] = 8'd10; frame[n++] = 8'd0; frame[n++] = 8'(PORT); frame[n++] = 8'd1;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {16'h0, frame[22 + i], frame[23 + i]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[32] = ~sum[15:8];
    frame[33] = ~sum[7:0];
    // UDP
    frame[n++] = 8'hAB; frame[n++] = 8'h01;
    frame[n++] = 8'hAB; frame[n++] = 8'h00;
    frame[n++] = 8'((ip_len - 20) >> 8); frame[n++] = 8'(ip_len - 20);
    frame[n++] = 8'h00; frame[n++] = 8'h00;
    // transport header
    frame[n++] = p_op[slot];
    frame[n++] = (index == sync_index) ? 8'h80 : 8'h00;
    frame[n++] = w_id[write][15:8]; frame[n++] = w_id[write][7:0];
    frame[n++] = 8'h00; frame[n++] = psn[23:16]; frame[n++] = psn[15:8]; frame[n++] = psn[7:0];
    frame[n++] = 8'h00; frame[n++] = w_key[write][23:16];
    frame[n++] = w_key[write][15:8]; frame[n++] = w_key[write][7:0];
    for (int i = 7; i >= 0; i--) frame[n++] = p_va[slot][8*i +: 8];
    for (int i = 3; i >= 0; i--) frame[n++] = w_len[write][8*i +: 8];
    frame[n++] = 8'(p_len[slot] >> 8); frame[n++] = 8'(p_len[slot]);
    for (int i = 0; i < 6; i++) frame[n++] = 8'h00;
    // payload
    for (int i = 0; i < p_len[slot]; i++)
      frame[n++] = payload_byte(PORT, w_id[write], 32'(p_off[slot] + i));
    // FCS over the frame after the SFD, least significant byte first
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n; i++) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[n++] = crc[8*i +: 8];
    frame_len = n;
  endtask

  // ==========================================================================
  // Receive clock and data, data centred between clock edges
  // ==========================================================================
  int      pos = 0;
  int      ifg = 12;
  bit      in_frame = 1'b0;
  int      sending = -1;
  logic    dv;
  logic [7:0] data_byte;

  task automatic next_byte();
    realtime now;
    now = $realtime;
    dv = 1'b0;
    data_byte = inband_link ? inband_status : 8'h00;
    if (in_frame) begin
      dv = 1'b1;
      data_byte = frame[pos++];
      if (pos == frame_len) begin
        in_frame = 1'b0;
        ifg = 12;
        p_end[sending % MAX_PACKETS] = now + 8.0;
      end
    end else if (ifg > 0) begin
      ifg--;
    end else if (send_ptr < n_packets && send_ptr - acked < WINDOW && now >= hold_until &&
                 !paused && inband_link && inband_status == 8'hDD) begin
      if (send_ptr == acked) last_progress = now;
      sending = send_ptr;
      build_frame(send_ptr);
      send_ptr++;
      if (send_ptr == acked + 1) note_progress();
      frames_sent++;
      in_frame = 1'b1;
      pos = 0;
      dv = 1'b1;
      data_byte = frame[pos++];
    end else if (acked < send_ptr && now - last_progress > realtime'(timeout_ns)) begin
      restart();
    end
  endtask

  // ==========================================================================
  // Stream restart
  // ==========================================================================
  // A front end that lost its link, or heard nothing until its timer ran out,
  // goes back to the first packet of the oldest write not acknowledged whole
  // and sends it with SYNC. The SYNC frame starts on the next RXC edge, or
  // after an inter-frame gap when a frame on the wire has to be cut.
  task automatic restart();
    int first;
    first = acked;
    if (first < n_packets) begin
      while (first > 0 && first > n_packets - MAX_PACKETS &&
             p_write[(first - 1) % MAX_PACKETS] == p_write[first % MAX_PACKETS])
        first--;
      restart_write = p_write[first % MAX_PACKETS];
    end else begin
      restart_write = n_writes;
    end
    acked         = first;
    send_ptr      = first;
    sync_index    = first;
    ifg           = in_frame ? 12 : 0;
    in_frame      = 1'b0;
    paused        = 1'b0;
    hold_until    = 0;
    last_progress = $realtime;
    restarts++;
    note_progress();
  endtask

  task automatic stop_clock();
    clock_run = 1'b0;
    in_frame  = 1'b0;
  endtask

  initial begin
    real t;
    real half;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    t = 3.0 + 1.7 * PORT;
    forever begin
      half = 4.0 * period_scale * (1.0 + ppm * 1.0e-6);
      // rising half: low nibble and DV
      #(t - 2.0 - $realtime);
      if (clock_run) begin
        next_byte();
        rx_ctl = dv;
        rxd    = data_byte[3:0];
      end
      #(t - $realtime);
      if (clock_run) rxc = 1'b1;
      t = t + half + jitter_ns * ($urandom_range(2000) / 1000.0 - 1.0) * 0.5;
      // falling half: high nibble and DV xor ER
      #(t - 2.0 - $realtime);
      if (clock_run) begin
        rx_ctl = dv;
        rxd    = data_byte[7:4];
      end
      #(t - $realtime);
      rxc = 1'b0;
      t = t + half;
    end
  end

  // ==========================================================================
  // Transmit side, frames from the card
  // ==========================================================================
  logic [7:0] rx_frame [2048];
  int         rx_len = 0;
  logic       rx_active = 1'b0;
  logic [3:0] low_nibble;
  logic       low_en;

  task automatic take_frame();
    logic [31:0] crc;
    logic [23:0] psn;
    int          index;
    int          start;
    // skip preamble up to the SFD
    start = 0;
    while (start < rx_len && rx_frame[start] == 8'h55) start++;
    if (start >= rx_len || rx_frame[start] != 8'hD5 || rx_len - start < 1 + 14 + 20 + 8 + 32 + 4) begin
      if (tx_cut_allowed) cut_tx_frames++;
      else                bad_tx_frames++;
      return;
    end
    start++;
    crc = 32'hFFFFFFFF;
    for (int i = start; i < rx_len - 4; i++) crc = crc32_byte(crc, rx_frame[i]);
    crc = ~crc;
    if ({rx_frame[rx_len-1], rx_frame[rx_len-2], rx_frame[rx_len-3], rx_frame[rx_len-4]} != crc) begin
      if (tx_cut_allowed) cut_tx_frames++;
      else                bad_tx_frames++;
      return;
    end
    psn   = {rx_frame[start + 47], rx_frame[start + 48], rx_frame[start + 49]};
    index = int'(24'(psn - psn_base));
    case (rx_frame[start + 42])
      8'h11: begin                              // ACK, cumulative
        acks_seen++;
        if (drop_acks > 0) begin
          drop_acks--;
          acks_dropped++;
        end else if (index + 1 > acked && index < n_packets) begin
          acked = index + 1;
          last_progress = $realtime;
          note_progress();
        end
      end
      8'h12: begin                              // NAK, PSN expected
        naks_seen++;
        if (index >= acked && index <= n_packets) begin
          acked = index;
          send_ptr = index;
          last_progress = $realtime;
        end
      end
      8'h13: begin                              // receiver not ready
        rnrs_seen++;
        // A sender that ignores RNR keeps its packets in flight and is
        // brought back only by the NAK of the first gap or by its timer.
        if (!rnr_ignore && index >= acked && index < n_packets) begin
          acked = index;
          send_ptr = index;
          hold_until = $realtime + realtime'(rnr_backoff_ns);
          last_progress = $realtime;
        end
      end
      default: bad_tx_frames++;
    endcase
  endtask

  always @(posedge txc) begin
    #(tx_sample_ns);
    low_nibble = txd;
    low_en     = tx_ctl;
  end

  always @(negedge txc) begin
    #(tx_sample_ns);
    if (low_en) begin
      if (rx_len < 2048) rx_frame[rx_len] = {txd, low_nibble};
      rx_len++;
      rx_active = 1'b1;
    end else if (rx_active) begin
      take_frame();
      rx_len = 0;
      rx_active = 1'b0;
    end
  end

endmodule
