// ============================================================================
// xlate_cache.sv : translation cache, lookup pipeline and sweep
// ============================================================================

module xlate_cache
  import atb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // translation ports
  input  logic [PORTS-1:0]          xl_req,
  input  logic [PORTS-1:0][11:0]    xl_index,
  input  logic [PORTS-1:0][11:0]    xl_tag,
  input  logic [PORTS-1:0][17:0]    xl_rpn,
  input  logic [PORTS-1:0][15:0]    xl_root,
  input  logic [PORTS-1:0]          xl_next_inside,
  input  logic [PORTS-1:0]          xl_epoch,
  output logic [PORTS-1:0]          xl_gnt,
  output logic [PORTS-1:0]          xl_valid,
  output logic [PORTS-1:0][1:0]     xl_status,    // 0 ok, 1 fault, 2 ecc, 3 retry
  output logic [PORTS-1:0][15:0]    xl_ppn,

  // walker reads, priority lane
  output logic                      walk_valid,
  output logic                      walk_chan,
  output chan_cmd_t                 walk_cmd,
  input  logic                      walk_ready,
  input  logic [1:0]                walk_resp_valid,
  input  chan_resp_t [1:0]          walk_resp,

  // invalidate
  input  logic                      inv_valid,
  input  logic                      inv_all,
  input  logic [11:0]               inv_index,
  output logic                      inv_ready,
  output logic                      inv_done,
  output logic                      sweep_busy,       // region sweep for admission
  output logic [11:0]               sweep_index,
  output logic                      sweep_epoch,

  // counters and events
  output logic [15:0]               ecc_corrected,
  output logic [15:0]               ecc_double,
  output logic [31:0]               walks,
  output logic                      ecc_event,
  output logic [12:0]               ecc_event_index
);

  import secded_pkg::*;

  localparam int REQUESTERS = PORTS + 1;      // the sweep is the last one
  localparam int SWEEP      = PORTS;

  localparam logic [1:0] XL_OK    = 2'd0;
  localparam logic [1:0] XL_ECC   = 2'd2;
  localparam logic [1:0] XL_RETRY = 2'd3;

  typedef struct packed {
    logic [11:0] index;
    logic [11:0] tag;
    logic [17:0] rpn;
    logic [15:0] root;
    logic        next_inside;
  } request_t;

  function automatic logic [12:0] times(input logic [11:0] value, input logic [12:0] constant);
    logic [12:0] sum;
    sum = '0;
    for (int b = 0; b < 13; b++) if (constant[b]) sum = sum + (13'(value) << b);
    return sum;
  endfunction

  // ==========================================================================
  // Pipeline state
  // ==========================================================================
  // Stage 0 request, 1 hash products, 2 RAM address, 3 RAM data, 4 bank
  // select, 5 syndrome, 6 corrected, 7 compare result.
  localparam int STAGES = 8;
  localparam int READ   = 2;
  localparam int ACT    = 7;

  logic [STAGES-1:0]            stage_valid;
  logic [STAGES-1:0]            stage_sweep;
  logic [STAGES-1:0]            stage_probe;
  logic [STAGES-1:0][1:0]       stage_port;
  request_t [STAGES-1:0]        stage_request;
  logic [STAGES-1:0][12:0]      stage_cidx;
  logic [STAGES-1:0]            stage_voided;
  logic [STAGES-1:0]            stage_written;
  logic [STAGES-1:0]            stage_collided;
  logic [STAGES-1:0]            write_hit;
  logic [STAGES-1:0]            void_hit;
  logic [12:0]                  product_low;
  logic [12:0]                  product_high;
  logic                         act_valid;

  // ==========================================================================
  // Sweep control
  // ==========================================================================
  logic        running;
  logic        clearing;         // sweep of every entry after reset
  logic        sweep_active;
  logic        sweep_start;
  logic        sweep_all;
  logic [11:0] sweep_region;

  assign sweep_busy  = sweep_active && !sweep_all;
  assign sweep_index = sweep_region;
  logic [12:0] sweep_issue;
  logic        sweep_issued;     // every index granted
  logic [12:0] sweep_finish;
  logic        sweep_last;
  logic        sweep_grant;

  // The sweep takes effect one cycle after the command is accepted. Every
  // word inside the path at that point is voided, a superset of the words
  // inside it when the command was accepted.
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      clearing     <= 1'b1;
      sweep_active <= 1'b1;
      sweep_start  <= 1'b1;
      sweep_all    <= 1'b1;
      sweep_issue  <= '0;
      sweep_issued <= 1'b0;
      sweep_finish <= '0;
      sweep_epoch  <= 1'b0;
      inv_ready    <= 1'b0;
      inv_done     <= 1'b0;
    end else begin
      running     <= 1'b1;
      sweep_start <= inv_valid && inv_ready;
      inv_done    <= sweep_last && !clearing;
      if (inv_valid && inv_ready) begin
        sweep_active <= 1'b1;
        sweep_all    <= inv_all;
        sweep_issue  <= '0;
        sweep_issued <= 1'b0;
        sweep_finish <= '0;
        sweep_epoch  <= !sweep_epoch;
        inv_ready    <= 1'b0;
      end else if (sweep_last) begin
        sweep_active <= 1'b0;
        clearing     <= 1'b0;
        inv_ready    <= 1'b1;
      end
      if (act_valid && stage_sweep[ACT]) sweep_finish <= sweep_finish + 13'd1;
      if (sweep_grant) begin
        sweep_issue  <= sweep_issue + 13'd1;
        sweep_issued <= sweep_issue == 13'(CACHE_ENTRIES - 1);
      end
    end
    if (inv_valid && inv_ready) sweep_region <= inv_index;
  end

  // ==========================================================================
  // Request slots and round robin
  // ==========================================================================
  logic [PORTS-1:0]          outstanding;
  logic [PORTS-1:0]          slot_full;
  request_t [PORTS-1:0]      slot;
  logic [PORTS-1:0]          slot_void;
  logic [PORTS-1:0]          slot_epoch;
  logic [PORTS-1:0]          slot_stale;
  logic [REQUESTERS-1:0]     want;
  logic [REQUESTERS-1:0]     mask;             // requesters after the last grant
  logic [REQUESTERS-1:0]     candidates;
  logic [REQUESTERS-1:0]     pick;
  logic [1:0]                pick_port;
  logic [PORTS-1:0]          answer;
  logic [PORTS-1:0]          replay;
  logic                      probe_valid;
  logic                      probe_grant;
  logic [11:0]               probe_index;
  logic [11:0]               probe_tag;
  logic [17:0]               probe_rpn;
  request_t                  probe_request;
  logic                      probe_void;

  assign probe_request = {probe_index, probe_tag, probe_rpn, 16'd0, 1'b0};

  // A prefetch probe takes the pipeline only in a cycle without a port
  // request, so it never delays a lookup. It may delay the sweep by a cycle.
  assign probe_grant = probe_valid && slot_full == '0;
  assign want        = {sweep_active && !sweep_issued && !probe_grant, slot_full};
  assign candidates = (want & mask) != '0 ? want & mask : want;

  always_comb begin
    pick      = '0;
    pick_port = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (candidates[r]) begin
        pick      = '0;
        pick[r]   = 1'b1;
        pick_port = 2'(r);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      slot_void[p]  = sweep_all || slot[p].index == sweep_region;
      slot_stale[p] = slot_void[p] && (sweep_start || slot_epoch[p] != sweep_epoch);
    end
    probe_void = sweep_all || probe_request.index == sweep_region;
  end

  assign sweep_grant = pick[SWEEP];
  assign xl_gnt      = (running && !clearing) ? ~outstanding : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      slot_full   <= '0;
      mask        <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (xl_req[p] && xl_gnt[p]) outstanding[p] <= 1'b1;
        else if (answer[p])         outstanding[p] <= 1'b0;
        if (xl_req[p] && xl_gnt[p]) slot_full[p] <= 1'b1;
        else if (replay[p])         slot_full[p] <= 1'b1;
        else if (pick[p])           slot_full[p] <= 1'b0;
      end
      if (want != '0)
        for (int r = 0; r < REQUESTERS; r++) mask[r] <= (pick & ((REQUESTERS'(1) << r) - 1'b1)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (xl_req[p] && xl_gnt[p]) begin
        slot[p]       <= {xl_index[p], xl_tag[p], xl_rpn[p], xl_root[p], xl_next_inside[p]};
        slot_epoch[p] <= xl_epoch[p];
      end
  end

  // ==========================================================================
  // Lookup pipeline bookkeeping
  // ==========================================================================

  logic                         wr_en;
  logic [12:0]                  wr_index;
  logic [71:0]                  wr_word;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      write_hit[s] = wr_en && wr_index == stage_cidx[s];
      void_hit[s]  = sweep_start && !stage_sweep[s] &&
                     (sweep_all || stage_request[s].index == sweep_region);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[STAGES-2:0], want != '0 || probe_grant};

    // request
    stage_sweep[0]    <= pick[SWEEP];
    stage_probe[0]    <= probe_grant;
    stage_port[0]     <= pick_port;
    stage_request[0]  <= probe_grant ? probe_request : slot[pick_port];
    stage_cidx[0]     <= sweep_issue;
    // A port request whose region check was granted before the last sweep of
    // its index started carries the old epoch and may hold the old root, so
    // it is voided here however long it waited since the check.
    stage_voided[0]   <= !pick[SWEEP] &&
                         (probe_grant ? sweep_start && probe_void : slot_stale[pick_port]);
    stage_written[0]  <= 1'b0;
    stage_collided[0] <= 1'b0;

    for (int s = 1; s < STAGES; s++) begin
      stage_sweep[s]    <= stage_sweep[s-1];
      stage_probe[s]    <= stage_probe[s-1];
      stage_port[s]     <= stage_port[s-1];
      stage_request[s]  <= stage_request[s-1];
      stage_cidx[s]     <= stage_cidx[s-1];
      stage_voided[s]   <= stage_voided[s-1] || void_hit[s-1];
      stage_written[s]  <= stage_written[s-1] || (s > READ && write_hit[s-1]);
      stage_collided[s] <= stage_collided[s-1];
    end

    // hash, split so that each stage adds at most three terms
    product_low  <= times(stage_request[0].index, HASH_MULT & 13'h003F);
    product_high <= times(stage_request[0].index, HASH_MULT & 13'h1FC0);
    if (!stage_sweep[1])
      stage_cidx[2] <= stage_request[1].rpn[12:0] + product_low + product_high;

    // An EBR read at the edge of a write to the same index gives undefined
    // data, so the word is marked and can only miss.
    stage_written[READ+1]  <= write_hit[READ];
    stage_collided[READ+1] <= write_hit[READ];
  end

  // ==========================================================================
  // Cache RAM, four banks of 2,048 x 72
  // ==========================================================================
  localparam int BANKS        = 4;
  localparam int BANK_ENTRIES = CACHE_ENTRIES / BANKS;

  logic [BANKS-1:0][71:0] bank_word;
  logic [BANKS-1:0][71:0] bank_copy;
  logic [1:0]             read_bank;
  logic [1:0]             copy_bank;
  logic [71:0]            raw_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [71:0] cache_ram [BANK_ENTRIES];

    // Every entry starts invalid with good check bits.
    initial for (int i = 0; i < BANK_ENTRIES; i++) cache_ram[i] = '0;

    always_ff @(posedge clk) begin
      if (wr_en && wr_index[12:11] == 2'(b)) cache_ram[wr_index[10:0]] <= wr_word;
    end

    always_ff @(posedge clk) begin
      bank_word[b] <= cache_ram[stage_cidx[READ][10:0]];
    end
  end

  // The four bank outputs are registered as they are and selected in front
  // of the decoder, because the EBR clock-to-output leaves no room for the
  // select in the read cycle.
  always_ff @(posedge clk) begin
    read_bank <= stage_cidx[READ][12:11];
    copy_bank <= read_bank;
    bank_copy <= bank_word;
  end

  assign raw_word = bank_copy[copy_bank];

  // ==========================================================================
  // ECC decode and tag compare
  // ==========================================================================
  logic [71:0] fixed_word;
  logic        corrected;
  logic        uncorrectable;
  xlate_t      entry;
  logic        entry_match;
  logic        region_match;

  secded decoder (
    .clk           (clk),
    .code_in       (raw_word),
    .code_out      (fixed_word),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign entry        = fixed_word[63:0];
  assign entry_match  = entry.valid && entry.index == stage_request[ACT-1].index &&
                        entry.tag == stage_request[ACT-1].tag &&
                        entry.rpn == stage_request[ACT-1].rpn && entry.zero == '0;
  assign region_match = entry.valid && (sweep_all || entry.index == sweep_region);

  // compare result
  logic        act_hit;
  logic        act_kill;
  logic        act_double;
  logic        act_single;
  logic [15:0] act_ppn;
  logic [71:0] act_word;

  always_ff @(posedge clk) begin
    act_hit    <= entry_match && !uncorrectable && !stage_collided[ACT-1];
    act_kill   <= stage_collided[ACT-1] || uncorrectable || region_match;
    act_double <= uncorrectable && !stage_collided[ACT-1];
    act_single <= corrected && !stage_collided[ACT-1];
    act_ppn    <= entry.ppn;
    act_word   <= fixed_word;
  end

  // ==========================================================================
  // Actions of the compare cycle
  // ==========================================================================
  logic        act_port;
  logic        act_read;
  logic        act_voided;
  logic        act_late;
  logic        act_miss;
  logic        invalidate;
  logic        scrub;
  logic        fill_request;
  logic        fill_grant;
  logic [12:0] fill_index;
  logic [71:0] fill_word;
  logic        fill_coming;
  logic        act_rewritten;
  request_t    act_request;

  assign act_valid   = stage_valid[ACT];
  assign act_port    = act_valid && !stage_sweep[ACT] && !stage_probe[ACT];
  assign act_read    = act_valid && !stage_probe[ACT];
  assign act_request = stage_request[ACT];
  assign act_voided  = stage_voided[ACT] || void_hit[ACT];
  assign act_late    = act_port && !act_hit && !act_double && !act_voided && act_rewritten;
  assign act_miss    = act_port && !act_hit && !act_double && !act_voided && !act_rewritten;

  // A lookup that read its word before a write to it, or that meets the
  // walker's fill of its word, is replayed from its port slot. Its page may
  // have just been filled, and walking it again would hold the walker for a
  // whole walk. The flag is formed a stage ahead, because the miss feeds the
  // walker's demand registers in the same cycle.
  always_comb begin
    replay = '0;
    if (act_late) replay[stage_port[ACT]] = 1'b1;
  end

  always_ff @(posedge clk)
    act_rewritten <= stage_written[ACT-1] || write_hit[ACT-1] ||
                     (fill_coming && fill_index == stage_cidx[ACT-1]);

  // Sweep kills ignore the sweep's own region compare on a collided or
  // uncorrectable word and write it invalid anyway, which is always safe.
  // A probe only reads, so its ECC errors are left to the lookup that
  // follows it and are neither written back nor counted.
  assign invalidate  = act_read && (stage_sweep[ACT] ? act_kill : act_double);
  assign fill_grant  = !invalidate;
  assign scrub       = act_read && act_single && !invalidate && !fill_request &&
                       !stage_written[ACT] && !write_hit[ACT];

  always_ff @(posedge clk) begin
    if (rst) wr_en <= 1'b0;
    else     wr_en <= invalidate || fill_request || scrub;
    if (invalidate) begin
      wr_index <= stage_cidx[ACT];
      wr_word  <= '0;
    end else if (fill_request) begin
      wr_index <= fill_index;
      wr_word  <= fill_word;
    end else begin
      wr_index <= stage_cidx[ACT];
      wr_word  <= act_word;
    end
  end

  // sweep progress
  assign sweep_last = sweep_active && act_valid && stage_sweep[ACT] &&
                      sweep_finish == 13'(CACHE_ENTRIES - 1);

  // ==========================================================================
  // Walker
  // ==========================================================================
  logic [PORTS-1:0]       walker_answer;
  logic [1:0]             walker_status;
  logic [15:0]            walker_ppn;

  walker walk_unit (
    .clk             (clk),
    .rst             (rst),
    .miss_valid      (act_miss),
    .miss_port       (stage_port[ACT]),
    .miss_index      (act_request.index),
    .miss_tag        (act_request.tag),
    .miss_rpn        (act_request.rpn),
    .miss_root       (act_request.root),
    .miss_cidx       (stage_cidx[ACT]),
    .miss_next_inside(act_request.next_inside),
    .hit_valid       (act_port && act_hit && !act_voided && act_request.next_inside),
    .probe_valid     (probe_valid),
    .probe_grant     (probe_grant),
    .probe_index     (probe_index),
    .probe_tag       (probe_tag),
    .probe_rpn       (probe_rpn),
    .probe_done      (act_valid && stage_probe[ACT]),
    .probe_miss      (!act_hit && !act_double && !act_voided && !stage_collided[ACT]),
    .probe_retry     (stage_collided[ACT] && !act_voided),
    .sweep_start     (sweep_start),
    .sweep_all       (sweep_all),
    .sweep_region    (sweep_region),
    .fill_request    (fill_request),
    .fill_grant      (fill_grant),
    .fill_index      (fill_index),
    .fill_word       (fill_word),
    .fill_coming     (fill_coming),
    .answer          (walker_answer),
    .answer_status   (walker_status),
    .answer_ppn      (walker_ppn),
    .walk_valid      (walk_valid),
    .walk_chan       (walk_chan),
    .walk_cmd        (walk_cmd),
    .walk_ready      (walk_ready),
    .walk_resp_valid (walk_resp_valid),
    .walk_resp       (walk_resp),
    .walks           (walks)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic [PORTS-1:0] act_answer;

  always_comb begin
    act_answer = '0;
    if (act_port && (act_hit || act_double || act_voided)) act_answer[stage_port[ACT]] = 1'b1;
  end

  assign answer = act_answer | walker_answer;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) xl_valid[p] <= 1'b0;
      else     xl_valid[p] <= answer[p];
      if (act_answer[p]) begin
        xl_status[p] <= act_double ? XL_ECC : act_hit ? XL_OK : XL_RETRY;
        xl_ppn[p]    <= act_ppn;
      end else if (walker_answer[p]) begin
        xl_status[p] <= walker_status;
        xl_ppn[p]    <= walker_ppn;
      end
    end
  end

  // ==========================================================================
  // Counters and events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= '0;
      ecc_double    <= '0;
      ecc_event     <= 1'b0;
    end else begin
      if (act_read && act_single && ecc_corrected != '1) ecc_corrected <= ecc_corrected + 16'd1;
      if (act_read && act_double && ecc_double != '1)    ecc_double    <= ecc_double + 16'd1;
      ecc_event <= act_read && act_double;
    end
    ecc_event_index <= stage_cidx[ACT];
  end

endmodule
