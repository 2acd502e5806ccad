// ============================================================================
// host_block.sv : bridge and host unit joined
// ============================================================================

module host_block
  import atb_pkg::*;
(
  // bridge chip, through bridge_io
  input  logic                    bridge_clk,
  input  logic                    bridge_rst,
  output logic [31:0]             data_out,
  output logic [3:0]              be_out,
  output logic                    data_oe,
  input  logic [31:0]             data_in,
  input  logic [3:0]              be_in,
  input  logic                    txe_n,
  input  logic                    rxf_n,
  output logic                    wr_n,
  output logic                    rd_n,
  output logic                    oe_n,
  output logic                    chip_reset_n,
  output logic                    siwu_n,
  output logic                    wakeup_n,
  output logic [1:0]              gpio,
  output logic                    tx_order_error,

  // drain data from the SDRAM channels
  input  logic                    sdram_clk,
  input  logic                    sdram_rst,
  input  logic [1:0]              drain_valid,
  input  logic [1:0][31:0]        drain_data,

  // core clock domain
  input  logic                    core_clk,
  input  logic                    core_rst,
  output logic [3:0]              port_enable,
  output logic [15:0]             backlog_limit,
  output logic [3:0]              walk_limit,
  input  logic [3:0]              port_up,
  input  logic [3:0]              loss_valid,
  input  logic [3:0][11:0]        loss_info,
  output logic [3:0]              loss_hold,
  output reg_req_t                bus_req,
  input  reg_resp_t               bus_resp,
  input  logic [1:0]              ev_valid,
  input  logic [1:0][7:0]         ev_code,
  input  logic [1:0][15:0]        ev_info,
  input  logic [1:0][63:0]        ev_detail,
  output logic [1:0]              ev_ready,
  output logic                    hw_valid,
  output logic [11:0]             hw_index,
  output region_t                 hw_data,
  input  logic                    hw_ready,
  output logic                    inv_valid,
  output logic                    inv_all,
  output logic [11:0]             inv_index,
  input  logic                    inv_ready,
  input  logic                    inv_done,
  output logic                    quiesce_req,
  input  logic [3:0]              quiesce_ack,
  input  logic                    walk_valid,
  input  logic                    walk_chan,
  input  chan_cmd_t               walk_cmd,
  output logic                    walk_ready,
  output logic [1:0]              prio_valid,
  output chan_cmd_t [1:0]         prio_cmd,
  input  logic [1:0]              prio_ready,
  input  logic [1:0]              resp_valid,
  input  chan_resp_t [1:0]        resp,
  output logic                    wr_valid,
  output logic                    wr_chan,
  output chan_cmd_t               wr_cmd,
  output logic                    wr_last,
  input  logic                    wr_ready,
  input  logic [3:0]              cpl_valid,
  input  completion_t [3:0]       cpl,
  output logic [3:0]              cpl_ready,
  output logic                    cpl_posted,
  output logic [1:0]              cpl_posted_port,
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

  logic             cmd_valid;
  logic [96:0]      cmd_data;
  logic             cmd_pop;
  logic             consumer_valid;
  logic [31:0]      consumer_index;
  logic             rec_write;
  logic [32:0]      rec_word;
  logic             rec_full;
  logic             ticket_write;
  logic [30:0]      ticket;
  logic             ticket_full;
  logic [1:0][15:0] drain_read;
  logic             bridge_held;
  logic [7:0]       reset_number;
  logic [7:0]       core_reset_number;

  bridge u_bridge (
    .bridge_clk, .bridge_rst,
    .data_out, .be_out, .data_oe, .data_in, .be_in, .txe_n, .rxf_n,
    .wr_n, .rd_n, .oe_n, .chip_reset_n, .siwu_n, .wakeup_n, .gpio, .tx_order_error,
    .core_clk, .core_rst,
    .cmd_valid, .cmd_data, .cmd_pop, .consumer_valid, .consumer_index,
    .rec_write, .rec_word, .rec_full, .ticket_write, .ticket, .ticket_full, .drain_read, .bridge_held, .reset_number,
    .core_reset_number,
    .sdram_clk, .sdram_rst, .drain_valid, .drain_data
  );

  host_unit u_host (
    .clk(core_clk), .rst(core_rst),
    .cmd_valid, .cmd_data, .cmd_pop, .consumer_valid, .consumer_index,
    .rec_write, .rec_word, .rec_full, .ticket_write, .ticket, .ticket_full, .drain_read, .bridge_held, .reset_number,
    .port_enable, .backlog_limit, .walk_limit,
    .port_up, .loss_valid, .loss_info, .loss_hold, .bus_req, .bus_resp,
    .ev_valid, .ev_code, .ev_info, .ev_detail, .ev_ready,
    .hw_valid, .hw_index, .hw_data, .hw_ready,
    .inv_valid, .inv_all, .inv_index, .inv_ready, .inv_done,
    .quiesce_req, .quiesce_ack,
    .walk_valid, .walk_chan, .walk_cmd, .walk_ready,
    .prio_valid, .prio_cmd, .prio_ready, .resp_valid, .resp,
    .wr_valid, .wr_chan, .wr_cmd, .wr_last, .wr_ready,
    .cpl_valid, .cpl, .cpl_ready, .cpl_posted, .cpl_posted_port,
    .core_reset_number,
    .cnt_req_valid, .cnt_req_op, .cnt_req_index, .cnt_req_tag, .cnt_req_bytes, .cnt_req_violation,
    .cnt_ans_valid, .cnt_ans_bytes, .cnt_ans_violations
  );

endmodule
