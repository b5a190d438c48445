// ATPG pattern testbench
module atpg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 40;
  localparam int MAX_PATTERNS = 16384;
  localparam int INPUT_BITS = 156;
  localparam int OUTPUT_BITS = 134;
  localparam string INPUT_ORDER = "rx_block rx_slot rx_valid tx_req_slot tx_req_valid";
  localparam string OUTPUT_ORDER = "tx_blk tx_blk_valid";
  localparam int SHOWN = 20;

  logic              clk_core;
  logic              clk_tx;
  logic              scan_clk;
  logic              scan_en;
  logic [1:0]        test_occ_en;
  logic              test_occ_double;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [131:0] rx_block;
  logic [9:0]   rx_slot;
  logic [1:0]   rx_valid;
  logic [9:0]   tx_req_slot;
  logic [1:0]   tx_req_valid;
  logic [131:0] tx_blk;
  logic [1:0]   tx_blk_valid;

  string domain_of [MAX_PATTERNS];
  string inputs_of [MAX_PATTERNS];
  string outputs_of [MAX_PATTERNS];
  string load_of [MAX_PATTERNS][CHAINS];
  string unload_of [MAX_PATTERNS][CHAINS];
  int    length [CHAINS];
  int    patterns;
  int    pulses;
  int    compared;
  int    mismatches;
  int    format_errors;

  fgu u_dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .rst_core_n      (1'b1),
    .rst_tx_n        (1'b1),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .test_occ_double (test_occ_double),
    .rx_block        (rx_block),
    .rx_slot         (rx_slot),
    .rx_valid        (rx_valid),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_occ_en     (test_occ_en),
    .tx_blk          (tx_blk),
    .tx_blk_valid    (tx_blk_valid),
    .tx_req_slot     (tx_req_slot),
    .tx_req_valid    (tx_req_valid)
  );

  // run the fast clocks: core 1.0 ns, transmit 1.28 ns
  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = !clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    forever #0.64 clk_tx = !clk_tx;
  end

  // Read the pattern file into the tables
  task automatic read_patterns(string path);
    int file;
    int chain;
    int index;
    int current;
    string line;
    string key;
    string word;
    string rest;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("atpg-sim: cannot open %s", path);
      $fatal(1, "atpg-sim: FAIL");
    end
    patterns = 0;
    pulses = 1;
    current = -1;
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    while ($fgets(line, file) > 0) begin
      key = "";
      void'($sscanf(line, "%s", key));
      if (key == "inputs" && current < 0) begin
        rest = line.substr(7, line.len() - 2);
        if (rest != INPUT_ORDER) begin
          $display("atpg-sim: the file orders the inputs as '%s'", rest);
          format_errors++;
        end
      end else if (key == "outputs" && current < 0) begin
        rest = line.substr(8, line.len() - 2);
        if (rest != OUTPUT_ORDER) begin
          $display("atpg-sim: the file orders the outputs as '%s'", rest);
          format_errors++;
        end
      end else if (key == "pulses" && current < 0) begin
        if ($sscanf(line, "pulses %d", pulses) != 1 || pulses < 1 || pulses > 2) begin
          $display("atpg-sim: bad pulses line: %s", line);
          format_errors++;
        end
      end else if (key == "chain") begin
        if ($sscanf(line, "chain %d %d %s", chain, index, word) == 3 && chain >= 0 && chain < CHAINS) begin
          length[chain] = index;
        end else begin
          format_errors++;
        end
      end else if (key == "pattern") begin
        if ($sscanf(line, "pattern %d %s", index, word) != 2 || index != patterns || index >= MAX_PATTERNS) begin
          $display("atpg-sim: bad pattern line: %s", line);
          format_errors++;
        end else begin
          current = index;
          domain_of[current] = word;
          patterns++;
        end
      end else if (key == "inputs" && current >= 0) begin
        void'($sscanf(line, "inputs %s", word));
        inputs_of[current] = word;
      end else if (key == "outputs" && current >= 0) begin
        void'($sscanf(line, "outputs %s", word));
        outputs_of[current] = word;
      end else if (key == "load" || key == "unload") begin
        if ($sscanf(line, {key, " %d %s"}, chain, word) != 2 || current < 0 || chain < 0 || chain >= CHAINS) begin
          format_errors++;
        end else if (key == "load") begin
          load_of[current][chain] = word;
        end else begin
          unload_of[current][chain] = word;
        end
      end
    end
    $fclose(file);

    // every pattern must give every chain its full load and unload
    for (int p = 0; p < patterns; p++) begin
      if (inputs_of[p].len() != INPUT_BITS || outputs_of[p].len() != OUTPUT_BITS) format_errors++;
      for (int c = 0; c < CHAINS; c++) begin
        if (load_of[p][c].len() != length[c] || unload_of[p][c].len() != length[c]) format_errors++;
      end
    end
  endtask

  // Drive the functional inputs; X is driven low
  task automatic apply_inputs(string bits);
    logic [INPUT_BITS-1:0] value;
    for (int i = 0; i < INPUT_BITS; i++) value[INPUT_BITS - 1 - i] = (bits[i] == "1");
    {rx_block, rx_slot, rx_valid, tx_req_slot, tx_req_valid} = value;
  endtask

  // Compare one observed bit with its expectation, skipping X
  function automatic void compare(logic seen, byte expected, int pattern, string where);
    if (expected == "X") return;
    compared++;
    if (seen !== (expected == "1")) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("atpg-sim: pattern %0d %s: got %b, expected %c", pattern, where, seen, expected);
      end
    end
  endfunction

  initial begin
    string path;
    int longest;
    int offset;
    logic [OUTPUT_BITS-1:0] observed;

    if (!$value$plusargs("patterns=%s", path)) begin
      $display("atpg-sim: no +patterns=FILE given");
      $fatal(1, "atpg-sim: FAIL");
    end
    format_errors = 0;
    read_patterns(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) format_errors++;
      longest = length[c] > longest ? length[c] : longest;
    end
    if (format_errors != 0 || patterns == 0) begin
      $display("atpg-sim: %0d format errors in %s, %0d patterns", format_errors, path, patterns);
      $fatal(1, "atpg-sim: FAIL");
    end
    $display("atpg-sim: %0d patterns, %0d chains, %0d shift cycles a load, %0d capture pulses",
             patterns, CHAINS, longest, pulses);

    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_occ_en = 2'b00;
    test_occ_double = pulses == 2;
    scan_in = '0;
    apply_inputs({INPUT_BITS{"0"}});
    compared = 0;
    mismatches = 0;
    #20;

    // Shift each load in while the previous capture comes out, then drop
    // scan_en for one controller pulse; a last shift unloads the final one.
    for (int p = 0; p <= patterns; p++) begin
      if (p < patterns) begin
        test_occ_en = domain_of[p] == "core" ? 2'b01 : 2'b10;
        apply_inputs(inputs_of[p]);
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (p > 0 && cycle < length[c]) begin
            compare(scan_out[c], unload_of[p - 1][c][cycle], p - 1, $sformatf("chain %0d bit %0d", c, cycle));
          end
          offset = longest - length[c];
          scan_in[c] = (p < patterns && cycle >= offset) ? (load_of[p][c][cycle - offset] == "1") : 1'b0;
        end
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      if (p == patterns) break;

      #2 scan_en = 1'b0;
      #0.2;
      observed = {tx_blk, tx_blk_valid};
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        compare(observed[OUTPUT_BITS - 1 - i], outputs_of[p][i], p, $sformatf("output bit %0d", i));
      end
      #40 scan_en = 1'b1;
      #20;
      $display("atpg-sim: pattern %0d (%s) captured at %0.0f ns, %0d mismatches so far",
               p, domain_of[p], $realtime, mismatches);
    end

    $display("atpg-sim: %0d bits compared, %0d mismatches", compared, mismatches);
    // $finish lets the time step run on, so the failure stays in else
    if (mismatches == 0 && compared > 0) begin
      $display("atpg-sim: PASS");
      $finish;
    end else begin
      $fatal(1, "atpg-sim: FAIL");
    end
  end

endmodule
