// Clock controller testbench
module occ_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SCAN_HALF = 5000;
  localparam int FUNCTIONAL_CYCLES = 50;
  localparam int REPORT_LIMIT = 10;
  localparam int PERIODS [2] = '{1000, 1280};

  logic clk_fast;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic enable;
  logic double_pulse;
  logic clk_out;

  int fast_period;
  string fault;
  int errors;

  // capture window bookkeeping
  bit   phase_check;
  bit   edge_seen;
  time  last_edge;
  bit   in_window;
  int   pulses;
  time  first_rise;
  time  second_rise;
  time  min_high;
  time  min_low;
  int   short_phases;
  int   functional_rises;

  occ u_dut (
    .clk_fast     (clk_fast),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .enable       (enable),
    .double_pulse (double_pulse),
    .clk_out      (clk_out)
  );

  // generate the fast clock
  initial begin
    clk_fast = 1'b0;
    fast_period = 1000;
    forever begin
      #(fast_period / 2);
      clk_fast = !clk_fast;
    end
  end

  // generate the shift clock, offset from the fast clock
  initial begin
    scan_clk = 1'b0;
    #(1237);
    forever begin
      #(SCAN_HALF);
      scan_clk = !scan_clk;
    end
  end

  // report a failure, detailing only the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("  ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // measure every output phase in test mode
  always @(clk_out) begin
    if ((phase_check || !test_mode) && $isunknown(clk_out)) begin
      fail("clk_out unknown");
    end
    if (phase_check && edge_seen) begin
      if (clk_out) begin
        if ($time - last_edge < min_low) begin
          min_low = $time - last_edge;
        end
      end else begin
        if ($time - last_edge < min_high) begin
          min_high = $time - last_edge;
        end
      end
      if (2 * ($time - last_edge) < time'(fast_period)) begin
        short_phases++;
      end
    end
    edge_seen = phase_check;
    last_edge = $time;
    if (!test_mode && clk_out === 1'b1) begin
      functional_rises++;
    end
    if (in_window && clk_out === 1'b1) begin
      pulses++;
      if (pulses == 1) begin
        first_rise = $time;
      end
      if (pulses == 2) begin
        second_rise = $time;
      end
    end
  end

  // check that the output follows scan_clk in shift
  always @(scan_clk) begin
    if (phase_check && scan_en) begin
      #(1);
      if (clk_out !== scan_clk) begin
        fail($sformatf("shift: clk_out %b, scan_clk %b", clk_out, scan_clk));
      end
    end
  end

  // move to a new mode while both clocks are low
  task automatic set_mode(input logic test, input logic shift);
    @(negedge scan_clk);
    @(negedge clk_fast);
    #(1);
    test_mode = test;
    scan_en = shift;
  endtask

  // run the fast clock in functional mode and compare it with the output
  task automatic check_functional(input logic shift);
    set_mode(1'b0, shift);
    functional_rises = 0;
    repeat (FUNCTIONAL_CYCLES) begin
      @(posedge clk_fast);
      #(1);
      if (clk_out !== 1'b1) begin
        fail("functional: clk_out low after a fast rising edge");
      end
      @(negedge clk_fast);
      #(1);
      if (clk_out !== 1'b0) begin
        fail("functional: clk_out high after a fast falling edge");
      end
    end
    if (functional_rises != FUNCTIONAL_CYCLES) begin
      fail($sformatf("functional: %0d output pulses in %0d fast cycles",
                     functional_rises, FUNCTIONAL_CYCLES));
    end
    $display("functional, scan_en %b: %0d output pulses in %0d fast cycles",
             shift, functional_rises, FUNCTIONAL_CYCLES);
  endtask

  // release scan_en at one phase of the fast clock and count the pulses
  task automatic capture_at(input int offset, input int expected);
    @(negedge scan_clk);
    #(1000);
    @(posedge clk_fast);
    #(offset);
    if (scan_clk !== 1'b0) begin
      fail("testbench: scan_en released while scan_clk is high");
    end
    pulses = 0;
    in_window = 1'b1;
    scan_en = 1'b0;

    // leave room for synchronisation and both pulses
    @(negedge scan_clk);
    @(negedge scan_clk);
    #(1000);
    scan_en = 1'b1;
    in_window = 1'b0;

    if (pulses != expected) begin
      fail($sformatf("capture: phase %0d ps gave %0d pulses, expected %0d",
                     offset, pulses, expected));
    end
    if (pulses == 2 && second_rise - first_rise != time'(fast_period)) begin
      fail($sformatf("capture: phase %0d ps, pulses %0t ps apart",
                     offset, second_rise - first_rise));
    end
  endtask

  // sweep the release of scan_en over one fast period in 1 ps steps
  task automatic sweep(input int period, input logic double, input logic enabled);
    int expected;
    int errors_before;
    expected = enabled ? (double ? 2 : 1) : 0;
    errors_before = errors;
    enable = enabled;
    double_pulse = double;
    min_high = '1;
    min_low = '1;
    short_phases = 0;

    for (int offset = 0; offset < period; offset++) begin
      capture_at(offset, expected);
    end

    if (short_phases > 0) begin
      fail($sformatf("capture: %0d output phases shorter than %0d ps",
                     short_phases, period / 2));
    end
    $display("period %0d ps, double %b, enable %b: %0d phases, %0d pulses each, min high %0t ps, min low %0t ps, %0d errors",
             period, double, enabled, period, expected, min_high, min_low,
             errors - errors_before);
  endtask

  // apply the fault named on the command line
  task automatic inject_fault();
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "extra_pulse") begin
      force u_dut.pulse_target = 2'd3;
    end else if (fault == "gate_bypass") begin
      force u_dut.u_gate.test_enable = scan_en;
    end else if (fault != "none") begin
      $fatal(1, "unknown fault %s", fault);
    end
    $display("fault: %s", fault);
  endtask

  initial begin
    errors = 0;
    phase_check = 1'b0;
    edge_seen = 1'b0;
    in_window = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    enable = 1'b0;
    double_pulse = 1'b0;
    inject_fault();

    foreach (PERIODS[run]) begin
      // select the clock period
      set_mode(1'b0, 1'b0);
      fast_period = PERIODS[run];
      repeat (4) @(posedge clk_fast);
      $display("fast clock period %0d ps", fast_period);

      // check functional mode
      check_functional(1'b0);
      check_functional(1'b1);

      // enter shift and sweep the capture phase
      set_mode(1'b1, 1'b1);
      repeat (2) @(negedge scan_clk);
      phase_check = 1'b1;
      for (int mode = 0; mode < 4; mode++) begin
        sweep(fast_period, mode[0], !mode[1]);
      end
      phase_check = 1'b0;
      edge_seen = 1'b0;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: occ_tb, fault %s, %0d errors", fault, errors);
    end
    $display("PASS: occ_tb, fault %s", fault);
    $finish;
  end

endmodule
