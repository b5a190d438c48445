// Core to transmit crossing
module xcross
  import fgu_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          clk_tx,
  input  logic                          rst_tx,

  // core side
  input  logic [PATHS-1:0]              push_valid,
  input  logic [PATHS-1:0][ENTRY_W-1:0] push_entry,
  output logic [PATHS-1:0][2:0]         fifo_free,
  output logic                          tx_rst_seen,
  output logic                          table_clear,
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [RESULT_W-1:0]           res_data,
  output logic [3:0]                    replies_sent,

  // transmit side
  output logic                          rst_cross,
  output logic                          table_hold,
  output logic [PATHS-1:0]              head_valid,
  output logic [PATHS-1:0][ENTRY_W-1:0] head_entry,
  input  logic [PATHS-1:0]              head_pop,
  output logic                          result_valid,
  output logic [RESULT_W-1:0]           result_data,
  input  logic                          result_pop,
  input  logic                          reply_taken
);

  // reset exchange
  logic core_hold;
  logic core_hold_next;
  logic cross_seen;
  logic core_seen;
  logic echo_seen;
  logic write_hold;

  // table clear exchange
  logic clear_request;
  logic clear_done;
  logic clear_seen;
  logic clear_taken;
  logic taken_seen;

  // reply count
  logic [3:0] reply_count;
  logic [3:0] reply_count_next;
  logic [3:0] reply_gray;
  logic [3:0] reply_gray_seen;
  logic [3:0] reply_binary;

  // Only the result FIFO reports room as a ready flag, and no one reads the
  // free count of that FIFO.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PATHS-1:0] path_ready;
  logic [2:0]       result_free;
  /* verilator lint_on UNUSEDSIGNAL */

  // The reset synchronizers have their own reset tied low, because they must
  // pass a reset while their own domain is still in reset.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_cross (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_cross),
    .q   (cross_seen)
  );

  // Hold the core reset until the transmit side has taken it and the egress
  // slot table is clear, so that a short core reset still empties the
  // transmit side. The core-side pointers reset only on cross_seen, while the
  // transmit side is known to be in reset.
  assign core_hold_next = rst_core | (core_hold & ~(cross_seen & clear_done));

  // Report the transmit side as in reset from the core reset on, so that the
  // core logic waits until the FIFOs can be used again.
  always_ff @(posedge clk_core) begin
    core_hold <= core_hold_next;
    tx_rst_seen <= core_hold_next | cross_seen;
  end

  assign write_hold = rst_core | tx_rst_seen;

  // Clear the egress slot table after the core reset, and only while the
  // transmit side holds its lookup for this request, because the lookup reads
  // the table without a synchronizer. A request starts only once the mask of
  // the previous one is seen gone, so a late echo of it is never taken.
  assign table_clear = clear_request & taken_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core || table_clear) begin
      clear_request <= 1'b0;
    end else if (core_hold && !clear_done && !taken_seen) begin
      clear_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || !core_hold) begin
      clear_done <= 1'b0;
    end else if (table_clear) begin
      clear_done <= 1'b1;
    end
  end

  // core reset and its echo in the transmit clock
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (clk_tx),
    .rst (1'b0),
    .d   ({cross_seen, core_hold}),
    .q   ({echo_seen, core_seen})
  );

  // Keep the transmit side in reset until the echo shows that the core side
  // has cleared its pointers. It then never samples a pointer that jumps back.
  always_ff @(posedge clk_tx) begin
    rst_cross <= rst_tx | core_seen | (rst_cross & ~echo_seen);
  end

  // table clear request in the transmit clock
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk (clk_tx),
    .rst (1'b0),
    .d   (clear_request),
    .q   (clear_seen)
  );

  // Hold the slot lookup from the core reset until the clear request is
  // withdrawn. A transmit reset leaves the lookup running.
  always_ff @(posedge clk_tx) begin
    table_hold <= core_seen | clear_seen;
    clear_taken <= clear_seen;
  end

  // lookup hold in the core clock
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_taken (
    .clk (clk_core),
    .rst (1'b0),
    .d   (clear_taken),
    .q   (taken_seen)
  );

  // path FIFOs
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    async_fifo #(
      .WIDTH (ENTRY_W)
    ) u_fifo (
      .clk_write   (clk_core),
      .rst_write   (cross_seen),
      .write_hold  (write_hold),
      .write_valid (push_valid[p]),
      .write_data  (push_entry[p]),
      .write_free  (fifo_free[p]),
      .write_ready (path_ready[p]),
      .clk_read    (clk_tx),
      .rst_read    (rst_cross),
      .head_valid  (head_valid[p]),
      .head_data   (head_entry[p]),
      .head_pop    (head_pop[p])
    );
  end

  // configuration results
  async_fifo #(
    .WIDTH (RESULT_W)
  ) u_result (
    .clk_write   (clk_core),
    .rst_write   (cross_seen),
    .write_hold  (write_hold),
    .write_valid (res_valid),
    .write_data  (res_data),
    .write_free  (result_free),
    .write_ready (res_ready),
    .clk_read    (clk_tx),
    .rst_read    (rst_cross),
    .head_valid  (result_valid),
    .head_data   (result_data),
    .head_pop    (result_pop)
  );

  // count replies sent, in Gray code
  assign reply_count_next = reply_count + {3'b000, reply_taken};

  always_ff @(posedge clk_tx) begin
    if (rst_cross) begin
      reply_count <= '0;
      reply_gray <= '0;
    end else begin
      reply_count <= reply_count_next;
      reply_gray <= reply_count_next ^ (reply_count_next >> 1);
    end
  end

  // reply count in the core clock
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_reply (
    .clk (clk_core),
    .rst (cross_seen),
    .d   (reply_gray),
    .q   (reply_gray_seen)
  );

  // convert to binary
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reply_binary[i] = ^(reply_gray_seen >> i);
    end
  end

  always_ff @(posedge clk_core) begin
    if (cross_seen) begin
      replies_sent <= '0;
    end else begin
      replies_sent <= reply_binary;
    end
  end

endmodule
