// ============================================================================
// tb_placement.sv : four placement engines and the write path
// ============================================================================

module tb_placement;
  import atb_pkg::*;

  localparam int NP       = 4;
  localparam int PA_BYTES = 1 << 27;

  // ==========================================================================
  // Clock, reset and knobs
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  string case_name;
  int    hit_lat     = 3;
  int    miss_lat    = 400;
  int    rgn_lat     = 4;
  int    ack_max     = 60;
  int    ready_pct   = 90;
  int    gnt_pct     = 80;
  int    cpl_pct     = 80;
  int    post_pct    = 80;
  int    ring_pct    = 2;
  int    load_gap    = 0;
  int    dup_pct     = 5;
  int    q_gap       = 700;
  int    retry_on    = 1;
  int    errors      = 0;
  longint cycle      = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) $display("ERROR @%0d: %s", cycle, msg);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   desc_valid [NP];
  frame_desc_t            desc       [NP];
  logic                   desc_pop   [NP];
  logic                   buf_rd     [NP];
  logic [11:0]            buf_addr   [NP];
  buf_word_t              buf_data   [NP];
  logic                   word_freed [NP];
  logic                   frame_done [NP];
  logic                   first_resolved [NP];
  logic                   write_closed [NP];
  logic                   stray_packet [NP];
  logic                   port_lost  [NP];
  logic                   rgn_req    [NP];
  logic [11:0]            rgn_index  [NP];
  logic                   rgn_gnt    [NP];
  logic                   rgn_valid  [NP];
  region_t                rgn_data   [NP];
  logic [1:0]             rgn_ecc    [NP];
  logic                   xl_req     [NP];
  logic [11:0]            xl_index   [NP];
  logic [11:0]            xl_tag     [NP];
  logic [17:0]            xl_rpn     [NP];
  logic [15:0]            xl_root    [NP];
  logic                   xl_next    [NP];
  logic                   xl_gnt     [NP];
  logic                   xl_valid   [NP];
  logic [1:0]             xl_status  [NP];
  logic [15:0]            xl_ppn     [NP];
  logic                   e_wr_valid [NP];
  logic                   e_wr_chan  [NP];
  chan_cmd_t              e_wr_cmd   [NP];
  logic                   e_wr_last  [NP];
  logic                   cpl_valid  [NP];
  completion_t            cpl        [NP];
  logic                   cpl_ready  [NP];
  logic                   cpl_posted [NP];
  logic [1:0]             fence_ack;
  logic [7:0]             fence_tag0;
  logic [7:0]             fence_tag1;
  logic                   quiesce_req = 1'b0;
  logic                   quiesce_ack [NP];
  logic                   miss_stall [NP];
  logic [6:0]             firsts_waiting [NP];
  logic                   desc_pending [NP];
  logic                   loss_valid [NP];
  logic [7:0]             loss_count [NP];
  logic                   flushed [NP];

  localparam int MISS_CYCLES = 20;

  logic      [NP:0]       wr_valid;
  logic      [NP:0]       wr_chan;
  chan_cmd_t [NP:0]       wr_cmd;
  logic      [NP:0]       wr_last;
  logic      [NP:0]       wr_ready;
  logic      [1:0]        main_valid;
  chan_cmd_t [1:0]        main_cmd;
  logic      [1:0]        main_ready;

  for (genvar p = 0; p < NP; p++) begin : g_engine
    placement #(.PORT(2'(p)), .MISS_CYCLES(MISS_CYCLES)) u_engine (
      .clk            (clk),
      .rst            (rst),
      .desc_valid     (desc_valid[p]),
      .desc           (desc[p]),
      .desc_pop       (desc_pop[p]),
      .desc_pending   (desc_pending[p]),
      .buf_rd         (buf_rd[p]),
      .buf_addr       (buf_addr[p]),
      .buf_data       (buf_data[p]),
      .word_freed     (word_freed[p]),
      .frame_done     (frame_done[p]),
      .first_resolved (first_resolved[p]),
      .write_closed   (write_closed[p]),
      .stray_packet   (stray_packet[p]),
      .port_lost      (port_lost[p]),
      .firsts_waiting (firsts_waiting[p]),
      .loss_valid     (loss_valid[p]),
      .loss_count     (loss_count[p]),
      .flushed        (flushed[p]),
      .rgn_req        (rgn_req[p]),
      .rgn_index      (rgn_index[p]),
      .rgn_gnt        (rgn_gnt[p]),
      .rgn_valid      (rgn_valid[p]),
      .rgn_data       (rgn_data[p]),
      .rgn_ecc        (rgn_ecc[p]),
      .xl_req         (xl_req[p]),
      .xl_index       (xl_index[p]),
      .xl_tag         (xl_tag[p]),
      .xl_rpn         (xl_rpn[p]),
      .xl_root        (xl_root[p]),
      .xl_next_inside (xl_next[p]),
      .xl_gnt         (xl_gnt[p]),
      .xl_valid       (xl_valid[p]),
      .xl_status      (xl_status[p]),
      .xl_ppn         (xl_ppn[p]),
      .wr_valid       (e_wr_valid[p]),
      .wr_chan        (e_wr_chan[p]),
      .wr_cmd         (e_wr_cmd[p]),
      .wr_last        (e_wr_last[p]),
      .wr_ready       (wr_ready[p]),
      .fence_ack      (fence_ack),
      .fence_tag0     (fence_tag0),
      .fence_tag1     (fence_tag1),
      .cpl_valid      (cpl_valid[p]),
      .cpl            (cpl[p]),
      .cpl_ready      (cpl_ready[p]),
      .cpl_posted     (cpl_posted[p]),
      .quiesce_req    (quiesce_req),
      .quiesce_ack    (quiesce_ack[p]),
      .miss_stall     (miss_stall[p])
    );

    assign wr_valid[p] = e_wr_valid[p];
    assign wr_chan[p]  = e_wr_chan[p];
    assign wr_cmd[p]   = e_wr_cmd[p];
    assign wr_last[p]  = e_wr_last[p];
  end

  // completion ring writer stand-in
  logic      ring_valid;
  logic      ring_chan;
  chan_cmd_t ring_cmd;
  logic      ring_last;

  assign wr_valid[NP] = ring_valid;
  assign wr_chan[NP]  = ring_chan;
  assign wr_cmd[NP]   = ring_cmd;
  assign wr_last[NP]  = ring_last;

  write_path #(.REQUESTERS(NP + 1)) u_path (
    .clk        (clk),
    .rst        (rst),
    .wr_valid   (wr_valid),
    .wr_chan    (wr_chan),
    .wr_cmd     (wr_cmd),
    .wr_last    (wr_last),
    .wr_ready   (wr_ready),
    .main_valid (main_valid),
    .main_cmd   (main_cmd),
    .main_ready (main_ready)
  );

  // ==========================================================================
  // Tables shared by the model and the responders
  // ==========================================================================
  region_t rtab [REGIONS];
  int      recc [REGIONS];
  int      ptab [longint];       // {index, rpn} -> PPN
  int      pbad [longint];       // 1 translation fault, 2 ECC double
  bit      pmiss [longint];      // first lookup is slow
  int      pretry [longint];     // lookups answered with retry first
  bit      prevoke [longint];    // retry that comes with a revoke of the region
  bit      m_revoked [REGIONS];
  int      m_write_words [NP];
  int      cum_words [NP][$];    // write words of the model after each descriptor
  int      ppn_next = 1;

  function automatic longint page_key(input int idx, input int rpn);
    return (longint'(idx) << 18) | longint'(rpn & 32'h3FFFF);
  endfunction

  function automatic int ppn_of(input int idx, input int rpn);
    longint k = page_key(idx, rpn);
    if (!ptab.exists(k)) begin
      ptab[k] = (ppn_next * 7919) & 32'h7FFF;
      ppn_next++;
    end
    return ptab[k];
  endfunction

  task automatic set_region(input int idx, input int tag, input logic [63:0] base,
                            input int length, input bit writable, input bit valid);
    region_t r;
    r          = '0;
    r.valid    = valid;
    r.writable = writable;
    r.tag      = 12'(tag);
    r.root     = 16'(idx * 3 + 1);
    r.length   = 30'(length);
    r.base     = base;
    rtab[idx]  = r;
  endtask

  function automatic int region_last_rpn(input region_t r);
    return int'((longint'(r.base[11:0]) + longint'(r.length) - 1) >>> 12);
  endfunction

  // ==========================================================================
  // Stimulus and reference model
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  kind;
    logic        chan;
    sd_addr_t    addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [7:0]  tag;
    logic        last;
  } exp_word_t;

  frame_desc_t  stim_desc [NP][$];
  byte unsigned stim_pay  [NP][$];
  exp_word_t    exp_words [NP][$];
  completion_t  exp_cpl   [NP][$];
  int           exp_npieces [NP][$];
  int           exp_piece_pa  [NP][$];
  int           exp_piece_len [NP][$];
  int           exp_strays [NP];
  int           stim_frames [NP];
  int           stim_words [NP];

  byte unsigned exp_img [];
  byte unsigned img     [];
  logic [1:0]   img_state [];     // bit 0 expected, bit 1 written

  // model state per port
  bit           m_open    [NP];
  bit           m_discard [NP];
  frame_desc_t  m_first   [NP];
  logic [64:0]  m_end     [NP];
  logic [63:0]  m_next    [NP];
  int           m_placed  [NP];
  int           m_slot    [NP];
  int           m_pieces  [NP];
  bit           m_flush   [NP];

  localparam logic [7:0] MARK_LOST   = 8'hF0;
  localparam logic [7:0] MARK_RESUME = 8'hF1;

  // port lost: the open write closes with what it placed, and every write
  // opened by a flushed descriptor closes with nothing placed
  task automatic model_lost(input int p, input frame_desc_t d, input bit marker);
    if (marker && d.opcode == MARK_LOST) begin
      if (m_open[p]) model_close(p, ST_ABORTED);
      m_flush[p] = 1'b1;
    end else if (marker) begin
      m_flush[p]   = 1'b0;
      m_discard[p] = 1'b0;
    end else if (op_is_first(d.opcode)) begin
      m_first[p]  = d;
      m_placed[p] = 0;
      m_pieces[p] = 0;
      model_close(p, ST_ABORTED);
    end
  endtask

  task automatic model_close(input int p, input logic [3:0] status);
    completion_t c;
    exp_word_t   f;
    c          = '0;
    c.port     = 2'(p);
    c.status   = status;
    c.write_id = m_first[p].write_id;
    c.key      = m_first[p].key;
    c.va       = m_first[p].va;
    c.length   = m_first[p].total_len;
    c.placed   = 32'(m_placed[p]);
    exp_cpl[p].push_back(c);
    exp_npieces[p].push_back(m_pieces[p]);
    if (m_placed[p] != 0) begin
      for (int ch = 0; ch < 2; ch++) begin
        f      = '0;
        f.kind = CMD_FENCE;
        f.chan = 1'(ch);
        f.tag  = {3'(p), 2'd0, 3'(m_slot[p])};
        f.last = 1'b1;
        exp_words[p].push_back(f);
      end
    end
    m_slot[p]   = (m_slot[p] + 1) % FENCE_LIST;
    m_open[p]   = 1'b0;
    m_placed[p] = 0;
    m_pieces[p] = 0;
  endtask

  // one piece: expected words, bytes and their home in the image
  task automatic model_piece(input int p, input int ppn, input int off, input int len,
                             input int pay_base);
    int        first_w = off >> 3;
    int        last_w  = (off + len - 1) >> 3;
    exp_word_t w;
    logic [26:0] pa;
    int a;
    int at;
    for (int wi = first_w; wi <= last_w; wi++) begin
      w      = '0;
      w.kind = CMD_WRITE;
      pa     = {15'(ppn), 9'(wi), 3'd0};
      w.chan = pa_channel(pa);
      w.addr = pa_sdram(pa);
      w.tag  = {3'(p), 5'd0};
      w.last = (wi[4:0] == 5'd31) || (wi == last_w);
      for (int j = 0; j < 8; j++) begin
        a = wi * 8 + j;
        if (a >= off && a < off + len) begin
          at               = int'(pa) + j;
          w.mask[j]        = 1'b1;
          w.data[8*j +: 8] = stim_pay[p][pay_base + a - off];
          if (img_state[at][0]) fail($sformatf("stimulus reuses PA %h", at));
          img_state[at][0] = 1'b1;
          exp_img[at]      = stim_pay[p][pay_base + a - off];
        end
      end
      exp_words[p].push_back(w);
      m_write_words[p]++;
    end
    exp_piece_pa[p].push_back(int'({15'(ppn), 12'(off)}));
    exp_piece_len[p].push_back(len);
    m_pieces[p]++;
  endtask

  // checks, split and translation of one packet, in port order
  task automatic model_packet(input int p, input frame_desc_t d, input int pay_base);
    bit          first = op_is_first(d.opcode);
    bit          last  = op_is_last(d.opcode);
    logic [64:0] pkt_end = {1'b0, d.va} + 65'(d.pay_len);
    logic [64:0] w_end;
    region_t     r;
    logic [3:0]  st;
    logic [63:0] cur;
    int          remain, off, plen, rpn, idx, bad, b;

    if (d.sync) begin
      if (m_open[p]) model_close(p, ST_ABORTED);
      m_discard[p] = 1'b0;
    end
    if (first) begin
      if (m_open[p]) model_close(p, ST_PROTOCOL);
      m_open[p]    = 1'b1;
      m_discard[p] = 1'b0;
      m_first[p]   = d;
      m_end[p]     = {1'b0, d.va} + 65'(d.total_len);
      m_placed[p]  = 0;
      m_pieces[p]  = 0;
      if (!(pkt_end <= m_end[p] && (!last || pkt_end == m_end[p]))) begin
        model_close(p, ST_PROTOCOL);
        m_discard[p] = !last;
        return;
      end
    end else begin
      if (m_discard[p] || !m_open[p]) begin
        if (!m_discard[p]) exp_strays[p]++;
        if (last) m_discard[p] = 1'b0;
        return;
      end
      if (!(d.va == m_next[p] && d.write_id == m_first[p].write_id && d.key == m_first[p].key
            && d.total_len == m_first[p].total_len && pkt_end <= m_end[p]
            && (!last || pkt_end == m_end[p]))) begin
        model_close(p, ST_PROTOCOL);
        m_discard[p] = !last;
        return;
      end
    end
    m_next[p] = pkt_end[63:0];

    // region
    idx   = int'(m_first[p].key[23:12]);
    r     = rtab[idx];
    if (m_revoked[idx]) r.valid = 1'b0;
    w_end = m_end[p];
    st    = ST_OK;
    if (recc[idx] == 2)                                  st = ST_ECC;
    else if (!r.valid || r.tag != m_first[p].key[11:0]) st = ST_BAD_KEY;
    else if (!r.writable)                                st = ST_READ_ONLY;
    else if (!(m_first[p].va >= r.base && w_end <= {1'b0, r.base} + 65'(r.length)))
                                                         st = ST_BOUNDS;
    if (st != ST_OK) begin
      model_close(p, st);
      m_discard[p] = !last;
      return;
    end

    // pieces
    cur    = d.va;
    remain = int'(d.pay_len);
    b      = pay_base;
    while (remain > 0) begin
      off  = int'(cur[11:0]);
      plen = (remain < 4096 - off) ? remain : 4096 - off;
      rpn  = int'(18'(cur[29:12] - r.base[29:12]));
      void'(ppn_of(idx, rpn));
      // a revoke answered with retry, then the region check fails
      if (prevoke.exists(page_key(idx, rpn))) begin
        m_revoked[idx] = 1'b1;
        model_close(p, ST_BAD_KEY);
        m_discard[p] = !last;
        return;
      end
      bad  = pbad.exists(page_key(idx, rpn)) ? pbad[page_key(idx, rpn)] : 0;
      if (bad != 0) begin
        model_close(p, bad == 1 ? ST_XLATE_FAULT : ST_ECC);
        m_discard[p] = !last;
        return;
      end
      model_piece(p, ppn_of(idx, rpn), off, plen, b);
      m_placed[p] += plen;
      b      += plen;
      cur    += 64'(plen);
      remain -= plen;
    end
    if (last) model_close(p, ST_OK);
  endtask

  int pay_total [NP];

  // packets are queued by the cases and fed to the model from one place,
  // because Verilator copies a task body into every call site
  typedef struct {
    logic [7:0]  op;
    bit          sync;
    int          id;
    int          key;
    logic [63:0] va;
    int          total;
    int          len;
  } request_t;

  request_t requests [NP][$];
  bit       next_sync [NP];

  task automatic add_packet(input int p, input logic [7:0] op, input int id, input int key,
                            input logic [63:0] va, input int total, input int len);
    request_t q;
    q.op    = op;
    q.sync  = next_sync[p];
    next_sync[p] = 1'b0;
    q.id    = id;
    q.key   = key;
    q.va    = va;
    q.total = total;
    q.len   = len;
    requests[p].push_back(q);
  endtask

  task automatic feed_packets();
    frame_desc_t d;
    request_t    q;
    int          base;
    for (int p = 0; p < NP; p++) begin
      while (requests[p].size() != 0) begin
        q           = requests[p].pop_front();
        if (q.op == MARK_LOST || q.op == MARK_RESUME) begin
          model_lost(p, '{opcode: q.op, default: '0}, 1'b1);
          if (q.op == MARK_RESUME) begin
            hold_at[p]     = stim_desc[p].size();
            resume_cpls[p] = exp_cpl[p].size();
          end
          continue;
        end
        base        = pay_total[p];
        d           = '0;
        d.opcode    = q.op;
        d.sync      = q.sync;
        d.write_id  = 16'(q.id);
        d.key       = 24'(q.key);
        d.va        = q.va;
        d.total_len = 32'(q.total);
        d.pay_len   = 11'(q.len);
        for (int i = 0; i < q.len; i++) stim_pay[p].push_back(8'($urandom));
        pay_total[p] += q.len;
        stim_desc[p].push_back(d);
        stim_frames[p]++;
        stim_words[p] += (q.len + 3) / 4;
        if (m_flush[p]) model_lost(p, d, 1'b0);
        else            model_packet(p, d, base);
        cum_words[p].push_back(m_write_words[p]);
      end
    end
  endtask

  int write_id_next [NP];

  // a whole write sent as packets of at most pkt_max bytes
  task automatic add_write(input int p, input int key, input logic [63:0] va, input int total,
                           input int pkt_max);
    int sent = 0;
    int len;
    logic [7:0] op;
    int id = write_id_next[p];
    write_id_next[p]++;
    if (total == 0) begin
      add_packet(p, OP_ONLY, id, key, va, 0, 0);
      return;
    end
    while (sent < total) begin
      len = (total - sent < pkt_max) ? total - sent : pkt_max;
      if (sent == 0 && len == total)  op = OP_ONLY;
      else if (sent == 0)             op = OP_FIRST;
      else if (sent + len == total)   op = OP_LAST;
      else                            op = OP_MIDDLE;
      add_packet(p, op, id, key, va + 64'(sent), total, len);
      sent += len;
    end
  endtask

  // ==========================================================================
  // Port models: descriptor FIFO and receive buffer
  // ==========================================================================
  frame_desc_t dq [NP][$];
  buf_word_t   bmem [NP][BUF_WORDS];
  int          b_wptr [NP];
  int          b_fptr [NP];
  int          pay_rd [NP];
  buf_word_t   rd_stage [NP];
  int          freed_words [NP];
  int          frames_done [NP];
  int          closed [NP];
  int          strays [NP];
  int          load_wait [NP];
  int          hold_at [NP];       // descriptors loaded before the port comes back
  int          loaded [NP];
  bit          resumed [NP];
  int          resume_cpls [NP];   // completions due before the port comes back
  bit          lost_done = 1'b0;
  int          flushed_for = 0;
  longint      ack_hold = 0;       // fences of the lost port answered from this cycle on
  bit          loss_on = 1'b0;
  bit          loss_was_valid = 1'b0;
  int          loss_aborts = 0;
  int          loss_reported = -1;
  int          loss_reports = 0;
  int          losses_checked = 0;
  int          sync_id = -1;       // write closed by SYNC just before the loss
  bit          sync_in_loss = 1'b0;
  longint      lost_from = -1;
  longint      lost_until = -1;
  int          lost_port = 1;
  int          list_full_cycles = 0;
  longint      post_due [NP][$];   // earliest posting cycle of each taken completion
  int          posted [NP];
  int          fences_seen [NP];
  int          held_most [NP];
  longint      post_stop_from = -1;
  longint      post_stop_until = -1;
  bit          quiet = 1'b0;
  int          ack_first [2];

  // ==========================================================================
  // Responders
  // ==========================================================================
  typedef struct {
    longint  due;
    region_t data;
    int      ecc;
  } rgn_resp_t;

  typedef struct {
    longint     due;
    logic [1:0] status;
    int         ppn;
    int         index;
    int         rpn;
    int         lat;
  } xl_resp_t;

  bit retry_wait   [NP];
  bit retry_looked [NP];
  int retry_index  [NP];
  int retry_rpn    [NP];
  int retries      = 0;
  int revokes      = 0;
  int stalls_expected [NP];
  int stalls_seen     [NP];

  // ==========================================================================
  // Quiesce requests, made as the host unit makes them
  // ==========================================================================
  typedef enum {Q_IDLE, Q_REQ, Q_RELEASE} q_state_t;

  q_state_t q_state        = Q_IDLE;
  longint   q_next         = 300;
  longint   q_rise         = 0;
  longint   q_fall         = 0;
  bit       q_marked       = 1'b0;
  bit       q_final        = 1'b0;
  bit       q_final_done   = 1'b0;
  bit       q_answered     [NP];
  bit       q_late         [NP];
  bit       q_lost_at_rise [NP];
  int       q_lost_wait    [NP];
  int       q_lost_answers = 0;
  bit       q_lost_seen    [NP];
  bit       q_busy         [NP];
  int       q_need         [NP];
  int       q_requests     = 0;
  int       q_busy_waits   = 0;
  int       q_idle_answers = 0;
  longint   q_longest      = 0;
  int       pops           [NP];
  int       resolved       [NP];   // first pages reported resolved
  bit       ok_since_pop   [NP];
  bit       resolved_bare  [NP];   // the held packet was reported resolved without a translation
  int       words_taken    [NP];
  int       idle_port      = -1;

  rgn_resp_t rq [NP][$];
  xl_resp_t  xq [NP][$];

  // ==========================================================================
  // Channel sinks and fence acknowledgements
  // ==========================================================================
  typedef struct {
    longint     due;
    logic [7:0] tag;
    bit         repeat_answer;
  } ack_t;

  ack_t      aq [2][$];
  longint    last_due [2];
  bit        acked [2][NP][FENCE_LIST];
  chan_cmd_t path_q [2][$];
  int        path_lock = -1;
  int        cpl_count [NP];
  longint    last_progress = 0;
  int        words_seen = 0;

  function automatic int pa_of(input logic chan, input sd_addr_t a);
    logic [14:0] ppn;
    logic [8:0]  woff;
    ppn        = {a.row, a.bank};
    woff       = {a.col[7:5], 1'b0, a.col[4:0]};
    woff[5]    = chan ^ (^{ppn, woff[8:6]});
    return int'({ppn, woff, 3'd0});
  endfunction

  // ==========================================================================
  // Environment, one clocked process
  // ==========================================================================
  always @(posedge clk) begin
    int        n;
    int        p;
    exp_word_t e;
    chan_cmd_t c;
    int        pa;
    completion_t want;
    int        np, ppa, plen;
    logic [1:0] ack_now;
    logic [7:0] tag_now [2];
    int        taken;

    cycle++;
    if (!rst) begin
      // ---------------------------------------------------------- loss report
      // The engine counts from the edge at which it first sees the loss, and
      // every ST_ABORTED completion taken from then until the port comes
      // back must be in its count.
      if (lost_from >= 0) begin
        if (port_lost[lost_port] && !loss_on) begin
          loss_on     = 1'b1;
          loss_aborts = 0;
        end
        if (loss_valid[lost_port] && !loss_was_valid) begin
          loss_reports++;
          loss_reported = int'(loss_count[lost_port]);
          if (!loss_on) fail("loss reported while the port is up");
        end
        loss_was_valid = loss_valid[lost_port];
        if (flushed[lost_port] && (cpl_count[lost_port] < resume_cpls[lost_port] || dq[lost_port].size() != 0))
          fail($sformatf("port %0d flushed with %0d completions and %0d descriptors outstanding", lost_port,
                         resume_cpls[lost_port] - cpl_count[lost_port], dq[lost_port].size()));
        if (loss_on && !port_lost[lost_port]) begin
          loss_on = 1'b0;
          losses_checked++;
          $display("loss of port %0d: %0d writes reported aborted, %0d aborted completions followed",
                   lost_port, loss_reported, loss_aborts);
          if (loss_aborts != loss_reported)
            fail($sformatf("port %0d reports %0d writes aborted, %0d aborted completions followed the loss",
                           lost_port, loss_reported, loss_aborts));
        end
      end

      // -------------------------------------------------------------- quiesce
      // The engines see a request first at the edge after it is driven, so
      // the packets held then are those popped before that edge.
      case (q_state)
        Q_IDLE: begin
          for (p = 0; p < NP; p++)
            if (quiesce_ack[p]) fail($sformatf("port %0d answers with no quiesce request", p));
          if (q_gap > 0 && cycle >= q_next && (!quiet || (!q_final_done && cycle - last_progress > 50))) begin
            quiesce_req <= 1'b1;
            q_state      = Q_REQ;
            q_marked     = 1'b0;
            q_final      = quiet;
          end
        end
        Q_REQ: begin
          if (!q_marked) begin
            q_marked = 1'b1;
            q_rise   = cycle;
            q_requests++;
            for (p = 0; p < NP; p++) begin
              q_answered[p]     = 1'b0;
              q_late[p]         = 1'b0;
              q_lost_at_rise[p] = port_lost[p];
              q_lost_seen[p]    = port_lost[p];
              q_need[p]         = pops[p] == 0 ? 0 : cum_words[p][pops[p] - 1];
              q_busy[p]         = words_taken[p] < q_need[p];
            end
          end else begin
            automatic bit all_answered = 1'b1;
            for (p = 0; p < NP; p++) begin
              if (port_lost[p]) q_lost_seen[p] = 1'b1;
              if (q_answered[p] && !quiesce_ack[p])
                fail($sformatf("port %0d withdraws its quiesce answer while the request is held", p));
              if (!q_answered[p] && quiesce_ack[p]) begin
                q_answered[p] = 1'b1;
                if (cycle - q_rise > q_longest) q_longest = cycle - q_rise;
                if (!q_lost_seen[p] && words_taken[p] < q_need[p])
                  fail($sformatf("port %0d answers the quiesce request with %0d words of its held packets not taken",
                                 p, q_need[p] - words_taken[p]));
                if (q_busy[p] && !q_lost_seen[p]) q_busy_waits++;
                if (q_final || p == idle_port) q_idle_answers++;
                if (port_lost[p]) q_lost_answers++;
                if (port_lost[p] && cpl_count[p] < resume_cpls[p])
                  fail($sformatf("lost port %0d answers the quiesce request with %0d of its completions not taken",
                                 p, resume_cpls[p] - cpl_count[p]));
              end
              if (!q_answered[p] && !q_late[p] && cycle - q_rise > 4 && !port_lost[p]
                  && (q_final || p == idle_port)) begin
                q_late[p] = 1'b1;
                fail($sformatf("port %0d, idle, does not answer the quiesce request within 4 cycles", p));
              end

              // a lost port answers once it has flushed
              q_lost_wait[p] = (!q_answered[p] && port_lost[p] && flushed[p]) ? q_lost_wait[p] + 1 : 0;
              if (!q_answered[p] && !q_late[p] && q_lost_wait[p] > 4) begin
                q_late[p] = 1'b1;
                fail($sformatf("lost port %0d does not answer the quiesce request within 4 cycles of its flush", p));
              end
              all_answered &= q_answered[p];
            end
            if (all_answered || cycle - q_rise > 20000) begin
              if (!all_answered) fail("quiesce request not answered in 20000 cycles");
              quiesce_req <= 1'b0;
              q_state      = Q_RELEASE;
              q_fall       = cycle;
            end
          end
        end
        Q_RELEASE: begin
          automatic bit any_ack = 1'b0;
          for (p = 0; p < NP; p++) any_ack |= quiesce_ack[p];
          if (!any_ack || cycle - q_fall > 4) begin
            if (any_ack) fail("quiesce answer held after the request fell");
            if (q_final) q_final_done = 1'b1;
            q_state = Q_IDLE;
            q_next  = cycle + longint'($urandom_range(q_gap, 1));
          end
        end
      endcase

      // ---------------------------------------------------------------- ports
      for (p = 0; p < NP; p++) begin
        if (desc_pop[p]) begin
          if (dq[p].size() == 0) fail($sformatf("port %0d pops an empty descriptor FIFO", p));
          else void'(dq[p].pop_front());
          pops[p]++;
          ok_since_pop[p]  = 1'b0;
          resolved_bare[p] = 1'b0;
          last_progress = cycle;
        end

        // A first page is resolved once it has a translation, or for good
        // when its packet ends without one, so no lookup may follow then.
        if (xl_valid[p] && xl_status[p] == 2'd0) ok_since_pop[p] = 1'b1;
        if (first_resolved[p]) begin
          resolved[p]++;
          if (resolved[p] > pops[p])
            fail($sformatf("port %0d: %0d first pages resolved, %0d descriptors popped", p, resolved[p], pops[p]));
          if (resolved[p] == pops[p] && !ok_since_pop[p]) resolved_bare[p] = 1'b1;
        end
        if (xl_req[p] && xl_gnt[p] && resolved_bare[p])
          fail($sformatf("port %0d looks up a page of a packet reported resolved without a translation", p));
        if (buf_rd[p]) begin
          if (((int'(buf_addr[p]) - b_fptr[p]) & (BUF_WORDS - 1)) >= b_wptr[p] - b_fptr[p])
            fail($sformatf("port %0d reads word %0d outside the committed area", p, buf_addr[p]));
          rd_stage[p] <= bmem[p][buf_addr[p]];
        end
        buf_data[p] <= rd_stage[p];
        if (word_freed[p]) begin
          bmem[p][b_fptr[p] % BUF_WORDS] = '{lanes: 4'h0, data: 32'hDEAD_BEEF};
          b_fptr[p]++;
          freed_words[p]++;
          if (b_fptr[p] > b_wptr[p]) fail($sformatf("port %0d frees more words than committed", p));
        end
        if (frame_done[p])   frames_done[p]++;
        if (write_closed[p]) closed[p]++;
        if (stray_packet[p]) strays[p]++;

        // commit the next frame when the buffer and FIFO have room
        if (load_wait[p] > 0) load_wait[p]--;
        else if (stim_desc[p].size() != 0 && dq[p].size() < DESC_FIFO_SLOTS
                 && (hold_at[p] < 0 || loaded[p] < hold_at[p] || resumed[p])) begin
          automatic frame_desc_t d = stim_desc[p][0];
          automatic int words = (int'(d.pay_len) + 3) / 4;
          if (BUF_WORDS - (b_wptr[p] - b_fptr[p]) >= words) begin
            d.start = 12'(b_wptr[p]);
            for (int w = 0; w < words; w++) begin
              automatic buf_word_t bw = '0;
              for (int j = 0; j < 4; j++) begin
                if (w * 4 + j < int'(d.pay_len)) begin
                  bw.lanes[3-j]           = 1'b1;
                  bw.data[31-8*j -: 8]    = stim_pay[p][pay_rd[p] + w * 4 + j];
                end
              end
              bmem[p][(b_wptr[p] + w) % BUF_WORDS] = bw;
            end
            pay_rd[p] += int'(d.pay_len);
            b_wptr[p] += words;
            dq[p].push_back(d);
            void'(stim_desc[p].pop_front());
            loaded[p]++;
            load_wait[p] = load_gap == 0 ? 0 : int'($urandom_range(load_gap, 0));
          end
        end
        desc_valid[p] <= dq[p].size() != 0;
        if (dq[p].size() != 0) desc[p] <= dq[p][0];

        // first packets the engine flushes after a loss: those in the FIFO,
        // and those still to be committed before the port comes back
        begin
          automatic int firsts = 0;
          foreach (dq[p][i]) firsts += int'(op_is_first(dq[p][i].opcode));
          if (hold_at[p] >= 0 && !resumed[p])
            for (int i = 0; i < stim_desc[p].size() && loaded[p] + i < hold_at[p]; i++)
              firsts += int'(op_is_first(stim_desc[p][i].opcode));
          firsts_waiting[p] <= 7'(firsts);
          desc_pending[p]   <= hold_at[p] >= 0 && !resumed[p] && loaded[p] < hold_at[p];
        end

        // ------------------------------------------------------- region table
        if (rgn_req[p] && rgn_gnt[p]) begin
          rgn_resp_t rr;
          if (retry_wait[p]) begin
            retry_looked[p] = 1'b1;
            if (!rtab[rgn_index[p]].valid) retry_wait[p] = 1'b0;
          end
          rr.due  = cycle + longint'(rgn_lat);
          rr.data = rtab[rgn_index[p]];
          rr.ecc  = recc[rgn_index[p]];
          rq[p].push_back(rr);
        end
        rgn_gnt[p]   <= ($urandom % 100) < gnt_pct;
        rgn_valid[p] <= 1'b0;
        if (rq[p].size() != 0 && rq[p][0].due <= cycle) begin
          rgn_valid[p] <= 1'b1;
          rgn_data[p]  <= rq[p][0].data;
          rgn_ecc[p]   <= 2'(rq[p][0].ecc);
          void'(rq[p].pop_front());
        end

        // -------------------------------------------------- translation cache
        if (xl_req[p] && xl_gnt[p]) begin
          xl_resp_t xr;
          automatic longint  k = page_key(int'(xl_index[p]), int'(xl_rpn[p]));
          automatic region_t r = rtab[xl_index[p]];
          if (xl_root[p] != r.root) fail($sformatf("port %0d root %h, region has %h", p, xl_root[p], r.root));
          if (xl_tag[p] != r.tag)   fail($sformatf("port %0d translation tag %h", p, xl_tag[p]));
          if (xl_next[p] != (int'(xl_rpn[p]) < region_last_rpn(r)))
            fail($sformatf("port %0d next_inside %0d for rpn %0d", p, xl_next[p], xl_rpn[p]));
          if (retry_wait[p]) begin
            if (!retry_looked[p])
              fail($sformatf("port %0d repeats a translation without a region lookup", p));
            if (int'(xl_rpn[p]) != retry_rpn[p] || int'(xl_index[p]) != retry_index[p])
              fail($sformatf("port %0d retries page %0d of region %0d, the answer was for page %0d of region %0d",
                             p, xl_rpn[p], xl_index[p], retry_rpn[p], retry_index[p]));
            retry_wait[p] = 1'b0;
          end
          xr.status = 2'd0;
          xr.ppn    = 0;
          xr.index  = int'(xl_index[p]);
          xr.rpn    = int'(xl_rpn[p]);
          if (!ptab.exists(k)) begin
            fail($sformatf("port %0d translates page %0d of region %0d, not in the model", p, xl_rpn[p], xl_index[p]));
            xr.status = 2'd1;
          end else begin
            xr.ppn = ptab[k];
            if (pbad.exists(k)) xr.status = 2'(pbad[k]);
          end
          xr.lat = pmiss.exists(k) ? miss_lat : hit_lat;
          xr.due = cycle + longint'(xr.lat);
          if (xr.lat > MISS_CYCLES / 2 && xr.lat < 2 * MISS_CYCLES)
            fail($sformatf("translation latency %0d is neither a hit nor a miss", xr.lat));
          if (pmiss.exists(k)) pmiss.delete(k);
          if (pretry.exists(k) && pretry[k] > 0) begin
            xr.status = 2'd3;
            pretry[k]--;
          end else if (prevoke.exists(k) && prevoke[k]) begin
            xr.status = 2'd3;
            prevoke[k] = 1'b0;
            rtab[xl_index[p]].valid = 1'b0;
            revokes++;
          end
          xq[p].push_back(xr);
        end
        xl_gnt[p]   <= ($urandom % 100) < gnt_pct;
        xl_valid[p] <= 1'b0;
        if (miss_stall[p]) stalls_seen[p]++;
        if (xq[p].size() != 0 && xq[p][0].due <= cycle) begin
          if (xq[p][0].status == 2'd3) begin
            retries++;
            retry_wait[p]   = 1'b1;
            retry_looked[p] = 1'b0;
            retry_index[p]  = xq[p][0].index;
            retry_rpn[p]    = xq[p][0].rpn;
          end
          if (xq[p][0].lat >= 2 * MISS_CYCLES) stalls_expected[p]++;
          xl_valid[p]  <= 1'b1;
          xl_status[p] <= xq[p][0].status;
          xl_ppn[p]    <= 16'(xq[p][0].ppn);
          void'(xq[p].pop_front());
        end

        // --------------------------------------------------- engine outputs
        if (wr_valid[p] && wr_ready[p]) begin
          last_progress = cycle;
          c = wr_cmd[p];
          if (c.kind == CMD_WRITE) words_taken[p]++;
          if (exp_words[p].size() == 0) begin
            fail($sformatf("port %0d issues an unexpected word kind %0d", p, c.kind));
          end else begin
            e = exp_words[p].pop_front();
            if (c.kind != e.kind || wr_chan[p] != e.chan || c.tag != e.tag || wr_last[p] != e.last
                || c.addr != e.addr || c.mask != e.mask)
              fail($sformatf("port %0d word: kind %0d/%0d chan %0d/%0d tag %h/%h last %0d/%0d addr %h/%h mask %b/%b",
                             p, c.kind, e.kind, wr_chan[p], e.chan, c.tag, e.tag, wr_last[p], e.last,
                             c.addr, e.addr, c.mask, e.mask));
            for (int j = 0; j < 8; j++)
              if (e.mask[j] && c.data[8*j +: 8] != e.data[8*j +: 8])
                fail($sformatf("port %0d byte %0d of word at %h: %h, expected %h", p, j, e.addr,
                               c.data[8*j +: 8], e.data[8*j +: 8]));
          end
        end

        // --------------------------------------------------------- completions
        if (cpl_valid[p] && cpl_ready[p]) begin
          last_progress = cycle;
          cpl_count[p]++;
          if (loss_on && p == lost_port && cpl[p].status == ST_ABORTED) begin
            loss_aborts++;
            if (int'(cpl[p].write_id) == sync_id) sync_in_loss = 1'b1;
          end
          if (exp_cpl[p].size() == 0) begin
            fail($sformatf("port %0d posts an unexpected completion", p));
          end else begin
            want = exp_cpl[p].pop_front();
            np   = exp_npieces[p].pop_front();
            if (cpl[p] != want)
              fail($sformatf("port %0d completion: status %0d/%0d id %0d/%0d va %h/%h len %0d/%0d placed %0d/%0d",
                             p, cpl[p].status, want.status, cpl[p].write_id, want.write_id,
                             cpl[p].va, want.va, cpl[p].length, want.length, cpl[p].placed, want.placed));
            for (int k = 0; k < np; k++) begin
              ppa  = exp_piece_pa[p].pop_front();
              plen = exp_piece_len[p].pop_front();
              for (int i = 0; i < plen; i++)
                if (!img_state[ppa + i][1] || img[ppa + i] != exp_img[ppa + i]) begin
                  fail($sformatf("port %0d completion %0d posted before byte %h is in place", p, want.write_id, ppa + i));
                  break;
                end
            end
            // fences of this write acknowledged by both channels
            begin
              automatic int slot = (cpl_count[p] - 1) % FENCE_LIST;
              if (want.placed != 0) begin
                if (!acked[0][p][slot] || !acked[1][p][slot])
                  fail($sformatf("port %0d completion %0d posted before both fence acknowledgements", p, want.write_id));
              end else if (acked[0][p][slot] || acked[1][p][slot]) begin
                fail($sformatf("port %0d slot %0d acknowledged without a fence", p, slot));
              end
              acked[0][p][slot] = 1'b0;
              acked[1][p][slot] = 1'b0;
            end
          end
        end
        cpl_ready[p] <= ($urandom % 100) < cpl_pct;

        // posting, two cycles after the take at the earliest, as through the
        // host region's completion stage and the queue's register
        if (cpl_valid[p] && cpl_ready[p]) post_due[p].push_back(cycle + 2);
        begin
          automatic bit posting = post_due[p].size() != 0 && post_due[p][0] <= cycle
                                  && !(cycle >= post_stop_from && cycle < post_stop_until)
                                  && ($urandom % 100) < post_pct;
          if (posting) begin
            void'(post_due[p].pop_front());
            posted[p]++;
          end
          cpl_posted[p] <= posting;
        end

        // a write is open until its completion is posted, and an engine holds
        // at most ten completed writes
        if (closed[p] > posted[p])
          fail($sformatf("port %0d: %0d writes closed, %0d completions posted", p, closed[p], posted[p]));
        if (fences_seen[p] - posted[p] > 10)
          fail($sformatf("port %0d holds %0d fenced writes not posted", p, fences_seen[p] - posted[p]));
        if (fences_seen[p] - posted[p] > held_most[p]) held_most[p] = fences_seen[p] - posted[p];
      end

      // ------------------------------------------------------------ port lost
      if (lost_from >= 0) begin
        // The port comes back only once the engine has flushed, as the link
        // monitor lets it, and some cycles later, as the hold crosses to it.
        flushed_for = flushed[lost_port] ? flushed_for + 1 : 0;
        if (cycle >= lost_until && flushed_for >= 8) lost_done = 1'b1;
        port_lost[lost_port] <= cycle >= lost_from && !lost_done;
        if (lost_done && dq[lost_port].size() == 0) resumed[lost_port] = 1'b1;
      end

      for (int i = 0; i < NP; i++) begin
        if (i == 0 && !g_engine[0].u_engine.list_room) list_full_cycles++;
        if (i == 1 && !g_engine[1].u_engine.list_room) list_full_cycles++;
        if (i == 2 && !g_engine[2].u_engine.list_room) list_full_cycles++;
        if (i == 3 && !g_engine[3].u_engine.list_room) list_full_cycles++;
      end

      // ------------------------------------------------------- ring requester
      if (ring_valid && wr_ready[NP]) begin
        ring_cmd.addr.col <= ring_cmd.addr.col + 1'b1;
        if (ring_last) ring_valid <= 1'b0;
        ring_last <= ($urandom % 3) == 0;
      end else if (!ring_valid && !quiet && ($urandom % 100) < ring_pct) begin
        c      = '0;
        c.kind = CMD_WRITE;
        c.mask = 8'hFF;
        c.data = {$urandom, $urandom};
        c.tag  = {SRC_RING, 5'd0};
        ring_valid <= 1'b1;
        ring_chan  <= 1'($urandom);
        ring_cmd   <= c;
        ring_last  <= ($urandom % 3) == 0;
      end

      // ----------------------------------------------------- write path input
      taken = 0;
      for (int i = 0; i <= NP; i++) begin
        if (wr_valid[i] && wr_ready[i]) begin
          taken++;
          if (path_lock != -1 && path_lock != i)
            fail($sformatf("requester %0d takes the path inside a run of requester %0d", i, path_lock));
          path_lock = wr_last[i] ? -1 : i;
          path_q[wr_chan[i]].push_back(wr_cmd[i]);
        end
      end
      if (taken > 1) fail("write path takes two words in one cycle");

      // ------------------------------------------------------- channel sinks
      ack_now = '0;
      for (int ch = 0; ch < 2; ch++) begin
        if (main_valid[ch] && main_ready[ch]) begin
          c = main_cmd[ch];
          words_seen++;
          if (path_q[ch].size() == 0) fail($sformatf("channel %0d receives a word never taken", ch));
          else if (path_q[ch].pop_front() != c) fail($sformatf("channel %0d receives words out of order", ch));
          if (c.kind == CMD_FENCE) begin
            ack_t a;
            if (ch == 0 && int'(c.tag[7:5]) < NP) fences_seen[c.tag[7:5]]++;
            a.due = cycle + longint'($urandom_range(ack_max, 1));
            if (c.tag[7:5] == 3'(lost_port) && a.due < ack_hold) a.due = ack_hold;
            if (a.due <= last_due[ch]) a.due = last_due[ch] + 1;
            last_due[ch] = a.due;
            a.tag = c.tag;
            a.repeat_answer = 1'b0;
            aq[ch].push_back(a);
            if (($urandom % 100) < dup_pct) begin
              a.due = a.due + longint'($urandom_range(20, 1));
              last_due[ch] = a.due;
              a.repeat_answer = 1'b1;
              aq[ch].push_back(a);
            end
          end else if (c.tag[7:5] != SRC_RING) begin
            pa = pa_of(1'(ch), c.addr);
            for (int j = 0; j < 8; j++) begin
              if (c.mask[j]) begin
                if (!img_state[pa + j][0])
                  fail($sformatf("channel %0d writes byte %h, which no write places", ch, pa + j));
                else if (img_state[pa + j][1])
                  fail($sformatf("channel %0d writes byte %h twice", ch, pa + j));
                img_state[pa + j][1] = 1'b1;
                img[pa + j] = c.data[8*j +: 8];
              end
            end
          end
        end
        main_ready[ch] <= ($urandom % 100) < ready_pct;
        if (aq[ch].size() != 0 && aq[ch][0].due <= cycle) begin
          automatic ack_t a = aq[ch].pop_front();
          ack_now[ch] = 1'b1;
          tag_now[ch] = a.tag;
          if (a.tag[7:5] < 3'(NP) && !a.repeat_answer) begin
            if (acked[ch][a.tag[6:5]][a.tag[2:0]]) fail("fence slot acknowledged twice");
            if (!acked[1 - ch][a.tag[6:5]][a.tag[2:0]]) ack_first[ch]++;
            acked[ch][a.tag[6:5]][a.tag[2:0]] = 1'b1;
          end
        end
      end
      fence_ack  <= ack_now;
      fence_tag0 <= tag_now[0];
      fence_tag1 <= tag_now[1];
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  localparam logic [63:0] HIGH_BASE = 64'hFFFF_FFFF_FFFF_E000;

  int key_of [REGIONS];

  function automatic int key(input int idx);
    return (idx << 12) | int'(rtab[idx].tag);
  endfunction

  // a large writable region per port, at an unaligned base
  task automatic regions_basic();
    for (int p = 0; p < NP; p++)
      set_region(16 + p, 12'h100 + p, 64'h0000_0012_3400_0000 + 64'(p) * 64'h1_0000_0000 + 64'h345,
                 30'h3FFF_0000, 1'b1, 1'b1);
  endtask

  logic [63:0] va_next [REGIONS];

  function automatic logic [63:0] fresh_va(input int idx, input int off, input int len);
    logic [63:0] v;
    if (va_next[idx] == 0) va_next[idx] = rtab[idx].base;
    v = ((va_next[idx] + 64'd7) & ~64'd7) + 64'(off);
    va_next[idx] = v + 64'(len) + 64'd64;
    return v;
  endfunction

  task automatic case_page();
    regions_basic();
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 40; i++) begin
        int off = int'($urandom % 8);
        int len = 1 + int'($urandom % 600);
        logic [63:0] v = fresh_va(16 + p, off, len);
        // keep inside the page
        if (int'(v[11:0]) + len > 4096) begin
          v = ((v + 64'd4095) & ~64'd4095) + 64'(off);
          va_next[16 + p] = v + 64'(len) + 64'd64;
        end
        add_write(p, key(16 + p), v, len, 1440);
      end
  endtask

  task automatic case_straddle();
    regions_basic();
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 30; i++) begin
        int len  = 2 + int'($urandom % 1439);
        int pre  = 1 + int'($urandom % (len - 1));
        logic [63:0] v = fresh_va(16 + p, 0, len + 8192);
        v = ((v + 64'd4095) & ~64'd4095) + 64'd4096 - 64'(pre);
        va_next[16 + p] = v + 64'(len) + 64'd64;
        add_write(p, key(16 + p), v, len, 1440);
      end
  endtask

  task automatic case_multi();
    regions_basic();
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 6; i++) begin
        int len = 4000 + int'($urandom % 14000);
        logic [63:0] v = fresh_va(16 + p, int'($urandom % 8), len);
        add_write(p, key(16 + p), v, len, (i % 2) ? 1440 : 256 + int'($urandom % 1185));
      end
  endtask

  task automatic case_sweep();
    int p = 0;
    regions_basic();
    for (int off = 0; off < 8; off++)
      for (int len = 1; len <= MAX_PAYLOAD; len++) begin
        add_write(p, key(16 + p), fresh_va(16 + p, off, len), len, 1440);
        p = (p + 1) % NP;
      end
  endtask

  task automatic case_miss();
    regions_basic();
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 12; i++) begin
        int len = 200 + int'($urandom % 3000);
        logic [63:0] v = fresh_va(16 + p, int'($urandom % 8), len);
        int first_rpn = int'(18'(v[29:12] - rtab[16 + p].base[29:12]));
        // every third write misses on its first page, every fifth on its second
        if (i % 3 == 0) pmiss[page_key(16 + p, first_rpn)] = 1'b1;
        if (i % 5 == 1) pmiss[page_key(16 + p, first_rpn + 1)] = 1'b1;
        add_write(p, key(16 + p), v, len, 1440);
        // a short write behind it that must wait
        add_write(p, key(16 + p), fresh_va(16 + p, 3, 40), 40, 1440);
      end
  endtask

  task automatic case_errors();
    int p;
    logic [63:0] v;
    regions_basic();
    set_region(40, 12'h0AA, 64'h0000_0001_0000_0000, 30'h0010_0000, 1'b1, 1'b0);   // invalid
    set_region(41, 12'h0BB, 64'h0000_0002_0000_0000, 30'h0010_0000, 1'b1, 1'b1);   // tag checked
    set_region(42, 12'h0CC, 64'h0000_0003_0000_0000, 30'h0010_0000, 1'b0, 1'b1);   // read only
    set_region(43, 12'h0DD, 64'h0000_0004_0000_0100, 30'h0000_2000, 1'b1, 1'b1);   // small
    set_region(44, 12'h0EE, 64'h0000_0005_0000_0000, 30'h0010_0000, 1'b1, 1'b1);   // ECC double
    recc[44] = 2;
    set_region(45, 12'h0FF, HIGH_BASE, 30'h0000_2000, 1'b1, 1'b1);                 // top of VA space
    set_region(46, 12'h011, 64'h0000_0006_0000_0000, 30'h0010_0000, 1'b1, 1'b1);   // faults
    recc[41] = 1;

    for (p = 0; p < NP; p++) begin
      // good write, then each fault, then a good write
      add_write(p, key(16 + p), fresh_va(16 + p, 1, 300), 300, 1440);
      add_write(p, key(40), 64'h0000_0001_0000_0010 + 64'(p * 4096), 100, 1440);
      add_write(p, (41 << 12) | 12'h0BC, 64'h0000_0002_0000_0010 + 64'(p * 4096), 100, 1440);
      add_write(p, key(41), 64'h0000_0002_0000_8010 + 64'(p * 4096), 100, 1440);      // corrected ECC
      add_write(p, key(42), 64'h0000_0003_0000_0010 + 64'(p * 4096), 100, 1440);
      // bounds: first byte below base, last byte past the end, exact fit
      add_write(p, key(43), 64'h0000_0004_0000_00FF, 16, 1440);
      add_write(p, key(43), 64'h0000_0004_0000_2000 + 64'(p * 8), 257, 1440);
      add_write(p, key(43), 64'h0000_0004_0000_0100 + 64'(p * 2048), 2048, 1440);
      add_write(p, key(44), 64'h0000_0005_0000_0010, 64, 1440);
      // 65-bit extent: VA + length wraps 64 bits, so only 65 bits see the bound
      if (p == 0) add_write(p, key(45), 64'hFFFF_FFFF_FFFF_FF00, 256, 1440);
      else        add_write(p, key(45), 64'hFFFF_FFFF_FFFF_FF00 - 64'(p * 1024), 257 + p * 1024, 1440);
      add_write(p, key(45), 64'hFFFF_FFFF_FFFF_FFF0, 32, 1440);
      // translation fault and ECC on the second and third page of a write
      v = 64'h0000_0006_0000_0000 + 64'(p) * 64'h4_0000 + 64'h0F00;
      pbad[page_key(46, int'(18'(v[29:12])) + 1)] = 1;
      add_write(p, key(46), v, 6000, 1000);
      v = 64'h0000_0006_0000_0000 + 64'(p) * 64'h4_0000 + 64'h2_0F00;
      pbad[page_key(46, int'(18'(v[29:12])) + 2)] = 2;
      add_write(p, key(46), v, 9000, 1440);
      // protocol: VA gap inside a write, stray MIDDLE, FIRST while open, ONLY too long
      v = fresh_va(16 + p, 0, 2000);
      add_packet(p, OP_FIRST,  900, key(16 + p), v, 2000, 1000);
      add_packet(p, OP_MIDDLE, 900, key(16 + p), v + 64'd1008, 2000, 500);
      add_packet(p, OP_LAST,   900, key(16 + p), v + 64'd1500, 2000, 500);
      add_packet(p, OP_MIDDLE, 901, key(16 + p), fresh_va(16 + p, 0, 100), 100, 50);
      v = fresh_va(16 + p, 2, 3000);
      add_packet(p, OP_FIRST,  902, key(16 + p), v, 3000, 1000);
      add_packet(p, OP_FIRST,  903, key(16 + p), v + 64'd1000, 2000, 1000);
      add_packet(p, OP_LAST,   903, key(16 + p), v + 64'd2000, 2000, 1000);
      add_packet(p, OP_ONLY,   904, key(16 + p), fresh_va(16 + p, 0, 100), 50, 100);
      // SYNC while a write is open, and a SYNC MIDDLE while a failed write is discarded
      v = fresh_va(16 + p, 4, 3000);
      add_packet(p, OP_FIRST,  905, key(16 + p), v, 3000, 1200);
      next_sync[p] = 1'b1;
      add_write(p, key(16 + p), fresh_va(16 + p, 6, 700), 700, 1440);
      add_packet(p, OP_FIRST,  907, key(42), 64'h0000_0003_0000_8010 + 64'(p * 4096), 3000, 1000);
      next_sync[p] = 1'b1;
      add_packet(p, OP_MIDDLE, 907, key(42), 64'h0000_0003_0000_8010 + 64'(p * 4096) + 64'd1000, 3000, 1000);
      add_write(p, key(16 + p), fresh_va(16 + p, 5, 0), 0, 1440);
      add_write(p, key(16 + p), fresh_va(16 + p, 7, 500), 500, 1440);
    end
  endtask

  task automatic case_fences();
    regions_basic();
    ack_max = 700;
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 60; i++) begin
        int len = 1 + int'($urandom % 300);
        add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
      end
  endtask

  // Posting stalls while 40 small writes per port arrive, so each engine
  // fills up to ten completed writes and waits.
  task automatic case_held();
    regions_basic();
    post_stop_from  = 200;
    post_stop_until = 15000;
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 40; i++) begin
        int len = 1 + int'($urandom % 64);
        add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
      end
  endtask

  task automatic case_lost();
    logic [63:0] v;
    regions_basic();
    miss_lat  = 3000;
    lost_from = 400;
    lost_until = 400 + 3000 + 2000;
    // first quiesce request while the lost port still waits on its walk
    q_next = lost_from + 100;
    for (int p = 0; p < NP; p++) begin
      // the first write stalls on a slow walk with the rest queued behind it
      v = fresh_va(16 + p, 0, 9000);
      v = ((v + 64'd4095) & ~64'd4095) + 64'h800;
      va_next[16 + p] = v + 64'd9064;
      if (p == lost_port) pmiss[page_key(16 + p, int'(18'(v[29:12] - rtab[16 + p].base[29:12])))] = 1'b1;
      add_packet(p, OP_FIRST, 500, key(16 + p), v, 9000, 1440);
      if (p == lost_port) add_packet(p, MARK_LOST, 0, 0, 0, 0, 0);
      for (int k = 1; k * 1440 < 9000; k++)
        add_packet(p, (k + 1) * 1440 >= 9000 ? OP_LAST : OP_MIDDLE, 500, key(16 + p),
                   v + 64'(k * 1440), 9000, (k + 1) * 1440 >= 9000 ? 9000 - k * 1440 : 1440);
      for (int i = 0; i < 6; i++) begin
        int len = 1 + int'($urandom % 3000);
        add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
      end
      if (p == lost_port) add_packet(p, MARK_RESUME, 0, 0, 0, 0, 0);
      // traffic after the port returns
      for (int i = 0; i < 6; i++) begin
        int len = 1 + int'($urandom % 3000);
        add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
      end
    end
  endtask

  // A write of the lost port is closed by a SYNC packet before the loss and
  // its fences are answered only after it, so its completion is still in
  // the engine when the loss comes and must be counted.
  task automatic case_lost_sync();
    logic [63:0] v;
    regions_basic();
    miss_lat   = 3000;
    lost_from  = 1500;
    lost_until = 1500 + 3000 + 2000;
    ack_hold   = lost_from + 40;
    q_next     = lost_from + 100;
    for (int p = 0; p < NP; p++) begin
      if (p == lost_port) begin
        v = fresh_va(16 + p, 0, 3000);
        add_packet(p, OP_FIRST, 600, key(16 + p), v, 3000, 1200);
        sync_id      = 600;
        next_sync[p] = 1'b1;
        add_write(p, key(16 + p), fresh_va(16 + p, 2, 300), 300, 1440);

        // a write that waits on a slow walk when the loss comes
        v = fresh_va(16 + p, 0, 5000);
        v = ((v + 64'd4095) & ~64'd4095) + 64'h800;
        va_next[16 + p] = v + 64'd5064;
        pmiss[page_key(16 + p, int'(18'(v[29:12] - rtab[16 + p].base[29:12])))] = 1'b1;
        add_packet(p, OP_FIRST, 601, key(16 + p), v, 5000, 1440);
        add_packet(p, MARK_LOST, 0, 0, 0, 0, 0);
        for (int k = 1; k * 1440 < 5000; k++)
          add_packet(p, (k + 1) * 1440 >= 5000 ? OP_LAST : OP_MIDDLE, 601, key(16 + p),
                     v + 64'(k * 1440), 5000, (k + 1) * 1440 >= 5000 ? 5000 - k * 1440 : 1440);
        for (int i = 0; i < 4; i++) begin
          int len = 1 + int'($urandom % 2000);
          add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
        end
        add_packet(p, MARK_RESUME, 0, 0, 0, 0, 0);
      end
      for (int i = 0; i < 8; i++) begin
        int len = 1 + int'($urandom % 3000);
        add_write(p, key(16 + p), fresh_va(16 + p, int'($urandom % 8), len), len, 1440);
      end
    end
  endtask

  // retries from the pipeline and from voided walks, and revokes that they report
  task automatic case_retry();
    logic [63:0] v;
    logic [63:0] base;
    int          first_rpn;
    int          len;
    regions_basic();
    miss_lat = 400;
    for (int p = 0; p < NP; p++) begin
      for (int i = 0; i < 12; i++) begin
        len = (i % 4 == 1) ? 4200 + int'($urandom % 2000) : 100 + int'($urandom % 5000);
        v = fresh_va(16 + p, int'($urandom % 8), len);
        first_rpn = int'(18'(v[29:12] - rtab[16 + p].base[29:12]));
        if (retry_on != 0) begin
          case (i % 4)
            0: pretry[page_key(16 + p, first_rpn)] = 1;
            1: begin
              pretry[page_key(16 + p, first_rpn + 1)] = 1;
              pmiss[page_key(16 + p, first_rpn + 1)]  = 1'b1;
            end
            2: pretry[page_key(16 + p, first_rpn)] = 2;
            default: ;
          endcase
        end
        add_write(p, key(16 + p), v, len, 1440);
      end

      // revoke on the first piece (odd ports) or inside the second packet
      base = 64'h0000_0030_0000_0010 + 64'(p) * 64'h1000_0000;
      set_region(24 + p, 12'h200 + p, base, 30'h0010_0000, 1'b1, 1'b1);
      v = base + 64'h0A00 + 64'(p * 9);
      if (retry_on != 0) prevoke[page_key(24 + p, p % 2 == 1 ? 0 : 1)] = 1'b1;
      add_write(p, key(24 + p), v, 5000, 1440);
      add_write(p, key(24 + p), v + 64'd8000, 300, 1440);
      add_write(p, key(16 + p), fresh_va(16 + p, 3, 700), 700, 1440);
    end
  endtask

  // quiesce requests while packets wait on slow misses, one port idle
  task automatic case_quiesce();
    logic [63:0] v;
    int          len;
    regions_basic();
    miss_lat  = 400;
    q_gap     = 150;
    idle_port = NP - 1;
    for (int p = 0; p < NP - 1; p++)
      for (int i = 0; i < 25; i++) begin
        len = 1 + int'($urandom % 3000);
        v = fresh_va(16 + p, int'($urandom % 8), len);
        if (i % 2 == 0) pmiss[page_key(16 + p, int'(18'(v[29:12] - rtab[16 + p].base[29:12])))] = 1'b1;
        add_write(p, key(16 + p), v, len, 1440);
      end
  endtask

  task automatic case_random();
    regions_basic();
    for (int p = 0; p < NP; p++)
      for (int i = 0; i < 150; i++) begin
        int len = (i % 7 == 0) ? 1 + int'($urandom % 9000) : 1 + int'($urandom % 1440);
        logic [63:0] v = fresh_va(16 + p, int'($urandom % 8), len);
        if ($urandom % 10 == 0) pmiss[page_key(16 + p, int'(18'(v[29:12] - rtab[16 + p].base[29:12])))] = 1'b1;
        add_write(p, key(16 + p), v, len, 64 + int'($urandom % 1377));
      end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int expected_total;
    bit finished;
    if (!$value$plusargs("case=%s", case_name)) case_name = "page";
    void'($value$plusargs("hit_lat=%d", hit_lat));
    void'($value$plusargs("miss_lat=%d", miss_lat));
    void'($value$plusargs("ack_max=%d", ack_max));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("gnt_pct=%d", gnt_pct));
    void'($value$plusargs("cpl_pct=%d", cpl_pct));
    void'($value$plusargs("post_pct=%d", post_pct));
    void'($value$plusargs("load_gap=%d", load_gap));
    void'($value$plusargs("dup_pct=%d", dup_pct));
    void'($value$plusargs("retry_on=%d", retry_on));

    exp_img   = new[PA_BYTES];
    img       = new[PA_BYTES];
    img_state = new[PA_BYTES];
    for (int i = 0; i < REGIONS; i++) begin
      rtab[i] = '0;
      recc[i] = 0;
    end
    for (int p = 0; p < NP; p++) begin
      hold_at[p]    = -1;
      port_lost[p]  = 1'b0;
      desc_valid[p] = 1'b0;
      desc_pending[p] = 1'b0;
      firsts_waiting[p] = '0;
      rgn_valid[p]  = 1'b0;
      xl_valid[p]   = 1'b0;
      rgn_gnt[p]    = 1'b0;
      xl_gnt[p]     = 1'b0;
      cpl_ready[p]  = 1'b0;
      cpl_posted[p] = 1'b0;
    end
    ring_valid   = 1'b0;
    ring_chan    = 1'b0;
    ring_cmd     = '0;
    ring_last    = 1'b0;
    main_ready   = '0;
    fence_ack    = '0;

    case (case_name)
      "page":     case_page();
      "straddle": case_straddle();
      "multi":    case_multi();
      "sweep":    case_sweep();
      "miss":     case_miss();
      "errors":   case_errors();
      "fences":   case_fences();
      "random":   case_random();
      "lost":     case_lost();
      "retry":    case_retry();
      "quiesce":  case_quiesce();
      "lost_sync": case_lost_sync();
      "held":     case_held();
      default: begin
        $display("ERROR: unknown case %s", case_name);
        $finish;
      end
    endcase

    void'($value$plusargs("q_gap=%d", q_gap));
    feed_packets();
    expected_total = 0;
    for (int p = 0; p < NP; p++) expected_total += exp_cpl[p].size();
    $display("case %s: %0d completions expected", case_name, expected_total);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // run until every completion is in, or nothing moves for a while
    forever begin
      @(posedge clk);
      finished = 1'b1;
      for (int p = 0; p < NP; p++)
        if (exp_cpl[p].size() != 0 || stim_desc[p].size() != 0 || dq[p].size() != 0) finished = 1'b0;
      if (finished) break;
      if (cycle - last_progress > 20000) begin
        fail("no progress for 20000 cycles");
        break;
      end
    end
    quiet = 1'b1;
    repeat (2000) @(posedge clk);

    // leftovers and accounting
    for (int p = 0; p < NP; p++) begin
      if (exp_cpl[p].size() != 0)   fail($sformatf("port %0d: %0d completions missing", p, exp_cpl[p].size()));
      if (exp_words[p].size() != 0) fail($sformatf("port %0d: %0d words never issued", p, exp_words[p].size()));
      if (freed_words[p] != stim_words[p])
        fail($sformatf("port %0d: %0d words freed, %0d committed", p, freed_words[p], stim_words[p]));
      if (resolved[p] != pops[p])
        fail($sformatf("port %0d: %0d first pages resolved, %0d descriptors popped", p, resolved[p], pops[p]));
      if (frames_done[p] != stim_frames[p])
        fail($sformatf("port %0d: %0d frames done, %0d committed", p, frames_done[p], stim_frames[p]));
      if (closed[p] != cpl_count[p])
        fail($sformatf("port %0d: %0d writes closed, %0d completions", p, closed[p], cpl_count[p]));
      if (strays[p] != exp_strays[p])
        fail($sformatf("port %0d: %0d stray packets, %0d expected", p, strays[p], exp_strays[p]));
    end
    for (int p = 0; p < NP; p++)
      if (stalls_seen[p] != stalls_expected[p])
        fail($sformatf("port %0d: %0d miss stalls, %0d slow translations", p, stalls_seen[p], stalls_expected[p]));
    if (q_state != Q_IDLE) fail("quiesce handshake not finished");
    if (q_gap > 0 && !q_final_done) fail("no quiesce request made while the engines were idle");
    if (case_name == "quiesce" && q_busy_waits < 3)
      fail($sformatf("only %0d quiesce answers waited for a held packet", q_busy_waits));
    if (case_name == "quiesce" && q_idle_answers < 3)
      fail($sformatf("only %0d quiesce answers from an idle engine", q_idle_answers));
    if (lost_from >= 0 && (losses_checked != 1 || loss_reports != 1))
      fail($sformatf("%0d losses ended and %0d reported, expected one", losses_checked, loss_reports));
    if (lost_from >= 0 && q_lost_answers == 0)
      fail("no quiesce request was answered by the lost port");
    if (case_name == "held")
      for (int p = 0; p < NP; p++)
        if (held_most[p] != 10)
          fail($sformatf("port %0d held at most %0d completed writes while posting stalled, expected 10", p, held_most[p]));
    if (case_name == "lost_sync" && !sync_in_loss)
      fail($sformatf("write %0d, closed by SYNC, left the engine before the loss", sync_id));
    if (case_name == "retry" && (retries < 4 * NP || revokes != NP))
      fail($sformatf("%0d retries and %0d revokes answered", retries, revokes));
    for (int ch = 0; ch < 2; ch++)
      if (path_q[ch].size() != 0) fail($sformatf("channel %0d: %0d words still in the path", ch, path_q[ch].size()));

    $display("case %s: %0d cycles, %0d channel words, %0d cycles with a full completion list, fences acknowledged first by channel 0 %0d and channel 1 %0d times",
             case_name, cycle, words_seen, list_full_cycles, ack_first[0], ack_first[1]);
    $display("case %s: %0d quiesce requests, %0d answers after a held packet, %0d idle answers, %0d from a lost port, longest %0d cycles, %0d retries, %0d revokes, miss stalls %0d %0d %0d %0d",
             case_name, q_requests, q_busy_waits, q_idle_answers, q_lost_answers, q_longest, retries, revokes,
             stalls_seen[0], stalls_seen[1], stalls_seen[2], stalls_seen[3]);
    if (errors == 0) $display("PASS %s", case_name);
    else             $display("FAIL %s (%0d errors)", case_name, errors);
    $finish;
  end

endmodule
