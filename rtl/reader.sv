// Egress frame reader
module reader
  import fgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          tx_rst_seen,

  input  logic [PATHS-1:0]              path_enabled,
  input  logic [CLIENTS-1:0]            client_enable,
  input  logic                          arm,
  input  logic                          active,
  output logic                          swap_pending,
  output logic                          swap_done,

  input  logic                          ref_valid,
  input  logic                          ref_restarted,
  input  logic [CONTEXTS-1:0]           ctx_aligned,
  input  logic [CONTEXTS-1:0]           ctx_done,
  input  logic [CONTEXTS-1:0][5:0]      ctx_k,
  input  logic [CONTEXTS-1:0][2:0]      frame_complete,
  input  logic [CONTEXTS-1:0][2:0][5:0] frame_tag,

  output logic                          map_valid,
  output logic                          map_copy,
  output logic [10:0]                   map_addr,
  input  logic [2*MAP_ENTRY_W-1:0]      map_data,

  output logic                          rd_valid,
  output logic [3:0]                    rd_bank,
  output logic [7:0]                    rd_addr,
  input  logic                          rd_ready,
  input  logic                          rd_rsp_valid,
  input  logic [127:0]                  rd_rsp_data,

  output logic [PATHS-1:0]              push_valid,
  output logic [PATHS-1:0][ENTRY_W-1:0] push_entry,
  input  logic [PATHS-1:0][2:0]         fifo_free,

  output logic [PATHS-1:0][5:0]         path_k,
  output logic [PATHS-1:0]              path_running,
  output logic [PATHS-1:0][7:0]         path_skipped
);

  // Eight paths asked every 5 transmit cycles need 0.625 words a core cycle,
  // and a word spends six cycles or more between its grant and its buffer
  // read, so eight words may be in flight.
  localparam int QUEUE_DEPTH = 8;
  localparam logic [6:0] LAST_WORD = 7'(WORDS - 1);
  localparam logic [5:0] LAST_K = 6'(KMOD - 1);
  localparam logic [3:0] SWAP_SLOT = 4'(PATHS);

  // map entry fields
  localparam int ENTRY_VALID = 16;
  localparam int ENTRY_CTX = 13;
  localparam int ENTRY_SUBSLOT = 8;

  // word fields carried to the crossing, bits [143:128] of an entry
  localparam int META_W = ENTRY_W - 128;
  localparam int META_DELIVER = 9;

  // frame count arithmetic, modulo 60
  function automatic logic [5:0] k_next(input logic [5:0] k);
    return (k == LAST_K) ? 6'd0 : k + 6'd1;
  endfunction

  function automatic logic [5:0] k_prev(input logic [5:0] k);
    return (k == 6'd0) ? LAST_K : k - 6'd1;
  endfunction

  // true when (later - earlier) mod 60 lies in low..high, for 0 <= low <= high < 60
  function automatic logic k_within(input logic [5:0] later, input logic [5:0] earlier,
                                    input logic signed [6:0] low, input logic signed [6:0] high);
    logic signed [6:0] diff;
    diff = signed'({1'b0, later}) - signed'({1'b0, earlier});
    return (diff >= low && diff <= high) || (diff >= low - 7'sd60 && diff <= high - 7'sd60);
  endfunction

  // earlier of two frame counts, a valid one first
  function automatic logic [5:0] k_earlier(input logic a_valid, input logic [5:0] a,
                                           input logic b_valid, input logic [5:0] b);
    logic take_a;
    take_a = a_valid && (!b_valid || k_within(b, a, 7'sd0, 7'sd29));
    return take_a ? a : b;
  endfunction

  // K mod 20 is 4 ((K >> 2) mod 5) + K mod 4
  function automatic logic [2:0] frame_high_of(input logic [3:0] quarter);
    logic [2:0] high;
    high = 3'(quarter);
    if (quarter >= 4'd10) begin
      high = 3'(quarter - 4'd10);
    end else if (quarter >= 4'd5) begin
      high = 3'(quarter - 4'd5);
    end
    return high;
  endfunction

  function automatic logic [4:0] frame_of(input logic [5:0] k);
    return {frame_high_of(k[5:2]), k[1:0]};
  endfunction

  function automatic logic [1:0] group_of(input logic [5:0] k);
    return 2'(k % 6'd3);
  endfunction

  // true when (k - 20 * multiframe) mod 60 is in 0..29
  function automatic logic in_window(input logic [5:0] k, input logic [1:0] multiframe);
    logic result;
    case (multiframe)
      2'd1: result = (k >= 6'd20) && (k < 6'd50);
      2'd2: result = (k >= 6'd40) || (k < 6'd10);
      default: result = (k < 6'd30);
    endcase
    return result;
  endfunction

  // one-hot of the lowest request
  function automatic logic [PATHS-1:0] lowest_one(input logic [PATHS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // paths after a one-hot grant
  function automatic logic [PATHS-1:0] paths_after(input logic [PATHS-1:0] one_hot);
    return ~(one_hot | (one_hot - 1'b1));
  endfunction

  // path state
  logic [PATHS-1:0]                  running;
  logic [PATHS-1:0]                  reading;
  logic [PATHS-1:0]                  lost;
  logic [PATHS-1:0]                  renumbered;
  logic [PATHS-1:0][5:0]             frame_k;
  logic [PATHS-1:0][6:0]             word;
  logic [PATHS-1:0]                  copy;
  logic [PATHS-1:0]                  past_swap;
  logic [PATHS-1:0][7:0]             skipped;
  logic [PATHS-1:0][2:0]             in_flight;
  logic [PATHS-1:0]                  pushed;
  logic [PATHS-1:0][MAP_ENTRY_W-1:0] entry_held;
  logic [PATHS-1:0]                  check_valid;
  logic [PATHS-1:0]                  check_ready;
  logic [PATHS-1:0]                  check_stale;

  // path decisions
  logic [PATHS-1:0]      allowed;
  logic [PATHS-1:0]      boundary;
  logic [PATHS-1:0]      skip;
  logic [PATHS-1:0]      start;
  logic [PATHS-1:0]      load;
  logic [PATHS-1:0]      lost_now;
  logic [PATHS-1:0]      halt;
  logic [PATHS-1:0]      stop;
  logic [PATHS-1:0]      finish;
  logic [PATHS-1:0]      last_word;
  logic [PATHS-1:0]      window;
  logic [PATHS-1:0]      check_hit;
  logic [PATHS-1:0][7:0] skipped_more;

  // swap
  logic [1:0] swap_multiframe;
  logic [1:0] arm_multiframe;
  logic [2:0] arm_candidates;
  logic [5:0] swap_check_k;
  logic       swap_check_valid;
  logic       swap_check_ready;
  logic       swap_check_hit;
  logic       any_running;
  logic       all_passed;
  logic       swap_finish;

  // newest ready frame
  logic [CONTEXTS-1:0]        complete_valid;
  logic [CONTEXTS-1:0][5:0]   complete_k;
  logic [CONTEXTS/2-1:0]      pair_valid;
  logic [CONTEXTS/2-1:0][5:0] pair_k;
  logic [CONTEXTS/4-1:0]      quad_valid;
  logic [CONTEXTS/4-1:0][5:0] quad_k;
  logic [2:0]                 newest_ref;
  logic                       newest_valid;
  logic [5:0]                 newest_k;

  // frame checks
  logic [3:0]                check_slot;
  logic [5:0]                check_k;
  logic                      check1_valid;
  logic [3:0]                check1_slot;
  logic [5:0]                check1_k;
  logic                      check2_valid;
  logic [3:0]                check2_slot;
  logic [5:0]                check2_k;
  logic                      check2_ref;
  logic [CONTEXTS-1:0]       check2_meets;
  logic [CONTEXTS-1:0]       check2_ahead;
  logic                      check_ready_now;
  logic                      check_stale_now;

  // issue
  logic [PATHS-1:0]      request;
  logic [PATHS-1:0]      request_next;
  logic [PATHS-1:0]      reading_kept;
  logic [PATHS-1:0][2:0] in_flight_kept;
  logic [PATHS-1:0]      room;
  logic [PATHS-1:0]      room_granted;
  logic [PATHS-1:0]      grant;
  logic [PATHS-1:0]      higher;
  logic [PATHS-1:0]      masked;
  logic                  issue;
  logic [3:0]            words_queued;
  logic [PATHS-1:0]      granted;
  logic                  granted_last;
  logic                  granted_renumbered;

  // word pipeline
  logic                        s1_valid;
  logic [2:0]                  s1_path;
  logic [5:0]                  s1_moved_k;
  logic [6:0]                  s1_moved_word;
  logic [5:0]                  s1_k;
  logic [6:0]                  s1_word;
  logic                        s1_copy;
  logic                        s2_renumbered;
  logic                        s3_renumbered;
  logic                        s4_renumbered;
  logic                        s2_valid;
  logic [2:0]                  s2_path;
  logic [5:0]                  s2_k;
  logic [4:0]                  s2_frame;
  logic [6:0]                  s2_word;
  logic                        s2_copy;
  logic [10:0]                 s2_map_addr;
  logic                        s3_valid;
  logic [2:0]                  s3_path;
  logic [5:0]                  s3_k;
  logic [1:0]                  s3_group;
  logic [2:0]                  s3_word;
  logic                        s3_first;
  logic                        s4_valid;
  logic [2:0]                  s4_path;
  logic [5:0]                  s4_k;
  logic [1:0]                  s4_group;
  logic [2:0]                  s4_word;
  logic                        s4_first;
  logic [MAP_ENTRY_W-1:0]      s4_map_entry;
  logic [MAP_ENTRY_W-1:0]      s4_entry;
  logic [CONTEXTS-1:0]         s4_source_ok;
  logic                        s5_valid;
  logic [2:0]                  s5_path;
  logic [5:0]                  s5_k;
  logic [4:0]                  s5_frame;
  logic [1:0]                  s5_group;
  logic [1:0]                  s5_word;
  logic                        s5_first;
  logic [MAP_ENTRY_W-1:0]      s5_entry;
  logic [CONTEXTS-1:0]         s5_source_ok;
  logic [2:0]                  s5_ctx;
  logic [6:0]                  s5_in_word;
  logic [4:0]                  s5_quotient;
  logic [1:0]                  s5_remainder;
  logic                        s5_deliver;
  logic [3:0]                  s5_bank;
  logic [7:0]                  s5_addr;
  logic [META_W-1:0]           s5_meta;

  // read queue and response
  logic [QUEUE_DEPTH-1:0]             queue_valid;
  logic [QUEUE_DEPTH-1:0]             queue_write;
  logic [QUEUE_DEPTH-1:0]             queue_read;
  logic [QUEUE_DEPTH-1:0][2:0]        queue_path;
  logic [QUEUE_DEPTH-1:0][3:0]        queue_bank;
  logic [QUEUE_DEPTH-1:0][7:0]        queue_addr;
  logic [QUEUE_DEPTH-1:0][META_W-1:0] queue_meta;
  logic                               head_valid;
  logic [2:0]                         head_path;
  logic [META_W-1:0]                  head_meta;
  logic                               pop;
  logic                               b1_valid;
  logic [2:0]                         b1_path;
  logic [META_W-1:0]                  b1_meta;
  logic [META_W-1:0]                  push_meta;

  // decide at frame boundaries
  // No frame starts in the cycle a swap completes, because the copy it would
  // pick becomes the standby copy at that edge. A path that has seen the
  // reference invalid finishes the frame it reads and then stops, because the
  // frame numbering restarts when a context takes the reference afresh.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      window[p] = in_window(frame_k[p], swap_multiframe);
      allowed[p] = path_enabled[p] && !tx_rst_seen;
      lost_now[p] = lost[p] || !ref_valid;
      boundary[p] = allowed[p] && running[p] && !reading[p] && check_valid[p] && !swap_finish && !lost_now[p];
      skip[p] = boundary[p] && check_stale[p];
      start[p] = boundary[p] && !check_stale[p] && check_ready[p];
      load[p] = allowed[p] && !running[p] && newest_valid;
      halt[p] = !allowed[p] || (swap_finish && reading[p] && !past_swap[p]);
      stop[p] = halt[p] || (lost_now[p] && !reading[p]);
      last_word[p] = word[p] == LAST_WORD;
      finish[p] = grant[p] && last_word[p];
      check_hit[p] = check2_valid && check2_slot == 4'(p) && check2_k == frame_k[p];
      skipped_more[p] = (skipped[p] == 8'hFF) ? skipped[p] : skipped[p] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      reading <= '0;
      lost <= '0;
      renumbered <= '0;
      frame_k <= '0;
      past_swap <= '0;
      skipped <= '0;
      in_flight <= '0;
      check_valid <= '0;
      pushed <= '0;
    end else begin
      pushed <= push_valid;
      for (int p = 0; p < PATHS; p++) begin
        if (stop[p]) begin
          running[p] <= 1'b0;
        end else if (load[p]) begin
          running[p] <= 1'b1;
        end

        reading[p] <= reading_kept[p] && !finish[p];

        // mark a frame read across a loss of the reference, and one read
        // across a restart of the frame numbering
        if (stop[p]) begin
          lost[p] <= 1'b0;
          renumbered[p] <= 1'b0;
        end else if (running[p] && !ref_valid) begin
          lost[p] <= 1'b1;
        end else if (lost[p] && ref_restarted) begin
          renumbered[p] <= 1'b1;
        end

        if (load[p]) begin
          frame_k[p] <= newest_k;
        end else if (skip[p] || finish[p]) begin
          frame_k[p] <= k_next(frame_k[p]);
        end

        if (arm) begin
          past_swap[p] <= 1'b0;
        end else if (start[p] && swap_pending && window[p]) begin
          past_swap[p] <= 1'b1;
        end

        if (skip[p]) begin
          skipped[p] <= skipped_more[p];
        end

        in_flight[p] <= in_flight_kept[p] + 3'(grant[p]);

        // drop a result as soon as the frame under test moves
        if (load[p] || skip[p] || finish[p]) begin
          check_valid[p] <= 1'b0;
        end else if (check_hit[p]) begin
          check_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (start[p]) begin
        word[p] <= '0;
        copy[p] <= active ^ (swap_pending && window[p]);
      end else if (grant[p]) begin
        word[p] <= word[p] + 7'd1;
      end
      if (check_hit[p]) begin
        check_ready[p] <= check_ready_now;
        check_stale[p] <= check_stale_now;
      end
    end
  end

  // pick the swap multiframe
  // Each running path votes for the multiframe after its own; the latest vote in
  // circular order wins, so no running path has started frame swap_K yet.
  always_comb begin
    arm_candidates = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (path_enabled[p] && running[p]) begin
        if (frame_k[p] >= 6'(2 * FRAMES)) begin
          arm_candidates[0] = 1'b1;
        end else if (frame_k[p] >= 6'(FRAMES)) begin
          arm_candidates[2] = 1'b1;
        end else begin
          arm_candidates[1] = 1'b1;
        end
      end
    end
    case (arm_candidates)
      3'b010: arm_multiframe = 2'd1;
      3'b011: arm_multiframe = 2'd1;
      3'b100: arm_multiframe = 2'd2;
      3'b110: arm_multiframe = 2'd2;
      default: arm_multiframe = 2'd0;
    endcase
  end

  // complete the swap
  always_comb begin
    any_running = |(path_enabled & running);
    all_passed = &(~path_enabled | ~running | past_swap);
    swap_finish = swap_pending && (all_passed || (swap_check_valid && swap_check_ready));
    swap_done = swap_finish || (arm && !any_running);
    swap_check_k = 6'(swap_multiframe * FRAMES + 1);
    swap_check_hit = check2_valid && check2_slot == SWAP_SLOT && check2_k == swap_check_k;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      swap_multiframe <= '0;
      swap_check_valid <= 1'b0;
    end else begin
      if (arm && any_running) begin
        swap_pending <= 1'b1;
        swap_multiframe <= arm_multiframe;
      end else if (swap_finish) begin
        swap_pending <= 1'b0;
      end

      if (arm) begin
        swap_check_valid <= 1'b0;
      end else if (swap_check_hit && swap_pending) begin
        swap_check_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap_check_hit) begin
      swap_check_ready <= check_ready_now;
    end
  end

  // find the newest ready frame
  // It is the circular minimum of each aligned context's newest complete frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= '0;
      pair_valid <= '0;
      quad_valid <= '0;
      newest_ref <= '0;
      newest_valid <= 1'b0;
    end else begin
      complete_valid <= ctx_aligned;
      for (int i = 0; i < CONTEXTS / 2; i++) begin
        pair_valid[i] <= complete_valid[2 * i] || complete_valid[2 * i + 1];
      end
      for (int i = 0; i < CONTEXTS / 4; i++) begin
        quad_valid[i] <= pair_valid[2 * i] || pair_valid[2 * i + 1];
      end
      newest_ref <= {newest_ref[1:0], ref_valid};
      newest_valid <= newest_ref[2] && (quad_valid[0] || quad_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      complete_k[c] <= ctx_done[c] ? ctx_k[c] : k_prev(ctx_k[c]);
    end
    for (int i = 0; i < CONTEXTS / 2; i++) begin
      pair_k[i] <= k_earlier(complete_valid[2 * i], complete_k[2 * i],
                             complete_valid[2 * i + 1], complete_k[2 * i + 1]);
    end
    for (int i = 0; i < CONTEXTS / 4; i++) begin
      quad_k[i] <= k_earlier(pair_valid[2 * i], pair_k[2 * i],
                             pair_valid[2 * i + 1], pair_k[2 * i + 1]);
    end
    newest_k <= k_earlier(quad_valid[0], quad_k[0], quad_valid[1], quad_k[1]);
  end

  // check ready and stale
  // One shared checker visits the eight paths and the swap frame in turn, so a
  // result is at most a dozen cycles old when a path uses it.
  always_comb begin
    check_k = (check_slot == SWAP_SLOT) ? swap_check_k : frame_k[check_slot[2:0]];
    check_ready_now = check2_ref && (&check2_meets);
    check_stale_now = |check2_ahead;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_slot <= '0;
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check_slot <= (check_slot == SWAP_SLOT) ? 4'd0 : check_slot + 4'd1;
      check1_valid <= 1'b1;
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk) begin
    check1_slot <= check_slot;
    check1_k <= check_k;
    check2_slot <= check1_slot;
    check2_k <= check1_k;
    check2_ref <= ref_valid;
    for (int c = 0; c < CONTEXTS; c++) begin
      check2_meets[c] <= !ctx_aligned[c]
                         || k_within(ctx_k[c], check1_k, 7'sd1, 7'sd29)
                         || (ctx_k[c] == check1_k && ctx_done[c]);
      check2_ahead[c] <= ctx_aligned[c] && k_within(ctx_k[c], check1_k, 7'sd2, 7'sd58);
    end
  end

  // look ahead to the next cycle's requests
  // Both outcomes of this cycle's grant are worked out beforehand, so the
  // grant only chooses between them and the arbiter starts from flops. The
  // request sees the free count a cycle late, so a word stays in flight one
  // cycle past its push until that count includes it.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      reading_kept[p] = !halt[p] && (reading[p] || start[p]);
      in_flight_kept[p] = in_flight[p] - 3'(pushed[p]);
      room[p] = fifo_free[p] > in_flight_kept[p];
      room_granted[p] = fifo_free[p] > in_flight_kept[p] + 3'd1;
      request_next[p] = reading_kept[p] && (grant[p] ? !last_word[p] && room_granted[p] : room[p]);
    end
  end

  // count the words issued and not yet popped
  // The count is kept in a register, so the grant starts from a flop. Each
  // word sits in one full stage or queue entry until its pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_queued <= '0;
    end else begin
      words_queued <= words_queued + 4'(issue) - 4'(pop);
    end
  end

  // pick the next path, round robin
  always_comb begin
    masked = request & higher;
    if (words_queued == 4'(QUEUE_DEPTH)) begin
      grant = '0;
    end else if (masked != '0) begin
      grant = lowest_one(masked);
    end else begin
      grant = lowest_one(request);
    end
    issue = |grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      higher <= {{(PATHS-1){1'b1}}, 1'b0};
      granted <= '0;
    end else begin
      request <= request_next;
      if (issue) begin
        higher <= paths_after(grant);
      end
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    granted_last <= |finish;
    granted_renumbered <= |(grant & renumbered);
  end

  // stage 1: granted word and frame
  // The path state has already moved past the granted word, so take one off
  // the word, and step the frame count back after the frame's last word.
  always_comb begin
    s1_valid = |granted;
    s1_path = '0;
    s1_moved_k = '0;
    s1_moved_word = '0;
    s1_copy = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      s1_path = s1_path | ({3{granted[p]}} & 3'(p));
      s1_moved_k = s1_moved_k | ({6{granted[p]}} & frame_k[p]);
      s1_moved_word = s1_moved_word | ({7{granted[p]}} & word[p]);
      s1_copy = s1_copy | (granted[p] && copy[p]);
    end
    s1_k = granted_last ? k_prev(s1_moved_k) : s1_moved_k;
    s1_word = s1_moved_word - 7'd1;
  end

  // stage 2: map word address, 240 words a path and 12 a frame
  always_comb begin
    s2_frame = frame_of(s2_k);
    s2_map_addr = 11'(s2_path) * 11'd240 + 11'(s2_frame) * 11'd12 + 11'(s2_word[6:3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      map_valid <= s2_valid && s2_word[1:0] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    s2_path <= s1_path;
    s2_k <= s1_k;
    s2_word <= s1_word;
    s2_copy <= s1_copy;
    s2_renumbered <= granted_renumbered;

    map_copy <= s2_copy;
    map_addr <= s2_map_addr;
    s3_path <= s2_path;
    s3_k <= s2_k;
    s3_group <= group_of(s2_k);
    s3_word <= s2_word[2:0];
    s3_first <= s2_word == 7'd0;
    s3_renumbered <= s2_renumbered;

    s4_path <= s3_path;
    s4_k <= s3_k;
    s4_group <= s3_group;
    s4_word <= s3_word;
    s4_first <= s3_first;
    s4_renumbered <= s3_renumbered;
  end

  // stage 4: map entry and source frame check
  // The entry is read from the map on the first word of a sub-slot and held
  // for the other three. The held copy is written from stage 5, which leaves
  // the map's output a single load, so a word right behind the first takes
  // the entry from stage 5. A word granted after a context took the reference
  // afresh within its frame is not delivered, because the frame numbering
  // restarted and a frame of the new numbering can carry the same count. A
  // reference that comes back without a restart keeps the numbering, and the
  // frame's words are delivered.
  always_comb begin
    s4_map_entry = s4_word[2] ? map_data[2*MAP_ENTRY_W-1:MAP_ENTRY_W] : map_data[MAP_ENTRY_W-1:0];
    if (s4_word[1:0] == 2'd0) begin
      s4_entry = s4_map_entry;
    end else if (s5_valid && s5_word == 2'd0 && s5_path == s4_path) begin
      s4_entry = s5_entry;
    end else begin
      s4_entry = entry_held[s4_path];
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      case (s4_group)
        2'd1: s4_source_ok[c] = !s4_renumbered && frame_complete[c][1] && frame_tag[c][1] == s4_k;
        2'd2: s4_source_ok[c] = !s4_renumbered && frame_complete[c][2] && frame_tag[c][2] == s4_k;
        default: s4_source_ok[c] = !s4_renumbered && frame_complete[c][0] && frame_tag[c][0] == s4_k;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && s5_word == 2'd0) begin
      entry_held[s5_path] <= s5_entry;
    end
    s5_path <= s4_path;
    s5_k <= s4_k;
    s5_group <= s4_group;
    s5_word <= s4_word[1:0];
    s5_first <= s4_first;
    s5_entry <= s4_entry;
    s5_source_ok <= s4_source_ok;
  end

  // stage 5: deliver flag and buffer address
  // The ingress word index is split as w / 3 = (43 w) >> 7, exact below 128.
  always_comb begin
    s5_frame = frame_of(s5_k);
    s5_ctx = s5_entry[ENTRY_CTX+2:ENTRY_CTX];
    s5_in_word = {s5_entry[ENTRY_SUBSLOT+4:ENTRY_SUBSLOT], s5_word};
    s5_quotient = 5'((13'(s5_in_word) * 13'd43) >> 7);
    s5_remainder = s5_in_word[1:0] + s5_quotient[1:0];
    s5_deliver = s5_entry[ENTRY_VALID] && s5_source_ok[s5_ctx] && client_enable[s5_entry[7:0]];
    s5_bank = 4'(s5_group) * 4'd3 + 4'(s5_remainder);
    s5_addr = {s5_ctx, s5_quotient};
    s5_meta = {s5_frame, s5_first, s5_deliver, s5_entry[ENTRY_VALID], s5_entry[7:0]};
  end

  // queue buffer reads
  // The pointers are one-hot, so the oldest read reaches the buffer through a
  // single AND-OR from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_write <= QUEUE_DEPTH'(1);
      queue_read <= QUEUE_DEPTH'(1);
    end else begin
      queue_valid <= (queue_valid & ~({QUEUE_DEPTH{pop}} & queue_read)) | ({QUEUE_DEPTH{s5_valid}} & queue_write);
      if (s5_valid) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (s5_valid && queue_write[i]) begin
        queue_path[i] <= s5_path;
        queue_bank[i] <= s5_bank;
        queue_addr[i] <= s5_addr;
        queue_meta[i] <= s5_meta;
      end
    end
  end

  // read the buffer
  always_comb begin
    head_valid = 1'b0;
    head_path = '0;
    head_meta = '0;
    rd_bank = '0;
    rd_addr = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_valid = head_valid | (queue_read[i] && queue_valid[i]);
      head_path = head_path | ({3{queue_read[i]}} & queue_path[i]);
      head_meta = head_meta | ({META_W{queue_read[i]}} & queue_meta[i]);
      rd_bank = rd_bank | ({4{queue_read[i]}} & queue_bank[i]);
      rd_addr = rd_addr | ({8{queue_read[i]}} & queue_addr[i]);
    end
    rd_valid = head_valid && head_meta[META_DELIVER];
    pop = head_valid && (!head_meta[META_DELIVER] || rd_ready);
  end

  // push with the read response
  // The payload is taken straight from the response, which the buffer drives
  // from flops, so push_entry carries no register of its own for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
      push_valid <= '0;
    end else begin
      b1_valid <= pop;
      push_valid <= b1_valid ? PATHS'(1) << b1_path : '0;
    end
  end

  always_ff @(posedge clk) begin
    b1_path <= head_path;
    b1_meta <= head_meta;
    push_meta <= b1_meta;
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      push_entry[p] = {push_meta, rd_rsp_data};
    end
  end

  // path status
  assign path_k = frame_k;
  assign path_running = running;
  assign path_skipped = skipped;

`ifndef SYNTHESIS
  // check the in-flight count against the stages and the queue
  logic [3:0] words_counted;

  always_comb begin
    words_counted = 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid) + 4'(s4_valid) + 4'(s5_valid);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      words_counted = words_counted + 4'(queue_valid[i]);
    end
  end

  assert property (@(posedge clk) disable iff (rst) words_queued == words_counted);

  // check the fixed response latency
  assert property (@(posedge clk) disable iff (rst) rd_rsp_valid == (|push_valid && push_meta[META_DELIVER]));
`endif

endmodule
