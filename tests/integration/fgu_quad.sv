// Four-port integration top

// Stand-in shims of one port: a register on every block pin
module fgu_shim (
  input  logic          clk_core,
  input  logic          clk_tx,
  input  logic          rx_seed,
  input  logic          tx_seed,
  output logic [1:0]    rx_valid,
  output logic [9:0]    rx_slot,
  output logic [131:0]  rx_block,
  output logic [1:0]    tx_req_valid,
  output logic [9:0]    tx_req_slot,
  input  logic [1:0]    tx_blk_valid,
  input  logic [131:0]  tx_blk,
  output logic          tx_check
);

  logic [1:0]   tx_blk_valid_q;
  logic [131:0] tx_blk_q;

  // receive shim: one shift register across the receive pins
  always_ff @(posedge clk_core) begin
    {rx_valid, rx_slot, rx_block} <= {rx_valid[0], rx_slot, rx_block, rx_seed};
  end

  // transmit shim: requests shifted in, blocks captured and folded to a parity
  always_ff @(posedge clk_tx) begin
    {tx_req_valid, tx_req_slot} <= {tx_req_valid[0], tx_req_slot, tx_seed};
    tx_blk_valid_q <= tx_blk_valid;
    tx_blk_q <= tx_blk;
    tx_check <= ^{tx_blk_valid_q, tx_blk_q};
  end

endmodule

module fgu_quad (
  input  logic          clk_core,
  input  logic          clk_tx,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_tx_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    test_occ_en,
  input  logic          test_occ_double,
  input  logic [159:0]  scan_in,
  output logic [159:0]  scan_out,
  input  logic          rx_seed,
  input  logic          tx_seed,
  output logic [3:0]    tx_check
);

  logic [3:0][1:0]   rx_valid;
  logic [3:0][9:0]   rx_slot;
  logic [3:0][131:0] rx_block;
  logic [3:0][1:0]   tx_req_valid;
  logic [3:0][9:0]   tx_req_slot;
  logic [3:0][1:0]   tx_blk_valid;
  logic [3:0][131:0] tx_blk;

  // shims
  fgu_shim u_shim0 (.clk_core, .clk_tx, .rx_seed, .tx_seed,
    .rx_valid(rx_valid[0]), .rx_slot(rx_slot[0]), .rx_block(rx_block[0]),
    .tx_req_valid(tx_req_valid[0]), .tx_req_slot(tx_req_slot[0]),
    .tx_blk_valid(tx_blk_valid[0]), .tx_blk(tx_blk[0]), .tx_check(tx_check[0]));
  fgu_shim u_shim1 (.clk_core, .clk_tx, .rx_seed, .tx_seed,
    .rx_valid(rx_valid[1]), .rx_slot(rx_slot[1]), .rx_block(rx_block[1]),
    .tx_req_valid(tx_req_valid[1]), .tx_req_slot(tx_req_slot[1]),
    .tx_blk_valid(tx_blk_valid[1]), .tx_blk(tx_blk[1]), .tx_check(tx_check[1]));
  fgu_shim u_shim2 (.clk_core, .clk_tx, .rx_seed, .tx_seed,
    .rx_valid(rx_valid[2]), .rx_slot(rx_slot[2]), .rx_block(rx_block[2]),
    .tx_req_valid(tx_req_valid[2]), .tx_req_slot(tx_req_slot[2]),
    .tx_blk_valid(tx_blk_valid[2]), .tx_blk(tx_blk[2]), .tx_check(tx_check[2]));
  fgu_shim u_shim3 (.clk_core, .clk_tx, .rx_seed, .tx_seed,
    .rx_valid(rx_valid[3]), .rx_slot(rx_slot[3]), .rx_block(rx_block[3]),
    .tx_req_valid(tx_req_valid[3]), .tx_req_slot(tx_req_slot[3]),
    .tx_blk_valid(tx_blk_valid[3]), .tx_blk(tx_blk[3]), .tx_check(tx_check[3]));

  // blocks, one a port; test pins shared, one scan bus a block
  fgu u_port0 (.clk_core, .rst_core_n, .rx_valid(rx_valid[0]), .rx_slot(rx_slot[0]), .rx_block(rx_block[0]),
    .clk_tx, .rst_tx_n, .tx_req_valid(tx_req_valid[0]), .tx_req_slot(tx_req_slot[0]),
    .tx_blk_valid(tx_blk_valid[0]), .tx_blk(tx_blk[0]),
    .scan_clk, .scan_en, .test_mode, .test_occ_en, .test_occ_double,
    .scan_in(scan_in[39:0]), .scan_out(scan_out[39:0]));
  fgu u_port1 (.clk_core, .rst_core_n, .rx_valid(rx_valid[1]), .rx_slot(rx_slot[1]), .rx_block(rx_block[1]),
    .clk_tx, .rst_tx_n, .tx_req_valid(tx_req_valid[1]), .tx_req_slot(tx_req_slot[1]),
    .tx_blk_valid(tx_blk_valid[1]), .tx_blk(tx_blk[1]),
    .scan_clk, .scan_en, .test_mode, .test_occ_en, .test_occ_double,
    .scan_in(scan_in[79:40]), .scan_out(scan_out[79:40]));
  fgu u_port2 (.clk_core, .rst_core_n, .rx_valid(rx_valid[2]), .rx_slot(rx_slot[2]), .rx_block(rx_block[2]),
    .clk_tx, .rst_tx_n, .tx_req_valid(tx_req_valid[2]), .tx_req_slot(tx_req_slot[2]),
    .tx_blk_valid(tx_blk_valid[2]), .tx_blk(tx_blk[2]),
    .scan_clk, .scan_en, .test_mode, .test_occ_en, .test_occ_double,
    .scan_in(scan_in[119:80]), .scan_out(scan_out[119:80]));
  fgu u_port3 (.clk_core, .rst_core_n, .rx_valid(rx_valid[3]), .rx_slot(rx_slot[3]), .rx_block(rx_block[3]),
    .clk_tx, .rst_tx_n, .tx_req_valid(tx_req_valid[3]), .tx_req_slot(tx_req_slot[3]),
    .tx_blk_valid(tx_blk_valid[3]), .tx_blk(tx_blk[3]),
    .scan_clk, .scan_en, .test_mode, .test_occ_en, .test_occ_double,
    .scan_in(scan_in[159:120]), .scan_out(scan_out[159:120]));

endmodule
