// Multiframe aligner and write pointer
module aligner
  import fgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [7:0]            ctx_clear,
  input  logic [1:0][7:0]       event_hit,
  input  logic [1:0][2:0]       event_context,
  input  logic [1:0]            event_data,
  input  logic [1:0]            event_overhead,
  input  logic [1:0]            event_error,
  input  logic [7:0]            event_timeout,
  input  logic [1:0][7:0]       event_index,
  input  logic [1:0][4:0]       event_frame,
  input  logic [1:0][63:0]      event_payload,
  output logic [7:0]            ctx_aligned,
  output logic [7:0]            ctx_declared,
  output logic [7:0]            ctx_done,
  output logic [7:0][5:0]       ctx_k,
  output logic                  ref_valid,
  output logic                  ref_restarted,
  output logic [7:0][2:0]       frame_complete,
  output logic [7:0][2:0][5:0]  frame_tag,
  output logic [1:0]            write_valid,
  output logic [1:0][8:0]       write_bank,
  output logic [1:0][7:0]       write_addr,
  output logic [1:0][127:0]     write_data
);

  localparam logic [7:0] LAST_BLOCK = 8'(BLOCKS - 1);
  localparam logic [7:0] EARLY_LIMIT = 8'(WINDOW);
  localparam logic [7:0] LATE_LIMIT = 8'(BLOCKS - WINDOW);

  function automatic logic [4:0] next_frame(input logic [4:0] frame);
    if (frame == 5'(FRAMES - 1)) begin
      return 5'd0;
    end
    return frame + 5'd1;
  endfunction

  function automatic logic [5:0] next_k(input logic [5:0] k);
    if (k == 6'(KMOD - 1)) begin
      return 6'd0;
    end
    return k + 6'd1;
  endfunction

  function automatic logic [1:0] next_group(input logic [1:0] group);
    if (group == 2'd2) begin
      return 2'd0;
    end
    return group + 2'd1;
  endfunction

  // per-context position
  logic [7:0][1:0]  group;
  logic [7:0][4:0]  frame;
  logic [7:0][7:0]  blocks;
  logic [7:0][63:0] even_payload;

  // reference context and its registered position
  logic [2:0]       reference_context;
  logic [2:0]       reference_source;
  logic [5:0]       reference_k;
  logic [1:0]       reference_group;
  logic [4:0]       reference_frame;
  logic [4:0]       reference_frame_next;
  logic [7:0]       reference_block;
  logic [5:0]       reference_k_next;
  logic [1:0]       reference_group_next;

  // lane decisions
  logic [1:0]       evaluate;
  logic [1:0]       decide;
  logic [1:0]       claim;
  logic             join_claim;
  logic             restart;
  logic [1:0]       in_window;
  logic [1:0]       step;
  logic [1:0]       lock;
  logic [1:0]       declare;
  logic [1:0][5:0]  lock_k;
  logic [1:0][1:0]  lock_group;

  // per-context events
  logic [7:0]       leave;
  logic [7:0]       overhead;
  logic [7:0]       locked;
  logic [7:0]       declared_now;
  logic [7:0]       data;
  logic [7:0]       last;
  logic [7:0]       even;
  logic [7:0][5:0]  new_k;
  logic [7:0][1:0]  new_group;
  logic [7:0][4:0]  new_frame;
  logic [7:0][7:0]  new_index;
  logic [7:0][63:0] new_payload;

  // hand-over
  logic             keep_reference;
  logic [2:0]       lowest_aligned;

  // write word
  logic [1:0][6:0]  word;
  logic [1:0][4:0]  word_row;
  logic [1:0][1:0]  word_column;
  logic [1:0][1:0]  word_group;

  assign reference_k_next = next_k(reference_k);
  assign reference_group_next = next_group(reference_group);

  // judge each accepted overhead block against the reference
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      evaluate[lane] = !ctx_declared[event_context[lane]] || event_frame[lane] == 5'd0;
      decide[lane] = event_overhead[lane] && evaluate[lane];
      step[lane] = reference_source == event_context[lane] || (event_frame[lane] == reference_frame_next && reference_block >= LATE_LIMIT);
      in_window[lane] = step[lane] || (event_frame[lane] == reference_frame && reference_block <= EARLY_LIMIT);
    end
  end

  // take the reference when there is none
  // Lane 0 takes it first. A lane 1 context deciding in the same cycle is
  // judged against lane 0's new position, frame n at block 0, which is in the
  // window only for the same frame number.
  assign claim[0] = decide[0] && !ref_valid;
  assign claim[1] = decide[1] && !ref_valid && !claim[0];
  assign join_claim = decide[1] && claim[0] && event_frame[1] == event_frame[0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lock[lane] = claim[lane] || (decide[lane] && ref_valid && in_window[lane]);
      declare[lane] = decide[lane] && ref_valid && !in_window[lane];
      if (!ref_valid) begin
        lock_k[lane] = {1'b0, event_frame[lane]};
        lock_group[lane] = 2'(event_frame[lane] % 5'd3);
      end else if (step[lane]) begin
        lock_k[lane] = reference_k_next;
        lock_group[lane] = reference_group_next;
      end else begin
        lock_k[lane] = reference_k;
        lock_group[lane] = reference_group;
      end
    end

    // judge lane 1 beside a lane 0 claim
    lock[1] = lock[1] || join_claim;
    declare[1] = declare[1] || (decide[1] && claim[0] && !join_claim);
  end

  // steer lane events to contexts
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      leave[c] = ctx_clear[c] || event_timeout[c] || (event_hit[0][c] && event_error[0]) || (event_hit[1][c] && event_error[1]);
      overhead[c] = (event_hit[0][c] && event_overhead[0]) || (event_hit[1][c] && event_overhead[1]);
      locked[c] = (event_hit[0][c] && lock[0]) || (event_hit[1][c] && lock[1]);
      declared_now[c] = (event_hit[0][c] && declare[0]) || (event_hit[1][c] && declare[1]);
      data[c] = (event_hit[0][c] && event_data[0]) || (event_hit[1][c] && event_data[1]);
      new_k[c] = event_hit[1][c] ? lock_k[1] : lock_k[0];
      new_group[c] = event_hit[1][c] ? lock_group[1] : lock_group[0];
      new_frame[c] = event_hit[1][c] ? event_frame[1] : event_frame[0];
      new_index[c] = event_hit[1][c] ? event_index[1] : event_index[0];
      new_payload[c] = event_hit[1][c] ? event_payload[1] : event_payload[0];
      even[c] = data[c] && !new_index[c][0];
      last[c] = data[c] && ctx_aligned[c] && new_index[c] == LAST_BLOCK;
    end
  end

  // update alignment state
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_aligned <= '0;
      ctx_declared <= '0;
      ctx_done <= '0;
      ctx_k <= '0;
      group <= '0;
      frame <= '0;
      blocks <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (leave[c]) begin
          ctx_aligned[c] <= 1'b0;
          ctx_declared[c] <= 1'b0;
          ctx_done[c] <= 1'b0;
        end else if (overhead[c]) begin
          ctx_done[c] <= 1'b0;
          frame[c] <= new_frame[c];
          blocks[c] <= 8'd0;
          if (locked[c]) begin
            ctx_aligned[c] <= 1'b1;
            ctx_declared[c] <= 1'b0;
            ctx_k[c] <= new_k[c];
            group[c] <= new_group[c];
          end else begin
            ctx_aligned[c] <= 1'b0;
          end
          if (declared_now[c]) begin
            ctx_declared[c] <= 1'b1;
          end
        end else if (data[c]) begin
          blocks[c] <= new_index[c] + 8'd1;
          if (last[c]) begin
            ctx_done[c] <= 1'b1;
          end
        end
      end
    end
  end

  // hold even payloads for pairing
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (even[c]) begin
        even_payload[c] <= new_payload[c];
      end
    end
  end

  // mark complete frames per group
  // A context that takes the reference afresh restarts the frame numbering,
  // so every flag is cleared and no frame of the old numbering is read as new.
  assign restart = claim[0] || claim[1];

  // tell the reader that the numbering restarted at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_restarted <= 1'b0;
    end else begin
      ref_restarted <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_complete <= '0;
      frame_tag <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (ctx_clear[c] || restart) begin
          frame_complete[c] <= 3'd0;
        end else if (overhead[c] && locked[c]) begin
          frame_complete[c][new_group[c]] <= 1'b0;
        end else if (last[c]) begin
          frame_complete[c][group[c]] <= 1'b1;
          frame_tag[c][group[c]] <= ctx_k[c];
        end
      end
    end
  end

  // hand the reference on when its context drops out
  // The lowest-numbered aligned context is taken; its position reaches the
  // registered reference one cycle later.
  assign keep_reference = ref_valid && ctx_aligned[reference_context];

  always_comb begin
    lowest_aligned = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (ctx_aligned[c]) begin
        lowest_aligned = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
      reference_context <= '0;
    end else if (keep_reference) begin
      ref_valid <= 1'b1;
    end else if (claim[0]) begin
      ref_valid <= 1'b1;
      reference_context <= event_context[0];
    end else if (claim[1]) begin
      ref_valid <= 1'b1;
      reference_context <= event_context[1];
    end else begin
      ref_valid <= |ctx_aligned;
      reference_context <= lowest_aligned;
    end
  end

  // follow the reference context's position
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_source <= '0;
      reference_k <= '0;
      reference_group <= '0;
      reference_frame <= '0;
      reference_frame_next <= '0;
      reference_block <= '0;
    end else if (claim[0] || claim[1]) begin
      reference_source <= claim[1] ? event_context[1] : event_context[0];
      reference_k <= claim[1] ? lock_k[1] : lock_k[0];
      reference_group <= claim[1] ? lock_group[1] : lock_group[0];
      reference_frame <= claim[1] ? event_frame[1] : event_frame[0];
      reference_frame_next <= next_frame(claim[1] ? event_frame[1] : event_frame[0]);
      reference_block <= 8'd0;
    end else begin
      reference_source <= reference_context;
      reference_k <= ctx_k[reference_context];
      reference_group <= group[reference_context];
      reference_frame <= frame[reference_context];
      reference_frame_next <= next_frame(frame[reference_context]);
      reference_block <= blocks[reference_context];
    end
  end

  // place each odd block's word
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      word[lane] = event_index[lane][7:1];
      word_row[lane] = 5'(word[lane] / 7'd3);
      word_column[lane] = 2'(word[lane] % 7'd3);
      word_group[lane] = group[event_context[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        write_valid[lane] <= event_data[lane] && ctx_aligned[event_context[lane]] && event_index[lane][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int g = 0; g < 3; g++) begin
        for (int column = 0; column < 3; column++) begin
          write_bank[lane][3 * g + column] <= word_group[lane] == 2'(g) && word_column[lane] == 2'(column);
        end
      end
      write_addr[lane] <= {event_context[lane], word_row[lane]};
      write_data[lane] <= {event_payload[lane], even_payload[event_context[lane]]};
    end
  end

endmodule
