// Clock multiplexer
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from kit cells so that synthesis keeps its structure.
  // The select may only change while both clocks are low.
  INVx1_ASAP7_75t_R u_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (clk_out),
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select)
  );

endmodule
