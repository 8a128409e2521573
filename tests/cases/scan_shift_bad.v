// ----------------------------------------------------------------------------
// scan_shift_bad.v: one whole chain, one unclocked, one cut
// ----------------------------------------------------------------------------

module scan_shift_bad (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire low;
  wire clk_good;
  wire clk_stuck;
  wire in0;
  wire q0a;
  wire q0a_n;
  wire q0b;
  wire q0b_lock;
  wire q1a;
  wire q1b;
  wire q2a;
  wire q2b;

  TIELOx1_ASAP7_75t_R u_low (.L(low));

  // Chain 0: buffer, inverter and lockup latch, shifts
  ICGx1_ASAP7_75t_L u_gate_good (.GCLK(clk_good), .ENA(low), .SE(scan_en), .CLK(clk));
  BUFx2_ASAP7_75t_R u_in0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R u_f0a (.CLK(clk_good), .QN(q0a), .D(low), .SE(scan_en), .SI(in0));
  INVx1_ASAP7_75t_R u_inv0 (.A(q0a), .Y(q0a_n));
  SDFHx1_ASAP7_75t_R u_f0b (.CLK(clk_good), .QN(q0b), .D(low), .SE(scan_en), .SI(q0a_n));
  DLLx1_ASAP7_75t_L u_lockup0 (.CLK(clk), .D(q0b), .Q(q0b_lock));
  SDFHx1_ASAP7_75t_R u_f0c (.CLK(clk_good), .QN(scan_out[0]), .D(low), .SE(scan_en), .SI(q0b_lock));

  // Chain 1: whole by structure, but its clock gate ignores the test enable
  ICGx1_ASAP7_75t_L u_gate_stuck (.GCLK(clk_stuck), .ENA(low), .SE(low), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_f1a (.CLK(clk_stuck), .QN(q1a), .D(low), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R u_f1b (.CLK(clk_stuck), .QN(q1b), .D(low), .SE(scan_en), .SI(q1a));
  SDFHx1_ASAP7_75t_R u_f1c (.CLK(clk_stuck), .QN(scan_out[1]), .D(low), .SE(scan_en), .SI(q1b));

  // Chain 2: the middle flop has its scan enable tied low
  SDFHx1_ASAP7_75t_R u_f2a (.CLK(clk_good), .QN(q2a), .D(low), .SE(scan_en), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R u_f2b (.CLK(clk_good), .QN(q2b), .D(low), .SE(low), .SI(q2a));
  SDFHx1_ASAP7_75t_R u_f2c (.CLK(clk_good), .QN(scan_out[2]), .D(low), .SE(scan_en), .SI(q2b));

endmodule
