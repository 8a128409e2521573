// ----------------------------------------------------------------------------
// handoff_bad.v: two registers for the hand-off constraint cases
// ----------------------------------------------------------------------------

module handoff_bad (clk, test_mode, d, q);
  input  clk;
  input  test_mode;
  input  d;
  output q;
  wire   launch_q;
  wire   middle;

  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk), .D(d), .QN(launch_q));
  INVx1_ASAP7_75t_L    u_middle (.A(launch_q), .Y(middle));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk), .D(middle), .QN(q));
endmodule
