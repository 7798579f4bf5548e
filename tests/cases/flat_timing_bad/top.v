module small_top (clk,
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
 small_block u_partition_0 (.clk(clknet_0_clk),
    .data_in(data_in),
    .data_out(_0_));
 small_block u_partition_1 (.clk(clknet_0_clk),
    .data_in(_0_),
    .data_out(_1_));
 DFFHQNx1_ASAP7_75t_R \out$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_1_),
    .QN(data_out));
endmodule
