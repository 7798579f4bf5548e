module scan_pair (clk,
    pclk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire clk_buffered;
 wire gated_clk;
 wire tie_lo;
 wire block_out;

 scan_block u_block (.clk(clk_buffered),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(block_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(block_out),
    .Y(scan_out[0]));
 BUFx4_ASAP7_75t_SL clock_trunk_0 (.A(clk),
    .Y(clk_buffered));
 TIELOx1_ASAP7_75t_R _6_ (.L(tie_lo));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_buffered),
    .ENA(tie_lo),
    .GCLK(gated_clk),
    .SE(scan_mode));
 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_0_),
    .QN(_0_),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \c[1]$_DFF_P_  (.CLK(clk_buffered),
    .D(_1_),
    .QN(_1_),
    .SE(scan_en),
    .SI(_0_));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(_1_),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \p[0]$_DFF_P_  (.CLK(pclk),
    .D(_2_),
    .QN(_2_),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \p[1]$_DFF_P_  (.CLK(clk),
    .D(_3_),
    .QN(_3_),
    .SE(scan_en),
    .SI(_2_));
 INVx1_ASAP7_75t_R _7_ (.A(_3_),
    .Y(_4_));
 SDFHx1_ASAP7_75t_R \p[2]$_DFF_P_  (.CLK(pclk),
    .D(_5_),
    .QN(_5_),
    .SE(scan_en),
    .SI(_4_));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(_5_),
    .Y(scan_out[2]));
endmodule
