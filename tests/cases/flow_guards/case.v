// ----------------------------------------------------------------------------
// case.v : two flops for the constraint guards
// ----------------------------------------------------------------------------
module guard_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire q0;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(din), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(q0), .QN(dout));
endmodule
