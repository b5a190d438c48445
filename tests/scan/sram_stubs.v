// SRAM stubs for scan shift
// The macros hold no scan registers, so shift needs only their pins. Each
// read port gives zeros.

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = 128'b0;
endmodule

module fakeram7_2048x39 (
  output [38:0] rd_out,
  input  [10:0] addr_in,
  input         we_in,
  input  [38:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = 39'b0;
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = 32'b0;
endmodule
