module scan_spare (clk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire spare_c0_tie_0;
 wire spare_c0_tie_1;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .D(_2_),
    .QN(_0_),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(_1_),
    .SE(scan_en),
    .SI(_0_));
 NAND2xp5_ASAP7_75t_R _4_ (.A(_1_),
    .B(_3_),
    .Y(_2_));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_1_),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R spare_c0_tie_0 (.L(spare_c0_tie_0));
 TIELOx1_ASAP7_75t_R spare_c0_tie_1 (.L(spare_c0_tie_1));
 DFFHQNx1_ASAP7_75t_R spare_c0_clk_flop_0 (.CLK(clk),
    .D(spare_c0_tie_0),
    .QN(_3_));
 DFFHQNx1_ASAP7_75t_R spare_c0_clk_flop_1 (.CLK(clk),
    .D(spare_c0_tie_1));
endmodule
