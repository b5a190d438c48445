// Configuration command unit
module cfg
  import fgu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            tx_rst_seen,
  input  logic                            table_clear,

  input  logic [1:0]                      cmd_valid,
  input  logic [1:0][63:0]                cmd_data,
  input  logic [3:0]                      replies_sent,

  input  logic [CONTEXTS-1:0][1:0]        ctx_state,
  input  logic [CONTEXTS-1:0]             ctx_aligned,
  input  logic [CONTEXTS-1:0]             ctx_declared,
  input  logic [CONTEXTS-1:0][7:0]        ctx_crc_err,
  input  logic [CONTEXTS-1:0][7:0]        ctx_frame_err,
  input  logic [7:0]                      lane1_drops,
  input  logic [7:0]                      buf_overflows,
  input  logic [PATHS-1:0][5:0]           path_k,
  input  logic [PATHS-1:0]                path_running,
  input  logic [PATHS-1:0][7:0]           path_skipped,
  input  logic                            swap_pending,
  input  logic                            active,

  output logic [CAL_SLOTS-1:0]            islot_en,
  output logic [CAL_SLOTS-1:0][2:0]       islot_ctx,
  output logic [CONTEXTS-1:0]             ctx_clear,
  output logic [CAL_SLOTS-1:0]            eslot_en,
  output logic [CAL_SLOTS-1:0][2:0]       eslot_path,
  output logic [PATHS-1:0]                path_enabled,
  output logic [CLIENTS-1:0]              client_enable,
  output logic                            arm,

  output logic                            map_valid,
  output logic                            map_write,
  output logic                            map_standby,
  output logic [10:0]                     map_addr,
  output logic [2*MAP_ENTRY_W-1:0]        map_wdata,
  input  logic                            map_grant,
  input  logic [2*MAP_ENTRY_W-1:0]        map_rdata,

  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [RESULT_W-1:0]             res_data
);

  localparam int QUEUE_DEPTH = MAX_OUTSTANDING;
  localparam int OPERAND_W = 46;

  // command fields
  localparam int CMD_OP = 56;
  localparam int CMD_TAG = 48;
  localparam int ARG_ENABLE = 8;
  localparam int ARG_CLEAR = 9;
  localparam int ARG_TABLE = 16;
  localparam int ARG_WORD = 34;
  localparam int ARG_COPY = 45;

  // result data, bits [35:34] of the reply are always zero
  localparam int RES_DATA_W = 34;

  // acceptance
  logic [3:0]  accepted;
  logic [3:0]  returned;
  logic [3:0]  outstanding;
  logic [1:0]  take;
  logic        tx_rst_last;
  logic        flush;
  logic [1:0]  drop;
  logic [1:0]  dropped;
  logic [7:0]  discards;
  logic [8:0]  discard_sum;
  logic [7:0]  discard_count;

  // command queue
  logic [QUEUE_DEPTH-1:0][7:0]           queue_op;
  logic [QUEUE_DEPTH-1:0][7:0]           queue_tag;
  logic [QUEUE_DEPTH-1:0][OPERAND_W-1:0] queue_operand;
  logic [QUEUE_DEPTH-1:0][7:0]           queue_discards;
  logic [2:0]                            queue_write;
  logic [2:0]                            queue_second;
  logic [2:0]                            queue_read;
  logic [3:0]                            queue_count;

  // execution and result
  logic                 busy;
  logic                 map_wait;
  logic                 exec;
  logic [7:0]           head_op;
  logic [OPERAND_W-1:0] head_operand;
  logic [4:0]           head_slot;
  logic [2:0]           head_index;
  logic [10:0]          head_word;
  logic                 slot_ok;
  logic                 word_ok;
  logic [1:0]           exec_status;
  logic [1:0]           exec_action;
  logic [RES_DATA_W-1:0] exec_data;
  logic                 exec_islot;
  logic                 exec_eslot;
  logic                 exec_map;
  logic                 exec_client;
  logic                 write_islot;
  logic                 write_eslot;
  logic                 write_client;
  logic [ARG_TABLE+2:0] write_operand;
  logic                 exec_arm;
  logic [1:0]           result_action;
  logic [7:0]           result_op;
  logic [7:0]           result_tag;
  logic [1:0]           result_status;
  logic [7:0]           result_discards;
  logic [RES_DATA_W-1:0] result_data;
  logic [2*MAP_ENTRY_W-1:0] held_operand;

  // accept up to two commands, lane 0 first
  always_comb begin
    outstanding = accepted - returned;
    take[0] = cmd_valid[0] && outstanding < 4'(MAX_OUTSTANDING);
    take[1] = cmd_valid[1] && 5'(outstanding) + 5'(take[0]) < 5'(MAX_OUTSTANDING);
    drop = cmd_valid & ~take;
    queue_second = queue_write + 3'(take[0]);
    flush = tx_rst_seen && !tx_rst_last;
  end

  // count discards a cycle late
  // The count handed to a command adds the drops of the cycle before, so it
  // still covers every command discarded ahead of it.
  always_comb begin
    discard_sum = 9'(discards) + 9'(dropped[0]) + 9'(dropped[1]);
    discard_count = discard_sum[8] ? 8'hFF : discard_sum[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
      discards <= '0;
    end else begin
      dropped <= drop;
      discards <= discard_count;
    end
  end

  // count outstanding commands
  // replies_sent is registered once more to keep it off the accept path, so a
  // returned reply frees its place a cycle later.
  // A transmit reset loses the queued commands and their replies, so the count
  // restarts with it. Commands that arrive while it lasts are kept and counted,
  // and run once the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_rst_last <= 1'b0;
      accepted <= '0;
      returned <= '0;
    end else begin
      tx_rst_last <= tx_rst_seen;
      returned <= tx_rst_seen ? 4'd0 : replies_sent;
      if (flush) begin
        accepted <= 4'(take[0]) + 4'(take[1]);
      end else begin
        accepted <= accepted + 4'(take[0]) + 4'(take[1]);
      end
    end
  end

  // queue commands
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (take[0] && queue_write == 3'(i)) begin
        queue_op[i] <= cmd_data[0][CMD_OP+7:CMD_OP];
        queue_tag[i] <= cmd_data[0][CMD_TAG+7:CMD_TAG];
        queue_operand[i] <= cmd_data[0][OPERAND_W-1:0];
        queue_discards[i] <= discard_count;
      end else if (take[1] && queue_second == 3'(i)) begin
        queue_op[i] <= cmd_data[1][CMD_OP+7:CMD_OP];
        queue_tag[i] <= cmd_data[1][CMD_TAG+7:CMD_TAG];
        queue_operand[i] <= cmd_data[1][OPERAND_W-1:0];
        queue_discards[i] <= discard_count;
      end
    end
  end

  // drop queued commands at a transmit reset by moving the read pointer up
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 3'(take[0]) + 3'(take[1]);
      if (flush) begin
        queue_read <= queue_write;
        queue_count <= 4'(take[0]) + 4'(take[1]);
      end else begin
        queue_read <= queue_read + 3'(exec);
        queue_count <= queue_count + 4'(take[0]) + 4'(take[1]) - 4'(exec);
      end
    end
  end

  // decode the head command
  always_comb begin
    exec = queue_count != 4'd0 && !busy && !tx_rst_seen;
    head_op = queue_op[queue_read];
    head_operand = queue_operand[queue_read];
    head_slot = head_operand[4:0];
    head_index = head_operand[2:0];
    head_word = head_operand[ARG_WORD+10:ARG_WORD];
    slot_ok = head_slot < 5'(CAL_SLOTS);
    word_ok = head_word < 11'(MAP_WORDS);

    exec_status = 2'(STATUS_OK);
    exec_action = ACT_NONE;
    exec_data = '0;
    exec_islot = 1'b0;
    exec_eslot = 1'b0;
    exec_map = 1'b0;
    exec_client = 1'b0;
    exec_arm = 1'b0;
    case (head_op)
      OP_NOP: begin
      end
      OP_WRITE_ISLOT: begin
        exec_status = slot_ok ? 2'(STATUS_OK) : 2'(STATUS_BAD_ARG);
        exec_islot = slot_ok;
      end
      OP_WRITE_ESLOT: begin
        exec_status = slot_ok ? 2'(STATUS_OK) : 2'(STATUS_BAD_ARG);
        exec_eslot = slot_ok;
      end
      OP_WRITE_MAP: begin
        if (!word_ok) begin
          exec_status = 2'(STATUS_BAD_ARG);
        end else if (swap_pending) begin
          exec_status = 2'(STATUS_REFUSED);
        end else begin
          exec_map = 1'b1;
        end
      end
      OP_READ_MAP: begin
        exec_status = word_ok ? 2'(STATUS_OK) : 2'(STATUS_BAD_ARG);
        exec_map = word_ok;
      end
      OP_WRITE_CLIENT: begin
        exec_action = head_operand[ARG_CLEAR] ? ACT_CLEAR_CLIENT : ACT_NONE;
        exec_client = 1'b1;
      end
      OP_READ_CLIENT: begin
        exec_action = ACT_READ_CLIENT;
      end
      OP_ARM_SWAP: begin
        exec_status = swap_pending ? 2'(STATUS_REFUSED) : 2'(STATUS_OK);
        exec_arm = !swap_pending;
      end
      OP_READ_STATUS: begin
        exec_data[1:0] = ctx_state[head_index];
        exec_data[2] = ctx_aligned[head_index];
        exec_data[3] = ctx_declared[head_index];
        exec_data[11:4] = ctx_crc_err[head_index];
        exec_data[19:12] = ctx_frame_err[head_index];
        exec_data[27:20] = lane1_drops;
        exec_data[28] = swap_pending;
        exec_data[29] = active;
      end
      OP_READ_PATH: begin
        exec_data[7:0] = path_skipped[head_index];
        exec_data[13:8] = path_k[head_index];
        exec_data[14] = path_running[head_index];
        exec_data[15] = path_enabled[head_index];
        exec_data[23:16] = buf_overflows;
      end
      default: begin
        exec_status = 2'(STATUS_BAD_OP);
      end
    endcase
  end

  // run the command and hold its result
  // A map access keeps the result back until the copy is granted and, for a
  // read, until its data returns in the following cycle. The next command runs
  // two cycles after a result at the earliest, by which time the pending flag
  // of a swap armed here is visible to a following map write.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy <= 1'b0;
      res_valid <= 1'b0;
      map_valid <= 1'b0;
      map_wait <= 1'b0;
    end else begin
      if (exec) begin
        busy <= 1'b1;
        res_valid <= !exec_map;
        map_valid <= exec_map;
      end else if (map_valid && map_grant) begin
        map_valid <= 1'b0;
        map_wait <= !map_write;
        res_valid <= map_write;
      end else if (map_wait) begin
        map_wait <= 1'b0;
        res_valid <= 1'b1;
      end else if (res_valid && res_ready) begin
        busy <= 1'b0;
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      result_action <= exec_action;
      result_op <= head_op;
      result_tag <= queue_tag[queue_read];
      result_status <= exec_status;
      result_discards <= queue_discards[queue_read];
      result_data <= exec_data;
      held_operand <= head_operand[2*MAP_ENTRY_W-1:0];
      map_write <= head_op == OP_WRITE_MAP;
      map_standby <= head_op == OP_WRITE_MAP || head_operand[ARG_COPY];
      map_addr <= head_word;
    end else if (map_wait) begin
      result_data <= map_rdata;
    end
  end

  // The operand register doubles as map write data and as the client number.
  assign map_wdata = held_operand;
  assign res_data = {held_operand[7:0], result_action, result_op, result_tag, 2'b00, result_status,
                     result_discards, 2'b00, result_data};

  // Register the table writes before decoding them. The decode of 256
  // client enables from the queue head does not fit in the command's cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_islot <= 1'b0;
      write_eslot <= 1'b0;
      write_client <= 1'b0;
    end else begin
      write_islot <= exec && exec_islot;
      write_eslot <= exec && exec_eslot;
      write_client <= exec && exec_client;
    end
  end

  always_ff @(posedge clk) begin
    write_operand <= head_operand[ARG_TABLE+2:0];
  end

  // write the egress slot table
  // The transmit side reads these registers straight, so a core reset clears
  // them only once the transmit side holds its lookup. No command runs
  // before then, because tx_rst_seen is still high.
  always_ff @(posedge clk) begin
    if (table_clear) begin
      eslot_en <= '0;
      eslot_path <= '0;
    end else begin
      for (int i = 0; i < CAL_SLOTS; i++) begin
        if (write_eslot && write_operand[4:0] == 5'(i)) begin
          eslot_en[i] <= write_operand[ARG_ENABLE];
          eslot_path[i] <= write_operand[ARG_TABLE+2:ARG_TABLE];
        end
      end
    end
  end

  // write the other tables
  always_ff @(posedge clk) begin
    if (rst) begin
      islot_en <= '0;
      islot_ctx <= '0;
      client_enable <= '0;
      ctx_clear <= '0;
      arm <= 1'b0;
      path_enabled <= '0;
    end else begin
      for (int i = 0; i < CAL_SLOTS; i++) begin
        if (write_islot && write_operand[4:0] == 5'(i)) begin
          islot_en[i] <= write_operand[ARG_ENABLE];
          islot_ctx[i] <= write_operand[ARG_TABLE+2:ARG_TABLE];
        end
      end

      for (int i = 0; i < CLIENTS; i++) begin
        if (write_client && write_operand[7:0] == 8'(i)) begin
          client_enable[i] <= write_operand[ARG_ENABLE];
        end
      end

      ctx_clear <= (exec && exec_islot) ? CONTEXTS'(1) << head_operand[ARG_TABLE+2:ARG_TABLE] : '0;
      arm <= exec && exec_arm;

      for (int p = 0; p < PATHS; p++) begin
        path_enabled[p] <= 1'b0;
        for (int i = 0; i < CAL_SLOTS; i++) begin
          if (eslot_en[i] && eslot_path[i] == 3'(p)) begin
            path_enabled[p] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
