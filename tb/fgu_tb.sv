// FGU top-level testbench
`timescale 1ns/1ps

module fgu_tb;

  // Block formats
  localparam logic [63:0] IDLE_WORD  = 64'hA5A5_A5A5_A5A5_A5A5;
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 56'd0, 8'h1E};
  localparam logic [65:0] BAD_BLOCK  = {2'b10, 56'd0, 8'h55};
  localparam int DATA_BLOCKS = 192;
  localparam int MAP_WORDS   = 1920;

  // Opcodes
  localparam logic [7:0] OP_NOP          = 8'h00;
  localparam logic [7:0] OP_WRITE_ISLOT  = 8'h01;
  localparam logic [7:0] OP_WRITE_ESLOT  = 8'h02;
  localparam logic [7:0] OP_WRITE_MAP    = 8'h03;
  localparam logic [7:0] OP_READ_MAP     = 8'h04;
  localparam logic [7:0] OP_WRITE_CLIENT = 8'h05;
  localparam logic [7:0] OP_READ_CLIENT  = 8'h06;
  localparam logic [7:0] OP_ARM_SWAP     = 8'h07;
  localparam logic [7:0] OP_READ_STATUS  = 8'h08;
  localparam logic [7:0] OP_READ_PATH    = 8'h09;

  // Expectation kinds of a command
  localparam logic [3:0] KIND_FIXED        = 4'd0;
  localparam logic [3:0] KIND_STATUS       = 4'd1;
  localparam logic [3:0] KIND_PATH         = 4'd2;
  localparam logic [3:0] KIND_READ_CLIENT  = 4'd3;
  localparam logic [3:0] KIND_READ_MAP     = 4'd4;
  localparam logic [3:0] KIND_WRITE_MAP    = 4'd5;
  localparam logic [3:0] KIND_SWAP         = 4'd6;
  localparam logic [3:0] KIND_ISLOT        = 4'd7;
  localparam logic [3:0] KIND_ESLOT        = 4'd8;
  localparam logic [3:0] KIND_WRITE_CLIENT = 4'd9;
  localparam logic [3:0] KIND_STATUS_FIXED = 4'd10;
  localparam logic [3:0] KIND_PATH_TIMED   = 4'd11;

  // Context c arrives on slot RX_SLOT[c] and path p leaves on slot TX_SLOT[p]
  localparam int RX_SLOT [8] = '{1, 3, 6, 8, 11, 13, 16, 18};
  localparam int TX_SLOT [8] = '{0, 1, 4, 7, 10, 11, 14, 17};

  // Egress calendar of two requests a cycle over a ten-cycle round (-1 is no request)
  localparam int TX_CALENDAR [20] = '{0, 1, 31, 31, 4, -1, 31, 7, 26, 31,
                                      10, 11, 31, -1, 14, 31, 2, 17, 31, 22};

  // Half round that asks for every path once in five cycles
  localparam int TX_CALENDAR_FIVE [10] = '{0, 1, 4, 7, 10, 31, 11, 14, 17, -1};

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [1:0]   rx_valid = '0;
  logic [9:0]   rx_slot = '0;
  logic [131:0] rx_block = '0;
  logic         clk_tx = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic [1:0]   tx_req_valid = '0;
  logic [9:0]   tx_req_slot = '0;
  logic [1:0]   tx_blk_valid;
  logic [131:0] tx_blk;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   test_occ_en = '0;
  logic         test_occ_double = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  fgu dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_valid        (rx_valid),
    .rx_slot         (rx_slot),
    .rx_block        (rx_block),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .tx_req_valid    (tx_req_valid),
    .tx_req_slot     (tx_req_slot),
    .tx_blk_valid    (tx_blk_valid),
    .tx_blk          (tx_blk),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_occ_en     (test_occ_en),
    .test_occ_double (test_occ_double),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  string  test_name = "workload";
  bit     trace_on = 1'b0;
  real    period_ns = 1.0;
  real    tx_period_ns = 1.28;
  real    tx_phase_ns = 0.0;
  real    watchdog_ns = 200000.0;
  bit     clocks_on = 1'b0;
  bit     ports_manual = 1'b0;
  int     errors = 0;
  int     max_errors = 40;
  longint core_edges = 0;
  longint tx_edges = 0;
  bit     tx_reset_at_edge = 1'b1;
  int     tx_edges_released = 0;

  // Free-running or scenario-driven clocks
  bit     core_clock_free = 1'b1;
  bit     tx_clock_free = 1'b1;
  bit     scan_clock_free = 1'b1;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      if (core_clock_free)
        clk_core = ~clk_core;
    end
  end

  initial begin : tx_clock
    wait (clocks_on);
    #(tx_phase_ns);
    forever begin
      #(tx_period_ns / 2.0);
      if (tx_clock_free)
        clk_tx = ~clk_tx;
    end
  end

  initial begin : shift_clock
    wait (clocks_on);
    forever begin
      #5.0;
      if (scan_clock_free)
        scan_clk = ~scan_clk;
    end
  end

  always @(posedge clk_core) core_edges <= core_edges + 1;

  always @(posedge clk_tx) begin
    tx_edges <= tx_edges + 1;
    tx_reset_at_edge <= !rst_tx_n;
    if (!rst_tx_n)
      tx_edges_released <= 0;
    else if (tx_edges_released < 3)
      tx_edges_released <= tx_edges_released + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR at %0t ps (core %0d, tx %0d): %s", $time, core_edges, tx_edges, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0s] core %0d: %s", test_name, core_edges, message);
  endfunction

  task automatic finish_run();
    if (trace_on)
      $display("TR END");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish(0);
  endtask

  // Stop early once the failure is clear
  always @(negedge clk_core)
    if (errors >= max_errors)
      finish_run();

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // Relate the two clock domains in the trace
  always @(negedge clk_core)
    if (trace_on && core_edges % 1000 == 0 && core_edges > 0)
      $display("TR TIME %0d %0d", core_edges, tx_edges);

  // ---------------------------------------------------------------------------
  // Payloads, CRC and blocks

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 63; i >= 0; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // A data payload names its context, frame sequence count, frame number and block index.
  // The block index scrambles the sequence field, so its top bits change even in short runs.
  function automatic logic [63:0] payload(input int ctx, input int frame_seq, input int index);
    logic [63:0] w;
    logic [12:0] seq;
    logic [7:0]  idx;
    seq = frame_seq[12:0];
    idx = index[7:0];
    w[63:61] = ctx[2:0];
    w[60:48] = seq ^ {idx[4:0], 8'h00};
    w[47:40] = idx;
    w[39:35] = 5'(frame_seq % 20);
    w[34:32] = 3'b101;
    w[31:0]  = mix32({ctx[2:0], seq, idx, 8'h5A});
    return w;
  endfunction

  function automatic string describe_word(input logic [63:0] w);
    int ctx, seq, idx;
    ctx = int'(w[63:61]);
    idx = int'(w[47:40]);
    seq = int'(w[60:48] ^ {w[44:40], 8'h00});
    if (w === IDLE_WORD)
      return "idle word";
    if (w !== payload(ctx, seq, idx))
      return $sformatf("corrupt word %h", w);
    return $sformatf("context %0d frame %0d block %0d", ctx, seq, idx);
  endfunction

  function automatic logic [65:0] overhead_block(input int number, input logic [15:0] crc);
    return {2'b10, 32'd0, crc, 3'd0, 5'(number), 8'h4B};
  endfunction

  // ---------------------------------------------------------------------------
  // Connection maps and clients

  logic [16:0] map_mem [2][3840];
  int  map_active = 0;
  int  copy_before = 0;
  int  copy_after = 0;
  int  swap_frame = -1;
  bit  swap_pending = 1'b0;

  function automatic logic [16:0] map_entry(input int id, input int path, input int frame, input int sub);
    int ctx, in_sub, client;
    bit valid;
    case (id)
      0: begin
        ctx = (path * 3 + sub + frame) % 8;
        in_sub = (7 * sub + 5 * path + 11 * frame) % 24;
        valid = ((path * 7 + frame * 3 + sub) % 13) != 5;
        client = ctx * 4 + in_sub % 4;
      end
      1: begin
        ctx = (path * 5 + sub * 3 + frame + 1) % 8;
        in_sub = (5 * sub + 3 * path + 7 * frame + 2) % 24;
        valid = ((path * 5 + frame + sub * 3) % 9) != 4;
        client = 32 + ctx * 4 + in_sub % 4;
      end
      default: begin
        // late ingress sub-slots to early egress ones, early slots carry the late egress sub-slots
        in_sub = 23 - sub;
        ctx = (sub < 12) ? (path + sub) % 4 : 4 + (path + sub) % 4;
        valid = 1'b1;
        client = ctx * 4 + in_sub % 4;
      end
    endcase
    // Sub-slots 0 to 7 share clients between paths. The others spread over clients
    // 32 to 255, and any two frames in a row name every one of them.
    if (sub >= 8)
      client = 32 + (frame * 128 + path * 16 + sub - 8 + id * 77) % 224;
    return {valid, 3'(ctx), 5'(in_sub), 8'(client)};
  endfunction

  function automatic int copy_for(input int frame_seq);
    if (swap_frame >= 0 && frame_seq >= swap_frame)
      return copy_after;
    return copy_before;
  endfunction

  function automatic bit client_planned_on(input int client);
    case (client)
      5, 18, 27, 45, 77, 130, 166, 201, 254: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  bit     client_on [256];
  longint client_unsure_until [256];
  int     count_delivered [256];
  int     count_idle [256];

  // ---------------------------------------------------------------------------
  // Upstream frame generators, one per context

  bit  gen_on [8];
  int  gen_wait [8];
  int  gen_seq [8];
  int  gen_pos [8];
  int  gen_idles [8];
  int  gen_pattern [8];
  int  gen_extra_seq [8];
  int  gen_extra_count [8];
  int  gen_bad_crc_a [8];
  int  gen_bad_crc_b [8];
  int  gen_break_seq [8];
  int  gen_break_pos [8];
  int  gen_late_seq [8];
  int  gen_late_count [8];
  int  gen_late_lane [8];
  int  gen_blocks_left [8];
  logic [15:0] gen_crc [8];
  logic [15:0] gen_prev_crc [8];
  int  emitted_seq;
  int  newest_done = -1;

  function automatic int idles_after(input int c, input int seq);
    case (gen_pattern[c])
      1: return (seq % 2 == 0) ? 2 : 0;
      2: return (seq % 3 == 0) ? 3 : 0;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic void gen_start(input int c, input int seq, input int wait_blocks);
    gen_on[c] = 1'b1;
    gen_wait[c] = wait_blocks;
    gen_seq[c] = seq;
    gen_pos[c] = 0;
    gen_idles[c] = 0;
    gen_prev_crc[c] = 16'h0000;
  endfunction

  // Ingress calendar state
  int  calendar_credit = 0;
  int  calendar_position = 0;
  int  calendar_lane = 0;

  // Lane of a slot's n-th next block
  function automatic int calendar_lane_ahead(input int slot, input int n);
    int credit, position, lane, seen;
    credit = calendar_credit;
    position = calendar_position;
    lane = calendar_lane + 1;
    seen = 0;
    forever begin
      while (credit >= 16 && lane < 2) begin
        credit -= 16;
        if (position == slot) begin
          seen++;
          if (seen == n)
            return lane;
        end
        position = (position + 1) % 20;
        lane++;
      end
      credit += 25;
      lane = 0;
    end
  endfunction

  // Cycles from the current one to a slot's n-th next block
  function automatic int calendar_cycles_ahead(input int slot, input int n);
    int credit, position, lane, seen, cycles;
    credit = calendar_credit;
    position = calendar_position;
    lane = calendar_lane + 1;
    seen = 0;
    cycles = 0;
    forever begin
      while (credit >= 16 && lane < 2) begin
        credit -= 16;
        if (position == slot) begin
          seen++;
          if (seen == n)
            return cycles;
        end
        position = (position + 1) % 20;
        lane++;
      end
      credit += 25;
      lane = 0;
      cycles++;
    end
  endfunction

  // Late idle blocks that put the next overhead block on the chosen lane
  function automatic int late_idles(input int c, input int idles);
    for (int extra = gen_late_count[c]; extra < gen_late_count[c] + 10; extra++)
      if (calendar_lane_ahead(RX_SLOT[c], idles + extra + 1) == gen_late_lane[c])
        return extra;
    return gen_late_count[c];
  endfunction

  function automatic logic [65:0] gen_next(input int c);
    logic [65:0] b;
    logic [63:0] w;
    logic [15:0] crc;
    emitted_seq = gen_seq[c];
    if (!gen_on[c])
      return IDLE_BLOCK;
    if (gen_wait[c] > 0) begin
      gen_wait[c]--;
      return IDLE_BLOCK;
    end
    if (gen_pos[c] > DATA_BLOCKS) begin
      if (gen_idles[c] > 0) begin
        gen_idles[c]--;
        return IDLE_BLOCK;
      end
      gen_seq[c]++;
      gen_pos[c] = 0;
      emitted_seq = gen_seq[c];
    end
    if (gen_pos[c] == 0) begin
      crc = gen_prev_crc[c];
      if (gen_seq[c] == gen_bad_crc_a[c] || gen_seq[c] == gen_bad_crc_b[c])
        crc = crc ^ 16'h0810;
      gen_crc[c] = 16'hFFFF;
      gen_pos[c] = 1;
      return overhead_block(gen_seq[c] % 20, crc);
    end
    w = payload(c, gen_seq[c], gen_pos[c] - 1);
    gen_crc[c] = crc16_word(gen_crc[c], w);
    b = {2'b01, w};
    if (gen_seq[c] == gen_break_seq[c] && gen_pos[c] == gen_break_pos[c])
      b = BAD_BLOCK;
    if (gen_pos[c] == DATA_BLOCKS) begin
      gen_prev_crc[c] = gen_crc[c];
      gen_idles[c] = idles_after(c, gen_seq[c]);
      if (gen_extra_seq[c] == gen_seq[c])
        gen_idles[c] += gen_extra_count[c];
      if (gen_late_seq[c] == gen_seq[c])
        gen_idles[c] += late_idles(c, gen_idles[c]);
      if (gen_seq[c] > newest_done)
        newest_done = gen_seq[c];
    end
    gen_pos[c]++;
    return b;
  endfunction

  // Blocks until the next overhead block of a generator (large when far)
  function automatic int blocks_to_overhead(input int c);
    if (!gen_on[c])
      return 1000;
    if (gen_wait[c] > 0)
      return gen_wait[c];
    if (gen_pos[c] == 0)
      return 0;
    if (gen_pos[c] > DATA_BLOCKS)
      return gen_idles[c];
    return DATA_BLOCKS + 1 - gen_pos[c] + idles_after(c, gen_seq[c]);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress model: slot table, demap, aligner and frame completion

  bit  islot_en [20];
  int  islot_ctx [20];
  int  m_state [8];
  int  m_expect [8];
  int  m_index [8];
  logic [15:0] m_crc [8];
  int  m_seq [8];
  int  m_aligned [8];
  bit  m_declared [8];
  bit  m_writing [8];
  int  m_crc_errors [8];
  int  m_frame_errors [8];
  int  m_prev_number [8];
  int  m_prev_index [8];
  longint m_last_edge [8];
  longint m_overhead_edge [8];
  int  m_pending_seq = 0;
  int  m_ref = -1;
  int  k_origin = 0;
  int  m_drops = 0;
  int  m_overflows = 0;
  bit [1:0] frame_state [8][8192];

  // Reference handover
  localparam int SILENCE_CYCLES = 1024;
  localparam int HANDOVER_CYCLES = 2;
  localparam int TABLE_WRITE_CYCLES = 32;
  longint handover_edge = -(longint'(1) << 40);
  longint handover_unknown_until = -(longint'(1) << 40);
  bit  handover_exact = 1'b1;
  int  frozen_number = 0;
  int  frozen_index = 0;

  function automatic int saturate(input int value);
    return (value > 255) ? 255 : value;
  endfunction

  function automatic void pick_reference();
    m_ref = -1;
    for (int c = 0; c < 8; c++)
      if (m_ref < 0 && m_state[c] == 2 && m_aligned[c] == 1)
        m_ref = c;
  endfunction

  function automatic int handover_span();
    return handover_exact ? HANDOVER_CYCLES : TABLE_WRITE_CYCLES;
  endfunction

  // The reference context c leaves SYNC or loses alignment in this cycle. The reference keeps
  // its last position for this cycle and the next two. A second handover inside that time
  // leaves the cycle after it unknown, because a declared context has no frame count to copy.
  function automatic void hand_over(input int c, input bit exact);
    if (core_edges - handover_edge <= handover_span()) begin
      handover_unknown_until = core_edges + HANDOVER_CYCLES;
    end else begin
      handover_edge = core_edges;
      handover_exact = exact;
      frozen_number = (m_expect[c] + 19) % 20;
      frozen_index = m_index[c];
    end
    pick_reference();
  endfunction

  // A slot table write lands a few cycles after the bench sends it, so its handover is not exact
  function automatic void model_hunt(input int c, input bit exact);
    m_state[c] = 0;
    m_aligned[c] = 0;
    m_declared[c] = 1'b0;
    m_writing[c] = 1'b0;
    if (m_ref == c)
      hand_over(c, exact);
    m_index[c] = 0;
  endfunction

  function automatic void model_core_reset();
    for (int c = 0; c < 8; c++) begin
      m_state[c] = 0;
      m_aligned[c] = 0;
      m_declared[c] = 1'b0;
      m_writing[c] = 1'b0;
      m_index[c] = 0;
      m_crc_errors[c] = 0;
      m_frame_errors[c] = 0;
    end
    for (int s = 0; s < 20; s++)
      islot_en[s] = 1'b0;
    m_ref = -1;
    m_drops = 0;
    m_overflows = 0;
  endfunction

  function automatic bit in_window(input int n, input int ref_number, input int ref_block);
    return (n == ref_number && ref_block <= 48) || (n == (ref_number + 1) % 20 && ref_block >= 144);
  endfunction

  // The design compares with a registered reference, so a reference block of the last
  // few cycles may not be seen yet: decide with both views and call a split unsure.
  function automatic int live_decision(input int n);
    bit now_ok, old_ok;
    now_ok = in_window(n, (m_expect[m_ref] + 19) % 20, m_index[m_ref]);
    old_ok = now_ok;
    if (core_edges - m_last_edge[m_ref] <= 4)
      old_ok = in_window(n, m_prev_number[m_ref], m_prev_index[m_ref]);
    return (now_ok == old_ok) ? int'(now_ok) : 2;
  endfunction

  function automatic int align_decision(input int c, input int n);
    int result, live, frozen;
    if (m_aligned[c] == 0 && m_declared[c] && n != 0)
      return 0;

    // In the cycle after the last aligned context leaves by its own framing, the reference is
    // still valid and holds that context's position, so the decision is judged against it. A
    // context aligned there keeps the frame count, and the reference is invalid for one cycle.
    if (m_ref < 0 && handover_exact && core_edges - handover_edge == 1) begin
      result = int'(in_window(n, frozen_number, frozen_index));
      if (result == 1)
        m_ref = c;
      return result;
    end
    if (m_ref < 0) begin
      // Clear every complete flag, as the aligner does for a fresh frame count
      for (int other = 0; other < 8; other++)
        clear_recent_frames(other);
      m_ref = c;
      k_origin = m_pending_seq - n;
      return 1;
    end

    // Handover window: the new reference context is judged like any other
    if (core_edges - handover_edge <= handover_span()) begin
      frozen = int'(in_window(n, frozen_number, frozen_index));
      live = (m_ref == c) ? 1 : live_decision(n);
      result = (handover_exact || live == frozen) ? frozen : 2;
    end else if (core_edges <= handover_unknown_until) begin
      result = 2;
    end else if (m_ref == c) begin
      result = 1;
    end else begin
      result = live_decision(n);
    end
    if (m_aligned[c] == 2 && n != 0 && result == 1)
      result = 2;
    return result;
  endfunction

  // A slot table write clears the complete flags of all three groups, but words already
  // queued still leave, so every frame of the context still in the buffer becomes unsure.
  function automatic void clear_recent_frames(input int c);
    for (int k = 0; k < 3; k++)
      if (m_seq[c] - k >= 0 && frame_state[c][(m_seq[c] - k) % 8192] == 2'd1)
        frame_state[c][(m_seq[c] - k) % 8192] = 2'd2;
  endfunction

  function automatic void model_frame_error(input int c);
    m_frame_errors[c] = saturate(m_frame_errors[c] + 1);
    model_hunt(c, 1'b1);
  endfunction

  // Silence limit, after the blocks of the cycle
  function automatic void model_silence();
    for (int c = 0; c < 8; c++)
      if (m_state[c] != 0 && core_edges - m_last_edge[c] >= SILENCE_CYCLES)
        model_frame_error(c);
  endfunction

  function automatic void model_block(input int c, input logic [65:0] b, input int seq);
    bit is_data, is_idle, is_overhead;
    int n, decision;
    is_data = (b[65:64] == 2'b01);
    is_idle = (b[65:64] == 2'b10) && (b[7:0] == 8'h1E);
    n = int'(b[12:8]);
    is_overhead = (b[65:64] == 2'b10) && (b[7:0] == 8'h4B) && (n < 20);
    m_prev_number[c] = (m_expect[c] + 19) % 20;
    m_prev_index[c] = m_index[c];
    m_last_edge[c] = core_edges;

    if (m_state[c] == 0) begin
      if (is_overhead) begin
        m_state[c] = 1;
        m_expect[c] = (n + 1) % 20;
        m_index[c] = 0;
        m_crc[c] = 16'hFFFF;
        m_seq[c] = seq;
      end
      return;
    end

    if (m_index[c] < DATA_BLOCKS) begin
      if (is_data) begin
        m_crc[c] = crc16_word(m_crc[c], b[63:0]);
        m_index[c]++;
        if (m_index[c] == DATA_BLOCKS && m_writing[c])
          frame_state[c][m_seq[c] % 8192] = (m_aligned[c] == 1) ? 2'd1 : 2'd2;
      end else begin
        model_frame_error(c);
      end
      return;
    end

    if (is_idle)
      return;
    if (is_overhead && n == m_expect[c]) begin
      if (b[31:16] != m_crc[c])
        m_crc_errors[c] = saturate(m_crc_errors[c] + 1);
      m_state[c] = 2;
      m_overhead_edge[c] = core_edges;
      m_pending_seq = seq;
      decision = align_decision(c, n);
      m_aligned[c] = decision;
      if (decision == 0)
        m_declared[c] = 1'b1;
      else if (decision == 1)
        m_declared[c] = 1'b0;
      m_writing[c] = (decision != 0);
      m_index[c] = 0;
      m_crc[c] = 16'hFFFF;
      m_expect[c] = (n + 1) % 20;
      m_seq[c] = seq;
      frame_state[c][seq % 8192] = 2'd0;
      if (decision != 1 && m_ref == c)
        hand_over(c, 1'b1);

      // An aligned start of frame K clears the complete flag of K-3, which shares its
      // group; words of K-3 already queued still leave, so that frame becomes unsure.
      if (decision != 0 && seq >= 3 && frame_state[c][(seq - 3) % 8192] == 2'd1)
        frame_state[c][(seq - 3) % 8192] = 2'd2;
      return;
    end
    model_frame_error(c);
  endfunction

  // Newest ready frame and the frame a restarting reader starts, by the not-running and skip rules
  function automatic void predict_restart(output int first, output int low, output int high, output int skips);
    int newest, candidate, frame;
    bit near, stale;
    newest = 1 << 30;
    near = 1'b0;
    skips = 0;
    if (m_ref < 0) begin
      first = -1;
      low = -1;
      high = 1 << 30;
      return;
    end
    for (int c = 0; c < 8; c++) begin
      if (m_state[c] != 2 || m_aligned[c] != 1)
        continue;
      candidate = (m_index[c] >= DATA_BLOCKS) ? m_seq[c] : m_seq[c] - 1;
      if (candidate < newest)
        newest = candidate;
      if (m_index[c] <= 1 || m_index[c] >= DATA_BLOCKS - 2 || blocks_to_overhead(c) <= 2)
        near = 1'b1;
    end
    frame = newest;
    do begin
      stale = 1'b0;
      for (int c = 0; c < 8; c++)
        if (m_state[c] == 2 && m_aligned[c] == 1 && m_seq[c] - frame >= 2)
          stale = 1'b1;
      if (stale) begin
        frame++;
        skips++;
      end
    end while (stale);
    first = frame;
    low = near ? frame - 1 : frame;
    high = near ? frame + 1 : frame;
    if (near)
      skips = -1;
  endfunction

  // Per path state, as seen at egress
  bit  path_watched [8];
  bit  path_in_frame [8];
  int  path_pos [8];
  int  path_seq [8];
  int  path_number [8];
  int  path_last_seq [8];
  logic [15:0] path_crc [8];
  int  path_gap [8];
  bit  path_completed [8];
  bit  path_relaxed [8];
  int  path_first_low [8];
  int  path_first_high [8];
  int  path_frames [8];
  int  path_transitions [8];
  int  path_back_to_back [8];
  int  path_leftover_allowed [8];
  bit  path_leftover [8];
  bit  path_skip_once [8];
  // Counts of the sub-slot in progress, which the design writes back at the sub-slot's end or an abandon
  int  path_open_client [8] = '{default: 0};
  int  path_open_delivered [8] = '{default: 0};
  int  path_open_idle [8] = '{default: 0};
  longint words_delivered = 0;
  longint words_idle = 0;
  longint replies_checked = 0;

  // ---------------------------------------------------------------------------
  // Configuration commands and replies

  typedef struct packed {
    logic [7:0]  op;
    logic [47:0] operands;
    logic [3:0]  kind;
    logic [3:0]  status;
    logic [35:0] data;
    logic [35:0] mask;
    logic        forced;
  } command_t;

  typedef struct packed {
    logic [7:0]  op;
    logic [7:0]  tag;
    logic [3:0]  status;
    logic [7:0]  discards;
    logic [35:0] data;
    logic [35:0] mask;
    logic        optional;
    logic        timed;
    logic [63:0] sent;
  } reply_t;

  command_t command_queue [$];
  command_t probe_queue [$];
  reply_t   reply_queue [$];
  longint   credit_times [$];
  int       outstanding = 0;
  int       discards = 0;
  logic [7:0] next_tag = 8'd0;
  bit       commands_on = 1'b0;
  bit       double_command_once = 1'b0;
  int       double_at_outstanding = -1;
  bit       eslot_en [20];
  int       eslot_path [20];
  bit       eslot_en_before [20];
  int       eslot_path_before [20];
  int       path_skips [8];

  function automatic bit path_enabled(input int p);
    for (int s = 0; s < 20; s++)
      if (eslot_en[s] && eslot_path[s] == p)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void status_expect(input int c, output logic [35:0] data, output logic [35:0] mask);
    data = '0;
    mask = '1;
    data[1:0] = 2'(m_state[c]);
    data[2] = (m_aligned[c] == 1);
    data[3] = m_declared[c];
    data[11:4] = 8'(m_crc_errors[c]);
    data[19:12] = 8'(m_frame_errors[c]);
    data[27:20] = 8'(m_drops);
    data[28] = swap_pending;
    data[29] = map_active[0];
    if (m_aligned[c] == 2)
      mask[3:2] = 2'b00;
    if (blocks_to_overhead(c) <= 2 || (m_state[c] != 0 && m_index[c] >= DATA_BLOCKS - 1))
      mask[3:0] = 4'b0000;
    if (m_state[c] != 0 && core_edges - m_last_edge[c] >= SILENCE_CYCLES - 40) begin
      mask[3:0] = 4'b0000;
      mask[19:12] = 8'h00;
    end
    if (swap_pending && newest_done >= swap_frame)
      mask[29:28] = 2'b00;
  endfunction

  bit path_running_known [8];

  function automatic void path_expect(input int p, output logic [35:0] data, output logic [35:0] mask);
    data = '0;
    mask = '1;
    data[7:0] = 8'(path_skips[p] < 0 ? 0 : path_skips[p]);
    if (path_skips[p] < 0)
      mask[7:0] = 8'h00;
    mask[13:8] = 6'h00;
    mask[14] = 1'b0;
    if (path_enabled(p) && path_watched[p] && path_in_frame[p] && path_pos[p] >= 1 && path_pos[p] <= 150) begin
      data[13:8] = 6'(((path_seq[p] - k_origin) % 60 + 60) % 60);
      data[14] = 1'b1;
      mask[14:8] = 7'h7F;
    end
    data[15] = path_enabled(p);
    data[23:16] = 8'(m_overflows);
  endfunction

  // Side effects are applied when the command is driven, because commands run in order
  function automatic void apply_command(input command_t c, inout reply_t r);
    int slot, word, copy, client, top, low_swap, high_swap;
    case (c.kind)
      KIND_ISLOT: begin
        slot = int'(c.operands[4:0]);
        if (slot < 20) begin
          islot_en[slot] = c.operands[8];
          islot_ctx[slot] = int'(c.operands[18:16]);
          clear_recent_frames(islot_ctx[slot]);
          model_hunt(islot_ctx[slot], 1'b0);
        end
      end
      KIND_ESLOT: begin
        slot = int'(c.operands[4:0]);
        if (slot < 20) begin
          eslot_en[slot] = c.operands[8];
          eslot_path[slot] = int'(c.operands[18:16]);
        end
      end
      KIND_WRITE_MAP: begin
        word = int'(c.operands[44:34]);
        if (word >= MAP_WORDS)
          r.status = 4'd1;
        else if (swap_pending)
          r.status = 4'd2;
        else begin
          map_mem[map_active ^ 1][2 * word] = c.operands[16:0];
          map_mem[map_active ^ 1][2 * word + 1] = c.operands[33:17];
        end
      end
      KIND_READ_MAP: begin
        word = int'(c.operands[44:34]);
        copy = c.operands[45] ? (map_active ^ 1) : map_active;
        r.data = {2'b00, map_mem[copy][2 * word + 1], map_mem[copy][2 * word]};
        r.mask = {2'b11, 34'h3_FFFF_FFFF};
      end
      KIND_WRITE_CLIENT: begin
        client = int'(c.operands[7:0]);
        client_on[client] = c.operands[8];
        client_unsure_until[client] = tx_edges + 800;
        if (c.operands[9]) begin
          count_delivered[client] = 0;
          count_idle[client] = 0;
        end
      end
      KIND_READ_CLIENT: begin
        client = int'(c.operands[7:0]);
        r.data = {4'd0, 16'(count_idle[client]), 16'(count_delivered[client])};
      end
      KIND_SWAP: begin
        if (swap_pending) begin
          r.status = 4'd2;
        end else begin
          top = -1;
          for (int p = 0; p < 8; p++)
            if (path_enabled(p) && path_running_known[p] && path_last_seq[p] > top)
              top = path_last_seq[p];
          if (top < 0) begin
            map_active = map_active ^ 1;
            copy_before = map_active;
            copy_after = map_active;
            swap_frame = -1;
          end else begin
            // the reader may be one frame ahead of what egress has shown
            low_swap = (top / 20 + 1) * 20;
            high_swap = ((top + 1) / 20 + 1) * 20;
            if (low_swap != high_swap)
              note("swap armed next to a multiframe boundary, the swap frame is taken as the later one");
            swap_frame = high_swap;
            copy_before = map_active;
            copy_after = map_active ^ 1;
            swap_pending = 1'b1;
            note($sformatf("swap armed, frames from %0d read copy %0d", swap_frame, copy_after));
          end
        end
      end
      KIND_STATUS: status_expect(int'(c.operands[2:0]), r.data, r.mask);
      KIND_STATUS_FIXED: begin
        status_expect(int'(c.operands[2:0]), r.data, r.mask);
        if ((r.data[19:0] & r.mask[19:0]) !== (c.data[19:0] & r.mask[19:0]))
          fail($sformatf("bench model: context %0d status %h, the scenario expects %h",
                         int'(c.operands[2:0]), r.data[19:0], c.data[19:0]));
        r.data[19:0] = c.data[19:0];
        r.mask[19:0] = '1;
      end
      KIND_PATH: path_expect(int'(c.operands[2:0]), r.data, r.mask);
      KIND_PATH_TIMED: begin
        r.data = {12'd0, 8'(m_overflows), 1'b1, 15'd0};
        r.mask = {12'd0, 8'hFF, 1'b1, 15'd0};
      end
      default: ;
    endcase
  endfunction

  function automatic logic [63:0] issue_command(input command_t c, input bit accepted);
    reply_t r;
    logic [7:0] tag;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    if (!accepted)
      return {c.op, tag, c.operands};
    if (outstanding >= 8) begin
      discards = saturate(discards + 1);
      return {c.op, tag, c.operands};
    end
    r.op = c.op;
    r.tag = tag;
    r.status = c.status;
    r.discards = 8'(discards);
    r.data = c.data;
    r.mask = c.mask;
    r.optional = 1'b0;
    r.timed = (c.kind == KIND_PATH_TIMED);
    r.sent = 64'(core_edges);
    apply_command(c, r);
    reply_queue.push_back(r);
    outstanding++;
    return {c.op, tag, c.operands};
  endfunction

  // A reply frees its slot only once the design has seen it go, a few cycles later
  function automatic int command_room();
    while (credit_times.size() > 0 && core_edges - credit_times[0] > 12)
      void'(credit_times.pop_front());
    return 8 - outstanding - credit_times.size();
  endfunction

  function automatic void drop_replies();
    for (int i = 0; i < reply_queue.size(); i++)
      reply_queue[i].optional = 1'b1;
    outstanding = 0;
    credit_times.delete();
  endfunction

  // Stale frame skip after a path is enabled, as timed READ_PATH replies show it
  localparam int SKIP_BOUND = 12;

  int     skip_path = 0;
  int     skip_stale_k = 0;
  int     skip_next_k = 0;
  int     skip_base = -1;
  longint skip_running = -1;
  longint skip_seen = -1;

  function automatic void check_skip_reply(input longint sent, input logic [35:0] data);
    int k, skipped;
    k = int'(data[13:8]);
    skipped = int'(data[7:0]);
    if (!data[14]) begin
      if (skip_running >= 0)
        fail($sformatf("path %0d stopped running while enabled", skip_path));
      return;
    end
    if (skip_running < 0)
      skip_running = sent;

    if (k == skip_stale_k) begin
      if (skip_base < 0)
        skip_base = skipped;
      else if (skipped != skip_base)
        fail($sformatf("path %0d on stale frame %0d with %0d skips, expected %0d",
                       skip_path, k, skipped, skip_base));
      if (sent - skip_running >= SKIP_BOUND)
        fail($sformatf("path %0d still on stale frame %0d %0d cycles after it showed running, bound %0d",
                       skip_path, k, sent - skip_running, SKIP_BOUND));
    end else if (k == skip_next_k) begin
      if (skip_seen < 0)
        skip_seen = sent;
      if (skip_base >= 0 && skipped != saturate(skip_base + 1))
        fail($sformatf("path %0d skipped frame %0d with skip count %0d, expected %0d",
                       skip_path, skip_stale_k, skipped, saturate(skip_base + 1)));
    end else begin
      fail($sformatf("path %0d on frame %0d, expected stale frame %0d or the next one",
                     skip_path, k, skip_stale_k));
    end
  endfunction

  function automatic void check_reply(input logic [65:0] b);
    reply_t r;
    int missing;
    if (b[65:64] !== 2'b01) begin
      fail($sformatf("slot 31 returned block %h, neither idle nor a reply", b));
      return;
    end
    while (reply_queue.size() > 0 && reply_queue[0].optional && reply_queue[0].tag != b[55:48])
      void'(reply_queue.pop_front());
    if (reply_queue.size() == 0) begin
      fail($sformatf("reply %h with no command outstanding", b[63:0]));
      return;
    end

    // Report replies that never came and carry on from the one that did
    missing = 0;
    if (reply_queue[0].tag != b[55:48])
      for (int k = 1; k < reply_queue.size() && missing == 0; k++)
        if (reply_queue[k].tag == b[55:48] && reply_queue[k].op == b[63:56])
          missing = k;
    repeat (missing) begin
      r = reply_queue.pop_front();
      fail($sformatf("no reply for command opcode %h tag %h", r.op, r.tag));
      if (!r.optional)
        outstanding--;
    end
    r = reply_queue.pop_front();
    replies_checked++;
    if (!r.optional) begin
      outstanding--;
      credit_times.push_back(core_edges);
    end
    if (b[63:56] !== r.op || b[55:48] !== r.tag)
      fail($sformatf("reply %h: expected opcode %h tag %h", b[63:0], r.op, r.tag));
    else if (b[47:44] !== r.status)
      fail($sformatf("reply %h (opcode %h): status %0d, expected %0d", b[63:0], r.op, b[47:44], r.status));
    else if (b[43:36] !== r.discards)
      fail($sformatf("reply %h (opcode %h): discard count %0d, expected %0d", b[63:0], r.op, b[43:36], r.discards));
    else if (r.op == OP_READ_PATH && r.mask[23:16] == 8'hFF && b[23:16] !== r.data[23:16])
      fail($sformatf("READ_PATH tag %h: buffer overflow counter %0d, expected %0d", r.tag, b[23:16], r.data[23:16]));
    else if (r.op == OP_READ_PATH && r.mask[7:0] == 8'hFF && b[7:0] !== r.data[7:0])
      fail($sformatf("READ_PATH tag %h: skipped-frame counter %0d, expected %0d", r.tag, b[7:0], r.data[7:0]));
    else if ((b[35:0] & r.mask) !== (r.data & r.mask))
      fail($sformatf("reply %h (opcode %h): data %h, expected %h under mask %h",
                     b[63:0], r.op, b[35:0], r.data, r.mask));
    else if (r.timed)
      check_skip_reply(longint'(r.sent), b[35:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver

  int  slot_source [32];
  bit  rx_on = 1'b0;
  longint core_accept_edge = 1 << 40;
  bit  want_core_reset = 1'b1;
  logic [31:0] junk_state = 32'h1D2C_3B4A;
  int  collide_mode = 0;
  int  consecutive_left = 0;
  bit  context_in_last_cycle = 1'b0;
  int  collide_ctx = 0;
  int  collide_slot = 0;
  bit  idle31_once = 1'b0;
  bit  ingress_bursts = 1'b0;

  function automatic logic [65:0] junk_block();
    junk_state = mix32(junk_state + 32'h9E37_79B9);
    return {junk_state[1:0], junk_state, mix32(junk_state)};
  endfunction

  function automatic void ingress_cycle();
    bit used [2];
    int slot [2];
    logic [65:0] block [2];
    int seq [2];
    int lanes, ctx0, ctx;
    bit accepted;
    command_t c;

    // Apply the reset level asked for by the scenario
    if (rst_core_n == want_core_reset) begin
      rst_core_n = !want_core_reset;
      if (trace_on)
        $display("TR RST core %0d %0d", want_core_reset, core_edges + 1);
      if (!want_core_reset)
        core_accept_edge = core_edges + 3;
    end
    accepted = rst_core_n && (core_edges + 1 >= core_accept_edge);

    used[0] = 1'b0;
    used[1] = 1'b0;
    seq[0] = 0;
    seq[1] = 0;
    lanes = 0;

    if (probe_queue.size() > 0) begin
      // Probe commands take the cycle, the calendar waits
      c = probe_queue.pop_front();
      used[0] = 1'b1;
      slot[0] = 31;
      block[0] = {2'b01, issue_command(c, accepted)};
    end else if (double_command_once && commands_on && accepted && command_queue.size() >= 2 &&
                 (double_at_outstanding >= 0 ? outstanding == double_at_outstanding : command_room() >= 2)) begin
      // Two commands in one cycle, lane 0 first
      double_command_once = 1'b0;
      for (int l = 0; l < 2; l++) begin
        c = command_queue.pop_front();
        used[l] = 1'b1;
        slot[l] = 31;
        block[l] = {2'b01, issue_command(c, accepted)};
      end
    end else if (rx_on && ingress_bursts) begin
      burst_cycle(accepted, used, slot, block, seq);
    end else if (rx_on) begin
      calendar_credit += 25;
      while (calendar_credit >= 16 && lanes < 2) begin
        calendar_credit -= 16;
        slot[lanes] = calendar_position;
        calendar_position = (calendar_position + 1) % 20;
        calendar_lane = lanes;
        if (slot_source[slot[lanes]] >= 0) begin
          // A generator with no blocks left runs on with its slot silent
          ctx = slot_source[slot[lanes]];
          block[lanes] = gen_next(ctx);
          seq[lanes] = emitted_seq;
          used[lanes] = gen_blocks_left[ctx] != 0;
          if (gen_blocks_left[ctx] > 0)
            gen_blocks_left[ctx]--;
        end else if (slot_source[slot[lanes]] == -1) begin
          block[lanes] = junk_block();
          used[lanes] = 1'b1;
        end
        lanes++;
      end
      if (lanes == 1) begin
        if (consecutive_left > 0 && context_in_last_cycle && !(used[0] && slot[0] == collide_slot)) begin
          used[1] = 1'b1;
          slot[1] = collide_slot;
          block[1] = gen_next(collide_ctx);
          seq[1] = emitted_seq;
          consecutive_left--;
        end else if (collide_mode != 0 && used[0] && slot[0] == RX_SLOT[collide_ctx]) begin
          used[1] = 1'b1;
          slot[1] = (collide_mode == 1) ? RX_SLOT[collide_ctx] : collide_slot;
          block[1] = BAD_BLOCK;
          collide_mode = 0;
        end else if (commands_on && accepted && command_queue.size() > 0 &&
                     (command_queue[0].forced || command_room() > 0)) begin
          c = command_queue.pop_front();
          used[1] = 1'b1;
          slot[1] = 31;
          block[1] = {2'b01, issue_command(c, accepted)};
        end else if (idle31_once) begin
          idle31_once = 1'b0;
          used[1] = 1'b1;
          slot[1] = 31;
          block[1] = IDLE_BLOCK;
        end else if (core_edges % 8 == 3) begin
          used[1] = 1'b1;
          slot[1] = 20 + int'(junk_state[7:0]) % 11;
          block[1] = junk_block();
        end
      end
    end

    context_in_last_cycle = (used[0] && slot[0] == RX_SLOT[collide_ctx]) || (used[1] && slot[1] == RX_SLOT[collide_ctx]);

    // Drive both lanes
    for (int l = 0; l < 2; l++) begin
      rx_valid[l] = used[l];
      rx_slot[5 * l +: 5] = used[l] ? 5'(slot[l]) : 5'd0;
      rx_block[66 * l +: 66] = used[l] ? block[l] : 66'd0;
      if (trace_on && used[l])
        $display("TR RX %0d %0d %0d %017h", core_edges + 1, l, slot[l], block[l]);
    end

    // Follow what the design takes, lane 0 first
    if (!accepted)
      return;
    ctx0 = -1;
    for (int l = 0; l < 2; l++) begin
      if (!used[l] || slot[l] >= 20 || !islot_en[slot[l]])
        continue;
      ctx = islot_ctx[slot[l]];
      if (l == 1 && ctx == ctx0) begin
        m_drops = saturate(m_drops + 1);
        continue;
      end
      if (l == 0)
        ctx0 = ctx;
      model_block(ctx, block[l], seq[l]);
    end
    model_silence();
  endfunction

  always @(negedge clk_core)
    if (clocks_on && !ports_manual)
      ingress_cycle();

  // ---------------------------------------------------------------------------
  // Throughput window at the ingress ports

  // 20 frames of 194 blocks, with a block of each slot every 12.8 core cycles
  localparam int MULTIFRAME_CYCLES = 49664;

  int     window_slot = -1;
  int     window_marks = 0;
  longint window_start = 0;
  longint window_cycles = 0;
  longint window_blocks = 0;

  function automatic bit is_frame_zero(input logic [65:0] b);
    return b[65:64] == 2'b10 && b[7:0] == 8'h4B && b[12:8] == 5'd0;
  endfunction

  // The window opens in the cycle that carries a frame 0 overhead block on window_slot
  // and closes, uncounted, in the cycle of the next one. A lane-1 block for the context
  // of lane 0 is dropped by the design, so it is not counted.
  always @(posedge clk_core) begin
    int  slot [2];
    int  ctx0;
    bit  mark;
    if (window_slot >= 0 && window_marks < 2) begin
      mark = 1'b0;
      for (int l = 0; l < 2; l++) begin
        slot[l] = rx_valid[l] ? int'(rx_slot[5 * l +: 5]) : -1;
        if (slot[l] == window_slot && is_frame_zero(rx_block[66 * l +: 66]))
          mark = 1'b1;
      end

      if (mark && window_marks == 0) begin
        window_marks = 1;
        window_start = core_edges;
        window_blocks = 0;
        note($sformatf("multiframe starts on slot %0d, throughput window opens", window_slot));
      end else if (mark) begin
        window_marks = 2;
        window_cycles = core_edges - window_start;
        note($sformatf("next multiframe starts on slot %0d, throughput window closes", window_slot));
      end

      if (window_marks == 1) begin
        ctx0 = -1;
        for (int l = 0; l < 2; l++) begin
          if (slot[l] < 0 || slot[l] >= 20 || !islot_en[slot[l]])
            continue;
          if (l == 1 && islot_ctx[slot[l]] == ctx0)
            continue;
          if (l == 0)
            ctx0 = islot_ctx[slot[l]];
          window_blocks++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress driver and checker

  int  egress_mode = 0;
  int  egress_phase = 0;
  bit  egress_pause [32];
  bit  egress_hold [8];
  bit  egress_held [8];
  bit  egress_no_replies = 1'b0;
  bit  egress_duplicate_once = 1'b0;
  bit  egress_fast = 1'b0;
  bit  egress_every_five = 1'b0;
  bit  tx_checks_on = 1'b0;
  bit  want_tx_reset = 1'b1;
  longint tx_neg = 0;
  longint core_window_until = -1;
  bit  request_valid [8][2];
  int  request_slot [8][2];
  bit  request_in_reset [8][2];
  bit  request_in_release [8][2];
  bit  probe_request = 1'b0;
  longint probe_neg = -1;
  int  latency_seen = -1;

  function automatic void path_reset(input int p);
    path_in_frame[p] = 1'b0;
    path_pos[p] = 0;
    path_crc[p] = 16'hFFFF;
    path_gap[p] = 0;
    path_completed[p] = 1'b0;
  endfunction

  function automatic void path_overhead(input int p, input logic [65:0] b);
    int number, seq;
    if (b[63:32] !== 32'd0 || b[15:13] !== 3'd0 || b[12:8] >= 20) begin
      fail($sformatf("path %0d: malformed overhead block %h", p, b));
      return;
    end
    number = int'(b[12:8]);
    if (b[31:16] !== path_crc[p])
      fail($sformatf("path %0d: overhead CRC %h, expected %h", p, b[31:16], path_crc[p]));
    if (newest_done < 0) begin
      fail($sformatf("path %0d: overhead before any frame was complete", p));
      return;
    end
    seq = newest_done - ((newest_done - number) % 20 + 20) % 20;

    // Entries queued before a restart may still carry the rest of an old frame
    if (path_first_low[p] >= 0 && seq < path_first_low[p] && path_leftover_allowed[p] > 0) begin
      note($sformatf("path %0d sends the rest of an old frame with number %0d", p, number));
      path_leftover[p] = 1'b1;
      path_in_frame[p] = 1'b1;
      path_pos[p] = 0;
      path_crc[p] = 16'hFFFF;
      return;
    end
    path_leftover[p] = 1'b0;

    // Frame order
    if (path_first_low[p] >= 0) begin
      if (seq < path_first_low[p] || seq > path_first_high[p])
        fail($sformatf("path %0d: first frame after restart is %0d, expected %0d..%0d",
                       p, seq, path_first_low[p], path_first_high[p]));
      path_first_low[p] = -1;
    end else begin
      if (path_last_seq[p] >= 0 && (seq < path_last_seq[p] ||
          (!path_relaxed[p] && seq != path_last_seq[p] + 1 && !(path_skip_once[p] && seq > path_last_seq[p]))))
        fail($sformatf("path %0d: frame %0d follows frame %0d", p, seq, path_last_seq[p]));
      path_skip_once[p] = 1'b0;
      if (newest_done - seq > 1)
        fail($sformatf("path %0d: frame %0d starts while frame %0d is already complete", p, seq, newest_done));
    end

    if (path_completed[p] && !path_relaxed[p]) begin
      path_transitions[p]++;
      if (path_gap[p] == 0)
        path_back_to_back[p]++;
    end
    path_relaxed[p] = 1'b0;
    path_in_frame[p] = 1'b1;
    path_pos[p] = 0;
    path_seq[p] = seq;
    path_number[p] = number;
    path_last_seq[p] = seq;
    path_crc[p] = 16'hFFFF;
    path_gap[p] = 0;
    path_completed[p] = 1'b0;
    path_frames[p]++;
    path_running_known[p] = 1'b1;
  endfunction

  function automatic void path_word(input int p, input logic [63:0] w);
    int x, sub, j, copy, ctx, in_sub, client, outcome;
    logic [16:0] e;
    logic [63:0] want;
    bit [1:0] frame;
    x = path_pos[p] + 1;
    path_pos[p] = x;
    path_crc[p] = crc16_word(path_crc[p], w);
    if (path_leftover[p]) begin
      if (x == path_leftover_allowed[p] + 1)
        fail($sformatf("path %0d: more than %0d positions of a frame from before the restart",
                       p, path_leftover_allowed[p]));
      if (x == DATA_BLOCKS)
        path_in_frame[p] = 1'b0;
      return;
    end
    sub = (x - 1) / 8;
    j = (x - 1) % 8;
    copy = copy_for(path_seq[p]);
    e = map_mem[copy][(p * 20 + path_number[p]) * 24 + sub];
    ctx = int'(e[15:13]);
    in_sub = int'(e[12:8]);
    client = int'(e[7:0]);

    // 0 idle word, 1 payload, 2 either
    if (!e[16]) begin
      outcome = 0;
    end else begin
      frame = frame_state[ctx][path_seq[p] % 8192];
      if (tx_edges < client_unsure_until[client] || frame == 2'd2)
        outcome = 2;
      else
        outcome = (client_on[client] && frame == 2'd1) ? 1 : 0;
    end

    if (w === IDLE_WORD) begin
      if (outcome == 1)
        fail($sformatf("path %0d frame %0d position %0d: idle word, expected context %0d sub-slot %0d",
                       p, path_seq[p], x, ctx, in_sub));
      if (e[16])
        count_idle[client]++;
      words_idle++;
    end else begin
      want = payload(ctx, path_seq[p], in_sub * 8 + j);
      if (!e[16])
        fail($sformatf("path %0d frame %0d position %0d: %s for an unused entry",
                       p, path_seq[p], x, describe_word(w)));
      else if (w !== want)
        fail($sformatf("path %0d frame %0d position %0d: %s, expected context %0d frame %0d block %0d",
                       p, path_seq[p], x, describe_word(w), ctx, path_seq[p], in_sub * 8 + j));
      else if (outcome == 0)
        fail($sformatf("path %0d frame %0d position %0d: payload sent, expected an idle word (client %0d %s)",
                       p, path_seq[p], x, client, client_on[client] ? "frame incomplete" : "disabled"));
      if (e[16])
        count_delivered[client]++;
      words_delivered++;
    end

    // Follow the counts not yet written back
    if (e[16]) begin
      path_open_client[p] = client;
      if (w === IDLE_WORD)
        path_open_idle[p]++;
      else
        path_open_delivered[p]++;
    end
    if (x % 8 == 0) begin
      path_open_delivered[p] = 0;
      path_open_idle[p] = 0;
    end

    if (x == DATA_BLOCKS) begin
      path_in_frame[p] = 1'b0;
      path_completed[p] = 1'b1;
      path_gap[p] = 0;
    end
  endfunction

  function automatic void path_response(input int p, input logic [65:0] b);
    if (!path_in_frame[p]) begin
      if (b === IDLE_BLOCK)
        path_gap[p]++;
      else if (b[65:64] === 2'b10 && b[7:0] === 8'h4B)
        path_overhead(p, b);
      else
        fail($sformatf("path %0d: block %h between frames", p, b));
      return;
    end
    if (b[65:64] === 2'b01) begin
      path_word(p, b[63:0]);
    end else if (b === IDLE_BLOCK) begin
      if (!path_relaxed[p] && !path_leftover[p])
        fail($sformatf("path %0d: frame %0d abandoned at position %0d", p, path_seq[p], path_pos[p] + 1));
      path_in_frame[p] = 1'b0;
      path_open_delivered[p] = 0;
      path_open_idle[p] = 0;
      path_completed[p] = 1'b0;
      path_gap[p] = 1;
    end else begin
      fail($sformatf("path %0d frame %0d position %0d: block %h", p, path_seq[p], path_pos[p] + 1, b));
    end
  endfunction

  function automatic void check_responses(input int i);
    logic v;
    logic [65:0] b;
    int slot, p, first_path;
    bit window;
    window = (tx_edges <= core_window_until);
    first_path = -1;
    for (int l = 0; l < 2; l++) begin
      v = tx_blk_valid[l];
      b = tx_blk[66 * l +: 66];
      if (tx_reset_at_edge) begin
        if (v !== 1'b0)
          fail($sformatf("lane %0d: tx_blk_valid %b during transmit reset", l, v));
        continue;
      end
      if (!request_valid[i][l]) begin
        if (v !== 1'b0)
          fail($sformatf("lane %0d: tx_blk_valid %b without a request", l, v));
        continue;
      end
      slot = request_slot[i][l];
      if (v === 1'b1 && trace_on)
        $display("TR TX %0d %0d %0d %017h", tx_edges + 1, l, slot, b);
      if (request_in_reset[i][l]) begin
        if (v !== 1'b0 && !(v === 1'b1 && b === IDLE_BLOCK))
          fail($sformatf("lane %0d: request made in reset answered with %b %h", l, v, b));
        continue;
      end
      if (request_in_release[i][l]) begin
        if (v !== 1'b0)
          fail($sformatf("lane %0d: request in the first two edges after reset answered with %b %h", l, v, b));
        continue;
      end

      if (slot == 31) begin
        if (v !== 1'b1)
          fail($sformatf("lane %0d: slot 31 request not answered", l));
        else if (b === IDLE_BLOCK)
          ;
        else if (l == 1 && request_valid[i][0] && request_slot[i][0] == 31)
          fail($sformatf("lane 1: reply %h while lane 0 also asked for slot 31", b));
        else
          check_reply(b);
        continue;
      end

      if (slot < 20 && (eslot_en[slot] || (window && eslot_en_before[slot]))) begin
        p = eslot_en[slot] ? eslot_path[slot] : eslot_path_before[slot];
        if (window && v === 1'b0) begin
          if (b !== 66'd0)
            fail($sformatf("lane %0d: tx_blk %h with tx_blk_valid low", l, b));
        end else if (v !== 1'b1) begin
          fail($sformatf("lane %0d: FGU slot %0d request not answered", l, slot));
        end else if (l == 1 && p == first_path) begin
          if (b !== IDLE_BLOCK)
            fail($sformatf("lane 1: %h for path %0d while lane 0 asked for it too", b, p));
        end else begin
          path_response(p, b);
        end
        if (l == 0)
          first_path = p;
        continue;
      end

      if (v !== 1'b0 || b !== 66'd0)
        if (!(window && v === 1'b1))
          fail($sformatf("lane %0d: slot %0d is no FGU slot but returned %b %h", l, slot, v, b));
    end
  endfunction

  function automatic bit is_fgu_slot(input int slot);
    return slot >= 0 && slot < 20 && eslot_en[slot];
  endfunction

  function automatic void egress_cycle();
    int i, p, slot;
    bit v [2];
    int s [2];

    // Responses to the requests of six cycles ago
    if (tx_checks_on && tx_neg >= 6)
      check_responses(int'((tx_neg - 6) % 8));
    if (probe_neg >= 0 && latency_seen < 0 && tx_blk_valid[0] === 1'b1)
      latency_seen = int'(tx_neg - probe_neg);

    // Apply the reset level asked for by the scenario
    if (rst_tx_n == want_tx_reset) begin
      rst_tx_n = !want_tx_reset;
      if (trace_on)
        $display("TR RST tx %0d %0d", want_tx_reset, tx_edges + 1);
    end

    // New requests
    v[0] = 1'b0;
    v[1] = 1'b0;
    s[0] = 0;
    s[1] = 0;
    if (probe_request) begin
      probe_request = 1'b0;
      probe_neg = tx_neg;
      v[0] = 1'b1;
      s[0] = 31;
    end else if (egress_mode == 1) begin
      v[0] = 1'b1;
      s[0] = 31;
    end else if (egress_mode == 2) begin
      for (int l = 0; l < 2; l++) begin
        slot = egress_every_five ? TX_CALENDAR_FIVE[2 * (egress_phase % 5) + l] : TX_CALENDAR[2 * egress_phase + l];
        if (egress_fast && 2 * egress_phase + l == 15)
          slot = TX_SLOT[2];
        if (slot < 0 || egress_pause[slot] || (slot == 31 && egress_no_replies))
          continue;
        if (is_fgu_slot(slot)) begin
          p = eslot_path[slot];
          if (egress_hold[p] && (!path_in_frame[p] || path_pos[p] % 8 == 0)) begin
            egress_held[p] = 1'b1;
            continue;
          end
        end
        v[l] = 1'b1;
        s[l] = slot;
      end
      egress_phase = (egress_phase + 1) % 10;
      if (egress_duplicate_once && v[0] && is_fgu_slot(s[0]) && !(v[1] && (s[1] == 31 || is_fgu_slot(s[1])))) begin
        egress_duplicate_once = 1'b0;
        v[1] = 1'b1;
        s[1] = s[0];
      end
    end else if (egress_mode == 3) begin
      v[0] = scripted_request(s[0]);
    end

    i = int'(tx_neg % 8);
    for (int l = 0; l < 2; l++) begin
      request_valid[i][l] = v[l];
      request_slot[i][l] = s[l];
      request_in_reset[i][l] = !rst_tx_n;
      // The reset synchroniser holds the transmit side for two edges after rst_tx_n rises
      request_in_release[i][l] = rst_tx_n && tx_edges_released < 2;
      tx_req_valid[l] = v[l];
      tx_req_slot[5 * l +: 5] = v[l] ? 5'(s[l]) : 5'd0;
      if (trace_on && v[l])
        $display("TR RQ %0d %0d %0d", tx_edges + 1, l, s[l]);
    end
    tx_neg++;
  endfunction

  always @(negedge clk_tx)
    if (clocks_on && !ports_manual)
      egress_cycle();

  // ---------------------------------------------------------------------------
  // Scenario building blocks

  task automatic wait_core(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_tx(input int n);
    repeat (n) @(negedge clk_tx);
  endtask

  function automatic command_t make_command(input logic [7:0] op, input logic [47:0] operands,
                                            input logic [3:0] kind, input logic [3:0] status,
                                            input logic [35:0] data);
    command_t c;
    c.op = op;
    c.operands = operands;
    c.kind = kind;
    c.status = status;
    c.data = data;
    c.mask = '1;
    c.forced = 1'b0;
    return c;
  endfunction

  task automatic command(input logic [7:0] op, input logic [47:0] operands, input logic [3:0] kind,
                         input logic [3:0] status, input logic [35:0] data);
    command_queue.push_back(make_command(op, operands, kind, status, data));
  endtask

  task automatic write_islot(input int slot, input bit enable, input int ctx);
    command(OP_WRITE_ISLOT, (48'(ctx) << 16) | (48'(enable) << 8) | 48'(slot), KIND_ISLOT,
            slot < 20 ? 4'd0 : 4'd1, 36'd0);
  endtask

  function automatic command_t eslot_command(input int slot, input bit enable, input int path);
    return make_command(OP_WRITE_ESLOT, (48'(path) << 16) | (48'(enable) << 8) | 48'(slot), KIND_ESLOT,
                        slot < 20 ? 4'd0 : 4'd1, 36'd0);
  endfunction

  task automatic write_eslot(input int slot, input bit enable, input int path);
    command_queue.push_back(eslot_command(slot, enable, path));
  endtask

  task automatic write_map(input int word, input logic [16:0] odd, input logic [16:0] even);
    command(OP_WRITE_MAP, (48'(word) << 34) | (48'(odd) << 17) | 48'(even), KIND_WRITE_MAP, 4'd0, 36'd0);
  endtask

  task automatic read_map(input int word, input bit standby);
    command(OP_READ_MAP, (48'(standby) << 45) | (48'(word) << 34), KIND_READ_MAP, 4'd0, 36'd0);
  endtask

  task automatic write_client(input int client, input bit enable, input bit clear);
    command(OP_WRITE_CLIENT, (48'(clear) << 9) | (48'(enable) << 8) | 48'(client), KIND_WRITE_CLIENT, 4'd0, 36'd0);
  endtask

  task automatic read_client(input int client);
    command(OP_READ_CLIENT, 48'(client), KIND_READ_CLIENT, 4'd0, 36'd0);
  endtask

  task automatic arm_swap();
    command(OP_ARM_SWAP, 48'd0, KIND_SWAP, 4'd0, 36'd0);
  endtask

  task automatic read_status(input int ctx);
    command(OP_READ_STATUS, 48'(ctx), KIND_STATUS, 4'd0, 36'd0);
  endtask

  // READ_STATUS with fixed context fields
  task automatic read_status_fixed(input int ctx, input int state, input bit aligned, input bit declared,
                                   input int crc_errors, input int frame_errors);
    command(OP_READ_STATUS, 48'(ctx), KIND_STATUS_FIXED, 4'd0,
            {16'd0, 8'(frame_errors), 8'(crc_errors), declared, aligned, 2'(state)});
  endtask

  task automatic read_path(input int path);
    command(OP_READ_PATH, 48'(path), KIND_PATH, 4'd0, 36'd0);
  endtask

  task automatic write_map_copy(input int id);
    logic [16:0] even, odd;
    for (int w = 0; w < MAP_WORDS; w++) begin
      even = map_entry(id, (2 * w) / 480, ((2 * w) / 24) % 20, (2 * w) % 24);
      odd = map_entry(id, (2 * w + 1) / 480, ((2 * w + 1) / 24) % 20, (2 * w + 1) % 24);
      write_map(w, odd, even);
    end
  endtask

  task automatic wait_replies(input int limit_cycles);
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
      busy = command_queue.size() > 0;
      foreach (reply_queue[i])
        if (!reply_queue[i].optional)
          busy = 1'b1;
    end while (busy && cycles < limit_cycles);
    if (busy)
      fail($sformatf("%0d commands and %0d replies still pending after %0d cycles",
                     command_queue.size(), reply_queue.size(), limit_cycles));
  endtask

  task automatic wait_gen(input int c, input int seq, input int pos);
    while (gen_seq[c] < seq || (gen_seq[c] == seq && gen_pos[c] < pos))
      @(negedge clk_core);
  endtask

  task automatic wait_egress(input int seq);
    bit behind;
    do begin
      @(negedge clk_tx);
      behind = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_last_seq[p] < seq)
          behind = 1'b1;
    end while (behind);
  endtask

  task automatic core_reset(input int cycles);
    note("core reset asserted");
    want_core_reset = 1'b1;
    @(negedge clk_core);
    model_core_reset();
    discards = 0;
    // Paths stay disabled until the swap that follows the reset, so frames keep their copy
    map_active = 0;
    swap_pending = 1'b0;
    for (int s = 0; s < 20; s++) begin
      eslot_en_before[s] = eslot_en[s];
      eslot_path_before[s] = eslot_path[s];
      eslot_en[s] = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      client_on[k] = 1'b0;
      client_unsure_until[k] = tx_edges + 20;
    end
    for (int p = 0; p < 8; p++) begin
      path_relaxed[p] = 1'b1;
      path_skips[p] = 0;
      path_running_known[p] = 1'b0;
    end
    core_window_until = tx_edges + 16;
    command_queue.delete();
    drop_replies();
    wait_core(cycles);

    // The transmit side loses the counts of the sub-slots in progress when it takes the reset
    for (int p = 0; p < 8; p++) begin
      count_delivered[path_open_client[p]] -= path_open_delivered[p];
      count_idle[path_open_client[p]] -= path_open_idle[p];
      path_open_delivered[p] = 0;
      path_open_idle[p] = 0;
    end

    // Either reset restarts every path's CRC accumulator
    for (int p = 0; p < 8; p++)
      path_crc[p] = 16'hFFFF;
  endtask

  task automatic tx_reset_assert();
    note("transmit reset asserted");
    want_tx_reset = 1'b1;
    @(negedge clk_tx);
    @(negedge clk_tx);
    for (int p = 0; p < 8; p++) begin
      path_reset(p);
      path_relaxed[p] = 1'b1;
    end
    drop_replies();
  endtask

  task automatic tx_reset_release();
    int first, low, high, skips;
    predict_restart(first, low, high, skips);
    want_tx_reset = 1'b0;
    @(negedge clk_tx);
    note($sformatf("transmit reset released, readers restart at frame %0d (%0d skipped)", first, skips));
    for (int p = 0; p < 8; p++) begin
      path_first_low[p] = low;
      path_first_high[p] = high;
      if (path_enabled(p))
        path_skips[p] = (skips < 0 || path_skips[p] < 0) ? -1 : path_skips[p] + skips;
    end
  endtask

  // Rewrite each ingress slot entry while its context is in mid-frame, away from overhead blocks
  task automatic write_islots_safely();
    bit written [8];
    int left;
    int slot [8];
    // Take each context's slot from the generator, which may have moved it
    for (int c = 0; c < 8; c++) begin
      written[c] = 1'b0;
      slot[c] = RX_SLOT[c];
      for (int s = 0; s < 20; s++)
        if (slot_source[s] == c)
          slot[c] = s;
    end
    left = 8;
    while (left > 0) begin
      for (int c = 0; c < 8; c++)
        if (!written[c] && gen_pos[c] >= 10 && gen_pos[c] <= 120) begin
          write_islot(slot[c], 1'b1, c);
          written[c] = 1'b1;
          left--;
        end
      @(negedge clk_core);
    end
  endtask

  // Gate-level runs start every variable without an initialiser at random, so clear them here
  task automatic clear_bench_state();
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 8192; k++)
        frame_state[c][k] = 2'd0;
      m_expect[c] = 0;
      m_seq[c] = 0;
      m_crc[c] = 16'hFFFF;
      m_prev_number[c] = 0;
      m_prev_index[c] = 0;
      m_last_edge[c] = 0;
      m_overhead_edge[c] = 0;
      gen_wait[c] = 0;
      gen_seq[c] = 0;
      gen_pos[c] = 0;
      gen_idles[c] = 0;
      gen_extra_count[c] = 0;
      gen_break_pos[c] = 0;
      gen_crc[c] = 16'hFFFF;
      gen_prev_crc[c] = 16'h0000;
      path_seq[c] = 0;
      path_number[c] = 0;
      path_first_high[c] = 0;
      path_frames[c] = 0;
      path_transitions[c] = 0;
      path_back_to_back[c] = 0;
      path_running_known[c] = 1'b0;
      path_skips[c] = 0;
      egress_held[c] = 1'b0;
      path_leftover_allowed[c] = 0;
      path_leftover[c] = 1'b0;
      path_skip_once[c] = 1'b0;
    end
    for (int s = 0; s < 20; s++) begin
      islot_ctx[s] = 0;
      eslot_en[s] = 1'b0;
      eslot_path[s] = 0;
      eslot_en_before[s] = 1'b0;
      eslot_path_before[s] = 0;
    end
    for (int k = 0; k < 256; k++) begin
      count_delivered[k] = 0;
      count_idle[k] = 0;
    end
    for (int i = 0; i < 8; i++)
      for (int l = 0; l < 2; l++) begin
        request_valid[i][l] = 1'b0;
        request_slot[i][l] = 0;
        request_in_reset[i][l] = 1'b0;
        request_in_release[i][l] = 1'b0;
      end
  endtask

  task automatic write_islot_when_safe(input int c, input bit enable);
    while (!(gen_pos[c] >= 10 && gen_pos[c] <= 120))
      @(negedge clk_core);
    write_islot(RX_SLOT[c], enable, c);
  endtask

  task automatic bring_up();
    clear_bench_state();
    want_core_reset = 1'b1;
    want_tx_reset = 1'b1;
    if (trace_on) begin
      $display("TR RST core 1 0");
      $display("TR RST tx 1 0");
    end
    clocks_on = 1'b1;
    for (int s = 0; s < 32; s++) begin
      slot_source[s] = -1;
      egress_pause[s] = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      slot_source[RX_SLOT[c]] = c;
      gen_on[c] = 1'b0;
      gen_pattern[c] = 0;
      gen_extra_seq[c] = -1;
      gen_bad_crc_a[c] = -1;
      gen_bad_crc_b[c] = -1;
      gen_break_seq[c] = -1;
      gen_late_seq[c] = -1;
      gen_late_count[c] = 0;
      gen_late_lane[c] = 0;
      gen_blocks_left[c] = -1;
      path_watched[c] = 1'b1;
      path_last_seq[c] = -1;
      path_first_low[c] = -1;
      path_relaxed[c] = 1'b0;
      egress_hold[c] = 1'b0;
      path_reset(c);
    end
    model_core_reset();
    for (int k = 0; k < 256; k++) begin
      client_on[k] = 1'b0;
      client_unsure_until[k] = 0;
    end
    rx_on = 1'b1;
    wait_tx(4);
    tx_checks_on = 1'b1;
    wait_core(30);
    want_tx_reset = 1'b0;
    wait_tx(2);
    want_core_reset = 1'b0;
    wait_core(12);
    commands_on = 1'b1;

    // Measure the request-to-block latency on one lone request
    probe_request = 1'b1;
    wait_tx(16);
    if (latency_seen != 6)
      fail($sformatf("request to returned block took %0d cycles, expected 6", latency_seen));
  endtask

  task automatic configure_port(input int map_id);
    note("configuring slot tables, clients and map");
    egress_mode = 1;
    for (int c = 0; c < 8; c++)
      write_islot(RX_SLOT[c], 1'b1, c);
    for (int k = 0; k < 256; k++)
      write_client(k, client_planned_on(k), 1'b1);
    write_map_copy(map_id);
    arm_swap();
    read_status(0);
    for (int p = 0; p < 8; p++)
      write_eslot(TX_SLOT[p], 1'b1, p);
    wait_replies(40000);
    if (map_active != 1)
      fail("map copy 1 is not active after the first swap");
    egress_mode = 2;
    note("configuration done");
  endtask

  // Context 0 starts one frame early so that it becomes the reference
  task automatic start_traffic(input int first_seq, input int offset [8]);
    @(negedge clk_core);
    gen_start(0, first_seq - 1, 2);
    for (int c = 1; c < 8; c++)
      gen_start(c, first_seq, 2 + 194 + offset[c]);
    note($sformatf("traffic starts at frame %0d", first_seq));
  endtask

  task automatic hold_paths();
    for (int p = 0; p < 8; p++) begin
      egress_held[p] = 1'b0;
      egress_hold[p] = path_watched[p];
    end
    for (int p = 0; p < 8; p++)
      while (path_watched[p] && !egress_held[p])
        @(negedge clk_tx);
    wait_tx(100);
  endtask

  task automatic check_all_status();
    for (int c = 0; c < 8; c++)
      read_status(c);
    for (int p = 0; p < 8; p++)
      read_path(p);
    wait_replies(4000);
  endtask

  // Status after clean traffic
  task automatic check_clean_status();
    note("every context in SYNC and aligned, with no CRC or frame errors");
    for (int c = 0; c < 8; c++)
      read_status_fixed(c, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);
  endtask

  // Commands other than WRITE_CLIENT whose operand bits [8:0] would name a client and its
  // enable: enabled clients with bit 8 clear, disabled ones with bit 8 set. These commands
  // do not define those bits, so no client enable may change.
  task automatic send_client_lookalikes();
    logic [47:0] low;
    note("commands whose ignored operand bits name every client");
    for (int k = 0; k < 256; k++) begin
      low = (48'(!client_planned_on(k)) << 8) | 48'(k);
      case (k % 5)
        0: command(OP_NOP, low | 48'h0000_00F0_0600, KIND_FIXED, 4'd0, 36'd0);
        1: command(OP_READ_STATUS, low, KIND_STATUS, 4'd0, 36'd0);
        2: command(OP_READ_PATH, low, KIND_PATH, 4'd0, 36'd0);
        3: command(OP_READ_MAP, (48'(k * 7) << 34) | low, KIND_READ_MAP, 4'd0, 36'd0);
        default: command(8'h0A + 8'(k % 40), low, KIND_FIXED, 4'd3, 36'd0);
      endcase
    end
  endtask

  function automatic void report_pacing(output int transitions, output int back_to_back);
    transitions = 0;
    back_to_back = 0;
    for (int p = 0; p < 8; p++) begin
      transitions += path_transitions[p];
      back_to_back += path_back_to_back[p];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  int offsets_near [8] = '{0, 3, 6, 9, 12, 15, 18, 21};
  int offsets_edge [8] = '{0, 46, 46, 46, -46, -46, -46, -46};
  int offsets_wide [8] = '{0, 44, 44, 44, -44, -44, -44, -44};
  int offsets_align [8] = '{0, 5, 8, -20, 3, 10, 6, 12};
  int offsets_handover [8] = '{0, 2, 6, 9, 12, 15, 30, 6};
  int offsets_lineup [8] = '{0, 3, 5, 10, 18, 21, 36, 24};
  localparam int HANDOVER_FIRST_FRAME = 23;

  task automatic run_workload();
    int figure, transitions, back_to_back;
    bit rate_met;
    configure_port(0);
    start_traffic(10, offsets_near);
    wait_egress(12);
    send_client_lookalikes();

    // Measure over one whole multiframe, marked by context 0, the reference
    note("throughput window waits for the next multiframe");
    window_slot = RX_SLOT[0];
    wait (window_marks == 2);

    // Let every frame of the window leave on every path, all payloads checked
    wait_egress(gen_seq[0]);
    rate_met = window_cycles > 0 && window_blocks * 1000 >= 625 * window_cycles;
    figure = (errors == 0 && window_cycles > 0) ? int'(window_blocks * 1000 / window_cycles) : 0;
    note($sformatf("%0d FGU blocks in %0d cycles", window_blocks, window_cycles));
    $display("FIGURE fgu_blocks_per_kcycle %0d", figure);
    $display("FIGURE egress_latency_cycles %0d", latency_seen);
    if (window_cycles != MULTIFRAME_CYCLES)
      fail($sformatf("throughput window of %0d cycles, expected one multiframe of %0d",
                     window_cycles, MULTIFRAME_CYCLES));
    if (!rate_met || figure < 625)
      fail($sformatf("throughput %0d blocks in %0d cycles (figure %0d), goal 625 per 1000 cycles",
                     window_blocks, window_cycles, figure));

    note("holding egress at sub-slot ends to read client counts");
    hold_paths();
    for (int k = 0; k < 256; k++)
      read_client(k);
    write_client(7, 1'b1, 1'b1);
    read_client(7);
    wait_replies(4000);
    check_all_status();
    check_clean_status();
    report_pacing(transitions, back_to_back);
    note($sformatf("%0d frame transitions, %0d back to back", transitions, back_to_back));
  endtask

  task automatic run_ppm(input bit slow);
    int transitions, back_to_back;
    configure_port(0);
    start_traffic(10, offsets_near);
    wait_egress(20);
    check_all_status();
    check_clean_status();
    report_pacing(transitions, back_to_back);
    note($sformatf("%0d frame transitions, %0d back to back", transitions, back_to_back));
    if (transitions < 40)
      fail($sformatf("only %0d frame transitions seen", transitions));
    if (slow && back_to_back * 4 < transitions)
      fail("egress slower than ingress but frames are seldom back to back");
    if (!slow && back_to_back * 4 > transitions)
      fail("egress faster than ingress but frames are mostly back to back");
  endtask

  task automatic run_swap();
    int first, low, high, skips, pause_seq;
    configure_port(0);
    note("writing the standby copy");
    write_map_copy(1);
    wait_replies(40000);

    // Path 7 is enabled but never requested
    egress_pause[TX_SLOT[7]] = 1'b1;
    path_watched[7] = 1'b0;
    start_traffic(16, offsets_near);
    wait_egress(17);

    note("stalling path 1 for about 100 positions");
    egress_pause[TX_SLOT[1]] = 1'b1;
    wait_tx(1000);
    egress_pause[TX_SLOT[1]] = 1'b0;

    wait_egress(18);

    // Hold path 0 at a sub-slot end of frame 19 until the swap completes. Its reader
    // stalls with a full FIFO, and the swap abandons the frame part way.
    note("holding path 0 in mid-frame");
    while (!(path_last_seq[0] == 19 && path_in_frame[0] && path_pos[0] >= 40 && path_pos[0] <= 120))
      @(negedge clk_tx);
    path_watched[0] = 1'b0;
    egress_held[0] = 1'b0;
    egress_hold[0] = 1'b1;
    while (!egress_held[0])
      @(negedge clk_tx);
    note($sformatf("path 0 held at position %0d of frame %0d", path_pos[0], path_seq[0]));

    while (path_last_seq[2] < 20)
      @(negedge clk_tx);
    if (path_last_seq[1] != 19 || path_pos[1] > 150)
      fail($sformatf("path 1 is at frame %0d position %0d when path 2 starts frame 20",
                     path_last_seq[1], path_pos[1]));
    note("arming the swap between path 2 and path 1 frame starts");
    arm_swap();
    write_map(5, 17'h1_2345, 17'h0_6789);
    read_status(0);
    read_map(100, 1'b0);
    read_map(100, 1'b1);
    wait_replies(4000);
    if (swap_frame != 40)
      fail($sformatf("bench expected the swap at frame 40, got %0d", swap_frame));

    wait_egress(41);
    while (newest_done < swap_frame + 2)
      @(negedge clk_core);
    wait_core(200);
    swap_pending = 1'b0;
    map_active = copy_after;
    note("swap complete, map writes open again");
    read_status(0);
    write_map(5, 17'h1_2345, 17'h0_6789);
    read_map(5, 1'b1);
    read_map(5, 1'b0);
    wait_replies(4000);

    // Path 7 restarted at completion. Its queued entries (four words and the head word)
    // may still hold an old frame, and its late start may skip one frame by the stale rule.
    note("requesting path 7 again");
    predict_restart(first, low, high, skips);
    path_watched[7] = 1'b1;
    path_leftover_allowed[7] = 10;
    path_first_low[7] = swap_frame + 1;
    path_first_high[7] = first;
    path_skip_once[7] = 1'b1;
    path_skips[7] = -1;
    egress_pause[TX_SLOT[7]] = 1'b0;

    // Path 0 sends the rest of the held frame from its queued words, abandons it and
    // restarts like path 7.
    note("requesting path 0 again");
    path_watched[0] = 1'b1;
    path_relaxed[0] = 1'b1;
    path_first_low[0] = swap_frame + 1;
    path_first_high[0] = first;
    path_skip_once[0] = 1'b1;
    path_skips[0] = -1;
    egress_hold[0] = 1'b0;

    // Pause every slot for 200 blocks after one frame, so that every path waits for the
    // next frame with its FIFO empty. The abandoned frame leaves path 0's pointers to
    // meet at an odd entry there.
    pause_seq = gen_seq[0] + 2;
    for (int c = 0; c < 8; c++) begin
      gen_extra_seq[c] = pause_seq;
      gen_extra_count[c] = 200;
    end
    note($sformatf("every slot pauses for 200 blocks after frame %0d", pause_seq));
    wait_egress(first + 2);
    wait_egress(pause_seq + 2);
    check_all_status();
    check_clean_status();
    swap_in_one_multiframe();
  endtask

  // A swap armed while every running path reads a frame of the first multiframe (frames
  // 60 to 79 here). Each path votes for the multiframe after its own, so the swap takes
  // effect at frame 80, and frames 80 on read the other copy.
  task automatic swap_in_one_multiframe();
    int low, top;
    note("writing word 5 of the standby copy back to its planned entries");
    write_map(5, map_entry(0, 0, 0, 11), map_entry(0, 0, 0, 10));
    wait_replies(4000);
    do begin
      @(negedge clk_tx);
      low = 1 << 30;
      top = -1;
      for (int p = 0; p < 8; p++)
        if (path_enabled(p) && path_running_known[p]) begin
          low = (path_last_seq[p] < low) ? path_last_seq[p] : low;
          top = (path_last_seq[p] > top) ? path_last_seq[p] : top;
        end
    end while (low < 61);
    if (top > 77)
      fail($sformatf("paths spread over frames %0d to %0d when arming within one multiframe", low, top));
    note($sformatf("arming a swap while the paths read frames %0d to %0d", low, top));
    arm_swap();
    read_status(0);
    wait_replies(4000);
    if (swap_frame != 80)
      fail($sformatf("bench expected the second swap at frame 80, got %0d", swap_frame));

    wait_egress(82);
    while (newest_done < swap_frame + 2)
      @(negedge clk_core);
    wait_core(200);
    swap_pending = 1'b0;
    map_active = copy_after;
    note("second swap complete");
    read_map(5, 1'b0);
    read_map(5, 1'b1);
    read_status(0);
    wait_replies(4000);
    check_all_status();
    check_clean_status();
  endtask

  task automatic run_reset_core();
    command_t c;
    configure_port(0);
    start_traffic(10, offsets_near);
    wait_egress(12);
    note("holding egress to read client counts before the core reset");
    hold_paths();
    for (int k = 0; k < 256; k++)
      read_client(k);
    wait_replies(4000);
    wait_gen(0, 13, 100);
    core_reset(40);

    // Send commands on the first three edges after release, the first two meet the synchronised reset
    c.op = OP_NOP;
    c.operands = 48'd0;
    c.kind = KIND_FIXED;
    c.status = 4'd0;
    c.data = 36'd0;
    c.mask = '1;
    c.forced = 1'b1;
    probe_queue.push_back(c);
    probe_queue.push_back(c);
    c.op = OP_READ_STATUS;
    c.kind = KIND_STATUS;
    probe_queue.push_back(c);
    want_core_reset = 1'b0;
    wait_core(4);
    note("core reset released");
    wait_replies(4000);

    note("reconfiguring after the core reset");
    pair_after_reset();
    for (int k = 0; k < 256; k++)
      write_client(k, client_planned_on(k), 1'b0);
    for (int k = 0; k < 256; k++)
      read_client(k);
    read_map(0, 1'b1);
    read_map(777, 1'b1);
    read_map(1919, 1'b1);
    arm_swap();
    read_status(0);
    wait_replies(4000);
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b1;
    wait_tx(20);
    for (int p = 0; p < 8; p++)
      write_eslot(TX_SLOT[p], 1'b1, p);
    wait_replies(4000);
    wait_tx(20);
    for (int p = 0; p < 8; p++) begin
      egress_pause[TX_SLOT[p]] = 1'b0;
      egress_hold[p] = 1'b0;
    end
    check_pair_aligned();

    wait_egress(gen_seq[0] + 3);
    check_all_status();
    check_clean_status();
    core_reset_requested();
    core_resets_after_tx();
  endtask

  task automatic run_reset_tx();
    configure_port(0);
    short_tx_resets();
    tx_resets_meet_map_read();
    start_traffic(10, offsets_near);
    wait_egress(12);
    wait_replies(4000);
    wait_gen(0, 13, 40);
    tx_reset_assert();
    wait_gen(0, 13, 150);
    tx_reset_release();
    wait_egress(16);
    check_all_status();
    restart_every_path();
    check_clean_status();
  endtask

  task automatic run_align();
    gen_pattern[1] = 1;
    gen_pattern[2] = 2;
    gen_pattern[3] = 3;
    gen_bad_crc_a[4] = 15;
    gen_bad_crc_b[4] = 16;
    gen_break_seq[6] = 15;
    gen_break_pos[6] = 50;
    gen_extra_seq[5] = 16;
    gen_extra_count[5] = 60;
    for (int c = 0; c < 8; c++)
      if (c != 5) begin
        gen_extra_seq[c] = 18;
        gen_extra_count[c] = 60;
      end
    // Overhead blocks with the reference's frame number, about 150 blocks into the
    // reference's frame, once on each lane
    gen_late_seq[2] = 19;
    gen_late_count[2] = 150;
    gen_late_lane[2] = 0;
    gen_late_seq[1] = 20;
    gen_late_count[1] = 150;
    gen_late_lane[1] = 1;
    configure_port(0);
    start_traffic(13, offsets_align);
    wait_egress(14);
    note("slot of context 7 disabled for two frames");
    wait_gen(7, 14, 0);
    write_islot_when_safe(7, 1'b0);
    wait_gen(7, 15, 0);
    read_status(7);
    wait_gen(7, 16, 0);
    write_islot_when_safe(7, 1'b1);
    wait_gen(5, 18, 100);
    note("context 5 is outside the window");
    read_status(5);
    read_status(6);
    wait_replies(4000);
    wait_gen(2, 20, 4);
    note("context 2 started frame 20 about 150 blocks behind the reference");
    read_status_fixed(2, 2, 1'b0, 1'b1, 0, 0);
    wait_gen(1, 21, 4);
    note("context 1 started frame 21 about 150 blocks behind the reference");
    read_status_fixed(1, 2, 1'b0, 1'b1, 0, 0);
    wait_replies(4000);
    wait_egress(22);
    check_all_status();

    note("error counts and alignment at the end");
    read_status_fixed(0, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(1, 2, 1'b0, 1'b1, 0, 0);
    read_status_fixed(2, 2, 1'b0, 1'b1, 0, 0);
    read_status_fixed(3, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(4, 2, 1'b1, 1'b0, 2, 0);
    read_status_fixed(5, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(6, 2, 1'b1, 1'b0, 0, 1);
    read_status_fixed(7, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);
  endtask

  task automatic run_wrap();
    configure_port(2);
    start_traffic(16, offsets_wide);
    wait_egress(18);
    note("transmit reset timed for the largest reader lag");
    wait_gen(4, 20, 100);
    tx_reset_assert();
    wait_gen(4, 20, 180);
    tx_reset_release();
    wait_egress(42);
    check_all_status();
    check_clean_status();
  endtask

  task automatic run_skew();
    configure_port(2);
    start_traffic(10, offsets_edge);
    wait_egress(12);

    note("late restart just before the earliest slot starts frame 15");
    wait_gen(4, 14, 120);
    tx_reset_assert();
    wait_gen(4, 14, 184);
    tx_reset_release();
    wait_egress(16);

    note("restart after the earliest slot started frame 19");
    wait_gen(4, 18, 150);
    tx_reset_assert();
    wait_gen(4, 19, 38);
    tx_reset_release();
    wait_egress(21);
    check_all_status();
    check_clean_status();
  endtask

  // Blocks that context c still sends so that its silence limit falls just before the next
  // overhead block of context next, held back by extra idle blocks. Returns the cycles from
  // the limit to that block.
  function automatic int silence_lag(input int c, input int next, input int extra, output int last);
    int overhead_cycle;
    overhead_cycle = calendar_cycles_ahead(RX_SLOT[next], blocks_to_overhead(next) + extra + 1);
    last = 0;
    while (calendar_cycles_ahead(RX_SLOT[c], last + 1) + SILENCE_CYCLES < overhead_cycle)
      last++;
    if (last == 0)
      return -1;
    return overhead_cycle - calendar_cycles_ahead(RX_SLOT[c], last) - SILENCE_CYCLES;
  endfunction

  // The reference context 0 goes silent in frame 18 of a multiframe. Context 1, two blocks
  // behind it and next in line, sends its overhead block of frame 19 one or two cycles after
  // the silence limit ends (two at these offsets), so it is judged against the frozen position,
  // 115 blocks into frame 18, and is declared. The reference passes on to context 2. Context 0
  // comes back 40 blocks later than before, and both align again at frame 0.
  task automatic handover_on_silence();
    int frame, last, lag;
    frame = gen_seq[1] + (gen_pos[1] > 60 ? 1 : 0);
    while (frame % 20 != 18)
      frame++;
    wait_gen(1, frame, 40);
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));

    // Last block of context 0 before the silence
    lag = silence_lag(0, 1, 0, last);
    if (last < 20 || lag < 1 || lag > HANDOVER_CYCLES)
      fail($sformatf("bench: context 1's overhead block falls %0d cycles after the silence limit", lag));
    gen_blocks_left[0] = last;
    gen_extra_seq[0] = frame;
    gen_extra_count[0] = 40;
    note($sformatf("context 0 goes silent after data block %0d of frame %0d", gen_pos[0] + last - 2, frame));
    note($sformatf("context 1's overhead block of frame %0d comes %0d cycles after the silence limit", frame + 1, lag));

    // Status just inside the limit and just past it
    while (gen_blocks_left[0] != 0)
      @(negedge clk_core);
    wait_core(960);
    note("context 0 silent for 960 cycles, still in SYNC");
    read_status_fixed(0, 2, 1'b1, 1'b0, 0, 0);
    while (m_state[0] != 0)
      @(negedge clk_core);
    note("silence limit reached, context 0 in HUNT");
    read_status_fixed(0, 0, 1'b0, 1'b0, 0, 1);
    wait_replies(4000);

    wait_gen(1, frame + 1, 8);
    if (m_overhead_edge[1] - handover_edge != lag)
      fail($sformatf("bench: context 1's overhead block came %0d cycles after the silence limit, planned %0d",
                     m_overhead_edge[1] - handover_edge, lag));
    note("context 1 declared in the handover window, the reference moves to context 2");
    if (m_ref != 2)
      fail($sformatf("bench model: reference context %0d, expected 2", m_ref));
    read_status_fixed(1, 2, 1'b0, 1'b1, 0, 0);
    read_status_fixed(2, 2, 1'b1, 1'b0, 0, 0);
    gen_blocks_left[0] = -1;
    wait_replies(4000);

    wait_gen(0, frame + 1, 10);
    note("context 0 in PRESYNC");
    read_status_fixed(0, 1, 1'b0, 1'b0, 0, 1);
    wait_gen(0, frame + 2, 10);
    note("contexts 0 and 1 aligned again at frame 0");
    read_status_fixed(0, 2, 1'b1, 1'b0, 0, 1);
    read_status_fixed(1, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);
  endtask

  // The reference context 2 sends a bad block in mid-frame. Context 0, 34 blocks behind it, is
  // the lowest-numbered aligned context and takes over. Context 2 comes back 78 blocks later,
  // 44 blocks behind context 0 but 54 or more behind every other context, so it aligns only if
  // context 0 is the reference.
  task automatic handover_on_frame_error();
    int frame;
    frame = gen_seq[2] + (gen_pos[2] > 80 ? 1 : 0);
    gen_break_seq[2] = frame;
    gen_break_pos[2] = 100;
    gen_extra_seq[2] = frame;
    gen_extra_count[2] = 78;
    wait_gen(2, frame, 110);
    note($sformatf("context 2 left SYNC at a bad block of frame %0d, the reference moves to context 0", frame));
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
    read_status_fixed(2, 0, 1'b0, 1'b0, 0, 1);
    for (int c = 0; c < 8; c++)
      if (c != 2)
        read_status(c);
    wait_replies(4000);

    wait_gen(2, frame + 1, 10);
    note("context 2 in PRESYNC");
    read_status_fixed(2, 1, 1'b0, 1'b0, 0, 1);
    wait_gen(2, frame + 2, 10);
    note("context 2 aligned against context 0");
    read_status_fixed(2, 2, 1'b1, 1'b0, 0, 1);
    wait_replies(4000);
  endtask

  // Contexts 0 and 2 go silent in turn, so that the next overhead block of the new reference
  // context comes one cycle after the handover window and then in its first cycle. The other
  // contexts first pause into offsets_lineup behind context 0, which leaves no aligned context
  // inside either silence. Context 1 is disabled meanwhile, or it would be next in line.
  task automatic handover_window_ends();
    int frame, last, lag, extra, base;
    string pauses;

    note("slot of context 1 disabled");
    write_islot_when_safe(1, 1'b0);
    wait_replies(4000);

    // Line up behind the latest context
    frame = gen_seq[2] + (gen_pos[2] > 40 ? 1 : 0);
    wait_gen(2, frame, 10);
    base = 0;
    for (int c = 0; c < 8; c++) begin
      if (gen_seq[c] != frame || gen_pos[c] > DATA_BLOCKS)
        fail($sformatf("bench: context %0d at block %0d of frame %0d, too late to pause after frame %0d",
                       c, gen_pos[c], gen_seq[c], frame));
      if (blocks_to_overhead(c) - offsets_lineup[c] > base)
        base = blocks_to_overhead(c) - offsets_lineup[c];
    end
    pauses = "";
    for (int c = 0; c < 8; c++) begin
      gen_extra_seq[c] = frame;
      gen_extra_count[c] = base + offsets_lineup[c] - blocks_to_overhead(c);
      pauses = {pauses, $sformatf(" %0d", gen_extra_count[c])};
    end
    note($sformatf("contexts 0 to 7 pause after frame %0d for%0s blocks", frame, pauses));
    wait_gen(6, frame + 1, 4);
    note("contexts lined up behind context 0");
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
    for (int c = 0; c < 8; c++)
      if (c != 1)
        read_status_fixed(c, 2, 1'b1, 1'b0, 0, (c == 0 || c == 2) ? 1 : 0);
    wait_replies(4000);

    // One cycle after the window
    extra = 0;
    lag = silence_lag(0, 2, extra, last);
    while (lag != HANDOVER_CYCLES + 1 && extra < 4) begin
      extra++;
      lag = silence_lag(0, 2, extra, last);
    end
    if (last < 20 || lag != HANDOVER_CYCLES + 1)
      fail($sformatf("bench: context 2's overhead block falls %0d cycles after the silence limit", lag));
    gen_extra_seq[2] = frame + 1;
    gen_extra_count[2] = extra;
    gen_blocks_left[0] = last;
    note($sformatf("context 0 goes silent after data block %0d of frame %0d", gen_pos[0] + last - 2, frame + 1));
    note($sformatf("context 2's overhead block of frame %0d comes %0d cycles after the silence limit", frame + 2, lag));

    wait_gen(2, frame + 2, 8);
    lag = int'(m_overhead_edge[2] - handover_edge);
    note($sformatf("context 2's overhead block came %0d cycles after the silence limit", lag));
    if (lag != HANDOVER_CYCLES + 1)
      fail($sformatf("bench: context 2's overhead block came %0d cycles after the silence limit, planned %0d",
                     lag, HANDOVER_CYCLES + 1));
    if (in_window((frame + 2) % 20, frozen_number, frozen_index))
      fail("bench: the frozen position would align context 2 as well");
    note($sformatf("context 2 aligned as the reference context, the frozen position (%0d blocks into frame %0d) would declare it",
                   frozen_index, frame + 1));
    if (m_ref != 2)
      fail($sformatf("bench model: reference context %0d, expected 2", m_ref));
    read_status_fixed(0, 0, 1'b0, 1'b0, 0, 2);
    read_status_fixed(2, 2, 1'b1, 1'b0, 0, 1);
    wait_replies(4000);

    // First cycle of the window
    // Wait a frame, so that context 2 completes the frame it aligned in and egress shows it.
    wait_gen(3, frame + 3, 4);
    extra = 0;
    lag = silence_lag(2, 3, extra, last);
    while (lag != 1 && extra < 4) begin
      extra++;
      lag = silence_lag(2, 3, extra, last);
    end
    if (last < 20 || lag != 1)
      fail($sformatf("bench: context 3's overhead block falls %0d cycles after the silence limit", lag));
    gen_extra_seq[3] = frame + 3;
    gen_extra_count[3] = extra;
    gen_blocks_left[2] = last;
    note($sformatf("context 2 goes silent after data block %0d of frame %0d", gen_pos[2] + last - 2, frame + 3));
    note($sformatf("context 3's overhead block of frame %0d comes %0d cycle after the silence limit", frame + 4, lag));

    wait_gen(3, frame + 4, 8);
    lag = int'(m_overhead_edge[3] - handover_edge);
    note($sformatf("context 3's overhead block came %0d cycle after the silence limit", lag));
    if (lag != 1)
      fail($sformatf("bench: context 3's overhead block came %0d cycles after the silence limit, planned 1", lag));
    if (in_window((frame + 4) % 20, frozen_number, frozen_index))
      fail("bench: the frozen position would align context 3 as well");
    note($sformatf("context 3 declared against the frozen position (%0d blocks into frame %0d), the reference moves to context 4",
                   frozen_index, frame + 3));
    if (m_ref != 4)
      fail($sformatf("bench model: reference context %0d, expected 4", m_ref));
    read_status_fixed(2, 0, 1'b0, 1'b0, 0, 2);
    read_status_fixed(3, 2, 1'b0, 1'b1, 0, 0);
    read_status_fixed(4, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);

    // A bad block in the next frame takes context 3 through HUNT, which clears its declared flag.
    // A slot table write would do the same but may also clear the complete flags that show
    // whether the declared frame was written.
    note("contexts 0 and 2 send again, context 1 enabled");
    gen_blocks_left[0] = -1;
    gen_blocks_left[2] = -1;
    gen_break_seq[3] = frame + 5;
    gen_break_pos[3] = 50;
    write_islot_when_safe(1, 1'b1);
    wait_replies(4000);
    wait_gen(3, frame + 5, 60);
    note($sformatf("context 3 left SYNC at a bad block of frame %0d", frame + 5));
    read_status_fixed(3, 0, 1'b0, 1'b0, 0, 1);
    wait_replies(4000);

    wait_gen(3, frame + 7, 10);
    note("contexts 0 to 3 aligned again behind context 4");
    read_status_fixed(0, 2, 1'b1, 1'b0, 0, 2);
    read_status_fixed(1, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(2, 2, 1'b1, 1'b0, 0, 2);
    read_status_fixed(3, 2, 1'b1, 1'b0, 0, 1);
    wait_replies(4000);
  endtask

  // Contexts 0 to 5 leave in mid-frame, so the reference moves to context 6. Context 7 runs
  // 24 blocks ahead of context 6 and meets the new reference at its next overhead block,
  // before context 6 has sent one. Later the reference context fails by its own framing.
  // Path 0 goes unrequested from its first frame to the end, and then every slot goes silent
  // so that the frame count restarts.
  task automatic run_handover();
    configure_port(0);
    start_traffic(HANDOVER_FIRST_FRAME, offsets_handover);
    wait_egress(HANDOVER_FIRST_FRAME);
    note("path 0 not requested from here on");
    stall_path(0);
    wait_egress(HANDOVER_FIRST_FRAME + 2);

    wait_gen(0, gen_seq[0] + 1, 60);
    note("slots of contexts 0 to 5 disabled, the reference moves to context 6");
    for (int c = 0; c < 6; c++)
      write_islot(RX_SLOT[c], 1'b0, c);
    wait_replies(4000);
    for (int c = 0; c < 6; c++)
      read_status_fixed(c, 0, 1'b0, 1'b0, 0, 0);
    wait_replies(4000);
    if (m_ref != 6)
      fail($sformatf("bench model: reference context %0d, expected 6", m_ref));
    wait_gen(7, gen_seq[7] + 1, 4);
    note("context 7 started a frame against the new reference");
    read_status_fixed(7, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(6, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);
    wait_egress(gen_seq[6] + 1);

    note("contexts 0 to 5 enabled again, they align against context 6");
    for (int c = 0; c < 6; c++)
      write_islot_when_safe(c, 1'b1);
    wait_replies(4000);
    wait_egress(gen_seq[6] + 3);
    check_all_status();
    check_clean_status();

    note("context 6 leaves, the reference moves back to context 0");
    write_islot_when_safe(6, 1'b0);
    wait_replies(4000);
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
    read_status_fixed(6, 0, 1'b0, 1'b0, 0, 0);
    wait_gen(7, gen_seq[7] + 1, 4);
    read_status_fixed(7, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);
    write_islot_when_safe(6, 1'b1);
    wait_replies(4000);
    wait_egress(gen_seq[6] + 3);
    check_all_status();
    check_clean_status();

    handover_on_silence();
    handover_on_frame_error();
    wait_egress(gen_seq[2] + 1);
    check_all_status();

    note("error counts and alignment after the framing failures");
    for (int c = 0; c < 8; c++)
      read_status_fixed(c, 2, 1'b1, 1'b0, 0, (c == 0 || c == 2) ? 1 : 0);
    wait_replies(4000);

    handover_window_ends();
    wait_egress(gen_seq[3] + 1);
    check_all_status();

    note("error counts and alignment at the end");
    for (int c = 0; c < 8; c++)
      read_status_fixed(c, 2, 1'b1, 1'b0, 0, (c == 0 || c == 2) ? 2 : (c == 3) ? 1 : 0);
    wait_replies(4000);

    resume_stalled_path();
    restart_frame_count();
    lone_reference_errors();
    lose_reference_one_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Long stalls and restarts of the frame count

  localparam int FRAME_CYCLES = MULTIFRAME_CYCLES / 20;
  localparam int STALL_FRAMES = 35;
  localparam int RESTART_SILENCE = 1600;
  localparam int RESTART_DISTANCE = 45;

  int     stalled_path = -1;
  longint stall_edge = 0;

  function automatic real cycles_us(input longint cycles);
    return real'(cycles) * period_ns / 1000.0;
  endfunction

  // Hold a path at a sub-slot end part way through its frame and stop watching it. Its reader
  // then stops in that frame with a full crossing FIFO.
  task automatic stall_path(input int p);
    while (!path_in_frame[p] || path_pos[p] < 40)
      @(negedge clk_tx);
    stalled_path = p;
    stall_edge = core_edges;
    egress_held[p] = 1'b0;
    egress_hold[p] = 1'b1;
    path_watched[p] = 1'b0;
  endtask

  // Request the stalled path again after STALL_FRAMES frames. It finishes the held frame, must
  // skip every stale frame and start the newest ready one within two frames, and READ_PATH must
  // count the skips.
  task automatic resume_stalled_path();
    int p, held_seq, next_seq, skipped, behind;
    longint release_edge, waited;
    p = stalled_path;
    while (core_edges - stall_edge < STALL_FRAMES * FRAME_CYCLES)
      @(negedge clk_core);
    held_seq = path_seq[p];
    if (!egress_held[p] || !path_in_frame[p])
      fail($sformatf("bench: path %0d is not held in mid-frame", p));
    behind = newest_done - held_seq;
    if (behind < 30)
      fail($sformatf("bench: path %0d is only %0d frames behind", p, behind));
    note($sformatf("path %0d requested again after %0d frames, held at position %0d of frame %0d, %0d frames behind",
                   p, STALL_FRAMES, path_pos[p], held_seq, behind));

    path_watched[p] = 1'b1;
    path_skip_once[p] = 1'b1;
    egress_hold[p] = 1'b0;
    release_edge = core_edges;
    while (path_last_seq[p] == held_seq && core_edges - release_edge < 3 * FRAME_CYCLES)
      @(negedge clk_core);
    waited = core_edges - release_edge;
    if (path_last_seq[p] == held_seq) begin
      fail($sformatf("path %0d sent no frame after frame %0d, %0d frames behind, for %0.1f us after it was requested again, bound %0.1f us",
                     p, held_seq, behind, cycles_us(waited), cycles_us(2 * FRAME_CYCLES)));
      return;
    end

    next_seq = path_last_seq[p];
    skipped = next_seq - held_seq - 1;
    note($sformatf("path %0d resumed at frame %0d, %0.1f us after it was requested again, %0d frames skipped",
                   p, next_seq, cycles_us(waited), skipped));
    if (waited > 2 * FRAME_CYCLES)
      fail($sformatf("path %0d resumed %0.1f us after it was requested again, bound %0.1f us",
                     p, cycles_us(waited), cycles_us(2 * FRAME_CYCLES)));
    path_skips[p] = (path_skips[p] < 0) ? -1 : saturate(path_skips[p] + skipped);
    read_path(p);
    wait_replies(4000);
  endtask

  // Frame number whose count lies closest to distance frames past count
  function automatic int number_past(input int count, input int distance);
    int best, best_deviation, ahead, deviation;
    best = 0;
    best_deviation = 60;
    for (int number = 0; number < 20; number++) begin
      ahead = ((number - count) % 60 + 60) % 60;
      deviation = (ahead > distance) ? ahead - distance : distance - ahead;
      if (deviation < best_deviation) begin
        best = number;
        best_deviation = deviation;
      end
    end
    return best;
  endfunction

  // Every slot goes silent past the limit, so the reference becomes invalid. Traffic comes back
  // with a frame number that puts the new frame count about RESTART_DISTANCE frames past the
  // paths' own, which neither the ready nor the old stale rule would reach for many frames.
  // Every path must finish the frame it reads and stop, then start the newest ready frame
  // within a frame of the new reference, and send it as idle words because no context wrote it.
  task automatic restart_frame_count();
    int count, best, restart_seq, top;
    longint silent_edge, resume_edge, restart_edge, waited;
    bit behind;

    // Pick the frame number
    count = ((m_seq[m_ref] - k_origin) % 60 + 60) % 60;
    best = number_past(count, RESTART_DISTANCE);
    top = 0;
    for (int c = 0; c < 8; c++)
      if (gen_seq[c] > top)
        top = gen_seq[c];
    restart_seq = top + 2;
    while ((restart_seq + 1) % 20 != best)
      restart_seq++;
    if (((best - count) % 60 + 60) % 60 < 30)
      fail($sformatf("bench: no frame number puts the count 30 frames or more past %0d", count));

    // Silence every slot past the limit
    note($sformatf("every slot silent for %0d cycles at frame count %0d", RESTART_SILENCE, count));
    for (int c = 0; c < 8; c++)
      gen_blocks_left[c] = 0;
    silent_edge = core_edges;
    while (core_edges - silent_edge < RESTART_SILENCE)
      @(negedge clk_core);
    if (m_ref >= 0)
      fail($sformatf("bench model: reference context %0d after every slot went silent", m_ref));

    // Bring the traffic back at the new frame number
    for (int p = 0; p < 8; p++) begin
      path_first_low[p] = restart_seq;
      path_first_high[p] = restart_seq;
    end
    for (int c = 0; c < 8; c++) begin
      gen_start(c, restart_seq, 2 + offsets_near[c]);
      gen_blocks_left[c] = -1;
    end
    resume_edge = core_edges;
    while (m_ref < 0 && core_edges - silent_edge < RESTART_SILENCE + 3 * FRAME_CYCLES)
      @(negedge clk_core);
    if (m_ref < 0) begin
      fail("bench model: no context aligned after the traffic came back");
      return;
    end
    restart_edge = core_edges;
    note($sformatf("frame count restarts at %0d with context %0d, %0d frames past the paths' count, %0.1f us after the traffic came back",
                   best, m_ref, ((best - count) % 60 + 60) % 60, cycles_us(restart_edge - resume_edge)));

    // Wait for every path to start the newest ready frame
    do begin
      @(negedge clk_core);
      behind = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_last_seq[p] < restart_seq)
          behind = 1'b1;
    end while (behind && core_edges - restart_edge < 3 * FRAME_CYCLES);
    waited = core_edges - restart_edge;
    if (behind) begin
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_last_seq[p] < restart_seq)
          fail($sformatf("path %0d sent no frame for %0.1f us after the frame count restarted at %0d, expected frame count %0d within %0.1f us",
                         p, cycles_us(waited), best, (best + 59) % 60, cycles_us(FRAME_CYCLES)));
      return;
    end
    note($sformatf("every path started frame count %0d within %0.1f us of the restart", (best + 59) % 60, cycles_us(waited)));
    if (waited > FRAME_CYCLES)
      fail($sformatf("paths started frame count %0d %0.1f us after the restart, bound %0.1f us",
                     (best + 59) % 60, cycles_us(waited), cycles_us(FRAME_CYCLES)));
    wait_egress(restart_seq + 2);
    check_all_status();
  endtask

  // ---------------------------------------------------------------------------
  // Frame errors of a lone reference context

  localparam int LOST_BLOCK = 96;
  localparam int DECLARE_SHIFT = 96;
  localparam int RETAKE_LAG = 60;
  localparam int RETAKE_MARGIN = 16;
  localparam int RETAKE_GAP = 2;

  // Context 0 is the only aligned context and sends a bad block in place of data block
  // LOST_BLOCK - 1 of frame K + 1, so the reference becomes invalid while every path reads
  // frame K, which is complete. Each path must send frame K whole with context 0's payload
  // and then idle blocks. Context 0 takes the reference afresh at its overhead block of frame
  // K + 3, and every path must then start frame K + 2, the newest ready one.
  task automatic lose_lone_reference();
    int frame;
    longint lost_edge, back_edge, waited, delivered;
    bit busy;

    // Pick frame K so that no frame number from K + 1 to K + 3 is 0, where a declared
    // context would be judged again while the reference is invalid
    frame = gen_seq[0] + 1;
    while ((frame + 1) % 20 == 0 || (frame + 2) % 20 == 0 || (frame + 3) % 20 == 0)
      frame++;
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
    for (int c = 1; c < 8; c++)
      if (m_aligned[c] != 0)
        fail($sformatf("bench model: context %0d aligned %0d, expected context 0 alone", c, m_aligned[c]));
    gen_break_seq[0] = frame + 1;
    gen_break_pos[0] = LOST_BLOCK;
    note($sformatf("context 0 sends a bad block in place of data block %0d of frame %0d", LOST_BLOCK - 1, frame + 1));

    // Lose the reference while the paths read frame K
    wait_gen(0, frame + 1, LOST_BLOCK + 1);
    lost_edge = core_edges;
    if (m_ref >= 0)
      fail($sformatf("bench model: reference context %0d after context 0 left SYNC", m_ref));
    for (int p = 0; p < 8; p++) begin
      if (!path_watched[p])
        continue;
      if (!path_in_frame[p] || path_seq[p] != frame)
        fail($sformatf("bench: path %0d after data block %0d of frame %0d when the reference was lost, expected inside frame %0d",
                       p, path_pos[p], path_last_seq[p], frame));
      path_first_low[p] = frame + 2;
      path_first_high[p] = frame + 2;
    end
    note($sformatf("reference lost with path 0 after data block %0d of frame %0d", path_pos[0], frame));
    delivered = words_delivered;

    // Wait for the end of frame K on every path
    do begin
      @(negedge clk_tx);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_in_frame[p] && path_seq[p] == frame)
          busy = 1'b1;
    end while (busy && core_edges - lost_edge < FRAME_CYCLES);
    if (busy)
      fail($sformatf("bench: frame %0d still in progress a frame after the reference was lost", frame));
    note($sformatf("%0d payload words of frame %0d left after the reference was lost", words_delivered - delivered, frame));
    if (words_delivered == delivered)
      fail($sformatf("bench: no payload word of frame %0d left after the reference was lost", frame));

    // Wait for context 0 to come back through HUNT and PRESYNC
    while (m_ref < 0 && core_edges - lost_edge < 4 * FRAME_CYCLES)
      @(negedge clk_core);
    if (m_ref < 0) begin
      fail("bench model: no context aligned after context 0 came back");
      return;
    end
    back_edge = core_edges;
    note($sformatf("context %0d took the reference afresh at frame %0d, %0.1f us after it was lost",
                   m_ref, frame + 3, cycles_us(back_edge - lost_edge)));

    // Wait for every path to start frame K + 2
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_last_seq[p] < frame + 2)
          busy = 1'b1;
    end while (busy && core_edges - back_edge < FRAME_CYCLES);
    waited = core_edges - back_edge;
    for (int p = 0; p < 8; p++)
      if (path_watched[p] && path_last_seq[p] < frame + 2)
        fail($sformatf("path %0d sent no frame for %0.1f us after context 0 took the reference afresh, expected frame %0d",
                       p, cycles_us(waited), frame + 2));
    note($sformatf("every path started frame %0d %0.1f us after the reference came back", frame + 2, cycles_us(waited)));
    wait_egress(frame + 4);
    check_all_status();
  endtask

  // True when path p abandoned the frame, which the egress checker has reported already
  function automatic bit abandoned(input int p, input int frame);
    return path_last_seq[p] == frame && !path_in_frame[p] && !path_completed[p];
  endfunction

  // Restart generator c at its next overhead block, shift frames further on
  function automatic void renumber_generator(input int c, input int shift);
    int next;
    next = (gen_wait[c] > 0 || gen_pos[c] == 0) ? gen_seq[c] : gen_seq[c] + 1;
    gen_start(c, next + shift, blocks_to_overhead(c));
  endfunction

  // Context 1 enters SYNC while context 0, the only aligned context, is out of frame, so it
  // takes the reference afresh while every path still reads frame K. Its frame number puts the
  // new frame count about RESTART_DISTANCE frames past the paths' count after K, so a path that
  // went on from its own count would skip stale frames. The aligner clears every complete flag
  // at that point, so once the words already queued have left, frame K must go on with idle
  // words to its end. Every path must then start the newest ready frame of the new count right
  // after K, with no skip counted.
  task automatic retake_reference_in_frame();
    int frame, reading, left, copy, next_count, number, restart_seq, shift, widest;
    int idle_from [8];
    int gap [8];
    longint lost_edge;
    bit busy;
    logic [16:0] e;

    // Hold every path. The paths then read frame K late enough that context 1 reaches SYNC
    // before they finish it.
    note($sformatf("every path held for %0d positions", RETAKE_LAG));
    for (int p = 0; p < 8; p++)
      egress_hold[p] = path_watched[p];
    wait_tx(10 * RETAKE_LAG);
    for (int p = 0; p < 8; p++)
      egress_hold[p] = 1'b0;

    // Pick the frame number of the new reference
    frame = gen_seq[0] + 1;
    next_count = ((frame + 1 - k_origin) % 60 + 60) % 60;
    number = number_past(next_count, RESTART_DISTANCE);
    restart_seq = frame + 2;
    while ((restart_seq + 1) % 20 != number)
      restart_seq++;
    shift = restart_seq - frame - 1;

    // Enable context 1 in frame K and move it on by the shift, so that it reaches SYNC with
    // that number at its overhead block in place of frame K + 2
    gen_break_seq[0] = frame + 1;
    gen_break_pos[0] = LOST_BLOCK;
    wait_gen(1, frame, 10);
    write_islot_when_safe(1, 1'b1);
    renumber_generator(1, shift);
    wait_replies(4000);
    note($sformatf("context 1 enabled in frame %0d and renumbered to frame %0d on, context 0 sends a bad block in place of data block %0d of frame %0d",
                   frame, restart_seq, LOST_BLOCK - 1, frame + 1));

    // Lose the reference and move the other contexts in line with context 1. Contexts 2 to 7
    // are disabled, but the egress checks take their generators' newest frame as complete, so
    // they are moved only once every path reads frame K.
    wait_gen(0, frame + 1, LOST_BLOCK + 1);
    renumber_generator(0, shift);
    for (int c = 2; c < 8; c++)
      renumber_generator(c, shift);
    lost_edge = core_edges;
    if (m_ref >= 0)
      fail($sformatf("bench model: reference context %0d after context 0 left SYNC", m_ref));
    for (int p = 0; p < 8; p++)
      if (path_watched[p] && (!path_in_frame[p] || path_seq[p] != frame))
        fail($sformatf("bench: path %0d after data block %0d of frame %0d when the reference was lost, expected inside frame %0d",
                       p, path_pos[p], path_last_seq[p], frame));
    note($sformatf("reference lost with path 0 after data block %0d of frame %0d", path_pos[0], frame));

    // Wait for context 1 to take the reference afresh
    while (m_ref < 0 && core_edges - lost_edge < FRAME_CYCLES)
      @(negedge clk_core);
    if (m_ref != 1) begin
      fail($sformatf("bench model: reference context %0d, expected context 1 to take it afresh", m_ref));
      return;
    end
    for (int p = 0; p < 8; p++) begin
      idle_from[p] = DATA_BLOCKS;
      if (!path_watched[p])
        continue;
      path_first_low[p] = restart_seq;
      path_first_high[p] = restart_seq;
      if (path_in_frame[p] && path_seq[p] == frame && path_pos[p] <= DATA_BLOCKS - 2 * RETAKE_MARGIN)
        idle_from[p] = path_pos[p] + RETAKE_MARGIN;
      else if (!abandoned(p, frame))
        fail($sformatf("bench: path %0d after data block %0d of frame %0d when context 1 took the reference, expected early in frame %0d",
                       p, path_pos[p], path_last_seq[p], frame));
    end

    // Mark frame K of context 0 unsure by hand. The claim clears its flag, but context 0 has
    // moved on to the new count, so the model no longer takes K for one of its recent frames.
    if (frame_state[0][frame % 8192] == 2'd1)
      frame_state[0][frame % 8192] = 2'd2;
    note($sformatf("context 1 took the reference afresh at frame count %0d, %0d past the paths' count %0d after frame %0d, with path 0 after data block %0d",
                   number, ((number - next_count) % 60 + 60) % 60, next_count, frame, path_pos[0]));

    // Let the words already queued leave. They take up to ten positions, and RETAKE_MARGIN
    // leaves room for the crossing's delay on top.
    do begin
      @(negedge clk_tx);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_in_frame[p] && path_seq[p] == frame && path_pos[p] < idle_from[p])
          busy = 1'b1;
    end while (busy && core_edges - lost_edge < 2 * FRAME_CYCLES);

    // Expect idle words for the rest of frame K
    reading = 0;
    left = 0;
    copy = copy_for(frame);
    for (int p = 0; p < 8; p++)
      if (path_watched[p] && path_in_frame[p] && path_seq[p] == frame) begin
        reading++;
        for (int x = path_pos[p] + 1; x <= DATA_BLOCKS; x++) begin
          e = map_mem[copy][(p * 20 + path_number[p]) * 24 + (x - 1) / 8];
          if (e[16] && e[15:13] == 3'd0 && client_on[e[7:0]])
            left++;
        end
      end
    frame_state[0][frame % 8192] = 2'd0;
    if (reading > 0) begin
      note($sformatf("%0d words of context 0 still to leave in frame %0d on %0d paths, all must be idle words",
                     left, frame, reading));
      if (left == 0)
        fail($sformatf("bench: no word of context 0 left in frame %0d to check", frame));
    end

    // Wait for every path to start the newest ready frame after frame K. The reader restarts
    // within a checker round of its last word of K, long before the four words in the crossing
    // FIFO have left, so the new frame must follow K back to back.
    for (int p = 0; p < 8; p++)
      gap[p] = 0;
    do begin
      @(negedge clk_tx);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_last_seq[p] < restart_seq) begin
          busy = 1'b1;
          gap[p] = path_in_frame[p] ? 0 : path_gap[p];
        end
    end while (busy && core_edges - lost_edge < 3 * FRAME_CYCLES);
    widest = 0;
    for (int p = 0; p < 8; p++) begin
      if (!path_watched[p])
        continue;
      if (path_last_seq[p] < restart_seq)
        fail($sformatf("path %0d sent no frame after frame %0d, expected frame count %0d right after it",
                       p, frame, (number + 59) % 60));
      else if (gap[p] > RETAKE_GAP)
        fail($sformatf("path %0d started frame count %0d %0d idle blocks after frame %0d, bound %0d",
                       p, (number + 59) % 60, gap[p], frame, RETAKE_GAP));
      if (gap[p] > widest)
        widest = gap[p];
    end
    note($sformatf("every path started frame count %0d at most %0d idle blocks after frame %0d",
                   (number + 59) % 60, widest, frame));

    // Read every path's skip count, which must not move
    for (int p = 0; p < 8; p++)
      read_path(p);
    wait_replies(4000);

    // Wait for context 0 to align behind context 1
    while (m_aligned[0] != 1 && core_edges - lost_edge < 4 * FRAME_CYCLES)
      @(negedge clk_core);
    if (m_aligned[0] != 1)
      fail("bench model: context 0 not aligned again");
    wait_egress(restart_seq + 3);
    check_all_status();

    // Hand the reference back to context 0
    note("slot of context 1 disabled, the reference moves back to context 0");
    write_islot_when_safe(1, 1'b0);
    wait_replies(4000);
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
  endtask

  // A frame error of context 0 leaves no aligned context, first with contexts 1 to 7 disabled,
  // then with context 1 entering SYNC before the paths finish their frame, and last with
  // contexts 1 to 7 declared out of alignment
  task automatic lone_reference_errors();
    longint start_edge;
    bit waiting;

    note("slots of contexts 1 to 7 disabled, context 0 is the only aligned context");
    for (int c = 1; c < 8; c++)
      write_islot_when_safe(c, 1'b0);
    wait_replies(4000);
    lose_lone_reference();
    retake_reference_in_frame();

    // Delay contexts 1 to 7 by DECLARE_SHIFT blocks and enable them again
    note($sformatf("contexts 1 to 7 fall %0d blocks behind context 0 and are enabled again", DECLARE_SHIFT));
    for (int c = 1; c < 8; c++) begin
      gen_extra_seq[c] = gen_seq[c] + 1;
      gen_extra_count[c] = DECLARE_SHIFT;
    end
    for (int c = 1; c < 8; c++)
      wait_gen(c, gen_extra_seq[c] + 1, 10);
    for (int c = 1; c < 8; c++)
      write_islot_when_safe(c, 1'b1);
    wait_replies(4000);

    // Wait for their decisions
    start_edge = core_edges;
    do begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int c = 1; c < 8; c++)
        if (m_state[c] != 2 || m_index[c] < 4)
          waiting = 1'b1;
    end while (waiting && core_edges - start_edge < 4 * FRAME_CYCLES);
    for (int c = 1; c < 8; c++)
      if (m_state[c] != 2 || m_aligned[c] != 0 || !m_declared[c])
        fail($sformatf("bench model: context %0d in state %0d, aligned %0d, declared %0d, expected declared in SYNC",
                       c, m_state[c], m_aligned[c], m_declared[c]));
    note("contexts 1 to 7 declared out of alignment");
    for (int c = 1; c < 8; c++)
      read_status(c);
    wait_replies(4000);
    lose_lone_reference();

    // Put context 0 back in line and take the others through HUNT
    note($sformatf("context 0 pauses %0d blocks, contexts 1 to 7 return through HUNT", DECLARE_SHIFT));
    gen_extra_seq[0] = gen_seq[0] + 1;
    gen_extra_count[0] = DECLARE_SHIFT;
    wait_gen(0, gen_extra_seq[0] + 1, 10);
    for (int c = 1; c < 8; c++)
      write_islot_when_safe(c, 1'b1);
    wait_replies(4000);
    start_edge = core_edges;
    do begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int c = 1; c < 8; c++)
        if (m_state[c] != 2 || m_aligned[c] != 1)
          waiting = 1'b1;
    end while (waiting && core_edges - start_edge < 4 * FRAME_CYCLES);
    if (waiting)
      fail("bench model: contexts 1 to 7 not aligned again");
    wait_egress(gen_seq[0] + 1);
    check_all_status();
  endtask

  // ---------------------------------------------------------------------------
  // Loss of the reference for one cycle

  localparam int BLINK_FIRST_POS = 40;
  localparam int BLINK_LAST_POS = 48;

  // Context 0 is the only aligned context, and context 1 is in PRESYNC 40 to 48 blocks behind
  // it with the same frame numbers. Context 0 sends a bad block early in frame
  // K + 1, and context 1's overhead block of frame K + 1 comes one core cycle later. That
  // decision is judged against context 0's frozen position and aligns context 1 with the frame
  // count K + 1, so the reference is invalid for one cycle and the numbering runs on. Every path
  // reads frame K, which is complete in the buffer, and must send it whole with context 0's
  // payload, then restart by rule 1 at frame K or K + 1. Context 0 comes back through HUNT and
  // PRESYNC two frames on, so a frame after the restart may turn stale: the run allows one
  // skip on each path from there and leaves the skipped-frame counters unchecked.
  task automatic lose_reference_one_cycle();
    int frame, pos, wait_blocks, ahead0, ahead1, lag;
    int frames_before [8];
    longint lost_edge, delivered;
    bit found, busy;

    note("slots of contexts 1 to 7 disabled, context 1's slot enabled with its stream stopped");
    for (int c = 1; c < 8; c++)
      write_islot_when_safe(c, 1'b0);
    wait_replies(4000);
    gen_on[1] = 1'b0;
    wait_core(16);
    write_islot(RX_SLOT[1], 1'b1, 1);
    wait_replies(4000);

    // Frame K, with no frame number 0 from K + 1 to K + 3
    frame = gen_seq[0] + 2;
    while ((frame + 1) % 20 == 0 || (frame + 2) % 20 == 0 || (frame + 3) % 20 == 0)
      frame++;
    wait_gen(0, frame - 1, 100);
    if (gen_seq[0] != frame - 1 || gen_pos[0] != 100)
      fail($sformatf("bench: context 0 at block %0d of frame %0d, expected block 100 of frame %0d",
                     gen_pos[0], gen_seq[0], frame - 1));
    if (m_ref != 0)
      fail($sformatf("bench model: reference context %0d, expected 0", m_ref));
    for (int c = 1; c < 8; c++)
      if (m_aligned[c] != 0 || m_state[c] != 0)
        fail($sformatf("bench model: context %0d in state %0d, aligned %0d, expected HUNT", c, m_state[c], m_aligned[c]));

    // Place context 1's stream so that its overhead block of frame K + 1 comes one core cycle
    // after context 0's data block pos - 1 of that frame
    for (int c = 0; c < 2; c++) begin
      gen_extra_seq[c] = -1;
      gen_late_seq[c] = -1;
    end
    gen_break_seq[1] = -1;
    found = 1'b0;
    for (pos = BLINK_FIRST_POS; pos <= BLINK_LAST_POS && !found; pos++) begin
      ahead0 = calendar_cycles_ahead(RX_SLOT[0], blocks_to_overhead(0) + idles_after(0, frame) + DATA_BLOCKS + 2 + pos);
      for (wait_blocks = 0; wait_blocks < blocks_to_overhead(0) + pos + 8 && !found; wait_blocks++) begin
        ahead1 = calendar_cycles_ahead(RX_SLOT[1], wait_blocks + idles_after(1, frame) + DATA_BLOCKS + 2);
        if (ahead1 - ahead0 == 1)
          found = 1'b1;
      end
    end
    pos--;
    wait_blocks--;
    if (!found) begin
      fail("bench: no placement puts context 1's overhead block one cycle after context 0's bad block");
      return;
    end
    gen_start(1, frame, wait_blocks);
    gen_break_seq[0] = frame + 1;
    gen_break_pos[0] = pos;
    note($sformatf("context 0 sends a bad block in place of data block %0d of frame %0d, context 1's overhead block of frame %0d comes one cycle later",
                   pos - 1, frame + 1, frame + 1));

    // Lose the reference while every path reads frame K, and wait for context 0's next block
    wait_gen(0, frame + 1, pos + 2);
    lost_edge = core_edges;
    lag = int'(m_overhead_edge[1] - handover_edge);
    if (m_seq[1] != frame + 1 || lag != 1)
      fail($sformatf("bench: context 1's overhead block of frame %0d came %0d cycles after context 0 left SYNC, planned 1",
                     m_seq[1], lag));
    if (m_ref != 1 || m_aligned[1] != 1)
      fail($sformatf("bench model: reference context %0d, context 1 aligned %0d, expected context 1 aligned as the reference",
                     m_ref, m_aligned[1]));
    if (frame_state[0][frame % 8192] != 2'd1)
      fail($sformatf("bench model: frame %0d of context 0 in state %0d, expected complete", frame, frame_state[0][frame % 8192]));
    for (int p = 0; p < 8; p++) begin
      if (!path_watched[p])
        continue;
      if (!path_in_frame[p] || path_seq[p] != frame)
        fail($sformatf("bench: path %0d after data block %0d of frame %0d when the reference blinked, expected inside frame %0d",
                       p, path_pos[p], path_last_seq[p], frame));
      path_first_low[p] = frame;
      path_first_high[p] = frame + 1;
      path_skip_once[p] = 1'b1;
      path_skips[p] = -1;
      frames_before[p] = path_frames[p];
    end
    note($sformatf("reference invalid for one cycle with path 0 after data block %0d of frame %0d, context 1 aligned with its frame count",
                   path_pos[0], frame));
    delivered = words_delivered;

    // Frame K leaves whole with context 0's payload, which the egress checker holds to
    do begin
      @(negedge clk_tx);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (path_watched[p] && path_in_frame[p] && path_frames[p] == frames_before[p])
          busy = 1'b1;
    end while (busy && core_edges - lost_edge < FRAME_CYCLES);
    if (busy)
      fail($sformatf("bench: frame %0d still in progress a frame after the reference blinked", frame));
    note($sformatf("%0d payload words of frame %0d left after the reference blinked", words_delivered - delivered, frame));

    // Every path restarts, and context 0 aligns again against context 1
    wait_egress(frame + 2);
    while (m_aligned[0] != 1 && core_edges - lost_edge < 4 * FRAME_CYCLES)
      @(negedge clk_core);
    if (m_aligned[0] != 1)
      fail("bench model: context 0 not aligned again");
    wait_egress(frame + 4);
    check_all_status();
  endtask

  // Contexts 0 and 1 on adjacent slots in one frame phase
  localparam int PAIR_SLOT = 2;
  localparam int PAIR_NUMBER = 16;

  int pair_seq = 0;

  // After a core reset, context 1 moves to slot 2, next to context 0 on slot 1. Both are enabled
  // two frames before frame 16, and idle blocks after the frame they are enabled in put their
  // overhead blocks of frame 16, which take both into SYNC, into one core cycle, context 0 on
  // lane 0 and context 1 on lane 1.
  task automatic pair_after_reset();
    int ahead [2];
    int extra [2];
    bit found;
    slot_source[RX_SLOT[1]] = -1;
    slot_source[PAIR_SLOT] = 1;
    pair_seq = gen_seq[0] + 2;
    while (pair_seq % 20 != PAIR_NUMBER)
      pair_seq++;

    // Enable both slots
    wait_gen(0, pair_seq - 2, 10);
    wait_gen(1, pair_seq - 2, 10);
    if (gen_pos[0] > 120 || gen_pos[1] > 120)
      fail("bench: contexts 0 and 1 too late in their frame to be enabled");
    write_islot(RX_SLOT[0], 1'b1, 0);
    write_islot(PAIR_SLOT, 1'b1, 1);

    // Line up the overhead blocks of frame 16, which follow those of frame 15 by a whole frame
    found = 1'b0;
    for (int total = 0; total < 24 && !found; total++)
      for (int first = 0; first <= total && !found; first++) begin
        extra[0] = first;
        extra[1] = total - first;
        for (int c = 0; c < 2; c++)
          ahead[c] = blocks_to_overhead(c) + extra[c] + DATA_BLOCKS + 2 + idles_after(c, pair_seq - 1);
        found = calendar_cycles_ahead(RX_SLOT[0], ahead[0]) == calendar_cycles_ahead(PAIR_SLOT, ahead[1]);
      end
    if (!found)
      fail("bench: no idle blocks put the overhead blocks of contexts 0 and 1 into one cycle");
    for (int c = 0; c < 2; c++) begin
      gen_extra_seq[c] = gen_seq[c];
      gen_extra_count[c] = extra[c];
    end
    note($sformatf("contexts 0 and 1 enabled in frame %0d, %0d and %0d idle blocks after it",
                   pair_seq - 2, extra[0], extra[1]));
  endtask

  // With no reference, both contexts must be aligned at frame 16, context 1 against context 0's
  // new position, and every path must deliver that frame from both. The paths were enabled
  // with no reference, so they start at frame 15, the newest ready one once it is valid.
  task automatic check_pair_aligned();
    if (m_ref >= 0 || gen_seq[0] >= pair_seq)
      fail($sformatf("bench: reference context %0d at frame %0d, before contexts 0 and 1 reach frame %0d",
                     m_ref, gen_seq[0], pair_seq));
    for (int p = 0; p < 8; p++) begin
      path_first_low[p] = pair_seq - 1;
      path_first_high[p] = pair_seq - 1;
    end

    wait_gen(0, pair_seq, 4);
    wait_gen(1, pair_seq, 4);
    if (m_overhead_edge[0] != m_overhead_edge[1])
      fail($sformatf("bench: overhead blocks of frame %0d came %0d cycles apart",
                     pair_seq, m_overhead_edge[1] - m_overhead_edge[0]));
    if (m_ref != 0 || m_aligned[1] != 1)
      fail($sformatf("bench model: reference context %0d, context 1 aligned %0d", m_ref, m_aligned[1]));
    note($sformatf("contexts 0 and 1 entered SYNC in one cycle with no reference, both aligned at frame %0d",
                   PAIR_NUMBER));
    read_status_fixed(0, 2, 1'b1, 1'b0, 0, 0);
    read_status_fixed(1, 2, 1'b1, 1'b0, 0, 0);
    wait_replies(4000);

    note("contexts 2 to 7 enabled");
    for (int c = 2; c < 8; c++)
      write_islot_when_safe(c, 1'b1);
    wait_replies(4000);
    wait_egress(pair_seq);
  endtask

  function automatic bit contexts_mid_frame();
    for (int c = 0; c < 8; c++)
      if (gen_pos[c] < 30 || gen_pos[c] > 150)
        return 1'b0;
    return 1'b1;
  endfunction

  // True when some aligned context is two blocks or more into the frame after the oldest
  // one, and the oldest frame still misses six blocks or more. The newest ready frame is then
  // the one before the oldest, and it is stale.
  function automatic bit stale_window(output int oldest);
    int missing;
    bit ahead;
    oldest = 1 << 30;
    missing = 0;
    ahead = 1'b0;
    for (int c = 0; c < 8; c++)
      if (m_state[c] == 2 && m_aligned[c] == 1 && m_seq[c] < oldest)
        oldest = m_seq[c];
    for (int c = 0; c < 8; c++) begin
      if (m_state[c] != 2 || m_aligned[c] != 1)
        continue;
      if (m_seq[c] == oldest && DATA_BLOCKS - m_index[c] > missing)
        missing = DATA_BLOCKS - m_index[c];
      if (m_seq[c] == oldest + 1 && m_index[c] >= 2)
        ahead = 1'b1;
    end
    return ahead && missing >= 6;
  endfunction

  // Send a command on lane 0 in a cycle of its own, four cycles after the last one, so that
  // it runs at once and its reply tells the cycle it saw
  task automatic send_probe(input command_t c);
    while (command_room() < 3)
      @(negedge clk_core);
    probe_queue.push_back(c);
    wait_core(4);
  endtask

  // Enable single paths while the leading contexts have begun the next frame and the last
  // ones have not finished the current one. Each path takes a stale frame by rule 1 and must
  // skip it within the bound, which READ_PATH replies four cycles apart show. The path is
  // disabled again before the next frame is ready, so its reader pushes no word.
  task automatic time_stale_skips(input int trials);
    int p, oldest, latest;
    latest = 0;
    note($sformatf("%0d single paths enabled on a stale newest frame", trials));
    for (int i = 0; i < trials; i++) begin
      p = i % 8;

      do
        @(negedge clk_core);
      while (!stale_window(oldest));

      skip_path = p;
      skip_stale_k = ((oldest - 1 - k_origin) % 60 + 60) % 60;
      skip_next_k = ((oldest - k_origin) % 60 + 60) % 60;
      skip_base = path_skips[p];
      skip_running = -1;
      skip_seen = -1;

      // Enable, read the path eight times and disable
      send_probe(eslot_command(TX_SLOT[p], 1'b1, p));
      repeat (8)
        send_probe(make_command(OP_READ_PATH, 48'(p), KIND_PATH_TIMED, 4'd0, 36'd0));
      send_probe(eslot_command(TX_SLOT[p], 1'b0, p));
      wait_replies(4000);

      if (skip_running < 0 || skip_seen < 0) begin
        fail($sformatf("path %0d: no skip of stale frame %0d seen", p, skip_stale_k));
        path_skips[p] = -1;
        continue;
      end
      note($sformatf("path %0d skipped frame %0d, at most %0d cycles after it showed running",
                     p, skip_stale_k, skip_seen - skip_running));
      if (skip_seen - skip_running > latest)
        latest = int'(skip_seen - skip_running);
      path_skips[p] = (skip_base < 0) ? -1 : saturate(skip_base + 1);
    end
    note($sformatf("latest skip seen %0d cycles after the path showed running, bound %0d", latest, SKIP_BOUND));
  endtask

  // Every path is held at a sub-slot end, then disabled and enabled again, so that its reader
  // abandons the frame and restarts at the newest ready frame. A frame is 96 words, a multiple
  // of the eight pointer steps, so a path otherwise drains its crossing FIFO only at pointer 0.
  // Held after an even number of sub-slots, a path has taken a multiple of eight words and its
  // reader stops five words on, with the four entries and the head full. Every later frame end
  // then drains the FIFO at pointer 5, whose Gray code has all three bits set.
  task automatic restart_every_path();
    int left, first, low, high, skips, pause_seq;

    // Hold every path mid-frame
    note("holding every path after an even number of sub-slots");
    for (int p = 0; p < 8; p++)
      egress_held[p] = 1'b0;
    left = 8;
    while (left > 0) begin
      @(negedge clk_tx);
      for (int p = 0; p < 8; p++)
        if (!egress_hold[p] && path_in_frame[p] && path_pos[p] >= 24 && path_pos[p] <= 150 &&
            path_pos[p] % 16 >= 9) begin
          egress_hold[p] = 1'b1;
          left--;
        end
    end
    for (int p = 0; p < 8; p++)
      while (!egress_held[p])
        @(negedge clk_tx);
    wait_tx(100);
    for (int p = 0; p < 8; p++)
      note($sformatf("path %0d held at position %0d of frame %0d", p, path_pos[p], path_seq[p]));

    // Disable every egress slot
    note("egress slots of every path disabled");
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b1;
    for (int p = 0; p < 8; p++)
      write_eslot(TX_SLOT[p], 1'b0, p);
    wait_replies(4000);
    wait_core(200);
    for (int p = 0; p < 8; p++)
      read_path(p);
    wait_replies(4000);
    time_stale_skips(16);

    // Enable them again mid-frame, so that the restart frame is known exactly
    while (!contexts_mid_frame())
      @(negedge clk_core);
    predict_restart(first, low, high, skips);
    note($sformatf("egress slots enabled again, readers restart at frame %0d (%0d skipped)", first, skips));
    for (int p = 0; p < 8; p++) begin
      write_eslot(TX_SLOT[p], 1'b1, p);
      path_relaxed[p] = 1'b1;
      path_first_low[p] = low;
      path_first_high[p] = high;
      path_skips[p] = (skips < 0) ? -1 : path_skips[p] + skips;
    end
    wait_replies(4000);
    wait_tx(20);

    // Release every path
    note("requesting every path again");
    for (int p = 0; p < 8; p++) begin
      egress_pause[TX_SLOT[p]] = 1'b0;
      egress_hold[p] = 1'b0;
    end
    wait_egress(first + 1);
    check_all_status();

    // Pause every slot after one frame
    pause_seq = gen_seq[0] + 1;
    for (int c = 0; c < 8; c++) begin
      gen_extra_seq[c] = pause_seq;
      gen_extra_count[c] = 200;
    end
    note($sformatf("every slot pauses for 200 blocks after frame %0d", pause_seq));
    wait_egress(pause_seq + 2);
    check_all_status();
  endtask

  // ---------------------------------------------------------------------------
  // Clock controllers in capture
  //
  // The scenario drives both fast clocks and the ports itself. In functional mode it gives
  // both domains their rising edges at the same instant, so that a crossing takes a fixed
  // number of edges. scan_clk stays low throughout, so no shift edge reaches the flops and
  // the state of the pipelines lives through the capture window.

  task automatic stop_fast_clocks();
    @(negedge clk_core);
    core_clock_free = 1'b0;
    if (clk_tx)
      @(negedge clk_tx);
    tx_clock_free = 1'b0;
    #1.0;
  endtask

  task automatic run_fast_clocks(input real ns);
    core_clock_free = 1'b1;
    tx_clock_free = 1'b1;
    #(ns);
    stop_fast_clocks();
  endtask

  // Rising edge on both fast clocks
  task automatic lockstep_edge();
    #0.5;
    clk_core = 1'b1;
    clk_tx = 1'b1;
    #0.5;
    clk_core = 1'b0;
    clk_tx = 1'b0;
  endtask

  function automatic void drive_idle_ports();
    rx_valid = '0;
    rx_slot = '0;
    rx_block = '0;
    tx_req_valid = '0;
    tx_req_slot = '0;
  endfunction

  // Shift hold, capture window, functional mode. The mode pins change only while scan_clk
  // and both fast clocks are low.
  task automatic capture_window(input logic [1:0] enable, input bit double);
    test_occ_en = enable;
    test_occ_double = double;
    test_mode = 1'b1;
    scan_en = 1'b1;
    run_fast_clocks(12.0);
    scan_en = 1'b0;
    run_fast_clocks(30.0);
    scan_en = 1'b1;
    run_fast_clocks(6.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  function automatic int capture_pulses(input bit enabled, input bit double);
    return enabled ? (double ? 2 : 1) : 0;
  endfunction

  // A slot-31 request is sampled and two more edges pass; the capture pulses of the
  // transmit controller then move it on. The output register takes the answer at the fifth
  // edge after the sampling edge, so that the shim samples it at the sixth.
  task automatic check_tx_capture(input logic [1:0] enable, input bit double);
    int expected, seen;
    expected = 3 - capture_pulses(enable[1], double);
    tx_req_valid = 2'b01;
    tx_req_slot = 10'd31;
    lockstep_edge();
    tx_req_valid = '0;
    tx_req_slot = '0;
    repeat (2) begin
      lockstep_edge();
      if (tx_blk_valid !== 2'b00)
        fail($sformatf("tx_blk_valid %b before the request is due", tx_blk_valid));
    end
    capture_window(enable, double);
    seen = -1;
    for (int k = 1; k <= 8; k++) begin
      lockstep_edge();
      if (tx_blk_valid[1] !== 1'b0)
        fail($sformatf("lane 1: tx_blk_valid %b with no request", tx_blk_valid[1]));
      if (tx_blk_valid[0] === 1'b1) begin
        if (seen >= 0)
          fail("slot 31 request answered twice");
        else
          seen = k;
        if (tx_blk[65:0] !== IDLE_BLOCK)
          fail($sformatf("slot 31 answered with %h, expected an idle block", tx_blk[65:0]));
      end else if (tx_blk_valid[0] !== 1'b0) begin
        fail($sformatf("lane 0: tx_blk_valid %b", tx_blk_valid[0]));
      end
    end
    note($sformatf("transmit capture, test_occ_en %b, double %b: answer %0d edges after the window, expected %0d",
                   enable, double, seen, expected));
    if (seen != expected)
      fail($sformatf("transmit controller: answer %0d edges after the capture window, expected %0d (%0d pulses)",
                     seen, expected, capture_pulses(enable[1], double)));
  endtask

  // A command on lane 0 with slot 31 requested on every edge: the edge, counted from the one
  // that samples the command, at which its reply leaves. With capture the window follows
  // the sampling edge, while the command is still in the core domain.
  task automatic core_reply_edge(input bit capture, input logic [1:0] enable, input bit double,
                                 output int edge_count);
    logic [7:0] tag;
    logic [65:0] b;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    tx_req_valid = 2'b01;
    tx_req_slot = 10'd31;
    repeat (8) lockstep_edge();
    rx_valid = 2'b01;
    rx_slot = 10'd31;
    rx_block = {66'd0, 2'b01, OP_NOP, tag, 48'h0000_0012_3456};
    lockstep_edge();
    rx_valid = '0;
    rx_slot = '0;
    rx_block = '0;
    if (capture)
      capture_window(enable, double);
    edge_count = -1;
    for (int k = 2; k <= 80 && edge_count < 0; k++) begin
      lockstep_edge();
      b = tx_blk[65:0];
      if (tx_blk_valid[0] !== 1'b1)
        fail($sformatf("slot 31 request not answered (tx_blk_valid %b)", tx_blk_valid[0]));
      else if (b !== IDLE_BLOCK) begin
        edge_count = k;
        if (b[65:64] !== 2'b01 || b[63:56] !== OP_NOP || b[55:48] !== tag || b[47:44] !== 4'd0 ||
            b[43:36] !== 8'(discards) || b[35:0] !== 36'd0)
          fail($sformatf("reply %h, expected NOP tag %h with status 0", b, tag));
      end
    end
    if (edge_count < 0)
      fail("no reply to a command within 80 edges");
    tx_req_valid = '0;
    tx_req_slot = '0;
    repeat (10) lockstep_edge();
  endtask

  task automatic run_capture();
    int without_capture, seen, expected;
    logic [1:0] enables [4] = '{2'b00, 2'b10, 2'b10, 2'b01};
    bit doubles [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
    logic [1:0] core_enables [4] = '{2'b00, 2'b01, 2'b01, 2'b10};
    bit core_doubles [4] = '{1'b1, 1'b0, 1'b1, 1'b1};
    for (int p = 0; p < 8; p++)
      path_watched[p] = 1'b0;

    note("fast clocks and ports driven by the scenario");
    ports_manual = 1'b1;
    stop_fast_clocks();
    drive_idle_ports();
    repeat (10) lockstep_edge();

    note("transmit controller");
    for (int i = 0; i < 4; i++)
      check_tx_capture(enables[i], doubles[i]);

    note("core controller, seen through a command and its reply");
    core_reply_edge(1'b0, 2'b00, 1'b0, without_capture);
    note($sformatf("reply %0d edges after the command without capture", without_capture));
    for (int i = 0; i < 4; i++) begin
      core_reply_edge(1'b1, core_enables[i], core_doubles[i], seen);
      expected = without_capture - capture_pulses(core_enables[i][0], core_doubles[i]);
      note($sformatf("core capture, test_occ_en %b, double %b: reply after %0d edges, expected %0d",
                     core_enables[i], core_doubles[i], seen, expected));
      if (seen != expected)
        fail($sformatf("core controller: reply after %0d edges, expected %0d (%0d pulses)",
                       seen, expected, capture_pulses(core_enables[i][0], core_doubles[i])));
    end

    note("back to functional mode with free clocks");
    for (int i = 0; i < 8; i++)
      for (int l = 0; l < 2; l++)
        request_valid[i][l] = 1'b0;
    test_occ_en = '0;
    test_occ_double = 1'b0;
    core_clock_free = 1'b1;
    tx_clock_free = 1'b1;
    ports_manual = 1'b0;
    egress_mode = 1;
    for (int c = 0; c < 8; c++)
      read_status(c);
    command(OP_NOP, 48'd0, KIND_FIXED, 4'd0, 36'd0);
    wait_replies(4000);
    check_eslot_table();
  endtask

  // Every egress slot table entry in turn names a path alone, while other commands carry the
  // slot in bits [4:0] and another path in bits [18:16]. READ_PATH shows which paths an
  // enabled entry names, so no traffic is needed.
  task automatic check_eslot_table();
    int path;
    note("egress slot table entries written one at a time");
    for (int slot = 0; slot < 20; slot++) begin
      path = 1 + (3 * slot) % 7;
      write_eslot(slot, 1'b1, path);
      wait_replies(4000);
      command(OP_NOP, (48'((path + 1) % 8) << 16) | 48'(slot), KIND_FIXED, 4'd0, 36'd0);
      command(OP_READ_STATUS, (48'((path + 2) % 8) << 16) | 48'h100 | 48'(slot), KIND_STATUS, 4'd0, 36'd0);
      write_islot(slot, 1'b0, (path + 3) % 8);
      command(OP_WRITE_CLIENT, (48'((path + 5) % 8) << 16) | 48'(slot), KIND_WRITE_CLIENT, 4'd0, 36'd0);
      wait_replies(4000);
      for (int p = 0; p < 8; p++)
        command(OP_READ_PATH, (48'((path + 4) % 8) << 16) | 48'(p), KIND_PATH, 4'd0, 36'd0);
      write_eslot(slot, 1'b0, path);
      wait_replies(4000);
      read_path(path);
      wait_replies(4000);
    end
  endtask

  task automatic run_collide();
    command_t c;
    slot_source[0] = -2;
    egress_mode = 1;
    write_islot(0, 1'b1, 3);
    configure_port(0);
    start_traffic(10, offsets_near);
    wait_egress(12);

    note("lane 1 on the context of lane 0");
    collide_ctx = 3;
    collide_mode = 1;
    while (collide_mode != 0)
      @(negedge clk_core);
    collide_slot = 0;
    collide_mode = 2;
    while (collide_mode != 0)
      @(negedge clk_core);
    idle31_once = 1'b1;
    egress_duplicate_once = 1'b1;

    note("context 3 in consecutive cycles through slot 0");
    consecutive_left = 3;
    while (consecutive_left != 0)
      @(negedge clk_core);

    note("path 2 requested every five cycles for a frame");
    egress_fast = 1'b1;
    wait_egress(path_last_seq[2] + 2);
    egress_fast = 1'b0;
    every_path_every_five();

    note("two commands in one cycle and bad commands");
    read_status(3);
    command(OP_NOP, 48'd0, KIND_FIXED, 4'd0, 36'd0);
    double_command_once = 1'b1;
    wait_replies(4000);
    if (double_command_once)
      fail("bench could not send two commands in one cycle");
    write_islot(25, 1'b1, 2);
    write_eslot(20, 1'b1, 2);
    write_map(1920, 17'd0, 17'd0);
    command(8'h0A, 48'd0, KIND_FIXED, 4'd3, 36'd0);
    command(8'hFF, 48'h1234, KIND_FIXED, 4'd3, 36'd0);
    read_map(100, 1'b0);
    wait_replies(4000);

    note("client 9 disabled for two frames");
    write_client(9, 1'b0, 1'b0);
    wait_egress(path_last_seq[0] + 2);
    write_client(9, 1'b1, 1'b0);
    wait_replies(4000);

    note("command burst with slot 31 not requested");
    wait_core(60);
    egress_no_replies = 1'b1;
    wait_tx(20);
    c.op = OP_NOP;
    c.operands = 48'd0;
    c.kind = KIND_FIXED;
    c.status = 4'd0;
    c.data = 36'd0;
    c.mask = '1;
    c.forced = 1'b1;
    for (int k = 0; k < 12; k++)
      command_queue.push_back(c);
    double_at_outstanding = 7;
    double_command_once = 1'b1;
    while (command_queue.size() > 0)
      @(negedge clk_core);
    if (double_command_once)
      fail("bench could not send two commands with seven outstanding");
    double_at_outstanding = -1;
    if (discards != 4)
      fail($sformatf("bench counted %0d discards, expected 4", discards));
    wait_core(300);
    egress_no_replies = 1'b0;
    wait_replies(4000);
    command(OP_NOP, 48'd0, KIND_FIXED, 4'd0, 36'd0);
    check_all_status();
    wait_egress(path_last_seq[0] + 1);
    check_clean_status();
    eight_slots_one_phase();
  endtask

  // ---------------------------------------------------------------------------
  // Slot phases, request spacing and a core reset under traffic

  // Calendars change only at the start of a ten-cycle round, where no two requests of
  // one path come closer than five cycles
  task automatic wait_round_start();
    do
      @(posedge clk_tx);
    while (egress_phase != 0);
  endtask

  // Every path is asked for once in five cycles, the closest spacing the shims may use.
  // The paths outrun ingress and wait between frames, so at each frame start all eight
  // refill their crossing FIFOs at once.
  task automatic every_path_every_five();
    int top;

    // Find the newest frame on egress
    top = 0;
    for (int p = 0; p < 8; p++)
      if (path_last_seq[p] > top)
        top = path_last_seq[p];
    note("every path requested every five cycles for two frames");

    // Send two whole frames on every path
    wait_round_start();
    egress_every_five = 1'b1;
    wait_egress(top + 3);
    wait_round_start();
    egress_every_five = 1'b0;
    note($sformatf("ten-cycle calendar again after frames %0d and %0d at one request in five cycles", top + 1, top + 2));
  endtask

  // One upstream node sends the eight slots two a cycle over four cycles, contexts 0 and 1
  // first, and then nothing for the rest of the 12.8 cycles. Commands take lane 1 between
  // the bursts.
  int burst_credit = 0;
  int burst_step = 4;

  function automatic void burst_cycle(input bit accepted, inout bit used [2], inout int slot [2],
                                      inout logic [65:0] block [2], inout int seq [2]);
    command_t c;
    int ctx;

    // Start a burst every 12.8 cycles
    burst_credit += 5;
    if (burst_credit >= 64) begin
      burst_credit -= 64;
      burst_step = 0;
    end

    // Send two slots, or a command between bursts
    if (burst_step < 4) begin
      for (int l = 0; l < 2; l++) begin
        ctx = 2 * burst_step + l;
        used[l] = 1'b1;
        slot[l] = RX_SLOT[ctx];
        block[l] = gen_next(ctx);
        seq[l] = emitted_seq;
      end
      burst_step++;
    end else if (commands_on && accepted && command_queue.size() > 0 &&
                 (command_queue[0].forced || command_room() > 0)) begin
      c = command_queue.pop_front();
      used[1] = 1'b1;
      slot[1] = 31;
      block[1] = {2'b01, issue_command(c, accepted)};
    end
  endfunction

  // The eight contexts are lined up at one block index, so at every odd block all eight
  // write the same word of one group and one bank takes eight words in four cycles. Lane 0
  // wins the bank in each of them, and the lane 1 words wait in their queue.
  task automatic eight_slots_one_phase();
    int frame, base;
    string pauses;

    // Switch ingress to bursts
    note("ingress from one upstream node, eight slots two a cycle in four cycles");
    burst_credit = 0;
    burst_step = 4;
    ingress_bursts = 1'b1;

    // Pause each context after one frame, so that all send the next overhead block in one burst
    frame = gen_seq[7] + (gen_pos[7] > 40 ? 1 : 0);
    wait_gen(7, frame, 10);
    base = 0;
    for (int c = 0; c < 8; c++) begin
      if (gen_seq[c] != frame || gen_pos[c] > DATA_BLOCKS - 10)
        fail($sformatf("bench: context %0d at block %0d of frame %0d, too late to pause after frame %0d",
                       c, gen_pos[c], gen_seq[c], frame));
      if (blocks_to_overhead(c) > base)
        base = blocks_to_overhead(c);
    end
    pauses = "";
    for (int c = 0; c < 8; c++) begin
      gen_extra_seq[c] = frame;
      gen_extra_count[c] = base - blocks_to_overhead(c);
      pauses = {pauses, $sformatf(" %0d", gen_extra_count[c])};
    end
    note($sformatf("contexts 0 to 7 pause after frame %0d for%0s blocks", frame, pauses));

    // Check the line-up between bursts
    wait_gen(0, frame + 1, 4);
    while (burst_step < 4)
      @(negedge clk_core);
    for (int c = 1; c < 8; c++)
      if (gen_seq[c] != gen_seq[0] || gen_pos[c] != gen_pos[0])
        fail($sformatf("bench: context %0d at block %0d of frame %0d, context 0 at block %0d of frame %0d",
                       c, gen_pos[c], gen_seq[c], gen_pos[0], gen_seq[0]));
    note($sformatf("every context at block %0d of frame %0d", gen_pos[0], gen_seq[0]));

    // Read the overflow counter early in the frame
    wait_gen(0, frame + 1, 60);
    read_path(0);
    wait_replies(4000);

    // Send three lined-up frames on every path
    wait_egress(frame + 4);
    check_all_status();
    check_clean_status();
  endtask

  // The core reset falls while slot 11 of path 5 is asked for on lane 0, with every FGU slot
  // requested through the reset. The every-five calendar asks for some FGU slot at every
  // edge, so the first edge whose requests get tx_blk_valid low is seen exactly. The first
  // clk_tx edge after rst_core_n falls takes the reset into the two-flop synchronizer, and
  // the third raises rst_cross, which masks the lookup of the request that it samples.
  localparam int RESET_PATH = 5;
  localparam int RESET_QUIET_EDGE = 3;
  localparam int RESET_EDGES = 24;

  bit reset_slot_on [20];

  // Edge 0 samples the lane 0 request of path 5 just before rst_core_n falls, and edge 1 is
  // the first after it. The answer to the request of edge j is on the ports between edges
  // j + 5 and j + 6.
  task automatic watch_reset_answers();
    bit  asked [RESET_EDGES + 1][2];
    int  asked_slot [RESET_EDGES + 1][2];
    int  j, quiet_seen, answered_last;
    logic v;
    logic [65:0] b;
    quiet_seen = -1;
    answered_last = -1;

    // Check the answers to FGU slots
    for (int k = 0; k <= RESET_EDGES; k++) begin
      if (k > 0)
        @(posedge clk_tx);
      for (int l = 0; l < 2; l++) begin
        asked[k][l] = tx_req_valid[l];
        asked_slot[k][l] = int'(tx_req_slot[5 * l +: 5]);
      end
      @(negedge clk_tx);
      j = k - 5;
      if (j < 0)
        continue;
      for (int l = 0; l < 2; l++) begin
        if (!asked[j][l] || asked_slot[j][l] >= 20 || !reset_slot_on[asked_slot[j][l]])
          continue;
        v = tx_blk_valid[l];
        b = tx_blk[66 * l +: 66];
        if (v === 1'b1)
          answered_last = j;
        else if (v === 1'b0 && quiet_seen < 0)
          quiet_seen = j;
        if (j >= RESET_QUIET_EDGE && (v !== 1'b0 || b !== 66'd0))
          fail($sformatf("lane %0d: FGU slot %0d asked at clk_tx edge %0d of the core reset answered with %b %h, expected tx_blk_valid low from edge %0d",
                         l, asked_slot[j][l], j, v, b, RESET_QUIET_EDGE));
        if (j < RESET_QUIET_EDGE && v !== 1'b1)
          fail($sformatf("lane %0d: FGU slot %0d asked at clk_tx edge %0d of the core reset answered with tx_blk_valid %b, expected an answer up to edge %0d",
                         l, asked_slot[j][l], j, v, RESET_QUIET_EDGE - 1));
      end
    end
    note($sformatf("FGU slots last answered at clk_tx edge %0d and quiet from edge %0d of the core reset, expected quiet from edge %0d",
                   answered_last, quiet_seen, RESET_QUIET_EDGE));
  endtask

  task automatic core_reset_requested();
    real neg_ns, request_ns, lead_ns;
    bit  timed;
    note("core reset with every FGU slot requested");
    wait_round_start();
    egress_every_five = 1'b1;

    // Let rst_core_n fall 0.05 to 0.7 core periods after the edge that samples the lane 0
    // request. The table then clears, and the synchronizer takes the reset, before the
    // next clk_tx edge.
    @(negedge clk_core);
    neg_ns = $realtime;
    timed = 1'b0;
    while (!timed) begin
      @(posedge clk_tx);
      if (!(tx_req_valid[0] && int'(tx_req_slot[4:0]) == TX_SLOT[RESET_PATH]))
        continue;
      request_ns = $realtime;
      lead_ns = neg_ns + $ceil((request_ns - neg_ns) / period_ns) * period_ns - request_ns;
      timed = lead_ns > 0.05 * period_ns && lead_ns < 0.7 * period_ns;
    end
    note($sformatf("clk_tx edge 0 samples slot %0d of path %0d on lane 0, rst_core_n falls %0.2f ns later",
                   TX_SLOT[RESET_PATH], RESET_PATH, lead_ns));

    // Reset and watch the answers
    for (int s = 0; s < 20; s++)
      reset_slot_on[s] = eslot_en[s];
    fork
      watch_reset_answers();
      core_reset(40);
    join

    // Release on the ten-cycle calendar
    wait_round_start();
    egress_every_five = 1'b0;
    want_core_reset = 1'b0;
    wait_core(4);
    note("core reset released");

    // Reconfigure with the egress slots paused
    note("reconfiguring after the core reset");
    write_islots_safely();
    for (int k = 0; k < 256; k++)
      write_client(k, client_planned_on(k), 1'b0);
    arm_swap();
    wait_replies(4000);
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b1;
    wait_tx(20);
    for (int p = 0; p < 8; p++)
      write_eslot(TX_SLOT[p], 1'b1, p);
    wait_replies(4000);
    wait_tx(20);
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b0;

    // Send frames again on every path
    wait_egress(gen_seq[0] + 3);
    check_all_status();
    check_clean_status();
  endtask

  // ---------------------------------------------------------------------------
  // Short transmit resets and a core reset close behind a transmit reset

  // Lane 0 paths at edges 1 to 8 after release
  localparam int RELEASE_PATHS [8] = '{1, 2, 3, -1, -1, 1, 2, 3};
  localparam int RELEASE_EDGES = 10;
  localparam int RELEASE_TRIALS = 4;
  localparam int CLOSE_RESET_STEPS = 21;

  int release_requests [$];

  // Next scripted request on lane 0
  function automatic bit scripted_request(output int slot);
    slot = 0;
    if (release_requests.size() == 0)
      return 1'b0;
    slot = release_requests.pop_front();
    if (slot >= 0)
      return 1'b1;
    slot = 0;
    return 1'b0;
  endfunction

  // Edge 1 is the first rising edge of clk_tx after rst_tx_n rises, and the answer to the
  // request of edge j is on the ports between edges j + 5 and j + 6. No path has a frame
  // ready, so every answer from edge 3 on must be an idle block.
  task automatic watch_release_answers(input int low_edges, input real lag_ns);
    bit    asked [RELEASE_EDGES + 1][2];
    int    asked_slot [RELEASE_EDGES + 1][2];
    int    j;
    logic  v;
    logic [65:0] b;
    string answered, reset_text;
    answered = "";
    reset_text = $sformatf("a transmit reset low at %0d clk_tx %0s", low_edges, low_edges == 1 ? "edge" : "edges");

    // Check both lanes
    for (int k = 1; k <= RELEASE_EDGES + 5; k++) begin
      @(posedge clk_tx);
      if (k <= RELEASE_EDGES)
        for (int l = 0; l < 2; l++) begin
          asked[k][l] = tx_req_valid[l];
          asked_slot[k][l] = int'(tx_req_slot[5 * l +: 5]);
        end
      @(negedge clk_tx);
      j = k - 5;
      if (j < 1)
        continue;
      for (int l = 0; l < 2; l++) begin
        v = tx_blk_valid[l];
        b = tx_blk[66 * l +: 66];
        if (l == 0 && v === 1'b1)
          answered = {answered, $sformatf(" %0d", j)};
        if (!asked[j][l]) begin
          if (v !== 1'b0)
            fail($sformatf("lane %0d: tx_blk_valid %b for clk_tx edge %0d after %0s, with no request",
                           l, v, j, reset_text));
        end else if (j <= 2) begin
          if (v !== 1'b0)
            fail($sformatf("lane %0d: FGU slot %0d asked at clk_tx edge %0d after %0s answered with %b %h, expected tx_blk_valid low",
                           l, asked_slot[j][l], j, reset_text, v, b));
        end else if (v !== 1'b1 || b !== IDLE_BLOCK) begin
          fail($sformatf("lane %0d: FGU slot %0d asked at clk_tx edge %0d after %0s answered with %b %h, expected an idle block from edge 3",
                         l, asked_slot[j][l], j, reset_text, v, b));
        end
      end
    end
    note($sformatf("%0s, the first %0.2f ns after a clk_core edge: lane 0 answered for edges%s, expected 3 6 7 8",
                   reset_text, lag_ns, answered));
  endtask

  // Last rising edge of clk_core
  real core_rise_ns = 0.0;

  always @(posedge clk_core)
    core_rise_ns = $realtime;

  // rst_tx_n falls just after a rising edge of clk_tx, chosen so that the next rising edge comes
  // phase core periods after a rising edge of clk_core, and rises at the falling edge of clk_tx
  // after the low_edges-th rising edge. The pin is then seen low at exactly low_edges edges.
  task automatic short_tx_reset(input int low_edges, input real phase);
    real lag;

    // Pick the edge before the first low one
    do begin
      @(posedge clk_tx);
      lag = ($realtime + tx_period_ns - core_rise_ns) / period_ns;
      lag = lag - $floor(lag);
    end while (lag < phase - 0.1 || lag > phase + 0.1);
    #(0.1 * period_ns);
    want_tx_reset = 1'b1;
    rst_tx_n = 1'b0;

    // Release with the requests queued
    repeat (low_edges)
      @(posedge clk_tx);
    want_tx_reset = 1'b0;
    foreach (RELEASE_PATHS[e])
      release_requests.push_back(RELEASE_PATHS[e] < 0 ? -1 : TX_SLOT[RELEASE_PATHS[e]]);
    @(negedge clk_tx);
    watch_release_answers(low_edges, lag * period_ns);
  endtask

  // Short transmit resets before any frame is ready. The egress checks of the bench pause
  // meanwhile, because the watcher checks every answer of each trial.
  task automatic short_tx_resets();
    int low_edges [3] = '{1, 2, 4};
    note("short transmit resets with the slots of paths 1 to 3 asked for from the first edge after release");
    egress_mode = 3;
    wait_tx(10);
    tx_checks_on = 1'b0;

    // Step the clk_core phase
    for (int i = 0; i < RELEASE_TRIALS; i++)
      foreach (low_edges[n]) begin
        wait_tx(12);
        short_tx_reset(low_edges[n], (real'(i) + 0.5) / real'(RELEASE_TRIALS));
      end

    egress_mode = 2;
    tx_checks_on = 1'b1;
  endtask

  // A reply owed when a reset began and not sent by the time it ends is lost (Resets,
  // after a reset ends), so no reply may come for it afterwards.
  function automatic void forget_lost_replies();
    reply_t kept [$];
    foreach (reply_queue[i])
      if (!reply_queue[i].optional)
        kept.push_back(reply_queue[i]);
    reply_queue = kept;
  endfunction

  // Transmit resets that meet a READ_MAP of the standby copy in the command unit. The
  // command's block is driven at a falling edge of clk_core, and rst_tx_n falls 1.55 to 4.59
  // core periods later, after the edge that samples the block, one eighth of a clk_tx period
  // later at each trial. The reset then reaches the command unit in the cycle of the read's
  // map access, in the cycle its reply is ready, and in the cycles after. The reply is lost
  // with the reset (Resets, after a reset ends), and a command sent after the last reset
  // gets its own reply and no other.
  localparam int MEET_TRIALS = 20;

  task automatic tx_resets_meet_map_read();
    command_t c;
    real delay_ns;
    note($sformatf("%0d transmit resets that meet a READ_MAP", MEET_TRIALS));
    for (int j = 0; j < MEET_TRIALS; j++) begin
      wait_replies(4000);
      wait_tx(12);
      c = make_command(OP_READ_MAP, (48'd1 << 45) | (48'(j) << 34), KIND_READ_MAP, 4'd0, 36'd0);
      c.forced = 1'b1;
      delay_ns = 1.55 * period_ns + real'(j) * tx_period_ns / 8.0;
      @(negedge clk_core);
      #(0.01 * period_ns);
      probe_queue.push_back(c);
      #(delay_ns - 0.01 * period_ns);
      rst_tx_n = 1'b0;
      tx_reset_assert();
      wait_tx(8);
      tx_reset_release();
      wait_tx(12);
      forget_lost_replies();
    end
    read_status(0);
    wait_replies(4000);
  endtask

  // rst_tx_n stays low for six edges of clk_tx or more, so every answer still in the pipeline
  // falls inside the reset. rst_core_n then falls offset_ns after rst_tx_n rises.
  task automatic core_reset_after_tx(input real offset_ns);
    // Transmit reset
    tx_reset_assert();
    wait_tx(4);
    tx_reset_release();
    if (!rst_tx_n)
      @(posedge rst_tx_n);

    // Core reset
    #(offset_ns);
    note($sformatf("core reset %0.1f ns after rst_tx_n rose", offset_ns));
    want_core_reset = 1'b1;
    rst_core_n = 1'b0;
    core_reset(40);

    // The readers restart at the core reset, not at the frame predicted for the transmit reset
    for (int p = 0; p < 8; p++)
      path_first_low[p] = -1;

    want_core_reset = 1'b0;
    wait_core(4);
    note("core reset released");

    // Read back every path
    for (int p = 0; p < 8; p++)
      read_path(p);
    wait_replies(4000);
  endtask

  // The every-five calendar asks for an enabled FGU slot at every edge, so the lookup check
  // sees every table change that meets an unmasked lookup. FGU slots must answer with
  // tx_blk_valid low from the core reset until the table is written again.
  task automatic core_resets_after_tx();
    note($sformatf("core resets 0 to %0.1f ns after a transmit reset, every FGU slot requested",
                   real'(CLOSE_RESET_STEPS - 1) * 0.5 * period_ns));
    wait_round_start();
    egress_every_five = 1'b1;
    for (int step = 0; step < CLOSE_RESET_STEPS; step++) begin
      // Enable every path again
      if (step > 0) begin
        for (int p = 0; p < 8; p++)
          egress_pause[TX_SLOT[p]] = 1'b1;
        wait_tx(20);
        for (int p = 0; p < 8; p++)
          write_eslot(TX_SLOT[p], 1'b1, p);
        wait_replies(4000);
        wait_tx(20);
        for (int p = 0; p < 8; p++)
          egress_pause[TX_SLOT[p]] = 1'b0;
        wait_tx(30);
      end
      core_reset_after_tx(real'(step) * 0.5 * period_ns);
    end
    wait_round_start();
    egress_every_five = 1'b0;

    // Reconfigure with the egress slots paused
    note("reconfiguring after the core resets");
    write_islots_safely();
    for (int k = 0; k < 256; k++)
      write_client(k, client_planned_on(k), 1'b0);
    arm_swap();
    wait_replies(4000);
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b1;
    wait_tx(20);
    for (int p = 0; p < 8; p++)
      write_eslot(TX_SLOT[p], 1'b1, p);
    wait_replies(4000);
    wait_tx(20);
    for (int p = 0; p < 8; p++)
      egress_pause[TX_SLOT[p]] = 1'b0;

    // Send frames again on every path
    wait_egress(gen_seq[0] + 3);
    check_all_status();
    check_clean_status();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("max_errors=%d", max_errors))
      ;
    tx_period_ns = 1.28 * period_ns;
    if (test_name == "ppm_slow" || test_name == "wrap") begin
      tx_period_ns = 1.284 * period_ns;
      tx_phase_ns = 0.37;
    end else if (test_name == "ppm_fast") begin
      tx_period_ns = 1.276 * period_ns;
      tx_phase_ns = 0.37;
    end
    watchdog_ns = 400000.0 * period_ns;
    // scan_clk held low in the capture run
    if (test_name == "capture")
      scan_clock_free = 1'b0;
    $display("[%0s] clk_core %0.3f ns, clk_tx %0.4f ns", test_name, period_ns, tx_period_ns);

    bring_up();
    case (test_name)
      "workload":   run_workload();
      "ppm_slow":   run_ppm(1'b1);
      "ppm_fast":   run_ppm(1'b0);
      "swap":       run_swap();
      "reset_core": run_reset_core();
      "reset_tx":   run_reset_tx();
      "align":      run_align();
      "wrap":       run_wrap();
      "skew":       run_skew();
      "collide":    run_collide();
      "handover":   run_handover();
      "capture":    run_capture();
      default:      fail($sformatf("unknown test %0s", test_name));
    endcase
    for (int p = 0; p < 8; p++)
      if (path_watched[p] && path_frames[p] == 0)
        fail($sformatf("path %0d sent no frame", p));
    note($sformatf("checked %0d payload words, %0d idle words and %0d replies",
                   words_delivered, words_idle, replies_checked));
    note($sformatf("done after %0d core cycles", core_edges));
    finish_run();
  end

endmodule
