// ----------------------------------------------------------------------------
// clock_sram_8k.v: 256 x 64 SRAM behind a loaded clock trunk
// ----------------------------------------------------------------------------

module clock_sram_8k (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   trunk;
  wire   q1;
  wire   q2;
  wire   [63:0] rd;

  // The registers take the clock at the port, the SRAM behind the trunk
  BUFx2_ASAP7_75t_L    u_root (.A(clk), .Y(trunk));
  DFFHQNx1_ASAP7_75t_L r_address (.CLK(clk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_L r_data (.CLK(clk), .D(rd[0]), .QN(q2));
  fakeram_256x64       u_ram (.rd_out(rd), .addr_in({7'b0000000, q1}), .we_in(1'b0),
                              .wd_in(64'b0), .clk(trunk), .ce_in(1'b1));
  INVx1_ASAP7_75t_L    u_out (.A(q2), .Y(q));
endmodule
