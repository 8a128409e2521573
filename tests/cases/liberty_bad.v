// ----------------------------------------------------------------------------
// liberty_bad.v: small block whose model misstates two inputs
// ----------------------------------------------------------------------------

module liberty_bad (clk, in_a, in_b, in_c, out_y);
  input  clk;
  input  in_a;
  input  in_b;
  input  in_c;
  output out_y;
  wire   clk_leaf;
  wire   b_slow;
  wire   qa;
  wire   qb;
  wire   qc;

  BUFx4_ASAP7_75t_L    u_clock (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L    u_delay (.A(in_b), .Y(b_slow));
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(clk_leaf), .D(in_a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk_leaf), .D(b_slow), .QN(qb));
  DFFHQNx1_ASAP7_75t_L r_c (.CLK(clk_leaf), .D(in_c), .QN(qc));
  BUFx2_ASAP7_75t_L    u_out (.A(qa), .Y(out_y));
endmodule
