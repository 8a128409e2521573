module moc_bank (clk,
    rd_valid,
    op_valid);
 input clk;
 input rd_valid;
 output op_valid;

 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire lk1_qn;
 wire lk1_q;
 wire op_qn;
 wire tie;

 BUFx2_ASAP7_75t_R input1 (.A(rd_valid),
    .Y(net1));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \lk1_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(lk1_qn),
    .D(net1),
    .SE(tie),
    .SI(tie));
 INVx1_ASAP7_75t_R _1_ (.A(lk1_qn),
    .Y(lk1_q));
 SDFHx1_ASAP7_75t_R \op_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(op_qn),
    .D(lk1_q),
    .SE(tie),
    .SI(tie));
 INVx1_ASAP7_75t_R _2_ (.A(op_qn),
    .Y(net2));
 BUFx2_ASAP7_75t_R output2 (.A(net2),
    .Y(op_valid));
 TIELOx1_ASAP7_75t_R _3_ (.L(tie));
 fakeram7_128x64 \u_slot0/u_ram  (.we_in(tie),
    .ce_in(lk1_q),
    .clk(clknet_0_clk),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out({_4_,
    _5_}));
endmodule
