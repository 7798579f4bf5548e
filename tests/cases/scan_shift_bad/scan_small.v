module scan_small (clk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire gated_clk;
 wire tie_lo;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(_0_),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .QN(_1_),
    .SE(scan_en),
    .SI(_0_));
 INVx1_ASAP7_75t_R _7_ (.A(_1_),
    .Y(_2_));
 SDFHx1_ASAP7_75t_SL \a[2]$_DFF_P_  (.CLK(clk),
    .D(_2_),
    .QN(_3_),
    .SE(scan_en),
    .SI(_2_));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_3_),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R _8_ (.L(tie_lo));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(tie_lo),
    .GCLK(gated_clk),
    .SE(tie_lo));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk),
    .D(_4_),
    .QN(_4_),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \b[1]$_DFF_P_  (.CLK(gated_clk),
    .D(_5_),
    .QN(_5_),
    .SE(scan_en),
    .SI(_4_));
 SDFHx1_ASAP7_75t_R \b[2]$_DFF_P_  (.CLK(clk),
    .D(_6_),
    .QN(_6_),
    .SE(scan_en),
    .SI(_5_));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(_6_),
    .Y(scan_out[1]));
endmodule
