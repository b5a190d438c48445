// Unknown-value check of the control outputs
module fgu_xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks and run lengths
  localparam int CORE_HALF = 500;
  localparam int TX_HALF = 640;
  localparam int SCAN_HALF = 5000;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int RUN_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 200;
  localparam int COMMAND_GAP = 40;
  localparam int PROGRESS_CYCLES = 500;
  localparam int FAULT_CYCLE = 20;
  localparam int FAULT_COMMAND = 5;
  localparam int REPORT_LIMIT = 20;
  localparam longint WATCHDOG_PS = 10_000_000;

  // block formats and opcodes
  localparam logic [1:0]  HDR_DATA = 2'b01;
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 56'd0, 8'h1E};
  localparam logic [7:0]  OP_NOP = 8'h00;
  localparam logic [7:0]  OP_READ_STATUS = 8'h08;
  localparam logic [7:0]  OP_READ_PATH = 8'h09;
  localparam int CFG_SLOT = 31;

  // Ingress idle blocks go to slots with no enabled entry, and to slot 31,
  // where an idle block is not a command.
  localparam int IDLE_SLOTS [5] = '{2, 5, 12, 24, 31};

  logic         clk_core;
  logic         rst_core_n;
  logic [1:0]   rx_valid;
  logic [9:0]   rx_slot;
  logic [131:0] rx_block;
  logic         clk_tx;
  logic         rst_tx_n;
  logic [1:0]   tx_req_valid;
  logic [9:0]   tx_req_slot;
  logic [1:0]   tx_blk_valid;
  logic [131:0] tx_blk;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   test_occ_en;
  logic         test_occ_double;
  logic [39:0]  scan_in;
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

  string fault;

  // run state
  bit traffic_on;
  int core_released;
  int tx_released;
  int tx_edges_in_reset;
  int core_cycles;
  int tx_cycles;

  // results
  int checked_samples;
  int unknown_valid;
  int unknown_block;
  int unknown_scan;
  int nonzero_block;
  int valid_in_reset;
  int reply_errors;
  int reports;

  // commands
  typedef struct packed {
    logic [7:0] op;
    logic [7:0] tag;
  } command_t;

  command_t pending [$];
  int commands_sent;
  int replies_seen;
  int idle_answers;

  // generate the clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    forever #(TX_HALF) clk_tx = !clk_tx;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = !scan_clk;
  end

  // report a failure, detailing only the first few
  function automatic void report(input string message);
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $display("  ERROR at %0t ps: %s", $time, message);
    end
    if (reports == REPORT_LIMIT) begin
      $display("  further errors are counted only");
    end
  endfunction

  // count reset releases in each domain
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_released <= 0;
    end else if (core_released < SETTLE_CYCLES) begin
      core_released <= core_released + 1;
    end
  end

  always @(posedge clk_tx) begin
    if (rst_tx_n !== 1'b1) begin
      tx_released <= 0;
      tx_edges_in_reset <= tx_edges_in_reset + 1;
    end else if (tx_released < SETTLE_CYCLES) begin
      tx_released <= tx_released + 1;
    end
  end

  function automatic bit settled();
    return core_released >= SETTLE_CYCLES && tx_released >= SETTLE_CYCLES;
  endfunction

  // check the control outputs at one clock edge
  function automatic void check_outputs(input string clock_edge);
    logic [65:0] lane_block;
    checked_samples++;
    if ($isunknown(tx_blk_valid)) begin
      unknown_valid++;
      report($sformatf("%s: tx_blk_valid %b", clock_edge, tx_blk_valid));
    end
    for (int l = 0; l < 2; l++) begin
      lane_block = tx_blk[66 * l +: 66];
      if (tx_blk_valid[l] !== 1'b0 && tx_blk_valid[l] !== 1'b1) begin
        continue;
      end
      if ($isunknown(lane_block)) begin
        unknown_block++;
        report($sformatf("%s: lane %0d tx_blk %h with tx_blk_valid %b",
                         clock_edge, l, lane_block, tx_blk_valid[l]));
      end else if (tx_blk_valid[l] === 1'b0 && lane_block != '0) begin
        nonzero_block++;
        report($sformatf("%s: lane %0d tx_blk %h without tx_blk_valid",
                         clock_edge, l, lane_block));
      end
    end
    if ($isunknown(scan_out)) begin
      unknown_scan++;
      report($sformatf("%s: scan_out %h", clock_edge, scan_out));
    end
  endfunction

  // The output register resets on a clk_tx edge, so the reset check starts
  // after the first rising edge seen in reset.
  function automatic void check_reset(input string clock_edge);
    if (rst_tx_n === 1'b1 || tx_edges_in_reset == 0) begin
      return;
    end
    if ($isunknown(tx_blk_valid)) begin
      unknown_valid++;
      report($sformatf("%s: tx_blk_valid %b in reset, rst_tx_n %b", clock_edge, tx_blk_valid, rst_tx_n));
    end else if (tx_blk_valid != 2'b00) begin
      valid_in_reset++;
      report($sformatf("%s: tx_blk_valid %b in reset, rst_tx_n %b", clock_edge, tx_blk_valid, rst_tx_n));
    end
  endfunction

  // sample on every clock edge
  always @(posedge clk_tx) begin
    check_reset("clk_tx rise");
    if (settled()) check_outputs("clk_tx rise");
  end

  always @(negedge clk_tx) begin
    check_reset("clk_tx fall");
    if (settled()) check_outputs("clk_tx fall");
  end

  always @(posedge clk_core) begin
    if (settled()) check_outputs("clk_core rise");
  end

  always @(negedge clk_core) begin
    if (settled()) check_outputs("clk_core fall");
  end

  always @(scan_clk) begin
    if (settled()) check_outputs("scan_clk edge");
  end

  // match replies to commands in order, lane 0 first
  always @(posedge clk_tx) begin
    logic [65:0] lane_block;
    command_t expected;
    if (settled()) begin
      for (int l = 0; l < 2; l++) begin
        lane_block = tx_blk[66 * l +: 66];
        if (tx_blk_valid[l] !== 1'b1) begin
          continue;
        end
        if (lane_block === IDLE_BLOCK) begin
          idle_answers++;
        end else if (lane_block[65:64] === HDR_DATA) begin
          replies_seen++;
          if (pending.size() == 0) begin
            reply_errors++;
            report($sformatf("reply %h with no command outstanding", lane_block[63:0]));
            continue;
          end
          expected = pending.pop_front();

          // An unknown reply is already counted by the output check.
          if (!$isunknown(lane_block[63:44]) &&
              lane_block[63:44] != {expected.op, expected.tag, 4'd0}) begin
            reply_errors++;
            report($sformatf("reply %h, expected opcode %h tag %h status 0",
                             lane_block[63:0], expected.op, expected.tag));
          end
        end else if (!$isunknown(lane_block)) begin
          reply_errors++;
          report($sformatf("lane %0d: unexpected block %h", l, lane_block));
        end
      end
    end
  end

  // build one ingress lane of idle blocks or nothing
  task automatic drive_idle_lane(input int l);
    if ($urandom_range(3) == 0) begin
      rx_valid[l] = 1'b1;
      rx_slot[5 * l +: 5] = 5'(IDLE_SLOTS[$urandom_range(4)]);
      rx_block[66 * l +: 66] = IDLE_BLOCK;
    end else begin
      rx_valid[l] = 1'b0;
      rx_slot[5 * l +: 5] = '0;
      rx_block[66 * l +: 66] = '0;
    end
  endtask

  // put a command on one lane of slot 31
  task automatic drive_command(input int l);
    command_t c;
    logic [47:0] operand;
    c.tag = 8'(commands_sent);
    case (commands_sent % 3)
      0: c.op = OP_NOP;
      1: c.op = OP_READ_STATUS;
      default: c.op = OP_READ_PATH;
    endcase
    operand = 48'(commands_sent % 8);
    if (fault == "x_command" && commands_sent == FAULT_COMMAND) begin
      c.op = OP_READ_STATUS;
      operand = 'x;
      $display("fault: READ_STATUS tag %0d with an unknown context at %0t ps", c.tag, $time);
    end
    rx_valid[l] = 1'b1;
    rx_slot[5 * l +: 5] = 5'(CFG_SLOT);
    rx_block[66 * l +: 66] = {HDR_DATA, c.op, c.tag, operand};
    pending.push_back(c);
    commands_sent++;
  endtask

  // drive ingress between core edges
  always @(negedge clk_core) begin
    if (traffic_on) begin
      core_cycles++;
      for (int l = 0; l < 2; l++) begin
        drive_idle_lane(l);
      end
      if (core_cycles % COMMAND_GAP == 0 && core_cycles <= RUN_CYCLES) begin
        drive_command(core_cycles / COMMAND_GAP % 2);
      end
    end
  end

  // drive egress requests between transmit edges
  always @(negedge clk_tx) begin
    if (traffic_on) begin
      tx_cycles++;
      for (int l = 0; l < 2; l++) begin
        tx_req_valid[l] = $urandom_range(3) != 0;
        if (!tx_req_valid[l]) begin
          tx_req_slot[5 * l +: 5] = '0;
        end else if ($urandom_range(2) == 0) begin
          tx_req_slot[5 * l +: 5] = 5'(CFG_SLOT);
        end else begin
          tx_req_slot[5 * l +: 5] = 5'($urandom_range(19));
        end
      end
      inject_request_fault();
    end
  end

  // end a run that stops making progress
  initial begin
    #(WATCHDOG_PS);
    report("watchdog: the run did not finish in time");
    $fatal(1, "FAIL: fgu_xprop_tb, fault %s, watchdog", fault);
  end

  // Put an unknown request on lane 0 for one cycle. The slot lookup in the
  // RTL reads an unknown request as no request, so these faults pass there.
  function automatic void inject_request_fault();
    if (tx_cycles != FAULT_CYCLE) begin
      return;
    end
    if (fault == "x_request") begin
      tx_req_valid[0] = 1'bx;
      tx_req_slot[4:0] = 5'(CFG_SLOT);
      $display("fault: tx_req_valid[0] unknown for one cycle at %0t ps", $time);
    end else if (fault == "x_slot") begin
      tx_req_valid[0] = 1'b1;
      tx_req_slot[4:0] = 'x;
      $display("fault: tx_req_slot[4:0] unknown for one cycle at %0t ps", $time);
    end
  endfunction

  // read the fault name
  task automatic read_fault();
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "x_request" && fault != "x_slot" &&
        fault != "x_reset" && fault != "x_command") begin
      $fatal(1, "unknown fault %s", fault);
    end
    $display("fault: %s", fault);
  endtask

  // release one reset after its cycle count
  task automatic release_core_reset();
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("rst_core_n released at %0t ps", $time);
  endtask

  task automatic release_tx_reset();
    repeat (RESET_CYCLES) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
    $display("rst_tx_n released at %0t ps", $time);
  endtask

  // print progress every few hundred core cycles
  always @(negedge clk_core) begin
    if (traffic_on && core_cycles % PROGRESS_CYCLES == 0) begin
      $display("core cycle %0d: %0d commands, %0d replies, %0d idle answers, %0d samples, %0d errors",
               core_cycles, commands_sent, replies_seen, idle_answers, checked_samples, reports);
    end
  end

  initial begin
    traffic_on = 1'b0;
    core_released = 0;
    tx_released = 0;
    tx_edges_in_reset = 0;
    core_cycles = 0;
    tx_cycles = 0;
    commands_sent = 0;
    replies_seen = 0;
    idle_answers = 0;
    checked_samples = 0;
    unknown_valid = 0;
    unknown_block = 0;
    unknown_scan = 0;
    nonzero_block = 0;
    valid_in_reset = 0;
    reply_errors = 0;
    reports = 0;
    read_fault();

    // hold the test inputs in functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_en = '0;
    test_occ_double = 1'b0;
    scan_in = '0;

    // assert both resets with the ports quiet
    rst_core_n = 1'b0;
    rst_tx_n = (fault == "x_reset") ? 1'bx : 1'b0;
    rx_valid = '0;
    rx_slot = '0;
    rx_block = '0;
    tx_req_valid = '0;
    tx_req_slot = '0;

    // release both resets
    fork
      release_core_reset();
      release_tx_reset();
    join
    $display("resets released, %0d transmit edges seen in reset", tx_edges_in_reset);

    // run traffic
    wait (settled());
    $display("checking from %0t ps", $time);
    traffic_on = 1'b1;
    wait (core_cycles >= RUN_CYCLES);

    // let the last replies drain
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    traffic_on = 1'b0;
    rx_valid = '0;
    tx_req_valid = '0;
    repeat (SETTLE_CYCLES) @(negedge clk_tx);

    if (pending.size() != 0) begin
      reply_errors++;
      report($sformatf("%0d commands without a reply", pending.size()));
    end

    $display("samples %0d: unknown tx_blk_valid %0d, unknown tx_blk %0d, unknown scan_out %0d",
             checked_samples, unknown_valid, unknown_block, unknown_scan);
    $display("tx_blk nonzero without valid %0d, tx_blk_valid set in reset %0d, reply errors %0d",
             nonzero_block, valid_in_reset, reply_errors);
    $display("commands %0d, replies %0d, idle answers %0d", commands_sent, replies_seen, idle_answers);
    if (reports != 0) begin
      $display("FAIL: fgu_xprop_tb, fault %s, %0d errors", fault, reports);
      $fatal(1, "fgu_xprop_tb failed");
    end
    $display("PASS: fgu_xprop_tb, fault %s", fault);
    $finish;
  end

endmodule
