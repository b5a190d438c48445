// Redundant, X-blocked and tied faults
// Written by hand for the ATPG cases. y = a b + !a c + b c, where b c is
// the consensus of the other two terms, so u_bc/Y stuck-at-0 changes
// nothing. u_x reads an SRAM output, which is X in capture, and u_t reads
// test_mode, which the protocol holds at 1.
module atpg_redundant (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data_in;
 output data_out;

 wire qa, qb, qc, qy, qx, qt;
 wire na, ab, nac, bc, y, xa, ta, lo;
 wire [31:0] rd;

 SDFHx1_ASAP7_75t_R fa (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
 SDFHx1_ASAP7_75t_R fb (.CLK(clk), .D(qa), .SE(scan_en), .SI(qa), .QN(qb));
 SDFHx1_ASAP7_75t_R fc (.CLK(clk), .D(qb), .SE(scan_en), .SI(qb), .QN(qc));
 SDFHx1_ASAP7_75t_R fy (.CLK(clk), .D(y), .SE(scan_en), .SI(qc), .QN(qy));
 SDFHx1_ASAP7_75t_R fx (.CLK(clk), .D(xa), .SE(scan_en), .SI(qy), .QN(qx));
 SDFHx1_ASAP7_75t_R ft (.CLK(clk), .D(ta), .SE(scan_en), .SI(qx), .QN(qt));
 BUFx2_ASAP7_75t_R u_so (.A(qt), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_do (.A(qy), .Y(data_out));

 INVx1_ASAP7_75t_R u_na (.A(qa), .Y(na));
 AND2x2_ASAP7_75t_R u_ab (.A(qa), .B(qb), .Y(ab));
 AND2x2_ASAP7_75t_R u_nac (.A(na), .B(qc), .Y(nac));
 AND2x2_ASAP7_75t_R u_bc (.A(qb), .B(qc), .Y(bc));
 OR3x1_ASAP7_75t_R u_y (.A(ab), .B(nac), .C(bc), .Y(y));

 TIELOx1_ASAP7_75t_R u_lo (.L(lo));
 fakeram7_256x32 u_ram (.rd_out(rd), .addr_in({lo, lo, lo, lo, lo, lo, lo, lo}), .we_in(lo),
     .wd_in({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
             lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo}),
     .clk(clk), .ce_in(lo));
 AND2x2_ASAP7_75t_R u_x (.A(rd[0]), .B(qa), .Y(xa));

 AND2x2_ASAP7_75t_R u_t (.A(test_mode), .B(qb), .Y(ta));
endmodule
