// ----------------------------------------------------------------------------
// scan_sram_8k.v: a chain beside a 256 x 64 SRAM that scan_en clocks
// ----------------------------------------------------------------------------

module scan_sram_8k_good (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire low;
  wire ram_clk;
  wire q0;
  wire q1;
  wire [63:0] rd;

  TIELOx1_ASAP7_75t_R u_low (.L(low));

  // The SRAM's clock gate opens in shift while its chip enable stays low
  ICGx1_ASAP7_75t_L u_gate (.GCLK(ram_clk), .ENA(low), .SE(scan_en), .CLK(clk));
  fakeram_256x64 u_ram (.rd_out(rd), .addr_in({low, low, low, low, low, low, low, q0}),
    .we_in(low), .wd_in({64{low}}), .clk(ram_clk), .ce_in(low));

  // Chain 0 takes the SRAM's first bit into its second flop
  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .QN(q1), .D(rd[0]), .SE(scan_en), .SI(q0));
  SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk), .QN(scan_out[0]), .D(q1), .SE(scan_en), .SI(q1));
endmodule

// The same, with the middle flop's scan enable tied low
module scan_sram_8k_bad (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire low;
  wire ram_clk;
  wire q0;
  wire q1;
  wire [63:0] rd;

  TIELOx1_ASAP7_75t_R u_low (.L(low));

  ICGx1_ASAP7_75t_L u_gate (.GCLK(ram_clk), .ENA(low), .SE(scan_en), .CLK(clk));
  fakeram_256x64 u_ram (.rd_out(rd), .addr_in({low, low, low, low, low, low, low, q0}),
    .we_in(low), .wd_in({64{low}}), .clk(ram_clk), .ce_in(low));

  SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .QN(q0), .D(d), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .QN(q1), .D(rd[0]), .SE(low), .SI(q0));
  SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk), .QN(scan_out[0]), .D(q1), .SE(scan_en), .SI(q1));
endmodule
