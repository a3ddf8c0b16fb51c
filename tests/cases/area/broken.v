module area_case (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire _1_;
 wire _2_;
 wire net1;
 wire net2;
 wire clknet_0_clk;

 BUFx2_ASAP7_75t_R input1 (.A(d),
    .Y(net1));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 NAND2x1_ASAP7_75t_R \u_warp._1_  (.A(net1),
    .B(net2),
    .Y(_1_));
 INVx1_ASAP7_75t_R _2_ .A(_1_)),
    .Y(_2_));
 BUFx2_ASAP7_75t_R hold1 (.A(_2_),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_acc.beat_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net2),
    .QN(q),
    .SE(1'b0),
    .SI(1'b0));
endmodule
