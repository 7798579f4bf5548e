module scan_mux (clk,
    pclk,
    scan_en,
    scan_mode,
    value_in,
    value_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input scan_en;
 input scan_mode;
 input value_in;
 output value_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire _7_;
 wire _8_;
 wire _9_;
 wire _10_;
 wire se_0;
 wire se_1;
 wire spare_p0_ao22_0_y;
 wire spare_p0_inv_0_y;
 wire spare_p0_pclk_flop_0_qn;
 wire spare_p0_tie_0_low;

 BUFx2_ASAP7_75t_R se_buffer_0 (.A(scan_en),
    .Y(se_0));
 BUFx2_ASAP7_75t_R se_buffer_1 (.A(scan_en),
    .Y(se_1));
 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(clk),
    .D(_7_),
    .QN(_6_),
    .SE(se_1),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \c[1]$_DFF_P_  (.CLK(clk),
    .D(_6_),
    .QN(_7_),
    .SE(se_1),
    .SI(_6_));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_7_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(pclk),
    .D(_5_),
    .QN(_0_),
    .SE(se_0),
    .SI(scan_in[1]));
 NAND2xp5_ASAP7_75t_R _11_ (.A(_0_),
    .B(value_in),
    .Y(_3_));
 SDFHx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(pclk),
    .D(_3_),
    .QN(_1_),
    .SE(se_0),
    .SI(_0_));
 BUFx2_ASAP7_75t_R scan_hop_buffer (.A(_1_),
    .Y(_2_));
 NOR2xp33_ASAP7_75t_R _12_ (.A(_0_),
    .B(value_in),
    .Y(_8_));
 INVx1_ASAP7_75t_R spare_p0_inv_0 (.A(se_0),
    .Y(spare_p0_inv_0_y));
 AO22x1_ASAP7_75t_R spare_p0_ao22_0 (.A1(se_0),
    .A2(_8_),
    .B1(spare_p0_inv_0_y),
    .B2(_2_),
    .Y(spare_p0_ao22_0_y));
 DFFHQNx1_ASAP7_75t_R spare_p0_pclk_flop_0 (.CLK(pclk),
    .D(spare_p0_ao22_0_y),
    .QN(spare_p0_pclk_flop_0_qn));
 INVx1_ASAP7_75t_R _13_ (.A(spare_p0_pclk_flop_0_qn),
    .Y(_9_));
 NAND2xp5_ASAP7_75t_R _14_ (.A(spare_p0_pclk_flop_0_qn),
    .B(_1_),
    .Y(_10_));
 SDFHx1_ASAP7_75t_R \r[2]$_DFF_P_  (.CLK(pclk),
    .D(_10_),
    .QN(_4_),
    .SE(se_0),
    .SI(_9_));
 INVx1_ASAP7_75t_R _15_ (.A(_4_),
    .Y(_5_));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(_4_),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R value_out_buffer (.A(_5_),
    .Y(value_out));
 TIELOx1_ASAP7_75t_R spare_p0_tie_0 (.L(spare_p0_tie_0_low));
 DFFHQNx1_ASAP7_75t_R spare_p0_pclk_flop_1 (.CLK(pclk),
    .D(spare_p0_tie_0_low));
endmodule
