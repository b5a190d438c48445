// Scan shift flush testbench
//
// Shifts a pseudo-random sequence, a different one per chain, into all
// scan_in pins of the netlist and checks that each scan_out pin gives back
// its own chain's sequence after exactly the traced chain length, with the
// traced inversion parity.
//
// Plusargs: +chains=FILE  the tracer's table (index length parity domain head tail)
//           +cycles=N     shift cycles, at least the longest chain + 20
//           +vcd=FILE     record the design's activity from cycle +vcd_from=N
//                         (default: the longest chain + 8) to the end
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 40;
  localparam int MAX_CYCLES = 2000;
  // A measured length must be confirmed by at least this many bits.
  localparam int MIN_COMPARED = 20;

  logic              clk_core;
  logic              clk_tx;
  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [131:0] tx_blk;
  logic [1:0]   tx_blk_valid;

  // per chain: pattern state, bits sent, bits seen, expectations
  bit   [31:0] state [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          expected_length [CHAINS];
  int          expected_parity [CHAINS];
  string       domain [CHAINS];

  int    cycles;
  string chains_file;
  string vcd_file;
  int    vcd_from;

  fgu u_dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .rst_core_n      (1'b1),
    .rst_tx_n        (1'b1),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .test_occ_double (1'b0),
    .rx_block        (132'b0),
    .rx_slot         (10'b0),
    .rx_valid        (2'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_occ_en     (2'b0),
    .tx_blk          (tx_blk),
    .tx_blk_valid    (tx_blk_valid),
    .tx_req_slot     (10'b0),
    .tx_req_valid    (2'b0)
  );

  // generate the clocks: shift 10 ns, core 1.0 ns, transmit 1.28 ns
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = !scan_clk;
  end

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = !clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    forever #0.64 clk_tx = !clk_tx;
  end

  // Step a chain's xorshift sequence and return its next bit
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Read the tracer's table of chain lengths and parities
  task automatic read_chains();
    int file;
    int index;
    int length;
    int parity;
    string name;
    string head;
    string tail;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      expected_parity[chain] = 0;
      domain[chain] = "unknown";
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan: cannot open the chain table %s", chains_file);
      $fatal(1, "scan: FAIL");
    end
    while ($fscanf(file, "%d %d %d %s %s %s\n", index, length, parity, name, head, tail) == 6) begin
      if (index >= 0 && index < CHAINS) begin
        expected_length[index] = length;
        expected_parity[index] = parity;
        domain[index] = name;
      end
    end
    $fclose(file);
  endtask

  // Whether chain's output equals source's input delayed by delay cycles,
  // inverted by parity, over the whole window
  function automatic bit agrees(int chain, int source, int delay, bit parity);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the shortest delay and the parity at which source's input appears
  // at chain's output; the delay is -1 where none does
  function automatic void measure(int chain, int source, output int delay, output int parity);
    delay = -1;
    parity = 0;
    for (int candidate = 1; candidate <= cycles - MIN_COMPARED; candidate++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (agrees(chain, source, candidate, flip[0])) begin
          delay = candidate;
          parity = flip;
          return;
        end
      end
    end
  endfunction

  initial begin
    int failures;
    int longest;
    int shortest;
    int total;
    int delay;
    int parity;
    string verdict;
    string shown;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan: no +chains=FILE given");
      $fatal(1, "scan: FAIL");
    end
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 100;
    end
    if (cycles < longest + MIN_COMPARED || cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles do not fit the longest chain of %0d and the limit of %0d",
               cycles, longest, MAX_CYCLES);
      $fatal(1, "scan: FAIL");
    end

    // The power tools divide toggles by the file's whole span, so the
    // recording runs to the last cycle and starts once every chain is full.
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_from=%d", vcd_from)) begin
        vcd_from = longest + 8;
      end
      if (vcd_from < longest || cycles - vcd_from < MIN_COMPARED) begin
        $display("scan: recording from cycle %0d leaves too short a window in %0d cycles",
                 vcd_from, cycles);
        $fatal(1, "scan: FAIL");
      end
    end

    // seed every chain differently so that crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h5A5A_0F0F;
    end

    // Shift: at each falling edge of scan_clk, sample scan_out and drive
    // the next bit, which the following rising edge takes in.
    $display("scan: shifting %0d cycles into %0d chains", cycles, CHAINS);
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (vcd_file != "" && cycle == vcd_from) begin
        $display("scan: recording activity to %s for %0d cycles", vcd_file, cycles - vcd_from);
        $dumpfile(vcd_file);
        $dumpvars(0, u_dut);
      end
      if (cycle > 0 && cycle % 100 == 0) begin
        $display("scan: cycle %0d of %0d at %0.0f ns", cycle, cycles, $realtime);
      end
      @(negedge scan_clk);
    end

    // Measure every chain and compare with the traced netlist
    failures = 0;
    shortest = MAX_CYCLES;
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, chain, delay, parity);
      if (delay < 0) begin
        verdict = "FAIL: its pattern never comes out";
        // name the input whose pattern does come out, if any
        for (int source = 0; source < CHAINS; source++) begin
          int other_delay;
          int other_parity;
          if (source == chain) continue;
          measure(chain, source, other_delay, other_parity);
          if (other_delay >= 0) begin
            verdict = $sformatf("FAIL: carries scan_in[%0d] after %0d cycles", source, other_delay);
            break;
          end
        end
      end else if (delay != expected_length[chain]) begin
        verdict = $sformatf("FAIL: netlist has %0d", expected_length[chain]);
      end else if (parity != expected_parity[chain]) begin
        verdict = $sformatf("FAIL: parity %0d, netlist has %0d", parity, expected_parity[chain]);
      end else begin
        verdict = "ok";
      end
      if (verdict != "ok") begin
        failures++;
      end else begin
        shortest = delay < shortest ? delay : shortest;
        longest = delay > longest ? delay : longest;
        total += delay;
      end
      shown = domain[chain];
      while (shown.len() < 4) shown = {shown, " "};
      $display("scan: chain %2d  %s  length %3d  parity %0d  %s",
               chain, shown, delay, parity, verdict);
    end

    // $finish lets the time step run on, so the failure stays in else
    if (failures == 0) begin
      $display("scan: all %0d chains flush, %0d to %0d registers, %0d in all",
               CHAINS, shortest, longest, total);
      $display("scan: PASS");
      $finish;
    end else begin
      $display("scan: %0d of %0d chains fail", failures, CHAINS);
      $fatal(1, "scan: FAIL");
    end
  end

endmodule
