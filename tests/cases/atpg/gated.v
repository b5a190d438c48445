// Faults seen only through a clock-gated flop
// Written by hand for the ATPG cases. The gate enable en = a & b drives
// only the clock gate of fg, so its faults show as fg capturing where it
// should hold or holding where it should capture. fh sits behind a gate
// whose enable is tied low; in capture its scan enable input is 0 too.
module atpg_gated (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data_in;
 output data_out;

 wire qa, qb, qd, qg, qh;
 wire en, lo, gclk, gclk_off, dh;

 SDFHx1_ASAP7_75t_R fa (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
 SDFHx1_ASAP7_75t_R fb (.CLK(clk), .D(qa), .SE(scan_en), .SI(qa), .QN(qb));
 SDFHx1_ASAP7_75t_R fd (.CLK(clk), .D(qb), .SE(scan_en), .SI(qb), .QN(qd));
 SDFHx1_ASAP7_75t_R fg (.CLK(gclk), .D(qd), .SE(scan_en), .SI(qd), .QN(qg));
 SDFHx1_ASAP7_75t_R fh (.CLK(gclk_off), .D(dh), .SE(scan_en), .SI(qg), .QN(qh));
 BUFx2_ASAP7_75t_R u_so (.A(qh), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_do (.A(qg), .Y(data_out));

 AND2x2_ASAP7_75t_R u_en (.A(qa), .B(qb), .Y(en));
 ICGx1_ASAP7_75t_R u_gate (.ENA(en), .SE(scan_en), .CLK(clk), .GCLK(gclk));

 TIELOx1_ASAP7_75t_R u_lo (.L(lo));
 ICGx1_ASAP7_75t_R u_off (.ENA(lo), .SE(scan_en), .CLK(clk), .GCLK(gclk_off));
 INVx1_ASAP7_75t_R u_dh (.A(qd), .Y(dh));
endmodule
