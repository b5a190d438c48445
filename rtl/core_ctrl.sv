// Reader, map and configuration
module core_ctrl
  import fgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // ingress
  output logic [CAL_SLOTS-1:0]          islot_en,
  output logic [CAL_SLOTS-1:0][2:0]     islot_ctx,
  output logic [CONTEXTS-1:0]           ctx_clear,
  input  logic [1:0]                    cmd_valid,
  input  logic [1:0][63:0]              cmd_data,
  input  logic [CONTEXTS-1:0][1:0]      ctx_state,
  input  logic [CONTEXTS-1:0]           ctx_aligned,
  input  logic [CONTEXTS-1:0]           ctx_declared,
  input  logic [CONTEXTS-1:0]           ctx_done,
  input  logic [CONTEXTS-1:0][5:0]      ctx_k,
  input  logic [CONTEXTS-1:0][7:0]      ctx_crc_err,
  input  logic [CONTEXTS-1:0][7:0]      ctx_frame_err,
  input  logic [7:0]                    lane1_drops,
  input  logic [7:0]                    buf_overflows,
  input  logic                          ref_valid,
  input  logic                          ref_restarted,
  input  logic [CONTEXTS-1:0][2:0]      frame_complete,
  input  logic [CONTEXTS-1:0][2:0][5:0] frame_tag,
  output logic                          rd_valid,
  output logic [3:0]                    rd_bank,
  output logic [7:0]                    rd_addr,
  input  logic                          rd_ready,
  input  logic                          rd_rsp_valid,
  input  logic [127:0]                  rd_rsp_data,

  // egress
  output logic [CAL_SLOTS-1:0]          eslot_en,
  output logic [CAL_SLOTS-1:0][2:0]     eslot_path,
  output logic [PATHS-1:0]              push_valid,
  output logic [PATHS-1:0][ENTRY_W-1:0] push_entry,
  input  logic [PATHS-1:0][2:0]         fifo_free,
  input  logic                          tx_rst_seen,
  input  logic                          table_clear,
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data,
  input  logic [3:0]                    replies_sent
);

  // configuration to reader
  logic [PATHS-1:0]         path_enabled;
  logic [CLIENTS-1:0]       client_enable;
  logic                     arm;
  logic                     swap_pending;
  logic                     swap_done;
  logic                     active;
  logic [PATHS-1:0][5:0]    path_k;
  logic [PATHS-1:0]         path_running;
  logic [PATHS-1:0][7:0]    path_skipped;

  // map ports
  logic                     reader_map_valid;
  logic                     reader_map_copy;
  logic [10:0]              reader_map_addr;
  logic [2*MAP_ENTRY_W-1:0] reader_map_data;
  logic                     cfg_map_valid;
  logic                     cfg_map_write;
  logic                     cfg_map_standby;
  logic [10:0]              cfg_map_addr;
  logic [2*MAP_ENTRY_W-1:0] cfg_map_wdata;
  logic                     cfg_map_grant;
  logic [2*MAP_ENTRY_W-1:0] cfg_map_rdata;

  map_store u_map_store (
    .clk         (clk),
    .rst         (rst),
    .rd_valid    (reader_map_valid),
    .rd_copy     (reader_map_copy),
    .rd_addr     (reader_map_addr),
    .rd_data     (reader_map_data),
    .cfg_valid   (cfg_map_valid),
    .cfg_write   (cfg_map_write),
    .cfg_standby (cfg_map_standby),
    .cfg_addr    (cfg_map_addr),
    .cfg_wdata   (cfg_map_wdata),
    .cfg_grant   (cfg_map_grant),
    .cfg_rdata   (cfg_map_rdata),
    .swap_done   (swap_done),
    .active      (active)
  );

  reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .tx_rst_seen    (tx_rst_seen),
    .path_enabled   (path_enabled),
    .client_enable  (client_enable),
    .arm            (arm),
    .active         (active),
    .swap_pending   (swap_pending),
    .swap_done      (swap_done),
    .ref_valid      (ref_valid),
    .ref_restarted  (ref_restarted),
    .ctx_aligned    (ctx_aligned),
    .ctx_done       (ctx_done),
    .ctx_k          (ctx_k),
    .frame_complete (frame_complete),
    .frame_tag      (frame_tag),
    .map_valid      (reader_map_valid),
    .map_copy       (reader_map_copy),
    .map_addr       (reader_map_addr),
    .map_data       (reader_map_data),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_ready       (rd_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .fifo_free      (fifo_free),
    .path_k         (path_k),
    .path_running   (path_running),
    .path_skipped   (path_skipped)
  );

  cfg u_cfg (
    .clk           (clk),
    .rst           (rst),
    .tx_rst_seen   (tx_rst_seen),
    .table_clear   (table_clear),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .replies_sent  (replies_sent),
    .ctx_state     (ctx_state),
    .ctx_aligned   (ctx_aligned),
    .ctx_declared  (ctx_declared),
    .ctx_crc_err   (ctx_crc_err),
    .ctx_frame_err (ctx_frame_err),
    .lane1_drops   (lane1_drops),
    .buf_overflows (buf_overflows),
    .path_k        (path_k),
    .path_running  (path_running),
    .path_skipped  (path_skipped),
    .swap_pending  (swap_pending),
    .active        (active),
    .islot_en      (islot_en),
    .islot_ctx     (islot_ctx),
    .ctx_clear     (ctx_clear),
    .eslot_en      (eslot_en),
    .eslot_path    (eslot_path),
    .path_enabled  (path_enabled),
    .client_enable (client_enable),
    .arm           (arm),
    .map_valid     (cfg_map_valid),
    .map_write     (cfg_map_write),
    .map_standby   (cfg_map_standby),
    .map_addr      (cfg_map_addr),
    .map_wdata     (cfg_map_wdata),
    .map_grant     (cfg_map_grant),
    .map_rdata     (cfg_map_rdata),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
