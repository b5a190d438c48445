// FGU switch top
module fgu
  import fgu_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic [1:0]    rx_valid,
  input  logic [9:0]    rx_slot,
  input  logic [131:0]  rx_block,

  input  logic          clk_tx,
  input  logic          rst_tx_n,
  input  logic [1:0]    tx_req_valid,
  input  logic [9:0]    tx_req_slot,
  output logic [1:0]    tx_blk_valid,
  output logic [131:0]  tx_blk,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    test_occ_en,
  input  logic          test_occ_double,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic clk_core_g;
  logic clk_tx_g;
  logic rst_core;
  logic rst_tx;

  // ingress to control
  logic [19:0]          islot_en;
  logic [19:0][2:0]     islot_ctx;
  logic [7:0]           ctx_clear;
  logic [1:0]           cmd_valid;
  logic [1:0][63:0]     cmd_data;
  logic [7:0][1:0]      ctx_state;
  logic [7:0]           ctx_aligned;
  logic [7:0]           ctx_declared;
  logic [7:0]           ctx_done;
  logic [7:0][5:0]      ctx_k;
  logic [7:0][7:0]      ctx_crc_err;
  logic [7:0][7:0]      ctx_frame_err;
  logic [7:0]           lane1_drops;
  logic [7:0]           buf_overflows;
  logic                 ref_valid;
  logic                 ref_restarted;
  logic [7:0][2:0]      frame_complete;
  logic [7:0][2:0][5:0] frame_tag;
  logic                 rd_valid;
  logic [3:0]           rd_bank;
  logic [7:0]           rd_addr;
  logic                 rd_ready;
  logic                 rd_rsp_valid;
  logic [127:0]         rd_rsp_data;

  // control to egress
  logic [19:0]              eslot_en;
  logic [19:0][2:0]         eslot_path;
  logic [7:0]               push_valid;
  logic [7:0][ENTRY_W-1:0]  push_entry;
  logic [7:0][2:0]          fifo_free;
  logic                     tx_rst_seen;
  logic                     table_clear;
  logic                     res_valid;
  logic                     res_ready;
  logic [RESULT_W-1:0]      res_data;
  logic [3:0]               replies_sent;

  // clock controllers
  occ u_occ_core (
    .clk_fast     (clk_core),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .enable       (test_occ_en[0]),
    .double_pulse (test_occ_double),
    .clk_out      (clk_core_g)
  );

  occ u_occ_tx (
    .clk_fast     (clk_tx),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .enable       (test_occ_en[1]),
    .double_pulse (test_occ_double),
    .clk_out      (clk_tx_g)
  );

  // reset synchronizers
  reset_sync u_rst_core (
    .clk   (clk_core_g),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_rst_tx (
    .clk   (clk_tx_g),
    .rst_n (rst_tx_n),
    .rst   (rst_tx)
  );

  // core datapath
  ingress u_ingress (
    .clk            (clk_core_g),
    .rst            (rst_core),
    .rx_valid       (rx_valid),
    .rx_slot        (rx_slot),
    .rx_block       (rx_block),
    .islot_en       (islot_en),
    .islot_ctx      (islot_ctx),
    .ctx_clear      (ctx_clear),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .ctx_state      (ctx_state),
    .ctx_aligned    (ctx_aligned),
    .ctx_declared   (ctx_declared),
    .ctx_done       (ctx_done),
    .ctx_k          (ctx_k),
    .ctx_crc_err    (ctx_crc_err),
    .ctx_frame_err  (ctx_frame_err),
    .lane1_drops    (lane1_drops),
    .buf_overflows  (buf_overflows),
    .ref_valid      (ref_valid),
    .ref_restarted  (ref_restarted),
    .frame_complete (frame_complete),
    .frame_tag      (frame_tag),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_ready       (rd_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data)
  );

  // reader, map and configuration
  core_ctrl u_core_ctrl (
    .clk            (clk_core_g),
    .rst            (rst_core),
    .islot_en       (islot_en),
    .islot_ctx      (islot_ctx),
    .ctx_clear      (ctx_clear),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .ctx_state      (ctx_state),
    .ctx_aligned    (ctx_aligned),
    .ctx_declared   (ctx_declared),
    .ctx_done       (ctx_done),
    .ctx_k          (ctx_k),
    .ctx_crc_err    (ctx_crc_err),
    .ctx_frame_err  (ctx_frame_err),
    .lane1_drops    (lane1_drops),
    .buf_overflows  (buf_overflows),
    .ref_valid      (ref_valid),
    .ref_restarted  (ref_restarted),
    .frame_complete (frame_complete),
    .frame_tag      (frame_tag),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_ready       (rd_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_data    (rd_rsp_data),
    .eslot_en       (eslot_en),
    .eslot_path     (eslot_path),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .fifo_free      (fifo_free),
    .tx_rst_seen    (tx_rst_seen),
    .table_clear    (table_clear),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .replies_sent   (replies_sent)
  );

  // crossing and transmit
  egress u_egress (
    .clk_core     (clk_core_g),
    .rst_core     (rst_core),
    .clk_tx       (clk_tx_g),
    .rst_tx       (rst_tx),
    .push_valid   (push_valid),
    .push_entry   (push_entry),
    .fifo_free    (fifo_free),
    .tx_rst_seen  (tx_rst_seen),
    .table_clear  (table_clear),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .replies_sent (replies_sent),
    .eslot_en     (eslot_en),
    .eslot_path   (eslot_path),
    .tx_req_valid (tx_req_valid),
    .tx_req_slot  (tx_req_slot),
    .tx_blk_valid (tx_blk_valid),
    .tx_blk       (tx_blk)
  );

  // scan outputs until the chains are stitched in layout
  assign scan_out = '0;

endmodule
