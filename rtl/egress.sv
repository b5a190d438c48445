// Crossing and transmit egress
module egress
  import fgu_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          clk_tx,
  input  logic                          rst_tx,

  input  logic [PATHS-1:0]              push_valid,
  input  logic [PATHS-1:0][ENTRY_W-1:0] push_entry,
  output logic [PATHS-1:0][2:0]         fifo_free,
  output logic                          tx_rst_seen,
  output logic                          table_clear,
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [RESULT_W-1:0]           res_data,
  output logic [3:0]                    replies_sent,

  input  logic [CAL_SLOTS-1:0]          eslot_en,
  input  logic [CAL_SLOTS-1:0][2:0]     eslot_path,

  input  logic [1:0]                    tx_req_valid,
  input  logic [9:0]                    tx_req_slot,
  output logic [1:0]                    tx_blk_valid,
  output logic [131:0]                  tx_blk
);

  // crossing to remap
  logic                          rst_cross;
  logic                          table_hold;
  logic [PATHS-1:0]              head_valid;
  logic [PATHS-1:0][ENTRY_W-1:0] head_entry;
  logic [PATHS-1:0]              head_pop;
  logic                          result_valid;
  logic [RESULT_W-1:0]           result_data;
  logic                          result_pop;

  // replies
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        reply_take;

  // count events
  logic [1:0]      count_valid;
  logic [1:0][2:0] count_path;
  logic [1:0][7:0] count_client;
  logic [1:0]      count_inc;
  logic [1:0]      count_deliver;
  logic [1:0]      count_close;

  // client-table actions
  logic        cfg_valid;
  logic        cfg_clear;
  logic [7:0]  cfg_client;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  xcross u_xcross (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .clk_tx       (clk_tx),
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
    .rst_cross    (rst_cross),
    .table_hold   (table_hold),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_pop     (head_pop),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_pop   (result_pop),
    .reply_taken  (reply_take)
  );

  remap u_remap (
    .clk           (clk_tx),
    .rst           (rst_tx),
    .rst_cross     (rst_cross),
    .table_hold    (table_hold),
    .eslot_en      (eslot_en),
    .eslot_path    (eslot_path),
    .tx_req_valid  (tx_req_valid),
    .tx_req_slot   (tx_req_slot),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_take    (reply_take),
    .count_valid   (count_valid),
    .count_path    (count_path),
    .count_client  (count_client),
    .count_inc     (count_inc),
    .count_deliver (count_deliver),
    .count_close   (count_close),
    .tx_blk_valid  (tx_blk_valid),
    .tx_blk        (tx_blk)
  );

  reply_queue u_reply_queue (
    .clk          (clk_tx),
    .rst          (rst_cross),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_pop   (result_pop),
    .cfg_valid    (cfg_valid),
    .cfg_clear    (cfg_clear),
    .cfg_client   (cfg_client),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .reply_take   (reply_take)
  );

  client_table u_client_table (
    .clk           (clk_tx),
    .rst           (rst_cross),
    .count_valid   (count_valid),
    .count_path    (count_path),
    .count_client  (count_client),
    .count_inc     (count_inc),
    .count_deliver (count_deliver),
    .count_close   (count_close),
    .cfg_valid     (cfg_valid),
    .cfg_clear     (cfg_clear),
    .cfg_client    (cfg_client),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata)
  );

endmodule
