module scan_lockup (clk,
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
 wire leaf_a;
 wire leaf_b;
 wire clock_b;
 wire block_out;
 wire scan_lockup_0_q;

 BUFx4_ASAP7_75t_SL clock_leaf_a (.A(clk),
    .Y(leaf_a));
 BUFx4_ASAP7_75t_SL clock_trunk_b (.A(clk),
    .Y(clock_b));
 BUFx4_ASAP7_75t_SL clock_leaf_b (.A(clock_b),
    .Y(leaf_b));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(leaf_a),
    .D(_0_),
    .QN(_0_),
    .SE(scan_en),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(leaf_a),
    .D(_0_),
    .Q(scan_lockup_0_q));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(leaf_b),
    .D(_1_),
    .QN(_1_),
    .SE(scan_en),
    .SI(scan_lockup_0_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(_1_),
    .Y(scan_out[0]));
 scan_lockup_block u_block (.clk(leaf_b),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(block_out));
 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(leaf_b),
    .D(_2_),
    .QN(_2_),
    .SE(scan_en),
    .SI(block_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(_2_),
    .Y(scan_out[1]));
endmodule
