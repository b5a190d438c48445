// On-chip clock controller
module occ (
  input  logic clk_fast,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic enable,
  input  logic double_pulse,
  output logic clk_out
);

  logic       functional;
  logic       scan_en_sync;
  logic       clear;
  logic [1:0] pulse_target;
  logic [1:0] pulse_count;
  logic       gate_open;
  logic       capture_clk;
  logic       test_clk;

  assign functional = !test_mode;

  // synchronise scan_en into the fast clock
  sync_2ff #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (clk_fast),
    .rst (functional),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // count capture pulses
  assign clear = scan_en_sync || functional;
  assign pulse_target = double_pulse ? 2'd2 : 2'd1;

  always_ff @(posedge clk_fast) begin
    if (clear) begin
      pulse_count <= 2'd0;
      gate_open <= 1'b0;
    end else begin
      if (pulse_count < pulse_target) begin
        pulse_count <= pulse_count + 2'd1;
      end
      gate_open <= enable && (pulse_count < pulse_target);
    end
  end

  // Tie the gate's test enable low. A gate held open in shift would still
  // pass the fast clock when scan_en falls, and u_scan_select would then
  // cut a short pulse from it.
  clock_gate u_gate (
    .clk         (clk_fast),
    .enable      (gate_open),
    .test_enable (1'b0),
    .clk_gated   (capture_clk)
  );

  // select shift or capture clock
  clock_mux u_scan_select (
    .clk0    (capture_clk),
    .clk1    (scan_clk),
    .select  (scan_en),
    .clk_out (test_clk)
  );

  // select functional or test clock
  clock_mux u_select (
    .clk0    (clk_fast),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
