// ============================================================================
// walker.sv : two-level page-table walker with prefetch
// ============================================================================

module walker
  import atb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // misses and prefetch candidates from the compare stage
  input  logic                 miss_valid,
  input  logic                 prefetch_valid,
  input  logic [1:0]           miss_port,
  input  logic [11:0]          miss_index,
  input  logic [11:0]          miss_tag,
  input  logic [17:0]          miss_rpn,
  input  logic [15:0]          miss_root,
  input  logic [12:0]          miss_cidx,

  // sweep start
  input  logic                 sweep_start,
  input  logic                 sweep_all,
  input  logic [11:0]          sweep_region,

  // fill write
  output logic                 fill_request,
  input  logic                 fill_grant,
  output logic [12:0]          fill_index,
  output logic [71:0]          fill_word,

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
  // Prefetch candidates, one slot per port
  // ==========================================================================
  // A candidate equal to the port's previous one is dropped, so a stream
  // walks each next page once however many pieces it places on this page.
  logic                         candidate_valid;
  logic [1:0]                   candidate_port;
  walk_t                        candidate;
  logic  [PORTS-1:0]            prefetch_ready;
  walk_t [PORTS-1:0]            prefetch;
  logic  [PORTS-1:0]            recent_valid;
  walk_t [PORTS-1:0]            recent;
  logic  [PORTS-1:0]            prefetch_take;
  logic  [1:0]                  prefetch_pointer;
  logic  [PORTS-1:0]            prefetch_pick;

  always_ff @(posedge clk) begin
    if (rst) candidate_valid <= 1'b0;
    else     candidate_valid <= prefetch_valid && miss_rpn != '1;
    candidate_port <= miss_port;
    candidate      <= {miss_index, miss_tag, miss_rpn + 18'd1, miss_root, miss_cidx + 13'd1};
  end

  function automatic logic [PORTS-1:0] prefetch_void_mask();
    logic [PORTS-1:0] mask;
    for (int p = 0; p < PORTS; p++)
      mask[p] = region_hit(prefetch[p].index, sweep_all, sweep_region);
    return mask;
  endfunction

  always_comb begin
    prefetch_pick = '0;
    for (int k = PORTS - 1; k >= 0; k--)
      if (prefetch_ready[2'(prefetch_pointer + 2'(k))]) begin
        prefetch_pick = '0;
        prefetch_pick[2'(prefetch_pointer + 2'(k))] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_ready <= '0;
      recent_valid   <= '0;
    end else if (sweep_start) begin
      prefetch_ready <= prefetch_ready & ~prefetch_void_mask();
      recent_valid   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (candidate_valid && candidate_port == 2'(p) &&
            !(recent_valid[p] && recent[p] == candidate)) begin
          prefetch_ready[p] <= 1'b1;
          recent_valid[p]   <= 1'b1;
        end else if (prefetch_take[p]) begin
          prefetch_ready[p] <= 1'b0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (candidate_valid && candidate_port == 2'(p)) begin
        prefetch[p] <= candidate;
        recent[p]   <= candidate;
      end
    if (rst)                     prefetch_pointer <= '0;
    else if (prefetch_take != 0) prefetch_pointer <= prefetch_pointer + 2'd1;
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
        IDLE: if (start) begin
          active_void <= 1'b0;
          walks       <= walks + 32'd1;
          fault       <= 1'b0;
          state       <= DIR_READ;
        end
        DIR_READ: if (root_bad) begin
          fault <= 1'b1;
          state <= FINISH;
        end else if (walk_ready) begin
          state <= DIR_WAIT;
        end
        DIR_WAIT:  if (reply_valid) begin
          if (!pte_good(reply_data)) begin
            fault <= 1'b1;
            state <= FINISH;
          end else begin
            state <= LEAF_READ;
          end
        end
        LEAF_READ: if (walk_ready) state <= LEAF_WAIT;
        LEAF_WAIT: if (reply_valid) begin
          fault <= !pte_good(reply_data);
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
      active_prefetch <= !use_demand;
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
  // channels' response registers sit at the edges of the die. The tag is
  // compared after that register, with the read in flight at that cycle, so
  // an answer repeated while the next read is issued is still dropped.
  logic       [1:0] resp_valid_q;
  chan_resp_t [1:0] resp_q;

  always_ff @(posedge clk) begin
    resp_valid_q <= rst ? 2'b00 : walk_resp_valid;
    resp_q       <= walk_resp;
  end

  assign reply_valid = resp_valid_q[read_channel] && resp_q[read_channel].kind == CMD_READ &&
                       resp_q[read_channel].tag == read_tag;
  assign reply_data  = resp_q[read_channel].data;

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
        demand[p] <= request;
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
