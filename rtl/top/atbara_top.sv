// ============================================================================
// atbara_top.sv : four-port RDMA receive card, device top level
// ============================================================================

module atbara_top
  import atb_pkg::*;
(
  // references
  input  logic        ref_clk_ul,
  input  logic        ref_clk_ur,
  input  logic        ref_clk_ll,
  input  logic        board_reset_n,

  // RGMII ports
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii2_txc,
  output logic        rgmii2_tx_ctl,
  output logic [3:0]  rgmii2_txd,
  input  logic        rgmii2_rxc,
  input  logic        rgmii2_rx_ctl,
  input  logic [3:0]  rgmii2_rxd,
  output logic        rgmii3_txc,
  output logic        rgmii3_tx_ctl,
  output logic [3:0]  rgmii3_txd,
  input  logic        rgmii3_rxc,
  input  logic        rgmii3_rx_ctl,
  input  logic [3:0]  rgmii3_rxd,

  // PHY management
  output logic        phy_mdc,
  inout  wire  [3:0]  phy_mdio,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,

  // SDRAM channel A
  inout  wire  [31:0] sda_dq,
  output logic [12:0] sda_a,
  output logic [1:0]  sda_ba,
  output logic [3:0]  sda_dqm,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic        sda_cke,
  output logic        sda_clk,

  // SDRAM channel B
  inout  wire  [31:0] sdb_dq,
  output logic [12:0] sdb_a,
  output logic [1:0]  sdb_ba,
  output logic [3:0]  sdb_dqm,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic        sdb_cke,
  output logic        sdb_clk,

  // USB FIFO bridge
  input  logic        ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  output logic        ft_reset_n,
  output logic        ft_siwu_n,
  inout  wire         ft_wakeup_n,
  inout  wire  [1:0]  ft_gpio
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic tx_clk, core_clk, sdram_clk, bridge_clk;
  logic tx_lock, core_lock, sdram_lock, bridge_lock;
  logic tx_rst, core_rst, sdram_rst;
  // bridge_rst also clears the bridge I/O registers asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic bridge_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic board_rst;

  assign board_rst = !board_reset_n;

  clock_gen u_clocks (
    .ref_clk_ul     (ref_clk_ul),
    .ref_clk_ur     (ref_clk_ur),
    .ref_clk_ll     (ref_clk_ll),
    .ft_clk         (ft_clk),
    .board_rst      (board_rst),
    .tx_clk         (tx_clk),
    .core_clk       (core_clk),
    .sdram_clk      (sdram_clk),
    .bridge_clk     (bridge_clk),
    .tx_lock        (tx_lock),
    .core_lock      (core_lock),
    .sdram_lock     (sdram_lock),
    .bridge_lock    (bridge_lock),
    .tx_pll_rst     (tx_rst),
    .core_pll_rst   (core_rst),
    .sdram_pll_rst  (sdram_rst),
    .bridge_pll_rst (bridge_rst)
  );

  // ==========================================================================
  // Local reset copies, one per unit
  // ==========================================================================
  logic [PORTS-1:0] core_rst_port, core_rst_place, tx_rst_port;
  logic [1:0]       core_rst_chan, sdram_rst_chan;
  logic             core_rst_regions, core_rst_cache, core_rst_wpath;
  logic             core_rst_glue, sdram_rst_host;
  // the host copy also asserts the bridge's view of the core reset at once
  /* verilator lint_off SYNCASYNCNET */
  logic             core_rst_host;
  /* verilator lint_on SYNCASYNCNET */

  for (genvar p = 0; p < PORTS; p++) begin : g_port_rst
    reset_copy u_core_port  (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_port[p]));
    reset_copy u_core_place (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_place[p]));
    reset_copy u_tx_port    (.clk(tx_clk),   .rst_in(tx_rst),   .rst_out(tx_rst_port[p]));
  end

  for (genvar c = 0; c < 2; c++) begin : g_chan_rst
    reset_copy u_core_chan  (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_chan[c]));
    reset_copy u_sdram_chan (.clk(sdram_clk), .rst_in(sdram_rst), .rst_out(sdram_rst_chan[c]));
  end

  reset_copy u_core_regions (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_regions));
  reset_copy u_core_cache   (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_cache));
  reset_copy u_core_wpath   (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_wpath));
  reset_copy u_core_host    (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_host));
  reset_copy u_core_glue    (.clk(core_clk),  .rst_in(core_rst),  .rst_out(core_rst_glue));
  reset_copy u_sdram_host   (.clk(sdram_clk), .rst_in(sdram_rst), .rst_out(sdram_rst_host));

  // ==========================================================================
  // Pin groups as arrays
  // ==========================================================================
  logic [3:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0][3:0]  rgmii_rxd, rgmii_txd;

  assign rgmii_rxc    = {rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};
  assign rgmii_rx_ctl = {rgmii3_rx_ctl, rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};
  assign rgmii_rxd    = {rgmii3_rxd, rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};
  assign {rgmii3_txc, rgmii2_txc, rgmii1_txc, rgmii0_txc}             = rgmii_txc;
  assign {rgmii3_tx_ctl, rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii3_txd, rgmii2_txd, rgmii1_txd, rgmii0_txd}             = rgmii_txd;

  // ==========================================================================
  // Shared core signals
  // ==========================================================================
  // region lookups
  logic    [PORTS-1:0]       rgn_req, rgn_gnt, rgn_valid;
  logic    [PORTS-1:0][11:0] rgn_index;
  region_t [PORTS-1:0]       rgn_data;
  logic    [PORTS-1:0][1:0]  rgn_ecc;

  // translations
  logic [PORTS-1:0]          xl_req, xl_next_inside, xl_epoch, xl_gnt, xl_valid;
  logic                      sweep_epoch;
  logic [PORTS-1:0][11:0]    xl_index, xl_tag;
  logic [PORTS-1:0][17:0]    xl_rpn;
  logic [PORTS-1:0][15:0]    xl_root, xl_ppn;
  logic [PORTS-1:0][1:0]     xl_status;

  // write path, four engines and the host unit
  logic      [PORTS:0]       wr_valid, wr_chan, wr_last, wr_ready;
  chan_cmd_t [PORTS:0]       wr_cmd;

  // channels, each lane through a pipe stage beside its channel
  logic       [1:0]          main_valid, main_ready, prio_valid, prio_ready, resp_valid;
  chan_cmd_t  [1:0]          main_cmd, prio_cmd;
  logic       [1:0]          lane_main_valid, lane_main_ready, lane_prio_valid, lane_prio_ready;
  chan_cmd_t  [1:0]          lane_main_cmd, lane_prio_cmd;
  chan_resp_t [1:0]          resp;
  logic       [1:0]          drain_valid;
  logic       [1:0][31:0]    drain_data;

  // fence acknowledgements to the engines
  logic [PORTS-1:0][1:0]     fence_ack;

  // completions
  logic        [PORTS-1:0]   cpl_valid, cpl_ready, cpl_posted;
  completion_t [PORTS-1:0]   cpl;

  // settings and status
  logic [3:0]                port_enable, host_port_enable;
  logic [15:0]               backlog_limit, host_backlog_limit;
  logic [3:0]                walk_limit, host_walk_limit;
  logic [3:0]                port_up, host_port_up;
  logic                      sweep_busy;
  logic [11:0]               sweep_index;
  logic [3:0]                port_lost;
  logic [3:0]                loss_valid, host_loss_valid;
  logic [3:0][11:0]          loss_info, host_loss_info;
  logic [3:0]                loss_hold, host_loss_hold;
  logic [3:0]                quiesce_ack;
  logic                      quiesce_req;

  // ==========================================================================
  // Settings and status between the host unit and the ports
  // ==========================================================================
  // The host unit sits at the bottom edge and the ports at the top, so these
  // quasi-static values cross the die through one register each way.
  always_ff @(posedge core_clk) begin
    if (core_rst_glue) begin
      port_enable     <= '0;
      host_port_up    <= '0;
      host_loss_valid <= '0;
      loss_hold       <= '0;
    end else begin
      port_enable     <= host_port_enable;
      host_port_up    <= port_up;
      host_loss_valid <= loss_valid;
      loss_hold       <= host_loss_hold;
    end
    backlog_limit      <= host_backlog_limit;
    walk_limit         <= host_walk_limit;
    host_loss_info     <= loss_info;
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // The host unit reaches the counters and the PHY registers through two
  // registered hops, one in the core and one below the ports.
  reg_req_t                  bus_req, bus_core_req, bus_port_req;
  reg_resp_t                 bus_resp, bus_port_resp, core_stats_resp, phy_resp;
  reg_resp_t [PORTS-1:0]     port_stats_resp;

  reg_hop #(.TARGETS(2)) u_bus_core (
    .clk      (core_clk),
    .rst      (core_rst_glue),
    .req_in   (bus_req),
    .req_out  (bus_core_req),
    .resp_in  ({bus_port_resp, core_stats_resp}),
    .resp_out (bus_resp)
  );

  reg_hop #(.TARGETS(PORTS + 1)) u_bus_ports (
    .clk      (core_clk),
    .rst      (core_rst_glue),
    .req_in   (bus_core_req),
    .req_out  (bus_port_req),
    .resp_in  ({phy_resp, port_stats_resp}),
    .resp_out (bus_port_resp)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        rx_clk;
    logic        rx_running;
    logic        need_sync;
    logic [port_pkg::COUNTERS-1:0][31:0] rx_counters;
    logic        gmii_rx_dv, gmii_rx_er;
    logic [7:0]  gmii_rxd;
    logic        gmii_tx_en, gmii_tx_er;
    logic [7:0]  gmii_txd;

    logic        desc_valid, desc_pop, desc_pending;
    frame_desc_t desc;
    logic        buf_rd;
    logic [11:0] buf_addr;
    buf_word_t   buf_data;
    logic        word_freed, frame_done, first_resolved, write_closed, stray_packet, miss_stall;
    logic [3:0]  lost_cause;
    logic [6:0]  firsts_waiting;
    logic [7:0]  loss_count;
    logic        flushed;

    logic        reply_valid, reply_pop;
    port_pkg::reply_t reply;

    rgmii_rx_io u_rx_io (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[p]),
      .rx_clk       (rx_clk),
      .gmii_rx_dv   (gmii_rx_dv),
      .gmii_rx_er   (gmii_rx_er),
      .gmii_rxd     (gmii_rxd)
    );

    port_rx u_rx (
      .rx_clk        (rx_clk),
      .rx_rst        (board_rst),
      .gmii_rx_dv    (gmii_rx_dv),
      .gmii_rx_er    (gmii_rx_er),
      .gmii_rxd      (gmii_rxd),
      .tx_clk        (tx_clk),
      .tx_rst        (tx_rst_port[p]),
      .reply_valid   (reply_valid),
      .reply         (reply),
      .reply_pop     (reply_pop),
      .core_clk      (core_clk),
      .core_rst      (core_rst_port[p]),
      .desc_valid    (desc_valid),
      .desc          (desc),
      .desc_pop      (desc_pop),
      .desc_pending  (desc_pending),
      .buf_rd        (buf_rd),
      .buf_addr      (buf_addr),
      .buf_data      (buf_data),
      .word_freed    (word_freed),
      .frame_done    (frame_done),
      .first_resolved (first_resolved),
      .write_closed  (write_closed),
      .port_enable   (port_enable[p]),
      .backlog_limit (backlog_limit),
      .walk_limit    (walk_limit),
      .sweep_busy    (sweep_busy),
      .sweep_index   (sweep_index),
      .phy_int_n     (phy_int_n[p]),
      .hold_request  (!flushed || loss_hold[p]),
      .port_up       (port_up[p]),
      .port_lost     (port_lost[p]),
      .lost_cause    (lost_cause),
      .firsts_waiting(firsts_waiting),
      .rx_running    (rx_running),
      .need_sync     (need_sync),
      .counters      (rx_counters)
    );

    port_tx u_tx (
      .clk         (tx_clk),
      .rst         (tx_rst_port[p]),
      .enable      (port_enable[p]),
      .reply_valid (reply_valid),
      .reply       (reply),
      .reply_pop   (reply_pop),
      .gmii_tx_en  (gmii_tx_en),
      .gmii_tx_er  (gmii_tx_er),
      .gmii_txd    (gmii_txd)
    );

    rgmii_tx_io u_tx_io (
      .tx_clk       (tx_clk),
      .gmii_tx_en   (gmii_tx_en),
      .gmii_tx_er   (gmii_tx_er),
      .gmii_txd     (gmii_txd),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[p])
    );

    placement #(.PORT(2'(p))) u_place (
      .clk            (core_clk),
      .rst            (core_rst_place[p]),
      .desc_valid     (desc_valid),
      .desc           (desc),
      .desc_pop       (desc_pop),
      .desc_pending   (desc_pending),
      .buf_rd         (buf_rd),
      .buf_addr       (buf_addr),
      .buf_data       (buf_data),
      .word_freed     (word_freed),
      .frame_done     (frame_done),
      .first_resolved (first_resolved),
      .write_closed   (write_closed),
      .stray_packet   (stray_packet),
      .port_lost      (!port_up[p]),
      .firsts_waiting (firsts_waiting),
      .loss_valid     (loss_valid[p]),
      .loss_count     (loss_count),
      .flushed        (flushed),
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
      .xl_next_inside (xl_next_inside[p]),
      .xl_epoch       (xl_epoch[p]),
      .sweep_epoch    (sweep_epoch),
      .xl_gnt         (xl_gnt[p]),
      .xl_valid       (xl_valid[p]),
      .xl_status      (xl_status[p]),
      .xl_ppn         (xl_ppn[p]),
      .wr_valid       (wr_valid[p]),
      .wr_chan        (wr_chan[p]),
      .wr_cmd         (wr_cmd[p]),
      .wr_last        (wr_last[p]),
      .wr_ready       (wr_ready[p]),
      .fence_ack      (fence_ack[p]),
      .fence_tag0     (resp[0].tag),
      .fence_tag1     (resp[1].tag),
      .cpl_valid      (cpl_valid[p]),
      .cpl            (cpl[p]),
      .cpl_ready      (cpl_ready[p]),
      .cpl_posted     (cpl_posted[p]),
      .quiesce_req    (quiesce_req),
      .quiesce_ack    (quiesce_ack[p]),
      .miss_stall     (miss_stall)
    );

    assign loss_info[p] = {lost_cause, loss_count};

    // fence acknowledgements tagged for this engine
    for (genvar c = 0; c < 2; c++) begin : g_fence
      assign fence_ack[p][c] = resp_valid[c] && resp[c].kind == CMD_FENCE &&
                               resp[c].tag[7:5] == 3'(SRC_PORT0 + 3'(p));
    end

    port_stats #(.PORT(2'(p))) u_stats (
      .clk          (core_clk),
      .rst          (core_rst_port[p]),
      .write_closed (write_closed),
      .port_lost    (port_lost[p]),
      .miss_stall   (miss_stall),
      .rx_counters  (rx_counters),
      .loss_valid   (loss_valid[p]),
      .loss_info    (loss_info[p]),
      .req          (bus_port_req),
      .resp         (port_stats_resp[p])
    );
  end

  // ==========================================================================
  // Region table and translation cache
  // ==========================================================================
  logic        hw_valid, hw_ready;
  logic [11:0] hw_index;
  region_t     hw_data;
  logic        inv_valid, inv_all, inv_ready, inv_done;
  logic [11:0] inv_index;
  logic        walk_valid, walk_chan, walk_ready;
  chan_cmd_t   walk_cmd;
  logic [15:0] rgn_corrected, rgn_double, xl_corrected, xl_double;
  logic [31:0] walk_count;
  logic        rgn_event, xl_event;
  logic [11:0] rgn_event_index;
  logic        cnt_req_valid, cnt_req_violation, cnt_ans_valid;
  logic [2:0]  cnt_req_op;
  logic [7:0]  cnt_req_index;
  logic [11:0] cnt_req_tag;
  logic [31:0] cnt_req_bytes, cnt_ans_violations;
  logic [47:0] cnt_ans_bytes;
  logic [12:0] xl_event_index;

  region_table u_regions (
    .clk                (core_clk),
    .rst                (core_rst_regions),
    .rgn_req            (rgn_req),
    .rgn_index          (rgn_index),
    .rgn_gnt            (rgn_gnt),
    .rgn_valid          (rgn_valid),
    .rgn_data           (rgn_data),
    .rgn_ecc            (rgn_ecc),
    .hw_valid           (hw_valid),
    .hw_index           (hw_index),
    .hw_data            (hw_data),
    .hw_ready           (hw_ready),
    .ecc_corrected      (rgn_corrected),
    .ecc_double         (rgn_double),
    .ecc_event          (rgn_event),
    .ecc_event_index    (rgn_event_index),
    .cnt_req_valid      (cnt_req_valid),
    .cnt_req_op         (cnt_req_op),
    .cnt_req_index      (cnt_req_index),
    .cnt_req_tag        (cnt_req_tag),
    .cnt_req_bytes      (cnt_req_bytes),
    .cnt_req_violation  (cnt_req_violation),
    .cnt_ans_valid      (cnt_ans_valid),
    .cnt_ans_bytes      (cnt_ans_bytes),
    .cnt_ans_violations (cnt_ans_violations)
  );

  xlate_cache u_cache (
    .clk             (core_clk),
    .rst             (core_rst_cache),
    .xl_req          (xl_req),
    .xl_index        (xl_index),
    .xl_tag          (xl_tag),
    .xl_rpn          (xl_rpn),
    .xl_root         (xl_root),
    .xl_next_inside  (xl_next_inside),
    .xl_epoch        (xl_epoch),
    .xl_gnt          (xl_gnt),
    .xl_valid        (xl_valid),
    .xl_status       (xl_status),
    .xl_ppn          (xl_ppn),
    .walk_valid      (walk_valid),
    .walk_chan       (walk_chan),
    .walk_cmd        (walk_cmd),
    .walk_ready      (walk_ready),
    .walk_resp_valid (resp_valid),
    .walk_resp       (resp),
    .inv_valid       (inv_valid),
    .inv_all         (inv_all),
    .inv_index       (inv_index),
    .inv_ready       (inv_ready),
    .inv_done        (inv_done),
    .sweep_busy      (sweep_busy),
    .sweep_index     (sweep_index),
    .sweep_epoch     (sweep_epoch),
    .ecc_corrected   (xl_corrected),
    .ecc_double      (xl_double),
    .walks           (walk_count),
    .ecc_event       (xl_event),
    .ecc_event_index (xl_event_index)
  );

  core_stats u_core_stats (
    .clk           (core_clk),
    .rst           (core_rst_glue),
    .rgn_corrected (rgn_corrected),
    .rgn_double    (rgn_double),
    .xl_corrected  (xl_corrected),
    .xl_double     (xl_double),
    .walk_count    (walk_count),
    .req           (bus_core_req),
    .resp          (core_stats_resp)
  );

  // ==========================================================================
  // Write path
  // ==========================================================================
  write_path #(.REQUESTERS(PORTS + 1)) u_wpath (
    .clk        (core_clk),
    .rst        (core_rst_wpath),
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
  // SDRAM channels
  // ==========================================================================
  logic [1:0]        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe, sdram_ready;
  logic [1:0][1:0]   sd_ba;
  logic [1:0][12:0]  sd_a;
  logic [1:0][3:0]   sd_dqm;
  logic [1:0][31:0]  sd_dq_out, sd_dq_in;
  logic [1:0][3:0][31:0] sdram_stats;

  // Responses are registered once before they fan out to the engines, the
  // walker and the host unit, which sit far from the channels.
  logic       [1:0] chan_resp_valid;
  chan_resp_t [1:0] chan_resp;

  for (genvar c = 0; c < 2; c++) begin : g_chan
    pipe_reg #(.WIDTH($bits(chan_resp_t))) u_resp_reg (
      .clk       (core_clk),
      .rst       (core_rst_chan[c]),
      .in_valid  (chan_resp_valid[c]),
      .in_data   (chan_resp[c]),
      .out_valid (resp_valid[c]),
      .out_data  (resp[c])
    );

    // The write path sits in the core and the host unit at the bottom, so
    // both lanes reach the channel through a registered stage.
    pipe_stage #(.WIDTH($bits(chan_cmd_t))) u_main_stage (
      .clk       (core_clk),
      .rst       (core_rst_chan[c]),
      .in_valid  (main_valid[c]),
      .in_data   (main_cmd[c]),
      .in_ready  (main_ready[c]),
      .out_valid (lane_main_valid[c]),
      .out_data  (lane_main_cmd[c]),
      .out_ready (lane_main_ready[c])
    );

    pipe_stage #(.WIDTH($bits(chan_cmd_t))) u_prio_stage (
      .clk       (core_clk),
      .rst       (core_rst_chan[c]),
      .in_valid  (prio_valid[c]),
      .in_data   (prio_cmd[c]),
      .in_ready  (prio_ready[c]),
      .out_valid (lane_prio_valid[c]),
      .out_data  (lane_prio_cmd[c]),
      .out_ready (lane_prio_ready[c])
    );

    sdram_channel u_sdram (
      .core_clk         (core_clk),
      .core_rst         (core_rst_chan[c]),
      .main_valid       (lane_main_valid[c]),
      .main_cmd         (lane_main_cmd[c]),
      .main_ready       (lane_main_ready[c]),
      .prio_valid       (lane_prio_valid[c]),
      .prio_cmd         (lane_prio_cmd[c]),
      .prio_ready       (lane_prio_ready[c]),
      .resp_valid       (chan_resp_valid[c]),
      .resp             (chan_resp[c]),
      .sdram_clk        (sdram_clk),
      .sdram_rst        (sdram_rst_chan[c]),
      .drain_valid      (drain_valid[c]),
      .drain_data       (drain_data[c]),
      .sd_cke           (sd_cke[c]),
      .sd_cs_n          (sd_cs_n[c]),
      .sd_ras_n         (sd_ras_n[c]),
      .sd_cas_n         (sd_cas_n[c]),
      .sd_we_n          (sd_we_n[c]),
      .sd_ba            (sd_ba[c]),
      .sd_a             (sd_a[c]),
      .sd_dqm           (sd_dqm[c]),
      .sd_dq_out        (sd_dq_out[c]),
      .sd_dq_oe         (sd_dq_oe[c]),
      .sd_dq_in         (sd_dq_in[c]),
      .sdram_ready      (sdram_ready[c]),
      .stat_busy        (sdram_stats[c][0]),
      .stat_activates   (sdram_stats[c][1]),
      .stat_refreshes   (sdram_stats[c][2]),
      .stat_drain_words (sdram_stats[c][3])
    );
  end

  sdram_io u_sda_io (
    .sdram_clk (sdram_clk),
    .cke       (sd_cke[0]),
    .cs_n      (sd_cs_n[0]),
    .ras_n     (sd_ras_n[0]),
    .cas_n     (sd_cas_n[0]),
    .we_n      (sd_we_n[0]),
    .ba        (sd_ba[0]),
    .addr      (sd_a[0]),
    .dqm       (sd_dqm[0]),
    .dq_out    (sd_dq_out[0]),
    .dq_oe     (sd_dq_oe[0]),
    .dq_in     (sd_dq_in[0]),
    .sd_clk    (sda_clk),
    .sd_cke    (sda_cke),
    .sd_cs_n   (sda_cs_n),
    .sd_ras_n  (sda_ras_n),
    .sd_cas_n  (sda_cas_n),
    .sd_we_n   (sda_we_n),
    .sd_ba     (sda_ba),
    .sd_a      (sda_a),
    .sd_dqm    (sda_dqm),
    .sd_dq     (sda_dq)
  );

  sdram_io u_sdb_io (
    .sdram_clk (sdram_clk),
    .cke       (sd_cke[1]),
    .cs_n      (sd_cs_n[1]),
    .ras_n     (sd_ras_n[1]),
    .cas_n     (sd_cas_n[1]),
    .we_n      (sd_we_n[1]),
    .ba        (sd_ba[1]),
    .addr      (sd_a[1]),
    .dqm       (sd_dqm[1]),
    .dq_out    (sd_dq_out[1]),
    .dq_oe     (sd_dq_oe[1]),
    .dq_in     (sd_dq_in[1]),
    .sd_clk    (sdb_clk),
    .sd_cke    (sdb_cke),
    .sd_cs_n   (sdb_cs_n),
    .sd_ras_n  (sdb_ras_n),
    .sd_cas_n  (sdb_cas_n),
    .sd_we_n   (sdb_we_n),
    .sd_ba     (sdb_ba),
    .sd_a      (sdb_a),
    .sd_dqm    (sdb_dqm),
    .sd_dq     (sdb_dq)
  );

  // ==========================================================================
  // Host bridge and host unit
  // ==========================================================================
  logic [31:0] ft_data_out, ft_data_in;
  logic [3:0]  ft_be_out, ft_be_in;
  logic        ft_data_oe, ft_txe_q, ft_rxf_q, ft_wr_q, ft_rd_q, ft_oe_q;
  logic        chip_reset_n, chip_siwu_n, chip_wakeup_n, tx_order_error;
  logic [1:0]  chip_gpio;
  logic        wakeup_in_unused;
  logic [1:0]  gpio_in_unused;

  bridge_io u_bridge_io (
    .bridge_clk   (bridge_clk),
    .bridge_rst   (bridge_rst),
    .data_in      (ft_data_in),
    .be_in        (ft_be_in),
    .data_out     (ft_data_out),
    .be_out       (ft_be_out),
    .data_oe      (ft_data_oe),
    .txe_n        (ft_txe_q),
    .rxf_n        (ft_rxf_q),
    .wr_n         (ft_wr_q),
    .rd_n         (ft_rd_q),
    .oe_n         (ft_oe_q),
    .reset_n      (chip_reset_n),
    .siwu_n       (chip_siwu_n),
    .wakeup_drive (!chip_wakeup_n),
    .wakeup_n_in  (wakeup_in_unused),
    .gpio_out     (chip_gpio),
    .gpio_oe      (2'b00),
    .gpio_in      (gpio_in_unused),
    .ft_data      (ft_data),
    .ft_be        (ft_be),
    .ft_txe_n     (ft_txe_n),
    .ft_rxf_n     (ft_rxf_n),
    .ft_wr_n      (ft_wr_n),
    .ft_rd_n      (ft_rd_n),
    .ft_oe_n      (ft_oe_n),
    .ft_reset_n   (ft_reset_n),
    .ft_siwu_n    (ft_siwu_n),
    .ft_wakeup_n  (ft_wakeup_n),
    .ft_gpio      (ft_gpio)
  );

  // ==========================================================================
  // Host unit and its registered boundary
  // ==========================================================================
  logic [1:0]              ev_valid, ev_ready;
  logic [1:0][7:0]         ev_code;
  logic [1:0][15:0]        ev_info;
  logic [1:0][63:0]        ev_detail;
  logic [3:0]              host_quiesce_ack;
  logic                    host_walk_valid, host_walk_chan, host_walk_ready;
  chan_cmd_t               host_walk_cmd;
  logic [PORTS-1:0]        host_cpl_valid, host_cpl_ready;
  logic                    host_cpl_posted;
  logic [1:0]              host_cpl_posted_port;
  completion_t [PORTS-1:0] host_cpl;

  host_edge u_host_edge (
    .clk             (core_clk),
    .rst             (core_rst_host),
    .cpl_in_valid    (cpl_valid),
    .cpl_in          (cpl),
    .cpl_in_ready    (cpl_ready),
    .cpl_out_valid   (host_cpl_valid),
    .cpl_out         (host_cpl),
    .cpl_out_ready   (host_cpl_ready),
    .cpl_posted_in   (host_cpl_posted),
    .cpl_posted_port (host_cpl_posted_port),
    .cpl_posted_out  (cpl_posted),
    .walk_in_valid   (walk_valid),
    .walk_in_chan    (walk_chan),
    .walk_in_cmd     (walk_cmd),
    .walk_in_ready   (walk_ready),
    .walk_out_valid  (host_walk_valid),
    .walk_out_chan   (host_walk_chan),
    .walk_out_cmd    (host_walk_cmd),
    .walk_out_ready  (host_walk_ready),
    .quiesce_ack_in  (quiesce_ack),
    .quiesce_ack_out (host_quiesce_ack),
    .rgn_event       (rgn_event),
    .rgn_event_index (rgn_event_index),
    .xl_event        (xl_event),
    .xl_event_index  (xl_event_index),
    .ev_valid        (ev_valid),
    .ev_code         (ev_code),
    .ev_info         (ev_info),
    .ev_detail       (ev_detail),
    .ev_ready        (ev_ready)
  );

  host_block u_host (
    .bridge_clk         (bridge_clk),
    .bridge_rst         (bridge_rst),
    .data_out           (ft_data_out),
    .be_out             (ft_be_out),
    .data_oe            (ft_data_oe),
    .data_in            (ft_data_in),
    .be_in              (ft_be_in),
    .txe_n              (ft_txe_q),
    .rxf_n              (ft_rxf_q),
    .wr_n               (ft_wr_q),
    .rd_n               (ft_rd_q),
    .oe_n               (ft_oe_q),
    .chip_reset_n       (chip_reset_n),
    .siwu_n             (chip_siwu_n),
    .wakeup_n           (chip_wakeup_n),
    .gpio               (chip_gpio),
    .tx_order_error     (tx_order_error),
    .sdram_clk          (sdram_clk),
    .sdram_rst          (sdram_rst_host),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .core_clk           (core_clk),
    .core_rst           (core_rst_host),
    .port_enable        (host_port_enable),
    .backlog_limit      (host_backlog_limit),
    .walk_limit         (host_walk_limit),
    .port_up            (host_port_up),
    .loss_valid         (host_loss_valid),
    .loss_info          (host_loss_info),
    .loss_hold          (host_loss_hold),
    .bus_req            (bus_req),
    .bus_resp           (bus_resp),
    .ev_valid           (ev_valid),
    .ev_code            (ev_code),
    .ev_info            (ev_info),
    .ev_detail          (ev_detail),
    .ev_ready           (ev_ready),
    .hw_valid           (hw_valid),
    .hw_index           (hw_index),
    .hw_data            (hw_data),
    .hw_ready           (hw_ready),
    .inv_valid          (inv_valid),
    .inv_all            (inv_all),
    .inv_index          (inv_index),
    .inv_ready          (inv_ready),
    .inv_done           (inv_done),
    .quiesce_req        (quiesce_req),
    .quiesce_ack        (host_quiesce_ack),
    .walk_valid         (host_walk_valid),
    .walk_chan          (host_walk_chan),
    .walk_cmd           (host_walk_cmd),
    .walk_ready         (host_walk_ready),
    .prio_valid         (prio_valid),
    .prio_cmd           (prio_cmd),
    .prio_ready         (prio_ready),
    .resp_valid         (resp_valid),
    .resp               (resp),
    .wr_valid           (wr_valid[PORTS]),
    .wr_chan            (wr_chan[PORTS]),
    .wr_cmd             (wr_cmd[PORTS]),
    .wr_last            (wr_last[PORTS]),
    .wr_ready           (wr_ready[PORTS]),
    .cpl_valid          (host_cpl_valid),
    .cpl                (host_cpl),
    .cpl_ready          (host_cpl_ready),
    .cpl_posted         (host_cpl_posted),
    .cpl_posted_port    (host_cpl_posted_port),
    .cnt_req_valid      (cnt_req_valid),
    .cnt_req_op         (cnt_req_op),
    .cnt_req_index      (cnt_req_index),
    .cnt_req_tag        (cnt_req_tag),
    .cnt_req_bytes      (cnt_req_bytes),
    .cnt_req_violation  (cnt_req_violation),
    .cnt_ans_valid      (cnt_ans_valid),
    .cnt_ans_bytes      (cnt_ans_bytes),
    .cnt_ans_violations (cnt_ans_violations)
  );

  // ==========================================================================
  // PHY management
  // ==========================================================================
  logic [3:0] mdio_o, mdio_oe, mdio_i;
  logic [3:0] phy_reset_q;

  phy_regs u_phy (
    .clk         (core_clk),
    .rst         (core_rst_glue),
    .req         (bus_port_req),
    .resp        (phy_resp),
    .phy_reset_n (phy_reset_q),
    .phy_int_n   (phy_int_n),
    .mdc         (phy_mdc),
    .mdio_o      (mdio_o),
    .mdio_oe     (mdio_oe),
    .mdio_i      (mdio_i)
  );

  // The board reset stops core_clk, so it reaches the PHY resets through a
  // gate rather than through the register.
  assign phy_reset_n = phy_reset_q & {4{board_reset_n}};

  for (genvar p = 0; p < PORTS; p++) begin : g_mdio
    assign phy_mdio[p] = mdio_oe[p] ? mdio_o[p] : 1'bz;
    assign mdio_i[p]   = phy_mdio[p];
  end

endmodule
