// ============================================================================
// tb_full.svh : streamed traffic, paced drain and checks for long runs
// ============================================================================

// ============================================================================
// Pool layout
// ============================================================================
localparam int FULL_PHASES  = 64;
localparam int FULL_PENDING = 4096;
localparam int FULL_PACKETS = 16384;

int      full_data_pages = 0;
longint  full_multiplier = 1;
longint  full_inverse = 1;
int      full_step = 1;
int      full_offset = 0;
int      full_table_base = 0;
int      full_ring_base = 0;
int      full_port_pages = 0;
int      full_leaves = 0;
bit      full_blocked = 1'b0;       // each port's pages in one block, else interleaved
int      full_errors = 0;
bit      full_active = 1'b0;

// a planted fault shows that each check can fail: data, drain, ring,
// completion, table or outside
string   full_plant = "";
initial if (!$value$plusargs("full_plant=%s", full_plant)) full_plant = "";

task automatic full_error(input string message);
  full_errors++;
  if (full_errors <= 30) $display("%0t tb_full: %s", $time, message);
endtask

function automatic int full_ppn(input int port, input int rpn);
  longint x;
  x = full_blocked ? longint'(port) * full_port_pages + rpn : longint'(rpn) * 4 + port;
  return int'((x * full_multiplier) % full_data_pages) * full_step + full_offset;
endfunction

// port * 2^20 + rpn of a data page, or -1
function automatic int full_page_owner(input int ppn);
  longint y;
  longint x;
  if (ppn < full_offset || (ppn - full_offset) % full_step != 0) return -1;
  y = (ppn - full_offset) / full_step;
  if (y >= full_data_pages) return -1;
  x = (y * full_inverse) % full_data_pages;
  if (full_blocked) return int'(x / full_port_pages) * (1 << 20) + int'(x % full_port_pages);
  return int'(x % 4) * (1 << 20) + int'(x / 4);
endfunction

function automatic int full_root(input int port);
  return full_table_base + port * (1 + full_leaves);
endfunction

function automatic logic [63:0] full_pte(input int ppn);
  return {1'b1, 47'b0, 16'(ppn)};
endfunction

// ============================================================================
// Traffic phases, one list per port
// ============================================================================
int      phase_count = 0;
int      phase_id     [FULL_PHASES];
longint  phase_start  [FULL_PHASES];
longint  phase_span   [FULL_PHASES];
int      phase_stride [FULL_PHASES];
int      phase_payload    [FULL_PHASES];
bit      phase_hit    [FULL_PHASES];
int      phase_lengths [FULL_PHASES][8];
int      phase_kinds  [FULL_PHASES];
int      phase_cycle  [FULL_PHASES];
int      phase_issued [FULL_PHASES];

int      port_phases [4][FULL_PHASES];
int      port_phase_count [4];
int      port_phase_now [4];

// expected completions, in the order of each port's writes
int      pending_phase [4][FULL_PENDING];
int      pending_write [4][FULL_PENDING];
int      pending_len   [4][FULL_PENDING];
longint  pending_va    [4][FULL_PENDING];
int      pending_packet [4][FULL_PENDING];
int      pending_head [4];
int      pending_tail [4];
int      pending_most [4];

// placed bytes of aborted writes, by port * 2^32 + phase * 2^24 + write
int      aborted_placed [longint];
bit      abort_allowed [4];
bit      placed_whole [longint];

longint  completed_end [4];
int      drain_next [4];

initial begin
  for (int p = 0; p < 4; p++) begin
    port_phase_count[p] = 0;
    port_phase_now[p]   = 0;
    pending_head[p]     = 0;
    pending_tail[p]     = 0;
    pending_most[p]     = 0;
    abort_allowed[p]    = 1'b0;
    completed_end[p]    = 0;
    drain_next[p]       = 0;
  end
end

function automatic longint full_region_base(input int port);
  return longint'(port + 1) << 32;
endfunction

// write n of a phase as its region offset and length, length 0 past the end
task automatic phase_write(input int phase, input int n, output longint offset, output int length);
  int k;
  if (phase_stride[phase] == 0) begin
    k      = n % phase_kinds[phase];
    offset = phase_start[phase] + longint'(n / phase_kinds[phase]) * phase_cycle[phase];
    for (int j = 0; j < k; j++) offset += phase_lengths[phase][j];
    length = phase_lengths[phase][k];
    if (offset >= phase_start[phase] + phase_span[phase]) length = 0;
    else if (offset + length > phase_start[phase] + phase_span[phase]) length = int'(phase_start[phase] + phase_span[phase] - offset);
  end else begin
    offset = phase_start[phase] + longint'(n) * phase_stride[phase];
    length = phase_lengths[phase][0];
    if (offset + length > phase_start[phase] + phase_span[phase]) length = 0;
  end
endtask

// payload byte at a region offset, or -1 where no issued write covers it
function automatic int expected_byte(input int port, input longint offset);
  longint relative;
  longint rest;
  int     n;
  int     inside_offset;
  int     phase;
  for (int i = 0; i < port_phase_count[port]; i++) begin
    phase = port_phases[port][i];
    if (offset < phase_start[phase] || offset >= phase_start[phase] + phase_span[phase]) continue;
    relative = offset - phase_start[phase];
    if (phase_stride[phase] == 0) begin
      n = int'(relative / phase_cycle[phase]) * phase_kinds[phase];
      rest = relative % phase_cycle[phase];
      for (int j = 0; j < phase_kinds[phase]; j++) begin
        if (rest < phase_lengths[phase][j]) break;
        rest -= phase_lengths[phase][j];
        n++;
      end
      inside_offset = int'(rest);
    end else begin
      n      = int'(relative / phase_stride[phase]);
      inside_offset = int'(relative % phase_stride[phase]);
      if (inside_offset >= phase_lengths[phase][0]) return -1;
    end
    if (n >= phase_issued[phase]) return -1;
    if (aborted_placed.exists(longint'(port) * (64'd1 << 32) + longint'(phase) * (1 << 24) + n) &&
        inside_offset >= aborted_placed[longint'(port) * (64'd1 << 32) + longint'(phase) * (1 << 24) + n])
      return -1;
    return int'(payload_byte(port, 16'(phase_id[phase] + n), 32'(inside_offset)));
  end
  return -1;
endfunction

// ============================================================================
// Sender access by port number
// ============================================================================
function automatic int phy_unsent(input int port);
  case (port)
    0: return u_phy0.n_packets - u_phy0.send_ptr;
    1: return u_phy1.n_packets - u_phy1.send_ptr;
    2: return u_phy2.n_packets - u_phy2.send_ptr;
    default: return u_phy3.n_packets - u_phy3.send_ptr;
  endcase
endfunction

function automatic int phy_unacked(input int port);
  case (port)
    0: return u_phy0.n_packets - u_phy0.acked;
    1: return u_phy1.n_packets - u_phy1.acked;
    2: return u_phy2.n_packets - u_phy2.acked;
    default: return u_phy3.n_packets - u_phy3.acked;
  endcase
endfunction

function automatic int phy_packets(input int port);
  case (port)
    0: return u_phy0.n_packets;
    1: return u_phy1.n_packets;
    2: return u_phy2.n_packets;
    default: return u_phy3.n_packets;
  endcase
endfunction

function automatic realtime phy_end(input int port, input int packet);
  case (port)
    0: return u_phy0.p_end[packet % FULL_PACKETS];
    1: return u_phy1.p_end[packet % FULL_PACKETS];
    2: return u_phy2.p_end[packet % FULL_PACKETS];
    default: return u_phy3.p_end[packet % FULL_PACKETS];
  endcase
endfunction

function automatic real phy_ppm(input int port);
  case (port)
    0: return u_phy0.ppm;
    1: return u_phy1.ppm;
    2: return u_phy2.ppm;
    default: return u_phy3.ppm;
  endcase
endfunction

task automatic phy_add(input int port, input logic [15:0] id, input logic [23:0] key,
                       input logic [63:0] va, input int length, input int seg);
  case (port)
    0: u_phy0.add_write(id, key, va, 32'(length), seg);
    1: u_phy1.add_write(id, key, va, 32'(length), seg);
    2: u_phy2.add_write(id, key, va, 32'(length), seg);
    default: u_phy3.add_write(id, key, va, 32'(length), seg);
  endcase
  writes[port]++;
endtask

// ============================================================================
// Stream generator
// ============================================================================
bit      streams_on = 1'b0;

task automatic stream_step(input int port);
  int     phase;
  int     n;
  longint offset;
  int     length;
  if (port_phase_now[port] >= port_phase_count[port]) return;
  if (phy_unsent(port) >= 48 || phy_unacked(port) >= FULL_PACKETS / 2) return;
  if (pending_tail[port] - pending_head[port] >= FULL_PENDING / 2) return;
  phase = port_phases[port][port_phase_now[port]];
  n  = phase_issued[phase];
  phase_write(phase, n, offset, length);
  if (length == 0) begin
    port_phase_now[port]++;
    return;
  end
  phy_add(port, 16'(phase_id[phase] + n), 24'(((16 + port) << 12) | (12'h100 + port)),
          64'(full_region_base(port) + offset), length, phase_payload[phase]);
  pending_phase[port][pending_tail[port] % FULL_PENDING]  = phase;
  pending_write[port][pending_tail[port] % FULL_PENDING]  = n;
  pending_len[port][pending_tail[port] % FULL_PENDING]    = length;
  pending_va[port][pending_tail[port] % FULL_PENDING]     = full_region_base(port) + offset;
  pending_packet[port][pending_tail[port] % FULL_PENDING] = phy_packets(port) - 1;
  pending_tail[port]++;
  phase_issued[phase]++;
endtask

function automatic bit streams_issued();
  for (int p = 0; p < 4; p++) if (port_phase_now[p] < port_phase_count[p]) return 1'b0;
  return 1'b1;
endfunction

always @(posedge ft_clk) begin
  if (streams_on) begin
    for (int p = 0; p < 4; p++) stream_step(p);
  end
end

// ============================================================================
// Completion check, latency and rates
// ============================================================================
localparam real WARMUP_NS = 100000.0;

int      full_sequence = -1;
int      ring_first = -1;
longint  port_bytes [4];
int      port_writes [4];
realtime port_first [4];
realtime port_last [4];
longint  window_bytes [4];
longint  window_frames [4];
realtime window_start [4];
real     latency_max [4];
real     hit_latency_max [4];
realtime gap_max [4];
int      aborted [4];
int      event_count [4][16];
int      events_other = 0;

// every completion's time and length, aborts and port events, for loss windows
localparam int FULL_TIMES = 1 << 18;

realtime completion_time   [4][FULL_TIMES];
int      completion_length [4][FULL_TIMES];
int      completion_count  [4];
realtime abort_time [4][1024];
int      abort_count [4];
realtime lost_time  [4][64];
int      lost_info  [4][64];
int      lost_writes [4][64];
int      lost_count [4];
realtime up_time    [4][64];
int      up_count   [4];

int      loss_count = 0;
int      loss_port [16];
int      loss_cause [16];
realtime loss_time [16];

// segments between WAITs, for sweeps
int      segment_count = 0;
realtime segment_start = 0;
longint  segment_writes_start [2];
longint  segment_data_start [2];
longint  segment_busy_start [2];
real     segment_share [32][2];
real     segment_efficiency [32][2];
real     segment_rate [32][4];
real     segment_line [32][4];
longint  segment_bytes [4];
int      segment_writes [4];
int      segment_first_length [4];
realtime segment_first [4];
realtime segment_last [4];
longint  segment_frames [4];


initial begin
  for (int p = 0; p < 4; p++) begin
    port_bytes[p] = 0;
    port_writes[p] = 0;
    port_first[p] = 0;
    port_last[p] = 0;
    window_bytes[p] = 0;
    window_frames[p] = 0;
    window_start[p] = 0;
    latency_max[p] = 0.0;
    hit_latency_max[p] = 0.0;
    gap_max[p] = 0;
    aborted[p] = 0;
    for (int c = 0; c < 16; c++) event_count[p][c] = 0;
    completion_count[p] = 0;
    abort_count[p] = 0;
    lost_count[p] = 0;
    up_count[p] = 0;
    segment_bytes[p] = 0;
    segment_writes[p] = 0;
    segment_frames[p] = 0;
  end
end

task automatic take_completion(input logic [255:0] words, input realtime at);
  int          port;
  int          status;
  int          slot;
  int          phase;
  int          length;
  int          placed;
  logic [15:0] id;
  longint      va;
  real         latency;
  realtime     gap;
  int          index;
  longint      key;
  port   = int'(words[27:26]);
  status = int'(words[25:22]);
  id     = words[15:0];
  va     = longint'({words[32*3 +: 32], words[32*4 +: 32]});
  length = int'(words[32*5 +: 32]);
  placed = int'(words[32*6 +: 32]);
  if (full_plant == "completion" && port_writes[port] == 3) length++;
  if (pending_head[port] == pending_tail[port] && !abort_allowed[port]) begin
    full_error($sformatf("port %0d: completion of write %04x with none expected", port, id));
    return;
  end

  // After a loss or a sender restart with SYNC a write can complete again,
  // so on such a port a completion may also match a write already seen.
  index = pending_head[port];
  if (abort_allowed[port] && (index == pending_tail[port] ||
      id != 16'(phase_id[pending_phase[port][index % FULL_PENDING]] + pending_write[port][index % FULL_PENDING]))) begin
    for (int j = pending_head[port] - 1; j >= 0 && j >= pending_head[port] - FULL_PENDING / 4; j--)
      if (id == 16'(phase_id[pending_phase[port][j % FULL_PENDING]] + pending_write[port][j % FULL_PENDING])) begin
        index = j;
        break;
      end
  end
  if (index == pending_tail[port]) begin
    full_error($sformatf("port %0d: completion of write %04x with none expected", port, id));
    return;
  end
  if (index < pending_most[port]) writes[port]++;
  slot = index % FULL_PENDING;
  phase   = pending_phase[port][slot];
  pending_head[port] = index + 1;
  if (pending_head[port] > pending_most[port]) pending_most[port] = pending_head[port];
  key = longint'(port) * (64'd1 << 32) + longint'(phase) * (1 << 24) + pending_write[port][slot];
  if (id != 16'(phase_id[phase] + pending_write[port][slot]) || va != pending_va[port][slot] ||
      length != pending_len[port][slot] || words[32*2 +: 24] != 24'(((16 + port) << 12) | (12'h100 + port)))
    full_error($sformatf("port %0d: completion %04x va %016x length %0d, expected %04x va %016x length %0d",
                         port, id, va, length, 16'(phase_id[phase] + pending_write[port][slot]),
                         pending_va[port][slot], pending_len[port][slot]));

  // an aborted write keeps its placed bytes, unless it was placed whole before
  if (status == 6 && abort_allowed[port]) begin
    aborted[port]++;
    if (abort_count[port] < 1024) abort_time[port][abort_count[port]++] = at;
    if (placed > length) full_error($sformatf("port %0d: aborted write %04x placed %0d of %0d", port, id, placed, length));
    if (!placed_whole.exists(key)) begin
      if (!aborted_placed.exists(key) || aborted_placed[key] < placed) aborted_placed[key] = placed;
    end
    return;
  end
  if (status != 0 || placed != length) begin
    full_error($sformatf("port %0d: write %04x status %0d placed %0d of %0d", port, id, status, placed, length));
    return;
  end
  if (abort_allowed[port]) placed_whole[key] = 1'b1;
  if (aborted_placed.exists(key)) aborted_placed.delete(key);
  if (completion_count[port] < FULL_TIMES) begin
    completion_time[port][completion_count[port]]   = at;
    completion_length[port][completion_count[port]] = length;
    completion_count[port]++;
  end
  if (segment_writes[port] == 0) begin
    segment_first[port] = at;
    segment_first_length[port] = length;
  end else begin
    segment_frames[port] += (length + phase_payload[phase] - 1) / phase_payload[phase];
  end
  segment_writes[port]++;
  segment_bytes[port] += length;
  segment_last[port] = at;

  // latency from the last FCS byte of the write's last frame
  latency = (at - phy_end(port, pending_packet[port][slot])) / 1000.0;
  if (latency > latency_max[port]) latency_max[port] = latency;
  if (phase_hit[phase] && latency > hit_latency_max[port]) hit_latency_max[port] = latency;

  // rates after the warm-up
  if (port_writes[port] == 0) port_first[port] = at;
  else begin
    gap = at - port_last[port];
    if (gap > gap_max[port]) gap_max[port] = gap;
  end
  port_writes[port]++;
  port_bytes[port] += length;
  port_last[port] = at;
  if (at >= port_first[port] + WARMUP_NS) begin
    if (window_start[port] == 0) window_start[port] = at;
    else begin
      window_bytes[port]  += length;
      window_frames[port] += (length + phase_payload[phase] - 1) / phase_payload[phase];
    end
  end
  if (va - full_region_base(port) + length > completed_end[port])
    completed_end[port] = va - full_region_base(port) + length;
endtask

task automatic take_record(input logic [255:0] words, input realtime at);
  int number;
  number = int'(words[63:32]);
  if (full_sequence >= 0 && number != full_sequence + 1)
    full_error($sformatf("record sequence %0d after %0d", number, full_sequence));
  full_sequence = number;
  if (words[31:28] == 4'h1 && ring_first < 0) ring_first = number;
  if (words[31:28] == 4'h1) take_completion(words, at);
  else if (words[27:24] < 4) begin
    event_count[words[25:24]][words[23:16] & 8'h0F]++;
    if (words[23:16] == 8'h03 && lost_count[words[25:24]] < 64) begin
      lost_info[words[25:24]][lost_count[words[25:24]]]   = int'(words[15:0]);
      lost_writes[words[25:24]][lost_count[words[25:24]]] = int'(words[95:64]);
      lost_time[words[25:24]][lost_count[words[25:24]]++] = at;
    end
    if (words[23:16] == 8'h04 && up_count[words[25:24]] < 64) up_time[words[25:24]][up_count[words[25:24]]++] = at;
  end
  else events_other++;
endtask

// ============================================================================
// Paced drain and its data check
// ============================================================================
real     drain_rate = 0.0;          // bytes per ns, zero for none
bit      drain_unpaced = 1'b0;
bit      drain_stopped = 1'b0;
int      drain_outstanding = 2;
real     drain_credit = 0.0;
longint  drain_requested = 0;
longint  drain_checked = 0;
int      drain_wrong = 0;
int      drain_port = 0;
longint  drain_bytes_at_start = 0;
realtime drain_window_start = 0;
realtime drain_window_end = 0;
longint  drain_bytes_at_end = 0;

function automatic logic [31:0] expected_word(input logic [26:0] pa, output bit covered);
  int          owner;
  int          port;
  longint      offset;
  int          value;
  logic [63:0] background;
  logic [31:0] word;
  covered    = 1'b0;
  background = background_word(32'(pa >> 3));
  word       = pa[2] ? background[63:32] : background[31:0];
  owner      = full_page_owner(int'(pa[26:12]));
  if (owner < 0) return word;
  port   = owner >> 20;
  offset = longint'(owner & 20'hFFFFF) * 4096 + pa[11:0];
  for (int i = 0; i < 4; i++) begin
    value = expected_byte(port, offset + i);
    if (value >= 0) begin
      word[8*i +: 8] = 8'(value);
      covered = 1'b1;
    end
  end
  return word;
endfunction

task automatic drain_step();
  int          port;
  int          ppn;
  bit          covered;
  logic [31:0] word;

  // data check
  while (u_host.drain_head != u_host.drain_tail) begin
    word = expected_word(u_host.drain_pa[u_host.drain_head % 65536], covered);
    if (full_plant == "drain" && drain_checked == 100) word ^= 32'h1;
    if (word != u_host.drain_value[u_host.drain_head % 65536]) begin
      drain_wrong++;
      full_error($sformatf("drain at %07x: %08x, expected %08x", u_host.drain_pa[u_host.drain_head % 65536],
                           u_host.drain_value[u_host.drain_head % 65536], word));
    end
    drain_checked++;
    u_host.drain_head++;
  end

  // requests, one page each, of pages whose writes have all completed
  if ((drain_rate == 0.0 && !drain_unpaced) || drain_stopped) return;
  if (!drain_unpaced) drain_credit = drain_credit + drain_rate * 10.0 > 16384.0 ? 16384.0 : drain_credit + drain_rate * 10.0;
  if ((drain_unpaced || drain_credit >= 4096.0) &&
      drain_requested - u_host.drain_bytes < longint'(drain_outstanding) * 4096) begin
    for (int i = 0; i < 4; i++) begin
      port = (drain_port + i) % 4;
      if (drain_next[port] < full_port_pages && longint'(drain_next[port] + 1) * 4096 <= completed_end[port]) begin
        ppn = full_ppn(port, drain_next[port]);
        u_host.push({8'h04, 15'(ppn), 9'h0});
        u_host.push(32'd4096);
        drain_next[port]++;
        drain_requested += 4096;
        if (!drain_unpaced) drain_credit -= 4096.0;
        drain_port = port + 1;
        break;
      end
    end
  end
endtask

// ============================================================================
// Ring consumer index
// ============================================================================
int consumer_every = 0;
int consumer_written = 0;

task automatic consumer_step();
  if (consumer_every == 0) return;
  if (u_host.records_upstream - consumer_written >= consumer_every) begin
    consumer_written = u_host.records_upstream;
    u_host.push({8'h01, 8'h00, 16'h0007});
    u_host.push(32'(u_host.last_sequence + 1));
  end
endtask

// ============================================================================
// Channel counters over the measured window
// ============================================================================
longint  channel_data_start [2];
longint  channel_busy_start [2];
longint  channel_data [2];
longint  channel_busy [2];
longint  channel_writes [2];
longint  channel_writes_start [2];
realtime channel_start = 0;
realtime channel_end = 0;

function automatic longint channel_data_now(input int c);
  return c == 0 ? longint'(u_sdram0.reads + u_sdram0.writes) : longint'(u_sdram1.reads + u_sdram1.writes);
endfunction

function automatic longint channel_writes_now(input int c);
  return c == 0 ? longint'(u_sdram0.writes) : longint'(u_sdram1.writes);
endfunction

task automatic window_open();
  channel_start = $realtime;
  for (int c = 0; c < 2; c++) begin
    channel_data_start[c]   = channel_data_now(c);
    channel_busy_start[c]   = longint'(dut.sdram_stats[c][0]);
    channel_writes_start[c] = channel_writes_now(c);
  end
  drain_window_start   = $realtime;
  drain_bytes_at_start = u_host.drain_bytes;
endtask

task automatic window_close();
  channel_end = $realtime;
  for (int c = 0; c < 2; c++) begin
    channel_data[c]   = channel_data_now(c) - channel_data_start[c];
    channel_busy[c]   = longint'(dut.sdram_stats[c][0]) - channel_busy_start[c];
    channel_writes[c] = channel_writes_now(c) - channel_writes_start[c];
  end
  drain_window_end   = $realtime;
  drain_bytes_at_end = u_host.drain_bytes;
endtask

// the window opens once every streaming port is past its warm-up and closes
// when the first port has issued its last write
always @(posedge ft_clk) begin
  if (full_active) begin
    while (u_host.record_head != u_host.record_tail) begin
      take_record(u_host.record_queue[u_host.record_head % 65536],
                  u_host.record_time[u_host.record_head % 65536]);
      u_host.record_head++;
    end
    drain_step();
    consumer_step();
    if (streams_on && channel_start == 0 && all_warm()) window_open();
    if (channel_start != 0 && channel_end == 0 && first_port_done()) window_close();
  end
end

function automatic bit all_warm();
  for (int p = 0; p < 4; p++)
    if (port_phase_count[p] > 0 && window_start[p] == 0) return 1'b0;
  return 1'b1;
endfunction

function automatic bit first_port_done();
  for (int p = 0; p < 4; p++)
    if (port_phase_count[p] > 0 && port_phase_now[p] >= port_phase_count[p]) return 1'b1;
  return 1'b0;
endfunction

// ============================================================================
// Whole-pool check at the end
// ============================================================================
longint  scan_written = 0;
longint  scan_wrong = 0;
longint  scan_missing = 0;
longint  scan_outside = 0;
longint  scan_ring = 0;
longint  scan_tables = 0;

function automatic logic [23:0] sdram_word_address(input logic [26:0] pa);
  return {pa[13:12], pa[26:14], pa[11:9], pa[7:3], pa[2]};
endfunction

int      scan_shown [string];

task automatic scan_report(input string kind, input logic [26:0] pa, input logic [31:0] got,
                           input logic [31:0] expected);
  if (!scan_shown.exists(kind)) scan_shown[kind] = 0;
  if (scan_shown[kind]++ < 6)
    $display("tb_full: %s at %07x, %08x, expected %08x", kind, pa, got, expected);
endtask

task automatic scan_pool();
  logic [26:0] pa;
  logic [23:0] addr;
  bit          channel;
  bit          written;
  bit          covered;
  logic [31:0] got;
  logic [31:0] word;
  logic [63:0] entry;
  int          owner;
  int          ring_slot;
  int          table_index;
  int          port;
  int          leaf;
  int          entry_index;
  plant_before_scan();
  for (int ppn = 0; ppn < 32768; ppn++) begin
    owner = full_page_owner(ppn);
    for (int w = 0; w < 1024; w++) begin
      pa      = {15'(ppn), 12'(w * 4)};
      addr    = sdram_word_address(pa);
      channel = atb_pkg::pa_channel(pa);
      written = channel ? u_sdram1.written[addr] : u_sdram0.written[addr];
      got     = channel ? u_sdram1.mem[addr] : u_sdram0.mem[addr];
      if (written) scan_written++;

      // data pages
      if (owner >= 0) begin
        word = expected_word(pa, covered);
        if (covered && !written) begin
          scan_missing++;
          scan_report("missing write", pa, 32'h0, word);
        end else if (written && got != word) begin
          scan_wrong++;
          scan_report("wrong data", pa, got, word);
        end

      // ring pages
      end else if (ppn >= full_ring_base && ppn < full_ring_base + 512) begin
        ring_slot = (ppn - full_ring_base) * 128 + w / 8;
        // records posted before the ring was enabled are not in it
        if (u_host.ring_seen[ring_slot] && ring_first >= 0 &&
            int'(u_host.ring_copy[ring_slot][63:32]) >= ring_first) begin
          word = u_host.ring_copy[ring_slot][32 * (w % 8) +: 32];
          scan_ring++;
          if (!written) begin
            scan_missing++;
            scan_report("missing ring record word", pa, 32'h0, word);
          end else if (got != word) begin
            scan_wrong++;
            scan_report("wrong ring record word", pa, got, word);
          end
        end else if (written && !u_host.ring_seen[ring_slot]) begin
          scan_outside++;
          scan_report("ring word beyond the records", pa, got, 32'h0);
        end

      // page tables
      end else if (ppn >= full_table_base && ppn < full_table_base + 4 * (1 + full_leaves)) begin
        table_index = (ppn - full_table_base) % (1 + full_leaves);
        port        = (ppn - full_table_base) / (1 + full_leaves);
        entry_index = w / 2;
        covered     = 1'b0;
        entry       = '0;
        if (table_index == 0 && entry_index < full_leaves) begin
          covered = 1'b1;
          entry   = full_pte(full_root(port) + 1 + entry_index);
        end else if (table_index > 0 && (table_index - 1) * 512 + entry_index < full_port_pages) begin
          covered = 1'b1;
          entry   = full_pte(full_ppn(port, (table_index - 1) * 512 + entry_index));
        end
        word = w % 2 ? entry[63:32] : entry[31:0];
        if (covered) scan_tables++;
        if (covered && !written) begin
          scan_missing++;
          scan_report("missing page-table entry", pa, 32'h0, word);
        end else if (covered && got != word) begin
          scan_wrong++;
          scan_report("wrong page-table entry", pa, got, word);
        end else if (!covered && written) begin
          scan_outside++;
          scan_report("page-table word outside the tables", pa, got, 32'h0);
        end

      // anything else must be untouched
      end else if (written) begin
        scan_outside++;
        scan_report("write outside the expected set", pa, got, 32'h0);
      end
    end
  end
  full_errors += int'(scan_wrong + scan_missing + scan_outside);
endtask

task automatic plant_before_scan();
  logic [26:0] pa;
  pa = 27'(full_ppn(0, 0)) << 12 | 27'h104;
  if (full_plant == "table") pa = 27'(full_root(0) + 1) << 12 | 27'h010;
  if (full_plant == "outside") pa = 27'(full_root(0)) << 12 | 27'hF00;
  if (full_plant == "data" || full_plant == "table" || full_plant == "outside") begin
    if (atb_pkg::pa_channel(pa)) begin
      u_sdram1.mem[sdram_word_address(pa)] ^= 32'h100;
      u_sdram1.written[sdram_word_address(pa)] = 1'b1;
    end else begin
      u_sdram0.mem[sdram_word_address(pa)] ^= 32'h100;
      u_sdram0.written[sdram_word_address(pa)] = 1'b1;
    end
  end
  if (full_plant == "ring") u_host.ring_copy[(ring_first + 5) % 65536] ^= 256'h1 << 40;
endtask

// ============================================================================
// Report
// ============================================================================
function automatic real largest(input real values [4]);
  real top;
  top = values[0];
  for (int p = 1; p < 4; p++) if (values[p] > top) top = values[p];
  return top;
endfunction

task automatic full_report();
  int  f;
  real ns;
  real line_rate;
  real bytes;
  f = $fopen({folder, "/full_report.txt"}, "w");
  $fwrite(f, "end_us %0.1f\n", $realtime / 1000.0);
  for (int p = 0; p < 4; p++) begin
    if (port_phase_count[p] == 0) continue;
    ns = port_last[p] - window_start[p];
    bytes = real'(window_bytes[p]);
    // wire cost of a frame is its payload plus 98 bytes, at the PHY's own byte clock
    line_rate = bytes + 98.0 * real'(window_frames[p]) > 0.0 ?
                125.0 / (1.0 + phy_ppm(p) * 1.0e-6) * bytes / (bytes + 98.0 * real'(window_frames[p])) : 0.0;
    $fwrite(f, "port%0d_writes %0d\n", p, port_writes[p]);
    $fwrite(f, "port%0d_bytes %0d\n", p, port_bytes[p]);
    $fwrite(f, "port%0d_rate_mbs %0.3f\n", p, ns > 0 ? bytes / ns * 1000.0 : 0.0);
    $fwrite(f, "port%0d_line_mbs %0.3f\n", p, line_rate);
    $fwrite(f, "port%0d_rate_share %0.5f\n", p, ns > 0 && line_rate > 0 ? bytes / ns * 1000.0 / line_rate : 0.0);
    $fwrite(f, "port%0d_latency_us %0.3f\n", p, latency_max[p]);
    $fwrite(f, "port%0d_hit_latency_us %0.3f\n", p, hit_latency_max[p]);
    $fwrite(f, "port%0d_gap_us %0.3f\n", p, gap_max[p] / 1000.0);
    $fwrite(f, "port%0d_aborted %0d\n", p, aborted[p]);
    $fwrite(f, "port%0d_lost_events %0d\n", p, event_count[p][3]);
  end
  $fwrite(f, "rnr %0d %0d %0d %0d\n", u_phy0.rnrs_seen, u_phy1.rnrs_seen, u_phy2.rnrs_seen, u_phy3.rnrs_seen);
  $fwrite(f, "nak %0d %0d %0d %0d\n", u_phy0.naks_seen, u_phy1.naks_seen, u_phy2.naks_seen, u_phy3.naks_seen);
  $fwrite(f, "latency_max_us %0.3f\n", largest(latency_max));
  $fwrite(f, "hit_latency_max_us %0.3f\n", largest(hit_latency_max));
  ns = drain_window_end - drain_window_start;
  $fwrite(f, "drain_rate_mbs %0.3f\n", ns > 0 ? real'(drain_bytes_at_end - drain_bytes_at_start) / ns * 1000.0 : 0.0);
  $fwrite(f, "drain_bytes %0d\n", u_host.drain_bytes);
  $fwrite(f, "drain_words_checked %0d\n", drain_checked);
  $fwrite(f, "drain_words_wrong %0d\n", drain_wrong);
  $fwrite(f, "window_us %0.1f %0.1f\n", channel_start / 1000.0, channel_end / 1000.0);
  for (int c = 0; c < 2; c++) begin
    $fwrite(f, "channel%0d_data %0d\n", c, channel_data[c]);
    $fwrite(f, "channel%0d_busy %0d\n", c, channel_busy[c]);
    $fwrite(f, "channel%0d_efficiency %0.4f\n", c, channel_busy[c] > 0 ? real'(channel_data[c]) / real'(channel_busy[c]) : 0.0);
    $fwrite(f, "channel%0d_load %0.4f\n", c, channel_end > channel_start ?
            real'(channel_busy[c]) * 7.5 / (channel_end - channel_start) : 0.0);
    $fwrite(f, "channel%0d_write_share %0.4f\n", c, channel_writes[0] + channel_writes[1] > 0 ?
            real'(channel_writes[c]) / real'(channel_writes[0] + channel_writes[1]) : 0.0);
  end
  $fwrite(f, "scan_written %0d\n", scan_written);
  $fwrite(f, "scan_wrong %0d\n", scan_wrong);
  $fwrite(f, "scan_missing %0d\n", scan_missing);
  $fwrite(f, "scan_outside %0d\n", scan_outside);
  $fwrite(f, "scan_ring_words %0d\n", scan_ring);
  $fwrite(f, "scan_table_words %0d\n", scan_tables);
  $fwrite(f, "records %0d\n", u_host.records_upstream);
  $fwrite(f, "events_other %0d\n", events_other);
  $fwrite(f, "queue_overflows %0d\n", u_host.queue_overflows);
  loss_report(f);
  for (int k = 0; k < segment_count; k++) begin
    for (int c = 0; c < 2; c++) begin
      $fwrite(f, "segment%0d_channel%0d_write_share %0.4f\n", k, c, segment_share[k][c]);
      $fwrite(f, "segment%0d_channel%0d_efficiency %0.4f\n", k, c, segment_efficiency[k][c]);
    end
    for (int p = 0; p < 4; p++)
      if (segment_line[k][p] > 0.0)
        $fwrite(f, "segment%0d_port%0d_rate_share %0.4f\n", k, p, segment_rate[k][p] / segment_line[k][p]);
  end
  $fwrite(f, "full_errors %0d\n", full_errors);
  $fclose(f);
endtask

// ============================================================================
// Script operations 0x30 to 0x3F
// ============================================================================
//   0x30 LAYOUT      data pages, multiplier, inverse, step, offset, table base,
//                    ring base, pages per port, leaves per port, blocked
//   0x31 MAP port    page tables of the port, pushed with flow control
//   0x32 PHASE port  first id, start, span, stride, bytes per packet, hit,
//                    number of lengths, then the lengths
//   0x33 STREAM      start the generator on every port's phases
//   0x34 DRAIN       rate in MB/s (0 unpaced), pages outstanding
//   0x35 READS       host read bursts: cycles on, cycles off
//   0x36 CONSUMER n  consumer index written every n records
//   0x37 WAIT        every phase issued and completed, then drains stop and return
//   0x38 CHECK       whole-pool scan and report
//   0x39 LOSS port   w1 cause, loss time noted and aborts allowed on the port
//   0x3A REJOIN port the sender restarts with SYNC
//   0x3B SEGMENT     close the segment in progress and open the next
//   0x3C ORDER       every record but drain data logged in order, for the
//                    region counter check
task automatic full_op();
  int op;
  int arg;
  int phase;
  int port;
  op  = int'(script[pc][31:24]);
  arg = int'(script[pc][23:0]);
  case (op)
    8'h30: begin
      full_data_pages = int'(script[pc + 1]);
      full_multiplier = longint'(script[pc + 2]);
      full_inverse    = longint'(script[pc + 3]);
      full_step       = int'(script[pc + 4]);
      full_offset     = int'(script[pc + 5]);
      full_table_base = int'(script[pc + 6]);
      full_ring_base  = int'(script[pc + 7]);
      full_port_pages = int'(script[pc + 8]);
      full_leaves     = int'(script[pc + 9]);
      full_blocked    = script[pc + 10][0];
      full_active     = 1'b1;
      u_host.quiet    = 1'b1;
      pc += 11;
    end
    8'h31: begin
      port = arg;
      for (int k = 0; k < full_leaves; k++) map_entry(full_root(port), k, full_root(port) + 1 + k);
      for (int rpn = 0; rpn < full_port_pages; rpn++)
        map_entry(full_root(port) + 1 + rpn / 512, rpn % 512, full_ppn(port, rpn));
      pc++;
    end
    8'h32: begin
      phase = phase_count++;
      phase_id[phase]     = int'(script[pc + 1]);
      phase_start[phase]  = longint'(script[pc + 2]);
      phase_span[phase]   = longint'(script[pc + 3]);
      phase_stride[phase] = int'(script[pc + 4]);
      phase_payload[phase]    = int'(script[pc + 5]);
      phase_hit[phase]    = script[pc + 6][0];
      phase_kinds[phase]  = int'(script[pc + 7]);
      phase_cycle[phase]  = 0;
      for (int j = 0; j < phase_kinds[phase]; j++) begin
        phase_lengths[phase][j] = int'(script[pc + 8 + j]);
        phase_cycle[phase] += phase_lengths[phase][j];
      end
      phase_issued[phase] = 0;
      port_phases[arg][port_phase_count[arg]++] = phase;
      pc += 8 + phase_kinds[phase];
    end
    8'h33: begin
      streams_on    = 1'b1;
      drain_stopped = 1'b0;
      pc++;
    end
    8'h34: begin
      drain_rate        = real'(script[pc + 1]) / 1.0e3;
      drain_unpaced     = script[pc + 1] == 0;
      drain_outstanding = int'(script[pc + 2]);
      pc += 3;
    end
    8'h35: begin
      u_host.read_on  = int'(script[pc + 1]);
      u_host.read_off = int'(script[pc + 2]);
      pc += 3;
    end
    8'h36: begin
      consumer_every = arg;
      pc++;
    end
    8'h37: begin
      while (!streams_issued() || idle_ports() != 4) @(posedge ft_clk);
      drain_stopped = 1'b1;
      while (drain_requested != u_host.drain_bytes || u_host.record_head != u_host.record_tail)
        @(posedge ft_clk);
      if (channel_start != 0 && channel_end == 0) window_close();
      pc++;
    end
    8'h38: begin
      // the ring copies of the last records can still be on their way
      #20000;
      scan_pool();
      full_report();
      failures += full_errors;
      $display("tb_full: %0d errors, %0d words written in the pool", full_errors, scan_written);
      pc++;
    end
    8'h39: begin
      loss_port[loss_count]  = arg;
      loss_cause[loss_count] = int'(script[pc + 1]);
      loss_time[loss_count]  = $realtime;
      loss_count++;
      abort_allowed[arg] = 1'b1;
      pc += 2;
    end
    8'h3A: begin
      rejoin(arg);
      pc++;
    end
    8'h3B: begin
      segment_next();
      pc++;
    end
    8'h3C: begin
      u_host.order_log = 1'b1;
      pc++;
    end
    default: begin
      $display("tb_top: bad script word %08x at %0d", script[pc], pc);
      failures++;
      finish();
    end
  endcase
endtask

// ============================================================================
// Port rejoin after a loss
// ============================================================================
task automatic rejoin(input int port);
  case (port)
    0: u_phy0.restart();
    1: u_phy1.restart();
    2: u_phy2.restart();
    default: u_phy3.restart();
  endcase
endtask

// ============================================================================
// Segments
// ============================================================================
task automatic segment_next();
  real bytes;
  real ns;
  int  k;
  if (segment_start != 0 && segment_count < 32) begin
    k = segment_count++;
    for (int c = 0; c < 2; c++) begin
      segment_efficiency[k][c] = real'(channel_data_now(c) - segment_data_start[c]) /
                                 real'(longint'(dut.sdram_stats[c][0]) - segment_busy_start[c] + 1);
      segment_share[k][c] = real'(channel_writes_now(c) - segment_writes_start[c]) /
                            real'(channel_writes_now(0) + channel_writes_now(1) -
                                  segment_writes_start[0] - segment_writes_start[1] + 1);
    end
    for (int p = 0; p < 4; p++) begin
      bytes = real'(segment_bytes[p] - segment_first_length[p]);
      ns    = segment_last[p] - segment_first[p];
      segment_rate[k][p] = segment_writes[p] > 1 && ns > 0 ? bytes / ns * 1000.0 : 0.0;
      segment_line[k][p] = segment_writes[p] > 1 ?
                           125.0 / (1.0 + phy_ppm(p) * 1.0e-6) * bytes / (bytes + 98.0 * real'(segment_frames[p])) : 0.0;
    end
  end
  segment_start = $realtime;
  for (int c = 0; c < 2; c++) begin
    segment_writes_start[c] = channel_writes_now(c);
    segment_data_start[c]   = channel_data_now(c);
    segment_busy_start[c]   = longint'(dut.sdram_stats[c][0]);
  end
  for (int p = 0; p < 4; p++) begin
    segment_bytes[p]  = 0;
    segment_writes[p] = 0;
    segment_frames[p] = 0;
  end
endtask

// ============================================================================
// Loss windows
// ============================================================================
task automatic loss_report(input int f);
  int      p;
  realtime t0;
  realtime t_next;
  realtime last_abort;
  realtime lost_event;
  realtime up_event;
  int      lost_index;
  realtime gap;
  realtime previous;
  realtime window_end;
  int      aborts;
  int      first;
  int      last;
  real     bytes;
  real     line;
  longint  frames;
  for (int i = 0; i < loss_count; i++) begin
    p  = loss_port[i];
    t0 = loss_time[i];
    t_next = 1.0e15;
    for (int j = i + 1; j < loss_count; j++) if (loss_port[j] == p && loss_time[j] < t_next) t_next = loss_time[j];
    last_abort = 0;
    aborts = 0;
    for (int k = 0; k < abort_count[p]; k++)
      if (abort_time[p][k] >= t0 && abort_time[p][k] < t_next) begin
        aborts++;
        if (abort_time[p][k] > last_abort) last_abort = abort_time[p][k];
      end
    lost_event = 0;
    lost_index = -1;
    for (int k = lost_count[p] - 1; k >= 0; k--)
      if (lost_time[p][k] >= t0 && lost_time[p][k] < t_next) begin
        lost_event = lost_time[p][k];
        lost_index = k;
      end
    $fwrite(f, "loss%0d_port %0d\n", i, p);
    $fwrite(f, "loss%0d_cause %0d\n", i, loss_cause[i]);
    $fwrite(f, "loss%0d_aborted %0d\n", i, aborts);
    $fwrite(f, "loss%0d_abort_us %0.3f\n", i, aborts > 0 ? (last_abort - t0) / 1000.0 : -1.0);
    $fwrite(f, "loss%0d_event_us %0.3f\n", i, lost_event > 0 ? (lost_event - t0) / 1000.0 : -1.0);
    $fwrite(f, "loss%0d_event_cause %0d\n", i, lost_index >= 0 ? lost_info[p][lost_index] : -1);
    up_event = 0;
    for (int k = up_count[p] - 1; k >= 0; k--) if (up_time[p][k] > t0 && up_time[p][k] < t_next) up_event = up_time[p][k];
    $fwrite(f, "loss%0d_up_us %0.3f\n", i, up_event > 0 ? (up_event - t0) / 1000.0 : -1.0);
    $fwrite(f, "loss%0d_event_writes_diff %0d\n", i, lost_index >= 0 ? lost_writes[p][lost_index] - aborts : -1);

    // the other ports over 200 us from the loss, or to 20 us after its last abort
    window_end = aborts > 0 && last_abort + 20000.0 > t0 + 200000.0 ? last_abort + 20000.0 : t0 + 200000.0;
    for (int q = 0; q < 4; q++) begin
      if (q == p) continue;
      gap = 0;
      previous = t0;
      first = -1;
      last = -1;
      for (int k = 0; k < completion_count[q]; k++) begin
        if (completion_time[q][k] < t0) continue;
        if (completion_time[q][k] > window_end) break;
        if (completion_time[q][k] - previous > gap) gap = completion_time[q][k] - previous;
        previous = completion_time[q][k];
        if (first < 0) first = k;
        last = k;
      end
      if (window_end - previous > gap) gap = window_end - previous;
      bytes  = 0.0;
      frames = 0;
      for (int k = first + 1; first >= 0 && k <= last; k++) begin
        bytes += real'(completion_length[q][k]);
        frames += (completion_length[q][k] + 1439) / 1440;
      end
      line = bytes > 0.0 ? 125.0 / (1.0 + phy_ppm(q) * 1.0e-6) * bytes / (bytes + 98.0 * real'(frames)) : 0.0;
      $fwrite(f, "loss%0d_port%0d_gap_us %0.3f\n", i, q, gap / 1000.0);
      $fwrite(f, "loss%0d_port%0d_rate_share %0.4f\n", i, q,
              last > first && line > 0.0 ? bytes / (completion_time[q][last] - completion_time[q][first]) * 1000.0 / line : 0.0);
    end
  end
endtask

// one page-table entry, waiting while the host queue is nearly full
task automatic map_entry(input int table_ppn, input int index, input int ppn);
  logic [26:0] pa;
  logic [63:0] value;
  pa    = {15'(table_ppn), 12'(index * 8)};
  value = full_pte(ppn);
  // words held until the card opens count against the same room
  while (u_host.h2c_tail - u_host.h2c_head + u_host.hold_count > 60000) @(posedge ft_clk);
  u_host.push({8'h03, 24'(pa >> 3)});
  u_host.push(value[31:0]);
  u_host.push(value[63:32]);
endtask

// ============================================================================
// Progress, once per simulated millisecond
// ============================================================================
always #1000000 begin
  if (full_active)
    $display("%0t tb_full: placed %0d %0d %0d %0d bytes, drained %0d, records %0d, errors %0d", $time,
             port_bytes[0], port_bytes[1], port_bytes[2], port_bytes[3], u_host.drain_bytes,
             u_host.records_upstream, full_errors);
  $fflush;
end
