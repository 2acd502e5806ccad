// ============================================================================
// walker.sv : two-level page-table walker with prefetch
// ============================================================================

module walker
  import atb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // misses and hits from the compare stage
  input  logic                 miss_valid,
  input  logic                 hit_valid,
  input  logic [1:0]           miss_port,
  input  logic [11:0]          miss_index,
  input  logic [11:0]          miss_tag,
  input  logic [17:0]          miss_rpn,
  input  logic [15:0]          miss_root,
  input  logic [12:0]          miss_cidx,
  input  logic                 miss_next_inside,

  // cache lookup of a prefetch candidate
  output logic                 probe_valid,
  input  logic                 probe_grant,
  output logic [11:0]          probe_index,
  output logic [11:0]          probe_tag,
  output logic [17:0]          probe_rpn,
  input  logic                 probe_done,
  input  logic                 probe_miss,
  input  logic                 probe_retry,

  // sweep start
  input  logic                 sweep_start,
  input  logic                 sweep_all,
  input  logic [11:0]          sweep_region,

  // fill write
  output logic                 fill_request,
  input  logic                 fill_grant,
  output logic [12:0]          fill_index,
  output logic [71:0]          fill_word,
  output logic                 fill_coming,

  // answers, several ports at once share one status
  output logic [PORTS-1:0]     answer,
  output logic [1:0]           answer_status,
  output logic [15:0]          answer_ppn,

  // page-table reads
  output logic                 walk_valid,
  output logic                 walk_chan,
  output chan_cmd_t            walk_cmd,
  input  logic                 walk_ready,
  input  logic [1:0]           walk_resp_valid,
  input  chan_resp_t [1:0]     walk_resp,

  output logic [31:0]          walks
);

  import secded_pkg::*;

  localparam logic [1:0] XL_OK    = 2'd0;
  localparam logic [1:0] XL_FAULT = 2'd1;
  localparam logic [1:0] XL_RETRY = 2'd3;

  typedef struct packed {
    logic [11:0] index;
    logic [11:0] tag;
    logic [17:0] rpn;
    logic [15:0] root;
    logic [12:0] cidx;
  } walk_t;

  function automatic logic pte_good(input logic [63:0] pte);
    return pte[63] && pte[62:16] == '0 && pte[15:0] < 16'(POOL_PAGES);
  endfunction

  // The root and the cache index follow from index, tag and rpn while a
  // registration lasts, and a new registration sweeps its index.
  function automatic logic page_equal(input walk_t a, input walk_t b);
    return a.index == b.index && a.tag == b.tag && a.rpn == b.rpn;
  endfunction

  function automatic logic region_hit(input logic [11:0] index, input logic all,
                                      input logic [11:0] region);
    return all || index == region;
  endfunction

  walk_t request;
  assign request = {miss_index, miss_tag, miss_rpn, miss_root, miss_cidx};

  // ==========================================================================
  // Demand misses, one per port, served oldest first
  // ==========================================================================
  logic  [PORTS-1:0]            demand_valid;
  walk_t [PORTS-1:0]            demand;
  logic  [PORTS-1:0]            demand_next_inside;
  logic  [PORTS-1:0]            older [PORTS];  // [p][q]: p arrived before q
  logic  [PORTS-1:0]            oldest;
  logic  [PORTS-1:0]            same_page;      // registered compare with the walk
  logic  [PORTS-1:0]            demand_void;
  logic  [PORTS-1:0]            demand_take;
  logic  [PORTS-1:0]            demand_join;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      oldest[p] = demand_valid[p];
      for (int q = 0; q < PORTS; q++)
        if (q != p && demand_valid[q] && !older[p][q]) oldest[p] = 1'b0;
      demand_void[p] = sweep_start && demand_valid[p] &&
                       region_hit(demand[p].index, sweep_all, sweep_region);
    end
  end

  // ==========================================================================
  // Prefetch slots, one per port
  // ==========================================================================
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_WAIT  = 2'd1;    // to be looked up
  localparam logic [1:0] SLOT_PROBE = 2'd2;    // lookup in the pipeline
  localparam logic [1:0] SLOT_READY = 2'd3;    // missed, to be walked

  logic                         offer_valid;
  logic [1:0]                   offer_port;
  walk_t                        offer;
  logic                         fill_pending;
  logic [1:0]                   fill_port;
  walk_t                        fill_offer;
  logic                         hit_offer;
  logic  [PORTS-1:0][1:0]       slot_state;
  walk_t [PORTS-1:0]            prefetch;
  logic  [PORTS-1:0]            prefetch_ready;
  logic  [PORTS-1:0]            recent_valid;
  walk_t [PORTS-1:0]            recent;
  logic  [PORTS-1:0]            accept;
  logic  [PORTS-1:0]            slot_same;      // registered compare with the walk
  logic  [PORTS-1:0]            prefetch_take;
  logic  [1:0]                  prefetch_pointer;
  logic  [PORTS-1:0]            prefetch_pick;
  logic  [PORTS-1:0]            probe_wait;
  logic  [PORTS-1:0]            probe_pick;
  logic  [1:0]                  probe_pointer;
  logic                         probe_busy;
  logic  [1:0]                  probe_port;
  logic  [1:0]                  probe_slot;
  walk_t                        probe_entry;
  logic                         probe_load;
  logic                         fill_done;
  logic  [PORTS-1:0]            slot_void;

  function automatic logic [PORTS-1:0] rotate_pick(input logic [PORTS-1:0] ready,
                                                   input logic [1:0] pointer);
    logic [PORTS-1:0] pick;
    pick = '0;
    for (int k = PORTS - 1; k >= 0; k--)
      if (ready[2'(pointer + 2'(k))]) begin
        pick = '0;
        pick[2'(pointer + 2'(k))] = 1'b1;
      end
    return pick;
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      prefetch_ready[p] = slot_state[p] == SLOT_READY;
      probe_wait[p]     = slot_state[p] == SLOT_WAIT;
      slot_void[p]      = sweep_start && region_hit(prefetch[p].index, sweep_all, sweep_region);
    end
    prefetch_pick = rotate_pick(prefetch_ready, prefetch_pointer);
    probe_pick    = rotate_pick(probe_wait, probe_pointer);
  end

  // ==========================================================================
  // Walk
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE, DIR_READ, DIR_WAIT, LEAF_READ, LEAF_WAIT, ENCODE, FINISH
  } state_t;

  state_t      state;
  walk_t       active;
  logic        active_prefetch;
  logic        active_next_inside;
  logic [1:0]  active_port;
  logic        active_void;
  logic        fault;
  logic [15:0] ppn;
  logic [26:0] address;
  logic        start;
  logic        finish;
  logic        root_bad;
  logic [1:0]  demand_next;
  logic [1:0]  prefetch_next;
  logic [4:0]  read_sequence;
  logic [7:0]  read_tag;
  logic        read_channel;
  logic        reply_valid;
  logic        reply_good;
  logic [63:0] reply_data;
  logic        use_demand;
  logic        use_prefetch;

  function automatic logic [1:0] onehot_port(input logic [PORTS-1:0] onehot);
    logic [1:0] port;
    port = '0;
    for (int p = 0; p < PORTS; p++) if (onehot[p]) port = 2'(p);
    return port;
  endfunction

  // The next walk is chosen one cycle ahead. A choice whose entry has left
  // meanwhile is not taken, and an entry that arrived meanwhile is newer.
  always_ff @(posedge clk) begin
    demand_next   <= onehot_port(oldest);
    prefetch_next <= onehot_port(prefetch_pick);
  end

  assign use_demand   = demand_valid[demand_next];
  assign use_prefetch = demand_valid == '0 && prefetch_ready[prefetch_next];

  // No walk starts or finishes in a sweep's first cycle, so the sweep's
  // voiding and the walk's answers never meet in one cycle.
  assign start  = state == IDLE && !sweep_start && (use_demand || use_prefetch);
  assign finish = state == FINISH && !sweep_start && (active_void || fault || fill_grant);

  assign demand_take   = (start && use_demand) ? PORTS'(1) << demand_next : '0;
  assign prefetch_take = (start && !use_demand) ? PORTS'(1) << prefetch_next : '0;
  assign demand_join   = (finish && !active_void) ? same_page & demand_valid : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      active_void <= 1'b0;
      walks       <= '0;
    end else begin
      if (sweep_start && state != IDLE && region_hit(active.index, sweep_all, sweep_region))
        active_void <= 1'b1;

      case (state)
        IDLE: begin
          fault <= 1'b0;
          if (start) begin
            active_void <= 1'b0;
            walks       <= walks + 32'd1;
            state       <= DIR_READ;
          end
        end
        DIR_READ: if (root_bad) begin
          fault <= 1'b1;
          state <= FINISH;
        end else if (walk_ready) begin
          state <= DIR_WAIT;
        end
        DIR_WAIT:  if (reply_valid) begin
          if (!reply_good) begin
            fault <= 1'b1;
            state <= FINISH;
          end else begin
            state <= LEAF_READ;
          end
        end
        LEAF_READ: if (walk_ready) state <= LEAF_WAIT;
        LEAF_WAIT: if (reply_valid) begin
          fault <= !reply_good;
          state <= ENCODE;
        end
        ENCODE:    state <= FINISH;
        FINISH:    if (finish) state <= IDLE;
        default:   state <= IDLE;
      endcase
    end
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (start) begin
      active_prefetch    <= !use_demand;
      active_next_inside <= use_demand && demand_next_inside[demand_next];
      if (use_demand) begin
        active      <= demand[demand_next];
        active_port <= demand_next;
        address     <= {demand[demand_next].root[14:0], demand[demand_next].rpn[17:9], 3'b000};
      end else begin
        active      <= prefetch[prefetch_next];
        active_port <= prefetch_next;
        address     <= {prefetch[prefetch_next].root[14:0], prefetch[prefetch_next].rpn[17:9],
                        3'b000};
      end
    end
    if (state == DIR_WAIT && reply_valid)
      address <= {reply_data[14:0], active.rpn[8:0], 3'b000};
    if (state == LEAF_WAIT && reply_valid)
      ppn <= reply_data[15:0];
    if (state == ENCODE)
      fill_word <= secded_encode({1'b1, active.index, active.tag, active.rpn, ppn, 5'b0});
  end

  assign fill_request = state == FINISH && !active_void && !fault && !sweep_start;
  assign fill_index   = active.cidx;

  // A miss that arrives once the leaf entry is read can be too late to join
  // the walk, so from then on the cache replays a lookup of the filled word.
  assign fill_coming  = !active_void &&
                        ((state == LEAF_WAIT && reply_valid) || state == ENCODE || state == FINISH);

  // page-table read command
  assign root_bad           = active.root >= 16'(POOL_PAGES);
  assign walk_valid         = (state == DIR_READ && !root_bad) || state == LEAF_READ;
  assign walk_chan          = pa_channel(address);
  assign walk_cmd.kind      = CMD_READ;
  assign walk_cmd.addr      = pa_sdram(address);
  assign walk_cmd.mask      = 8'hFF;
  assign walk_cmd.data      = '0;
  assign walk_cmd.tag       = {SRC_WALK, read_sequence};

  // ==========================================================================
  // Prefetch offers
  // ==========================================================================
  // A hit offers rpn + 1 of its port. A fill offers it for the demand that
  // the walk served, joined onto a prefetch or not, and never for a prefetch
  // alone, so prefetches do not chain. A fill's offer waits for a cycle
  // without a hit, which comes within five cycles. A sweep start drops it,
  // because its walk may have read the table that the sweep retires.
  logic [PORTS-1:0] join_inside;

  assign fill_done   = fill_request && fill_grant;
  assign join_inside = demand_join & demand_next_inside;
  assign hit_offer   = hit_valid && miss_rpn != '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      offer_valid  <= 1'b0;
    end else begin
      if (fill_done && active.rpn != '1 &&
          (active_prefetch ? join_inside != '0 : active_next_inside))
        fill_pending <= 1'b1;
      else if (!hit_offer || sweep_start)
        fill_pending <= 1'b0;
      offer_valid <= hit_offer || (fill_pending && !sweep_start);
    end
    if (fill_done) begin
      fill_port  <= active_prefetch ? onehot_port(join_inside) : active_port;
      fill_offer <= {active.index, active.tag, active.rpn + 18'd1, active.root,
                     active.cidx + 13'd1};
    end
    if (hit_offer) begin
      offer_port <= miss_port;
      offer      <= {miss_index, miss_tag, miss_rpn + 18'd1, miss_root, miss_cidx + 13'd1};
    end else begin
      offer_port <= fill_port;
      offer      <= fill_offer;
    end
  end

  // An offer equal to the port's previous one is dropped, so a stream offers
  // each next page once however many pieces it places on this page. Offers
  // in a sweep's first cycle are dropped.
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      accept[p] = offer_valid && offer_port == 2'(p) && !sweep_start &&
                  !(recent_valid[p] && page_equal(recent[p], offer));
  end

  // ==========================================================================
  // Probe, one lookup at a time
  // ==========================================================================
  assign probe_load  = !probe_valid && !probe_busy && probe_wait != '0 && !sweep_start;
  assign probe_index = probe_entry.index;
  assign probe_tag   = probe_entry.tag;
  assign probe_rpn   = probe_entry.rpn;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid   <= 1'b0;
      probe_busy    <= 1'b0;
      probe_pointer <= '0;
    end else begin
      if (probe_load) begin
        probe_valid   <= 1'b1;
        probe_pointer <= probe_pointer + 2'd1;
      end else if (probe_valid && probe_grant) begin
        probe_valid <= 1'b0;
        probe_busy  <= 1'b1;
      end else if (probe_valid && sweep_start &&
                   region_hit(probe_entry.index, sweep_all, sweep_region)) begin
        probe_valid <= 1'b0;
      end
      if (probe_done) probe_busy <= 1'b0;
    end
    if (probe_load) begin
      probe_port  <= probe_slot;
      probe_entry <= prefetch[probe_slot];
    end
  end

  // The slot number is formed in a signal of its own, because Verilator
  // 5.046 with line coverage takes the previous load's offset for a wide
  // select whose index is a function call (tests/cases/sim/coverage_order).
  assign probe_slot = onehot_port(probe_pick);

  // ==========================================================================
  // Prefetch slot update
  // ==========================================================================
  // A fill clears every slot that holds the same page, because that page is
  // now cached. The compare is registered during the walk and dropped for a
  // slot loaded in that cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      slot_same[p] <= state != IDLE && !accept[p] && page_equal(prefetch[p], active);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state   <= '0;
      recent_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (slot_void[p]) begin
          slot_state[p] <= SLOT_EMPTY;
        end else if (accept[p]) begin
          slot_state[p]   <= SLOT_WAIT;
          recent_valid[p] <= 1'b1;
        end else if (fill_done && slot_same[p]) begin
          slot_state[p] <= SLOT_EMPTY;
        end else if (probe_load && probe_pick[p]) begin
          slot_state[p] <= SLOT_PROBE;
        end else if (probe_done && probe_port == 2'(p) && slot_state[p] == SLOT_PROBE) begin
          slot_state[p] <= probe_miss ? SLOT_READY : probe_retry ? SLOT_WAIT : SLOT_EMPTY;
        end else if (prefetch_take[p]) begin
          slot_state[p] <= SLOT_EMPTY;
        end
      end
      if (sweep_start) recent_valid <= '0;
    end
    for (int p = 0; p < PORTS; p++)
      if (accept[p]) begin
        prefetch[p] <= offer;
        recent[p]   <= offer;
      end
    if (rst)                     prefetch_pointer <= '0;
    else if (prefetch_take != 0) prefetch_pointer <= prefetch_pointer + 2'd1;
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================
  // An SDRAM reset replays every read whose response the channel had not yet
  // seen taken, so an answer can arrive twice. Only the tag of the read in
  // flight, on its own channel, is accepted, and a repeat is dropped.
  always_ff @(posedge clk) begin
    if (rst)                           read_sequence <= '0;
    else if (walk_valid && walk_ready) read_sequence <= read_sequence + 5'd1;
    if (walk_valid && walk_ready) begin
      read_tag     <= walk_cmd.tag;
      read_channel <= walk_chan;
    end
  end

  // The responses are registered before the walk looks at them, because the
  // channels' response registers sit at the edges of the die. The tag test
  // and the entry check are made per channel in front of that register, so
  // the walk steps on registered flags alone. A test made in a read state
  // is dropped, because a read issued in that cycle has a new tag, and an
  // answer repeated while the next read is issued must not be taken for it.
  logic             reading;
  logic       [1:0] resp_match;
  logic       [1:0] resp_good;
  logic [1:0][63:0] resp_data;

  assign reading = state == DIR_READ || state == LEAF_READ;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      resp_match[c] <= !rst && !reading && walk_resp_valid[c] && walk_resp[c].kind == CMD_READ &&
                       walk_resp[c].tag == read_tag;
      resp_good[c]  <= pte_good(walk_resp[c].data);
      resp_data[c]  <= walk_resp[c].data;
    end
  end

  assign reply_valid = resp_match[read_channel];
  assign reply_good  = resp_good[read_channel];
  assign reply_data  = resp_data[read_channel];

  // ==========================================================================
  // Demand bookkeeping
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      demand_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (miss_valid && miss_port == 2'(p))             demand_valid[p] <= 1'b1;
        else if (demand_void[p] || demand_take[p] || demand_join[p]) demand_valid[p] <= 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (miss_valid && miss_port == 2'(p)) begin
        demand[p]             <= request;
        demand_next_inside[p] <= miss_next_inside;
        for (int q = 0; q < PORTS; q++) begin
          older[p][q] <= 1'b0;
          older[q][p] <= 1'b1;
        end
      end
      same_page[p] <= demand_valid[p] && state != IDLE &&
                      demand[p].index == active.index && demand[p].tag == active.tag &&
                      demand[p].rpn == active.rpn && demand[p].root == active.root;
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================
  always_comb begin
    answer        = '0;
    answer_status = XL_RETRY;
    answer_ppn    = ppn;
    if (sweep_start) begin
      answer = demand_void;
    end else if (finish) begin
      answer_status = active_void ? XL_RETRY : fault ? XL_FAULT : XL_OK;
      answer        = demand_join;
      if (!active_prefetch) answer[active_port] = 1'b1;
    end
  end

endmodule
