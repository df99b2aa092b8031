// ----------------------------------------------------------------------------
// netlist.v : small netlist within the SLVT limit
// ----------------------------------------------------------------------------
// One of five logic cells is SLVT (20%).
module vt_share_missing (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_1 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_R u_2 (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_R u_3 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_4 (.CLK(clk), .D(n4), .QN(y));
endmodule
