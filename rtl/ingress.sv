// Core-domain ingress datapath
module ingress (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            rx_valid,
  input  logic [9:0]            rx_slot,
  input  logic [131:0]          rx_block,
  input  logic [19:0]           islot_en,
  input  logic [19:0][2:0]      islot_ctx,
  input  logic [7:0]            ctx_clear,
  output logic [1:0]            cmd_valid,
  output logic [1:0][63:0]      cmd_data,
  output logic [7:0][1:0]       ctx_state,
  output logic [7:0]            ctx_aligned,
  output logic [7:0]            ctx_declared,
  output logic [7:0]            ctx_done,
  output logic [7:0][5:0]       ctx_k,
  output logic [7:0][7:0]       ctx_crc_err,
  output logic [7:0][7:0]       ctx_frame_err,
  output logic [7:0]            lane1_drops,
  output logic [7:0]            buf_overflows,
  output logic                  ref_valid,
  output logic                  ref_restarted,
  output logic [7:0][2:0]       frame_complete,
  output logic [7:0][2:0][5:0]  frame_tag,
  input  logic                  rd_valid,
  input  logic [3:0]            rd_bank,
  input  logic [7:0]            rd_addr,
  output logic                  rd_ready,
  output logic                  rd_rsp_valid,
  output logic [127:0]          rd_rsp_data
);

  logic [1:0][7:0]   lane_hit;
  logic [1:0][2:0]   lane_context;
  logic [1:0]        lane_data;
  logic [1:0]        lane_idle;
  logic [1:0]        lane_overhead;
  logic [1:0][15:0]  lane_crc_term;
  logic [1:0][63:0]  lane_payload;

  logic [1:0][7:0]   event_hit;
  logic [1:0][2:0]   event_context;
  logic [1:0]        event_data;
  logic [1:0]        event_overhead;
  logic [1:0]        event_error;
  logic [7:0]        event_timeout;
  logic [1:0][7:0]   event_index;
  logic [1:0][4:0]   event_frame;
  logic [1:0][63:0]  event_payload;

  logic [1:0]        write_valid;
  logic [1:0][8:0]   write_bank;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;

  rx_ingress u_rx_ingress (
    .clk           (clk),
    .rst           (rst),
    .rx_valid      (rx_valid),
    .rx_slot       (rx_slot),
    .rx_block      (rx_block),
    .islot_en      (islot_en),
    .islot_ctx     (islot_ctx),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .lane1_drops   (lane1_drops),
    .lane_hit      (lane_hit),
    .lane_context  (lane_context),
    .lane_data     (lane_data),
    .lane_idle     (lane_idle),
    .lane_overhead (lane_overhead),
    .lane_crc_term (lane_crc_term),
    .lane_payload  (lane_payload)
  );

  demap u_demap (
    .clk            (clk),
    .rst            (rst),
    .lane_hit       (lane_hit),
    .lane_context   (lane_context),
    .lane_data      (lane_data),
    .lane_idle      (lane_idle),
    .lane_overhead  (lane_overhead),
    .lane_crc_term  (lane_crc_term),
    .lane_payload   (lane_payload),
    .ctx_clear      (ctx_clear),
    .ctx_state      (ctx_state),
    .ctx_crc_err    (ctx_crc_err),
    .ctx_frame_err  (ctx_frame_err),
    .event_hit      (event_hit),
    .event_context  (event_context),
    .event_data     (event_data),
    .event_overhead (event_overhead),
    .event_error    (event_error),
    .event_timeout  (event_timeout),
    .event_index    (event_index),
    .event_frame    (event_frame),
    .event_payload  (event_payload)
  );

  aligner u_aligner (
    .clk            (clk),
    .rst            (rst),
    .ctx_clear      (ctx_clear),
    .event_hit      (event_hit),
    .event_context  (event_context),
    .event_data     (event_data),
    .event_overhead (event_overhead),
    .event_error    (event_error),
    .event_timeout  (event_timeout),
    .event_index    (event_index),
    .event_frame    (event_frame),
    .event_payload  (event_payload),
    .ctx_aligned    (ctx_aligned),
    .ctx_declared   (ctx_declared),
    .ctx_done       (ctx_done),
    .ctx_k          (ctx_k),
    .ref_valid      (ref_valid),
    .ref_restarted  (ref_restarted),
    .frame_complete (frame_complete),
    .frame_tag      (frame_tag),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  xbuf u_xbuf (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_ready      (rd_ready),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_data   (rd_rsp_data),
    .buf_overflows (buf_overflows)
  );

endmodule
