// Frame delineation per context
module demap
  import fgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0][7:0]       lane_hit,
  input  logic [1:0][2:0]       lane_context,
  input  logic [1:0]            lane_data,
  input  logic [1:0]            lane_idle,
  input  logic [1:0]            lane_overhead,
  input  logic [1:0][15:0]      lane_crc_term,
  input  logic [1:0][63:0]      lane_payload,
  input  logic [7:0]            ctx_clear,
  output logic [7:0][1:0]       ctx_state,
  output logic [7:0][7:0]       ctx_crc_err,
  output logic [7:0][7:0]       ctx_frame_err,
  output logic [1:0][7:0]       event_hit,
  output logic [1:0][2:0]       event_context,
  output logic [1:0]            event_data,
  output logic [1:0]            event_overhead,
  output logic [1:0]            event_error,
  output logic [1:0][7:0]       event_index,
  output logic [1:0][4:0]       event_frame,
  output logic [1:0][63:0]      event_payload,
  output logic [7:0]            event_timeout
);

  localparam int SILENCE_LIMIT = 1023;

  logic [7:0][4:0]  expected;
  logic [7:0][7:0]  block_index;
  logic [7:0][15:0] crc;

  logic [1:0][4:0]  lane_frame_next;

  logic [7:0]       present;
  logic [7:0]       block_data;
  logic [7:0]       block_idle;
  logic [7:0]       block_overhead;
  logic [7:0][4:0]  block_frame;
  logic [7:0][4:0]  block_frame_next;
  logic [7:0][15:0] block_crc_field;
  logic [7:0][15:0] block_crc_term;

  logic [7:0]       hunting;
  logic [7:0]       frame_done;
  logic [7:0]       start;
  logic [7:0]       advance;
  logic [7:0]       accept;
  logic [7:0]       skip;
  logic [7:0]       error;
  logic [7:0]       crc_mismatch;
  logic [7:0][15:0] crc_next;
  logic [7:0][9:0]  silence;
  logic [7:0]       timeout;

  // compute the next expected frame per lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_payload[lane][12:8] == 5'(FRAMES - 1)) begin
        lane_frame_next[lane] = 5'd0;
      end else begin
        lane_frame_next[lane] = lane_payload[lane][12:8] + 5'd1;
      end
    end
  end

  // steer the lane that hits each context
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      present[c] = lane_hit[0][c] || lane_hit[1][c];
      block_data[c] = (lane_hit[0][c] && lane_data[0]) || (lane_hit[1][c] && lane_data[1]);
      block_idle[c] = (lane_hit[0][c] && lane_idle[0]) || (lane_hit[1][c] && lane_idle[1]);
      block_overhead[c] = (lane_hit[0][c] && lane_overhead[0]) || (lane_hit[1][c] && lane_overhead[1]);
      block_frame[c] = ({5{lane_hit[0][c]}} & lane_payload[0][12:8]) | ({5{lane_hit[1][c]}} & lane_payload[1][12:8]);
      block_frame_next[c] = ({5{lane_hit[0][c]}} & lane_frame_next[0]) | ({5{lane_hit[1][c]}} & lane_frame_next[1]);
      block_crc_field[c] = ({16{lane_hit[0][c]}} & lane_payload[0][31:16]) | ({16{lane_hit[1][c]}} & lane_payload[1][31:16]);
      block_crc_term[c] = ({16{lane_hit[0][c]}} & lane_crc_term[0]) | ({16{lane_hit[1][c]}} & lane_crc_term[1]);
    end
  end

  // decide each context's transition
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hunting[c] = ctx_state[c] == ST_HUNT;
      frame_done[c] = block_index[c][7] && block_index[c][6];
      start[c] = present[c] && !ctx_clear[c] && hunting[c] && block_overhead[c];
      advance[c] = present[c] && !ctx_clear[c] && !hunting[c] && !frame_done[c] && block_data[c];
      accept[c] = present[c] && !ctx_clear[c] && !hunting[c] && frame_done[c] && block_overhead[c] && block_frame[c] == expected[c];
      skip[c] = present[c] && !hunting[c] && frame_done[c] && block_idle[c];
      error[c] = present[c] && !ctx_clear[c] && !hunting[c] && !advance[c] && !accept[c] && !skip[c];
      crc_mismatch[c] = block_crc_field[c] != crc[c];
      timeout[c] = !present[c] && !ctx_clear[c] && !hunting[c] && silence[c] == 10'(SILENCE_LIMIT);
    end
  end

  // count cycles without a block
  // A slot whose blocks stop must leave SYNC, or the reader would wait for it forever.
  always_ff @(posedge clk) begin
    if (rst) begin
      silence <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (present[c] || hunting[c] || ctx_clear[c]) begin
          silence[c] <= '0;
        end else if (silence[c] != 10'(SILENCE_LIMIT)) begin
          silence[c] <= silence[c] + 10'd1;
        end
      end
    end
  end

  // advance the CRC by one payload
  // The payload term was computed a stage earlier, so only the state term is in this loop.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      crc_next[c] = crc16_word(crc[c], 64'd0) ^ block_crc_term[c];
    end
  end

  // update context state
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_state <= '0;
      expected <= '0;
      block_index <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (ctx_clear[c]) begin
          ctx_state[c] <= ST_HUNT;
        end else if (start[c]) begin
          ctx_state[c] <= ST_PRESYNC;
          expected[c] <= block_frame_next[c];
          block_index[c] <= 8'd0;
        end else if (advance[c]) begin
          block_index[c] <= block_index[c] + 8'd1;
        end else if (accept[c]) begin
          ctx_state[c] <= ST_SYNC;
          expected[c] <= block_frame_next[c];
          block_index[c] <= 8'd0;
        end else if (error[c] || timeout[c]) begin
          ctx_state[c] <= ST_HUNT;
        end
      end
    end
  end

  // update the CRC accumulators
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (start[c] || accept[c]) begin
        crc[c] <= CRC_INIT;
      end else if (advance[c]) begin
        crc[c] <= crc_next[c];
      end
    end
  end

  // count CRC and frame errors
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_crc_err <= '0;
      ctx_frame_err <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (accept[c] && crc_mismatch[c] && ctx_crc_err[c] != 8'hFF) begin
          ctx_crc_err[c] <= ctx_crc_err[c] + 8'd1;
        end
        if ((error[c] || timeout[c]) && ctx_frame_err[c] != 8'hFF) begin
          ctx_frame_err[c] <= ctx_frame_err[c] + 8'd1;
        end
      end
    end
  end

  // pass events on to the aligner
  always_ff @(posedge clk) begin
    if (rst) begin
      event_hit <= '0;
      event_context <= '0;
      event_data <= '0;
      event_overhead <= '0;
      event_error <= '0;
      event_timeout <= '0;
    end else begin
      event_timeout <= timeout;
      for (int lane = 0; lane < 2; lane++) begin
        event_hit[lane] <= lane_hit[lane];
        event_context[lane] <= lane_context[lane];
        event_data[lane] <= |(lane_hit[lane] & advance);
        event_overhead[lane] <= |(lane_hit[lane] & accept);
        event_error[lane] <= |(lane_hit[lane] & error);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      event_index[lane] <= block_index[lane_context[lane]];
      event_frame[lane] <= lane_payload[lane][12:8];
      event_payload[lane] <= lane_payload[lane];
    end
  end

endmodule
