// Ingress lane registers and slot lookup
module rx_ingress
  import fgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            rx_valid,
  input  logic [9:0]            rx_slot,
  input  logic [131:0]          rx_block,
  input  logic [19:0]           islot_en,
  input  logic [19:0][2:0]      islot_ctx,
  output logic [1:0]            cmd_valid,
  output logic [1:0][63:0]      cmd_data,
  output logic [7:0]            lane1_drops,
  output logic [1:0][7:0]       lane_hit,
  output logic [1:0][2:0]       lane_context,
  output logic [1:0]            lane_data,
  output logic [1:0]            lane_idle,
  output logic [1:0]            lane_overhead,
  output logic [1:0][15:0]      lane_crc_term,
  output logic [1:0][63:0]      lane_payload
);

  logic [1:0]       input_valid;
  logic [1:0][4:0]  input_slot;
  logic [1:0][65:0] input_block;

  logic [31:0]      slot_enable;
  logic [31:0][2:0] slot_context;

  logic [1:0]       fgu_block;
  logic [1:0][2:0]  block_context;
  logic [1:0]       is_data;
  logic [1:0]       is_idle;
  logic [1:0]       is_overhead;
  logic [1:0]       is_command;
  logic [1:0]       keep;
  logic             same_context;

  // register port inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_slot <= rx_slot;
    input_block <= rx_block;
  end

  // pad the slot table to 32 entries so slots 20 to 31 read as disabled
  assign slot_enable = {12'd0, islot_en};
  assign slot_context = {36'd0, islot_ctx};

  // classify each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      fgu_block[lane] = input_valid[lane] && slot_enable[input_slot[lane]];
      block_context[lane] = slot_context[input_slot[lane]];
      is_data[lane] = input_block[lane][65:64] == HDR_DATA;
      is_idle[lane] = input_block[lane][65:64] == HDR_CTRL && input_block[lane][7:0] == TYPE_IDLE;
      is_overhead[lane] = input_block[lane][65:64] == HDR_CTRL && input_block[lane][7:0] == TYPE_OH && input_block[lane][12:8] < 5'(FRAMES);
      is_command[lane] = input_valid[lane] && input_slot[lane] == 5'(CFG_SLOT) && is_data[lane];
    end
  end

  // drop lane 1 when both lanes hit one context
  assign same_context = fgu_block[0] && fgu_block[1] && block_context[0] == block_context[1];
  assign keep[0] = fgu_block[0];
  assign keep[1] = fgu_block[1] && !same_context;

  // register the classified lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_hit <= '0;
      lane_context <= '0;
      lane_data <= '0;
      lane_idle <= '0;
      lane_overhead <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_hit[lane] <= keep[lane] ? 8'd1 << block_context[lane] : 8'd0;
        lane_context[lane] <= block_context[lane];
        lane_data[lane] <= keep[lane] && is_data[lane];
        lane_idle[lane] <= keep[lane] && is_idle[lane];
        lane_overhead[lane] <= keep[lane] && is_overhead[lane];
      end
    end
  end

  // precompute the payload term of the frame CRC
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_payload[lane] <= input_block[lane][63:0];
      lane_crc_term[lane] <= crc16_word(16'h0000, input_block[lane][63:0]);
    end
  end

  // pass configuration blocks on
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= is_command;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      cmd_data[lane] <= input_block[lane][63:0];
    end
  end

  // count lane 1 drops
  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_drops <= '0;
    end else if (same_context && lane1_drops != 8'hFF) begin
      lane1_drops <= lane1_drops + 8'd1;
    end
  end

endmodule
