module small_block (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire _0_;
 wire _1_;
 wire clknet_0_clk;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data_in),
    .QN(_0_));
 INVx1_ASAP7_75t_R _2_ (.A(_0_),
    .Y(_1_));
 DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_1_),
    .QN(data_out));
endmodule
