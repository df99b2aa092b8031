// ----------------------------------------------------------------------------
// netlist.v : small netlist with too many SLVT cells
// ----------------------------------------------------------------------------
// Four of nine logic cells are SLVT (44%). Counting the three physical cells
// as well would give 33% and pass, so the case also tests their exclusion.
module vt_share_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_2 (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_SL u_3 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u_4 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_L u_5 (.A(n5), .B(a), .Y(n6));
  BUFx2_ASAP7_75t_L u_6 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u_7 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_8 (.CLK(clk), .D(n8), .QN(y));
endmodule
