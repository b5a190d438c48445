// Client count table
module client_table
  import fgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            count_valid,
  input  logic [1:0][2:0]       count_path,
  input  logic [1:0][7:0]       count_client,
  input  logic [1:0]            count_inc,
  input  logic [1:0]            count_deliver,
  input  logic [1:0]            count_close,

  input  logic                  cfg_valid,
  input  logic                  cfg_clear,
  input  logic [7:0]            cfg_client,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata
);

  localparam int REQUESTERS = PATHS + 1;
  localparam logic [REQUESTERS-1:0] LOWEST = REQUESTERS'(1);

  // count events per path
  logic [PATHS-1:0]      hit;
  logic [PATHS-1:0]      hit_inc;
  logic [PATHS-1:0]      hit_deliver;
  logic [PATHS-1:0]      hit_close;
  logic [PATHS-1:0][7:0] hit_client;

  // sub-slot sums
  logic [PATHS-1:0][7:0] sum_client;
  logic [PATHS-1:0][3:0] sum_delivered;
  logic [PATHS-1:0][3:0] sum_idle;
  logic [PATHS-1:0][7:0] next_client;
  logic [PATHS-1:0][3:0] next_delivered;
  logic [PATHS-1:0][3:0] next_idle;
  logic [PATHS-1:0]      post;

  // pending write-backs
  logic [PATHS-1:0]      pending;
  logic [PATHS-1:0][7:0] pending_client;
  logic [PATHS-1:0][4:0] pending_delivered;
  logic [PATHS-1:0][4:0] pending_idle;
  logic [PATHS-1:0]      load;
  logic [PATHS-1:0]      merge;

  // arbiter
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] last_grant;
  logic [PATHS-1:0]      take;
  logic                  cfg_grant;
  logic                  cfg_taken;
  logic [7:0]            take_client;
  logic [4:0]            take_delivered;
  logic [4:0]            take_idle;

  // macro port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        op_read;
  logic        op_write;
  logic        op_cfg;
  logic [4:0]  add_delivered;
  logic [4:0]  add_idle;

  // route lane events to their paths
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      hit[p] = 1'b0;
      hit_inc[p] = 1'b0;
      hit_deliver[p] = 1'b0;
      hit_close[p] = 1'b0;
      hit_client[p] = '0;
      for (int l = 0; l < 2; l++) begin
        if (count_valid[l] && count_path[l] == 3'(p)) begin
          hit[p] = 1'b1;
          hit_inc[p] = count_inc[l];
          hit_deliver[p] = count_deliver[l];
          hit_close[p] = count_close[l];
          hit_client[p] = count_client[l];
        end
      end
    end
  end

  // add the event and post the sums at the sub-slot's end
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      next_client[p] = hit_inc[p] ? hit_client[p] : sum_client[p];
      next_delivered[p] = sum_delivered[p] + {3'b000, hit_inc[p] & hit_deliver[p]};
      next_idle[p] = sum_idle[p] + {3'b000, hit_inc[p] & ~hit_deliver[p]};
      post[p] = hit[p] & hit_close[p] & (next_delivered[p] != 4'd0 || next_idle[p] != 4'd0);
      load[p] = post[p] & (~pending[p] | take[p]);
      merge[p] = post[p] & pending[p] & ~take[p] & (pending_client[p] == next_client[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_delivered <= '0;
      sum_idle <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (hit[p] && hit_close[p]) begin
          sum_delivered[p] <= '0;
          sum_idle[p] <= '0;
        end else if (hit[p]) begin
          sum_delivered[p] <= next_delivered[p];
          sum_idle[p] <= next_idle[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (hit[p]) begin
        sum_client[p] <= next_client[p];
      end
    end
  end

  // Hold one write-back per path. A post that finds the previous one still
  // waiting is added to it when the client matches, which happens when a
  // client owns consecutive sub-slots and a frame is abandoned.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~take) | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (load[p]) begin
        pending_client[p] <= next_client[p];
        pending_delivered[p] <= {1'b0, next_delivered[p]};
        pending_idle[p] <= {1'b0, next_idle[p]};
      end else if (merge[p]) begin
        pending_delivered[p] <= pending_delivered[p] + {1'b0, next_delivered[p]};
        pending_idle[p] <= pending_idle[p] + {1'b0, next_idle[p]};
      end
    end
  end

  // Check that no sums are lost. A write-back waits at most one arbiter
  // round of 18 cycles, so a post finds the previous one still waiting only
  // when a frame is abandoned just after a sub-slot end.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst && post[p]) begin
        assert (load[p] || merge[p]);
      end
    end
  end

  // take requesters after the last grant first
  assign request = {cfg_valid & ~cfg_taken, pending};
  assign after_last = ~((last_grant << 1) - LOWEST);
  assign candidates = ((request & after_last) != '0) ? (request & after_last) : request;

  // grant the lowest candidate while the port is free next cycle
  assign grant = op_read ? '0 : candidates & (~candidates + LOWEST);
  assign take = grant[PATHS-1:0];
  assign cfg_grant = grant[PATHS];

  always_comb begin
    take_client = '0;
    take_delivered = '0;
    take_idle = '0;
    for (int p = 0; p < PATHS; p++) begin
      take_client = take_client | ({8{take[p]}} & pending_client[p]);
      take_delivered = take_delivered | ({5{take[p]}} & pending_delivered[p]);
      take_idle = take_idle | ({5{take[p]}} & pending_idle[p]);
    end
  end

  // sequence the macro: a write-back reads in one cycle and writes in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_cfg <= 1'b0;
      cfg_taken <= 1'b0;
      cfg_done <= 1'b0;
      last_grant <= '0;
    end else begin
      ram_ce <= op_read | (grant != '0);
      ram_we <= op_read | (cfg_grant & cfg_clear);
      op_read <= take != '0;
      op_write <= op_read;
      op_cfg <= cfg_grant;
      cfg_done <= op_cfg;
      cfg_taken <= cfg_grant | (cfg_taken & ~cfg_done);
      if (grant != '0) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take != '0) begin
      ram_addr <= take_client;
      add_delivered <= take_delivered;
      add_idle <= take_idle;
    end else if (cfg_grant) begin
      ram_addr <= cfg_client;
    end
  end

  // Add the sums to the word read in the previous cycle, each half wrapping
  // on its own. The read data go straight into the write to keep the pair in
  // two port cycles.
  assign ram_wdata = op_write ? {ram_rdata[31:16] + {11'd0, add_idle}, ram_rdata[15:0] + {11'd0, add_delivered}} : 32'd0;
  assign cfg_rdata = ram_rdata;

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule
