// ----------------------------------------------------------------------------
// flat_spare.v: unused spare cluster, and a flop with a tied clock
// ----------------------------------------------------------------------------

module flat_spare_good (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   spare_west_00_low;

  DFFHQNx1_ASAP7_75t_L r_flop (.CLK(clk), .D(d), .QN(q));

  TIELOx1_ASAP7_75t_L spare_west_00_tie (.L(spare_west_00_low));
  SDFHx2_ASAP7_75t_L spare_west_00_flop (.CLK(spare_west_00_low), .D(spare_west_00_low),
    .SE(spare_west_00_low), .SI(spare_west_00_low), .QN());
  NAND2x1_ASAP7_75t_L spare_west_00_nand2_0 (.A(spare_west_00_low), .B(spare_west_00_low), .Y());
endmodule

// The same with one more flop, whose clock is tied low by a cell of its own
module flat_spare_bad (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   stuck;
  wire   spare_west_00_low;

  DFFHQNx1_ASAP7_75t_L r_flop (.CLK(clk), .D(d), .QN(q));

  TIELOx1_ASAP7_75t_L spare_west_00_tie (.L(spare_west_00_low));
  SDFHx2_ASAP7_75t_L spare_west_00_flop (.CLK(spare_west_00_low), .D(spare_west_00_low),
    .SE(spare_west_00_low), .SI(spare_west_00_low), .QN());
  NAND2x1_ASAP7_75t_L spare_west_00_nand2_0 (.A(spare_west_00_low), .B(spare_west_00_low), .Y());

  TIELOx1_ASAP7_75t_L u_low (.L(stuck));
  DFFHQNx1_ASAP7_75t_L r_stuck (.CLK(stuck), .D(d), .QN());
endmodule
