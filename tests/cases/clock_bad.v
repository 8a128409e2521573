// ----------------------------------------------------------------------------
// clock_bad.v: clock tree with a loaded trunk and an unbuffered sink
// ----------------------------------------------------------------------------

module clock_bad (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   trunk;
  wire   q1;
  wire   q2;
  wire   q3;

  BUFx2_ASAP7_75t_L    u_root (.A(clk), .Y(trunk));
  DFFHQNx1_ASAP7_75t_L r_early (.CLK(clk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_L r_late0 (.CLK(trunk), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_L r_late1 (.CLK(trunk), .D(q2), .QN(q3));
  INVx1_ASAP7_75t_L    u_out (.A(q3), .Y(q));
endmodule
