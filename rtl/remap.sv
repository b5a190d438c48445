// Egress remap pipeline
module remap
  import fgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_cross,
  input  logic                          table_hold,

  input  logic [CAL_SLOTS-1:0]          eslot_en,
  input  logic [CAL_SLOTS-1:0][2:0]     eslot_path,

  input  logic [1:0]                    tx_req_valid,
  input  logic [9:0]                    tx_req_slot,

  input  logic [PATHS-1:0]              head_valid,
  input  logic [PATHS-1:0][ENTRY_W-1:0] head_entry,
  output logic [PATHS-1:0]              head_pop,

  input  logic                          reply_valid,
  input  logic [63:0]                   reply_data,
  output logic                          reply_take,

  output logic [1:0]                    count_valid,
  output logic [1:0][2:0]               count_path,
  output logic [1:0][7:0]               count_client,
  output logic [1:0]                    count_inc,
  output logic [1:0]                    count_deliver,
  output logic [1:0]                    count_close,

  output logic [1:0]                    tx_blk_valid,
  output logic [131:0]                  tx_blk
);

  // request kinds after the slot lookup
  localparam logic [1:0] REQ_NONE  = 2'd0;
  localparam logic [1:0] REQ_IDLE  = 2'd1;
  localparam logic [1:0] REQ_PATH  = 2'd2;
  localparam logic [1:0] REQ_REPLY = 2'd3;

  // block kinds after the select stage
  localparam logic [2:0] BLK_NONE  = 3'd0;
  localparam logic [2:0] BLK_IDLE  = 3'd1;
  localparam logic [2:0] BLK_OH    = 3'd2;
  localparam logic [2:0] BLK_DATA  = 3'd3;
  localparam logic [2:0] BLK_REPLY = 3'd4;

  // entry tag above the word pair, client in its low byte
  localparam int TAG_LSB     = 128;
  localparam int VALID_BIT   = 8;
  localparam int DELIVER_BIT = 9;
  localparam int START_BIT   = 10;
  localparam int NUMBER_LSB  = 11;

  localparam logic [7:0] LAST_POSITION = 8'(BLOCKS - 1);

  // request register
  logic [1:0]       valid1;
  logic [1:0][4:0]  slot1;

  // slot lookup
  logic [31:0]      slot_enable;
  logic [31:0][2:0] slot_path;
  logic [1:0][1:0]  kind_lookup;
  logic [1:0][2:0]  path_lookup;
  logic [1:0][1:0]  kind2;
  logic [1:0][2:0]  path2;

  // path positions
  logic [PATHS-1:0]       active;
  logic [PATHS-1:0][7:0]  position;
  logic [PATHS-1:0]       drop;

  // select
  logic [PATHS-1:0][63:0]  next_word;
  logic [1:0][63:0]        word;
  logic [1:0][15:0]        tag;
  logic [1:0]              present;
  logic [1:0]              frame_start;
  logic [1:0]              in_frame;
  logic [1:0][7:0]         index;
  logic [1:0]              first_word;
  logic [1:0]              start;
  logic [1:0]              advance;
  logic [1:0]              abandon;
  logic [1:0]              pop;
  logic [1:0][2:0]         kind_select;
  logic [1:0][63:0]        payload_select;
  logic [1:0][2:0]         kind3;
  logic [1:0][2:0]         path3;
  logic [1:0][63:0]        payload3;
  logic [1:0]              deliver3;

  // conditioning
  logic [1:0][2:0]  kind4;
  logic [1:0][2:0]  path4;
  logic [1:0][63:0] payload4;

  // CRC and OH
  logic [PATHS-1:0][15:0] crc;
  logic [1:0][15:0]       crc_now;
  logic [1:0][15:0]       crc_next;
  logic [1:0][2:0]        kind5;
  logic [1:0][63:0]       payload5;

  // register requests
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= '0;
    end else begin
      valid1 <= tx_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= tx_req_slot;
  end

  // The slot table is read straight from the core registers without a
  // synchronizer. A command changes an entry only while its slot is not
  // requested, and a core reset clears the table only while table_hold is
  // high, which holds the lookup's flops at constant inputs.
  assign slot_enable = {{(32 - CAL_SLOTS){1'b0}}, eslot_en};
  assign slot_path = {{(32 - CAL_SLOTS){3'b000}}, eslot_path};

  // look up both lanes
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      path_lookup[l] = table_hold ? 3'd0 : slot_path[slot1[l]];
      kind_lookup[l] = REQ_NONE;
      if (valid1[l] && slot_enable[slot1[l]] && !table_hold) begin
        kind_lookup[l] = REQ_PATH;
      end else if (valid1[l] && slot1[l] == 5'(CFG_SLOT)) begin
        kind_lookup[l] = REQ_REPLY;
      end
    end
  end

  // give lane 0 the path or the reply when both lanes ask for it
  always_ff @(posedge clk) begin
    if (rst) begin
      kind2 <= {REQ_NONE, REQ_NONE};
    end else begin
      kind2[0] <= kind_lookup[0];
      if (kind_lookup[0] == REQ_PATH && kind_lookup[1] == REQ_PATH && path_lookup[0] == path_lookup[1]) begin
        kind2[1] <= REQ_IDLE;
      end else if (kind_lookup[0] == REQ_REPLY && kind_lookup[1] == REQ_REPLY) begin
        kind2[1] <= REQ_IDLE;
      end else begin
        kind2[1] <= kind_lookup[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    path2 <= path_lookup;
  end

  // pick each path's next word before the lane mux
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      if (position[p][0]) begin
        next_word[p] = head_entry[p][127:64];
      end else begin
        next_word[p] = head_entry[p][63:0];
      end
    end
  end

  // choose OH, data, reply or idle
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      word[l] = next_word[path2[l]];
      tag[l] = head_entry[path2[l]][ENTRY_W-1:TAG_LSB];
      present[l] = head_valid[path2[l]];
      frame_start[l] = tag[l][START_BIT];
      in_frame[l] = active[path2[l]];
      index[l] = position[path2[l]];
      first_word[l] = index[l][7:1] == 7'd0;
      start[l] = 1'b0;
      advance[l] = 1'b0;
      abandon[l] = 1'b0;
      pop[l] = 1'b0;
      kind_select[l] = BLK_NONE;
      case (kind2[l])
        REQ_IDLE: begin
          kind_select[l] = BLK_IDLE;
        end
        REQ_REPLY: begin
          kind_select[l] = reply_valid ? BLK_REPLY : BLK_IDLE;
        end
        REQ_PATH: begin
          if (!in_frame[l]) begin
            start[l] = present[l] & frame_start[l];
            kind_select[l] = start[l] ? BLK_OH : BLK_IDLE;
          end else if (present[l] && frame_start[l] == first_word[l]) begin
            kind_select[l] = BLK_DATA;
            advance[l] = 1'b1;
            pop[l] = index[l][0];
          end else begin
            kind_select[l] = BLK_IDLE;
            abandon[l] = 1'b1;
          end
        end
        default: begin
          kind_select[l] = BLK_NONE;
        end
      endcase

      // The OH leaves here with its CRC field empty, and the field is filled
      // two stages on, where the path's CRC covers every earlier request.
      if (kind2[l] == REQ_REPLY) begin
        payload_select[l] = reply_data;
      end else if (!in_frame[l]) begin
        payload_select[l] = {51'd0, tag[l][NUMBER_LSB +: 5], TYPE_OH};
      end else begin
        payload_select[l] = word[l];
      end
    end
  end

  assign reply_take = reply_valid & (kind2[0] == REQ_REPLY | kind2[1] == REQ_REPLY);

  // pop words used up, and words of no frame while between frames
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      drop[p] = !active[p] && head_valid[p] && !head_entry[p][TAG_LSB + START_BIT];
      head_pop[p] = drop[p];
      for (int l = 0; l < 2; l++) begin
        if (pop[l] && path2[l] == 3'(p)) begin
          head_pop[p] = 1'b1;
        end
      end
    end
  end

  // Advance the frame positions. The lanes never select one path in the same
  // cycle, because the lookup turns lane 1 into an idle request.
  always_ff @(posedge clk) begin
    if (rst_cross) begin
      active <= '0;
      position <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (start[l]) begin
          active[path2[l]] <= 1'b1;
          position[path2[l]] <= '0;
        end
        if (advance[l]) begin
          active[path2[l]] <= index[l] != LAST_POSITION;
          position[path2[l]] <= index[l] + 8'd1;
        end
        if (abandon[l]) begin
          active[path2[l]] <= 1'b0;
        end
      end
    end
  end

  // register the selection and the count events
  always_ff @(posedge clk) begin
    if (rst) begin
      kind3 <= {BLK_NONE, BLK_NONE};
      count_valid <= '0;
    end else begin
      kind3 <= kind_select;
      count_valid <= advance | abandon;
    end
  end

  always_ff @(posedge clk) begin
    path3 <= path2;
    payload3 <= payload_select;
    for (int l = 0; l < 2; l++) begin
      deliver3[l] <= tag[l][DELIVER_BIT];
      count_client[l] <= tag[l][7:0];
      count_inc[l] <= advance[l] & tag[l][VALID_BIT];
      count_close[l] <= abandon[l] | (advance[l] & index[l][2:0] == 3'd7);
    end
  end

  assign count_path = path3;
  assign count_deliver = deliver3;

  // replace words that are not delivered with the idle word
  always_ff @(posedge clk) begin
    if (rst) begin
      kind4 <= {BLK_NONE, BLK_NONE};
    end else begin
      kind4 <= kind3;
    end
  end

  always_ff @(posedge clk) begin
    path4 <= path3;
    for (int l = 0; l < 2; l++) begin
      if (kind3[l] == BLK_DATA && !deliver3[l]) begin
        payload4[l] <= IDLE_WORD;
      end else begin
        payload4[l] <= payload3[l];
      end
    end
  end

  // CRC per lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      crc_now[l] = crc[path4[l]];
      crc_next[l] = crc16_word(crc_now[l], payload4[l]);
    end
  end

  // accumulate each path's CRC and restart it at every OH
  always_ff @(posedge clk) begin
    if (rst_cross) begin
      crc <= {PATHS{CRC_INIT}};
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (kind4[l] == BLK_OH) begin
          crc[path4[l]] <= CRC_INIT;
        end else if (kind4[l] == BLK_DATA) begin
          crc[path4[l]] <= crc_next[l];
        end
      end
    end
  end

  // fill the OH's CRC field
  always_ff @(posedge clk) begin
    if (rst) begin
      kind5 <= {BLK_NONE, BLK_NONE};
    end else begin
      kind5 <= kind4;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (kind4[l] == BLK_OH) begin
        payload5[l] <= payload4[l] | {32'd0, crc_now[l], 16'd0};
      end else begin
        payload5[l] <= payload4[l];
      end
    end
  end

  // output registers, block zero whenever it is not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_blk_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        tx_blk_valid[l] <= kind5[l] != BLK_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      case (rst ? BLK_NONE : kind5[l])
        BLK_NONE: begin
          tx_blk[66 * l +: 66] <= '0;
        end
        BLK_IDLE: begin
          tx_blk[66 * l +: 66] <= IDLE_BLOCK;
        end
        BLK_OH: begin
          tx_blk[66 * l +: 66] <= {HDR_CTRL, payload5[l]};
        end
        default: begin
          tx_blk[66 * l +: 66] <= {HDR_DATA, payload5[l]};
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // check that the slot table holds still under each lookup
  // The table comes from the core domain without a synchronizer, so an entry
  // that moves during a lookup can be taken partly old and partly new. The
  // two lanes share one check per slot, which keeps the simulation fast.
  for (genvar s = 0; s < CAL_SLOTS; s++) begin : g_lookup_check
    assert property (@(posedge clk) disable iff (rst)
                     ((valid1[0] && slot1[0] == 5'(s)) || (valid1[1] && slot1[1] == 5'(s))) && !table_hold
                     |-> $stable(eslot_en[s]) && $stable(eslot_path[s]))
      else $error("remap: egress slot %0d looked up while its table entry changed", s);
  end
`endif

endmodule
