// Transitions that launch on capture, and some that cannot
// Written by hand for the ATPG cases. fa captures data_in, which is held
// through both pulses, so u = qa ^ data_in is 1 after the launch pulse
// whatever was loaded, and u cannot fall. fk feeds its own output back to
// its D and so never changes; only a launch from shift, with scan_en high,
// would move it. qb reaches only data_out, which is not observed at speed.
module atpg_transition (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data_in;
 output data_out;

 wire qa, qb, qu, qk, qm;
 wire u, kd, kb;

 SDFHx1_ASAP7_75t_R fa (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(qa));
 SDFHx1_ASAP7_75t_R fb (.CLK(clk), .D(qa), .SE(scan_en), .SI(qa), .QN(qb));
 SDFHx1_ASAP7_75t_R fu (.CLK(clk), .D(u), .SE(scan_en), .SI(qb), .QN(qu));
 SDFHx1_ASAP7_75t_R fk (.CLK(clk), .D(kd), .SE(scan_en), .SI(qu), .QN(qk));
 SDFHx1_ASAP7_75t_R fm (.CLK(clk), .D(kb), .SE(scan_en), .SI(qk), .QN(qm));
 BUFx2_ASAP7_75t_R u_so (.A(qm), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_do (.A(qb), .Y(data_out));

 XOR2xp5_ASAP7_75t_R u_u (.A(qa), .B(data_in), .Y(u));
 INVx1_ASAP7_75t_R u_kd (.A(qk), .Y(kd));
 BUFx2_ASAP7_75t_R u_kb (.A(qk), .Y(kb));
endmodule
