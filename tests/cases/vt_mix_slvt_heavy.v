// Three of ten logic cells are SLVT, above the 25% limit; the tap cell is not counted.
module vt_mix_slvt_heavy (input clk, input a, input b, output y);
  wire n1, n2, n3, n4, n5, n6, q;
  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_R g2 (.A(a), .B(n1), .Y(n2));
  INVx1_ASAP7_75t_L g3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_L g4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_SL g5 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_SL g6 (.A(n5), .B(a), .Y(n6));
  BUFx2_ASAP7_75t_SL g7 (.A(n6), .Y(\d[0] ));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]$_DFF_P_  (.CLK(clk), .D(\d[0] ), .QN(q));
  INVx1_ASAP7_75t_R g8 (.A(q), .Y(y));
  BUFx2_ASAP7_75t_R g9 (.A(a), .Y());
endmodule
