// ============================================================================
// region_table.sv : region descriptors in EBR with SECDED and scrub
// ============================================================================

module region_table
  import atb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // lookup ports
  input  logic    [PORTS-1:0]           rgn_req,
  input  logic    [PORTS-1:0][11:0]     rgn_index,
  output logic    [PORTS-1:0]           rgn_gnt,
  output logic    [PORTS-1:0]           rgn_valid,
  output region_t [PORTS-1:0]           rgn_data,
  output logic    [PORTS-1:0][1:0]      rgn_ecc,

  // host writes
  input  logic                          hw_valid,
  input  logic    [11:0]                hw_index,
  input  region_t                       hw_data,
  output logic                          hw_ready,

  // counters and events
  output logic    [15:0]                ecc_corrected,
  output logic    [15:0]                ecc_double,
  output logic                          ecc_event,
  output logic    [11:0]                ecc_event_index,

  // region counters, from and to the host unit
  input  logic                          cnt_req_valid,
  input  logic    [2:0]                 cnt_req_op,
  input  logic    [7:0]                 cnt_req_index,
  input  logic    [11:0]                cnt_req_tag,
  input  logic    [31:0]                cnt_req_bytes,
  input  logic                          cnt_req_violation,
  output logic                          cnt_ans_valid,
  output logic    [47:0]                cnt_ans_bytes,
  output logic    [31:0]                cnt_ans_violations
);

  import secded_pkg::*;

  // ==========================================================================
  // Request slots and round robin
  // ==========================================================================
  logic                   running;
  logic [PORTS-1:0]       slot_full;
  logic [PORTS-1:0][11:0] slot_index;
  logic [PORTS-1:0]       pick;
  logic [1:0]             pointer;
  logic [1:0]             pick_port;

  always_comb begin
    pick      = '0;
    pick_port = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (slot_full[2'(pointer + 2'(k))]) begin
        pick      = '0;
        pick[2'(pointer + 2'(k))] = 1'b1;
        pick_port = 2'(pointer + 2'(k));
      end
    end
  end

  assign rgn_gnt = running ? (~slot_full | pick) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      slot_full <= '0;
      pointer   <= '0;
    end else begin
      running <= 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (rgn_req[p] && rgn_gnt[p]) slot_full[p] <= 1'b1;
        else if (pick[p])             slot_full[p] <= 1'b0;
      end
      if (slot_full != '0) pointer <= pick_port + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (rgn_req[p] && rgn_gnt[p]) slot_index[p] <= rgn_index[p];
  end

  // ==========================================================================
  // Write port: host writes ahead of scrubs
  // ==========================================================================
  logic          host_valid;
  logic [11:0]   host_index;
  region_t       host_data;
  logic          wr_en;
  logic [11:0]   wr_index;
  logic [143:0]  wr_word;
  logic          scrub_valid;
  logic [11:0]   scrub_index;
  logic [143:0]  scrub_word;
  logic          scrub_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_ready   <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      hw_ready   <= 1'b1;
      host_valid <= hw_valid && hw_ready;
    end
    host_index <= hw_index;
    host_data  <= hw_data;
  end

  // A scrub gets one try. It is dropped when a host write holds the port or
  // when the write in flight hits its index, because that write is newer
  // than the read the scrub was corrected from. The next read scrubs again.
  assign scrub_go = scrub_valid && !host_valid && !(wr_en && wr_index == scrub_index);

  always_ff @(posedge clk) begin
    if (rst) wr_en <= 1'b0;
    else     wr_en <= host_valid || scrub_go;
    if (host_valid) begin
      wr_index <= host_index;
      wr_word  <= {secded_encode(host_data[127:64]), secded_encode(host_data[63:0])};
    end else begin
      wr_index <= scrub_index;
      wr_word  <= scrub_word;
    end
  end

  // ==========================================================================
  // Table
  // ==========================================================================
  // Two banks of 2,048 entries, each 16 EBRs in 2,048 x 9 mode.
  localparam int BANK_ENTRIES = REGIONS / 2;

  logic [1:0][143:0] bank_word;
  logic              rd_valid;
  logic [1:0]        rd_port;
  logic [11:0]       rd_index;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [143:0] table_ram [BANK_ENTRIES];

    // Every entry starts as an invalid descriptor with good check bits.
    initial for (int i = 0; i < BANK_ENTRIES; i++) table_ram[i] = '0;

    always_ff @(posedge clk) begin
      if (wr_en && wr_index[11] == b[0]) table_ram[wr_index[10:0]] <= wr_word;
    end

    always_ff @(posedge clk) begin
      bank_word[b] <= table_ram[rd_index[10:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) rd_valid <= 1'b0;
    else     rd_valid <= slot_full != '0;
    rd_port  <= pick_port;
    rd_index <= slot_index[pick_port];
  end

  // ==========================================================================
  // Read pipeline bookkeeping
  // ==========================================================================
  // A read and a write to one index at the same edge give no defined EBR data,
  // so the written word is forwarded instead. A write at any later edge marks
  // the lookup dirty and its scrub is dropped.
  localparam int STAGES = 4;    // EBR data, fabric copy, syndrome, corrected
  localparam int OUT    = 0;
  localparam int DEC    = 3;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][1:0]  stage_port;
  logic [STAGES-1:0][11:0] stage_index;
  logic [STAGES-1:0]       stage_dirty;
  logic [STAGES-1:0]       write_hit;
  logic                    out_forward;
  logic                    out_bank;
  logic [143:0]            out_bypass;
  logic [143:0]            raw_word;

  always_comb begin
    for (int s = 0; s < STAGES; s++) write_hit[s] = wr_en && wr_index == stage_index[s];
  end

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[STAGES-2:0], rd_valid};

    stage_port[OUT]  <= rd_port;
    stage_index[OUT] <= rd_index;
    stage_dirty[OUT] <= 1'b0;
    out_forward      <= wr_en && wr_index == rd_index;
    out_bypass       <= wr_word;
    out_bank         <= rd_index[11];
    for (int s = 1; s < STAGES; s++) begin
      stage_port[s]  <= stage_port[s-1];
      stage_index[s] <= stage_index[s-1];
      stage_dirty[s] <= stage_dirty[s-1] || write_hit[s-1];
    end

    raw_word <= out_forward ? out_bypass : bank_word[out_bank];
  end

  // ==========================================================================
  // ECC decode
  // ==========================================================================
  logic [143:0] fixed_word;
  logic [1:0]   corrected;
  logic [1:0]   uncorrectable;

  for (genvar w = 0; w < 2; w++) begin : g_word
    secded decoder (
      .clk           (clk),
      .code_in       (raw_word[72*w +: 72]),
      .code_out      (fixed_word[72*w +: 72]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  logic             dec_valid;
  logic             dec_double;
  logic             dec_single;
  logic             resp_double;
  logic             resp_single;
  logic [PORTS-1:0] resp_valid;
  logic [1:0]       resp_ecc;
  region_t          resp_data;
  region_t          dec_data;

  assign dec_valid  = stage_valid[DEC];
  assign dec_double = uncorrectable != '0;
  assign dec_single = corrected != '0 && !dec_double;

  always_comb begin
    dec_data       = {fixed_word[135:72], fixed_word[63:0]};
    dec_data.valid = dec_data.valid && !dec_double;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid  <= '0;
      resp_single <= 1'b0;
      resp_double <= 1'b0;
    end else begin
      resp_valid  <= dec_valid ? PORTS'(1) << stage_port[DEC] : '0;
      resp_single <= dec_valid && dec_single;
      resp_double <= dec_valid && dec_double;
    end
    resp_ecc        <= dec_double ? 2'd2 : dec_single ? 2'd1 : 2'd0;
    resp_data       <= dec_data;
    ecc_event_index <= stage_index[DEC];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign rgn_valid[p] = resp_valid[p];
    assign rgn_data[p]  = resp_data;
    assign rgn_ecc[p]   = resp_ecc;
  end

  assign ecc_event = resp_double;

  // ==========================================================================
  // Scrub
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) scrub_valid <= 1'b0;
    else     scrub_valid <= dec_valid && dec_single && !stage_dirty[DEC] && !write_hit[DEC];
    scrub_index <= stage_index[DEC];
    scrub_word  <= fixed_word;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= '0;
      ecc_double    <= '0;
    end else begin
      if (resp_single && ecc_corrected != '1) ecc_corrected <= ecc_corrected + 16'd1;
      if (resp_double && ecc_double != '1)    ecc_double    <= ecc_double + 16'd1;
    end
  end

  // ==========================================================================
  // Region counters
  // ==========================================================================
  logic        count_valid;
  logic [2:0]  count_op;
  logic [7:0]  count_index;
  logic [11:0] count_tag;
  logic [31:0] count_bytes;
  logic        count_violation;
  logic        answer_valid;
  logic [47:0] answer_bytes;
  logic [31:0] answer_violations;

  // link registers at both ends of the block
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid   <= 1'b0;
      cnt_ans_valid <= 1'b0;
    end else begin
      count_valid   <= cnt_req_valid;
      cnt_ans_valid <= answer_valid;
    end
    count_op           <= cnt_req_op;
    count_index        <= cnt_req_index;
    count_tag          <= cnt_req_tag;
    count_bytes        <= cnt_req_bytes;
    count_violation    <= cnt_req_violation;
    cnt_ans_bytes      <= answer_bytes;
    cnt_ans_violations <= answer_violations;
  end

  region_counters u_counters (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (count_valid),
    .req_op         (count_op),
    .req_index      (count_index),
    .req_tag        (count_tag),
    .req_bytes      (count_bytes),
    .req_violation  (count_violation),
    .ans_valid      (answer_valid),
    .ans_bytes      (answer_bytes),
    .ans_violations (answer_violations)
  );

endmodule
