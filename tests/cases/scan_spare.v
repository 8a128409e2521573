// ----------------------------------------------------------------------------
// scan_spare.v: a used spare flop on its chain, and one off it
// ----------------------------------------------------------------------------

module scan_spare_good (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire q0;
  wire q1;
  wire spare_west_00_low;
  wire spare_west_01_low;

  // Chain 0 passes the used spare flop between two flops
  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]));
  SDFHx2_ASAP7_75t_R spare_west_00_flop (.CLK(clk), .QN(q1), .D(q0), .SE(scan_en), .SI(q0));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .QN(scan_out[0]), .D(q1), .SE(scan_en), .SI(q1));
  TIELOx1_ASAP7_75t_R spare_west_00_tie (.L(spare_west_00_low));

  // An unused cluster
  TIELOx1_ASAP7_75t_R spare_west_01_tie (.L(spare_west_01_low));
  SDFHx2_ASAP7_75t_R spare_west_01_flop (.CLK(spare_west_01_low), .QN(), .D(spare_west_01_low),
    .SE(spare_west_01_low), .SI(spare_west_01_low));
endmodule

// The used spare flop takes its data but stays off the chain
module scan_spare_bad (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire q0;
  wire q1;
  wire q2;
  wire spare_west_00_low;
  wire spare_west_01_low;

  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]));
  SDFHx2_ASAP7_75t_R spare_west_00_flop (.CLK(clk), .QN(q1), .D(q0), .SE(scan_en), .SI(spare_west_00_low));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .QN(scan_out[0]), .D(q1), .SE(scan_en), .SI(q0));
  TIELOx1_ASAP7_75t_R spare_west_00_tie (.L(spare_west_00_low));

  TIELOx1_ASAP7_75t_R spare_west_01_tie (.L(spare_west_01_low));
  SDFHx2_ASAP7_75t_R spare_west_01_flop (.CLK(spare_west_01_low), .QN(), .D(spare_west_01_low),
    .SE(spare_west_01_low), .SI(spare_west_01_low));
endmodule
