module scan_lockup_block (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire _0_;
 wire _1_;

 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(_0_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .QN(_1_),
    .SE(scan_en),
    .SI(_0_));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(_1_),
    .Y(scan_out));
endmodule
