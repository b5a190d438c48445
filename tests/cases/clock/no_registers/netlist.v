// Clock report case
module clock_case (clk_core, clk_tx, d, q);
  input clk_core;
  input clk_tx;
  input d;
  output q;

  wire one;
  wire zero;
  wire core_root;
  wire tx_root;
  wire core_leaf_0_0;
  wire core_leaf_0_1;
  wire core_leaf_1_0;
  wire core_leaf_1_1;
  wire core_leaf_2_0;
  wire core_leaf_2_1;
  wire core_leaf_3_0;
  wire core_leaf_3_1;

  TIEHIx1_ASAP7_75t_R tie_high (.H(one));
  TIELOx1_ASAP7_75t_R tie_low (.L(zero));

  AO22x2_ASAP7_75t_R \u_occ_core.u_select.u_cell  (.A1(clk_core), .A2(one), .B1(zero), .B2(zero), .Y(core_root));
  AO22x2_ASAP7_75t_R \u_occ_tx.u_select.u_cell  (.A1(clk_tx), .A2(one), .B1(zero), .B2(zero), .Y(tx_root));

  BUFx4_ASAP7_75t_R core_leaf_buffer_0_0 (.A(core_root), .Y(core_leaf_0_0));
  BUFx4_ASAP7_75t_R core_leaf_buffer_0_1 (.A(core_leaf_0_0), .Y(core_leaf_0_1));
  DFFHQNx1_ASAP7_75t_R core_flop_0 (.CLK(core_leaf_0_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_1 (.CLK(core_leaf_0_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_2 (.CLK(core_leaf_0_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_3 (.CLK(core_leaf_0_1), .D(d), .QN());
  BUFx4_ASAP7_75t_R core_leaf_buffer_1_0 (.A(core_root), .Y(core_leaf_1_0));
  BUFx4_ASAP7_75t_R core_leaf_buffer_1_1 (.A(core_leaf_1_0), .Y(core_leaf_1_1));
  DFFHQNx1_ASAP7_75t_R core_flop_4 (.CLK(core_leaf_1_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_5 (.CLK(core_leaf_1_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_6 (.CLK(core_leaf_1_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_7 (.CLK(core_leaf_1_1), .D(d), .QN());
  BUFx4_ASAP7_75t_R core_leaf_buffer_2_0 (.A(core_root), .Y(core_leaf_2_0));
  BUFx4_ASAP7_75t_R core_leaf_buffer_2_1 (.A(core_leaf_2_0), .Y(core_leaf_2_1));
  DFFHQNx1_ASAP7_75t_R core_flop_8 (.CLK(core_leaf_2_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_9 (.CLK(core_leaf_2_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_10 (.CLK(core_leaf_2_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_11 (.CLK(core_leaf_2_1), .D(d), .QN());
  BUFx4_ASAP7_75t_R core_leaf_buffer_3_0 (.A(core_root), .Y(core_leaf_3_0));
  BUFx4_ASAP7_75t_R core_leaf_buffer_3_1 (.A(core_leaf_3_0), .Y(core_leaf_3_1));
  DFFHQNx1_ASAP7_75t_R core_flop_12 (.CLK(core_leaf_3_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_13 (.CLK(core_leaf_3_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_14 (.CLK(core_leaf_3_1), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R core_flop_15 (.CLK(core_leaf_3_1), .D(d), .QN());

  assign q = d;
endmodule
