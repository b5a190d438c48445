// Interchange buffer
module xbuf (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            write_valid,
  input  logic [1:0][8:0]       write_bank,
  input  logic [1:0][7:0]       write_addr,
  input  logic [1:0][127:0]     write_data,
  input  logic                  rd_valid,
  input  logic [3:0]            rd_bank,
  input  logic [7:0]            rd_addr,
  output logic                  rd_ready,
  output logic                  rd_rsp_valid,
  output logic [127:0]          rd_rsp_data,
  output logic [7:0]            buf_overflows
);

  localparam int BANKS = 9;

  // Eight contexts in one frame phase put up to four words of one bank on
  // lane 1 in consecutive cycles while lane 0 holds that bank, so the lane 1
  // queue is four words deep.
  localparam int QUEUE_DEPTH = 4;

  // lane 1 write queue, entry 0 is the head
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][8:0]   queue_bank;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_addr;
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;

  logic [8:0]                   direct_select;
  logic [8:0]                   queue_select;
  logic                         pop;
  logic [QUEUE_DEPTH-1:0]       remain;
  logic [QUEUE_DEPTH-1:0]       land;
  logic [QUEUE_DEPTH-1:0][8:0]  shifted_bank;
  logic [QUEUE_DEPTH-1:0][7:0]  shifted_addr;
  logic [QUEUE_DEPTH-1:0][127:0] shifted_data;
  logic                         overflow;

  logic [8:0]                   pending;
  logic [15:0]                  blocked;
  logic [8:0]                   read_select;

  logic [8:0]                   bank_ce;
  logic [8:0]                   bank_we;
  logic [8:0][7:0]              bank_addr;
  logic [8:0][127:0]            bank_wdata;
  logic [8:0][127:0]            bank_rdata;

  logic                         response_pending;
  logic [8:0]                   response_bank;
  logic [127:0]                 response_data;

  // give each bank to lane 0 first, then to the lane 1 queue head
  // Lane 0 always wins its bank, so it is written straight from its register
  // and never needs a queue.
  assign direct_select = {BANKS{write_valid[0]}} & write_bank[0];
  assign queue_select = {BANKS{queue_valid[0]}} & queue_bank[0] & ~direct_select;
  assign pop = |queue_select;

  // hold reads off every bank with a write queued or arriving
  // A read therefore always returns the newest data of its address, which the
  // reader relies on when it starts a frame right after the last word arrives.
  always_comb begin
    pending = direct_select;
    pending = pending | ({BANKS{write_valid[1]}} & write_bank[1]);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pending = pending | ({BANKS{queue_valid[entry]}} & queue_bank[entry]);
    end
  end

  assign blocked = {7'h7F, pending};
  assign rd_ready = !blocked[rd_bank];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_select[b] = rd_valid && rd_ready && rd_bank == 4'(b);
    end
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we[b] = direct_select[b] || queue_select[b];
      bank_ce[b] = bank_we[b] || read_select[b];
      if (direct_select[b]) begin
        bank_addr[b] = write_addr[0];
      end else if (queue_select[b]) begin
        bank_addr[b] = queue_addr[0];
      end else begin
        bank_addr[b] = rd_addr;
      end
      bank_wdata[b] = direct_select[b] ? write_data[0] : queue_data[0];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // shift and push the lane 1 queue
  assign shifted_bank = {9'd0, queue_bank[QUEUE_DEPTH-1:1]};
  assign shifted_addr = {8'd0, queue_addr[QUEUE_DEPTH-1:1]};
  assign shifted_data = {128'd0, queue_data[QUEUE_DEPTH-1:1]};
  assign remain = pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;
  assign land = ~remain & {remain[QUEUE_DEPTH-2:0], 1'b1};
  assign overflow = write_valid[1] && remain[QUEUE_DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= remain | ({QUEUE_DEPTH{write_valid[1]}} & land);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (land[entry]) begin
        queue_bank[entry] <= write_bank[1];
        queue_addr[entry] <= write_addr[1];
        queue_data[entry] <= write_data[1];
      end else if (pop) begin
        queue_bank[entry] <= shifted_bank[entry];
        queue_addr[entry] <= shifted_addr[entry];
        queue_data[entry] <= shifted_data[entry];
      end
    end
  end

  // count dropped words
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_overflows <= '0;
    end else if (overflow && buf_overflows != 8'hFF) begin
      buf_overflows <= buf_overflows + 8'd1;
    end
  end

  // return read data two cycles after acceptance
  always_comb begin
    response_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      response_data = response_data | ({128{response_bank[b]}} & bank_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      response_bank <= '0;
      rd_rsp_valid <= 1'b0;
    end else begin
      response_pending <= |read_select;
      response_bank <= read_select;
      rd_rsp_valid <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    rd_rsp_data <= response_data;
  end

endmodule
