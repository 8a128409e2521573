// ----------------------------------------------------------------------------
// flat_bad.v: two levels with a slow net inside the block
// ----------------------------------------------------------------------------

module flat_block (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   inner;

  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(d), .QN(inner));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(inner), .QN(q));
endmodule

module flat_bad (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   to_block;
  wire   from_block;

  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk), .D(d), .QN(to_block));
  flat_block           u_block (.clk(clk), .d(to_block), .q(from_block));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk), .D(from_block), .QN(q));
endmodule
