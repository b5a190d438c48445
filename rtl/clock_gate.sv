// Clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (clk_gated),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
