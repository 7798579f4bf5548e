module svot_partition (clk,
    down_node,
    down_valid,
    ivl_credit,
    ivl_valid,
    ray_credit,
    reset_done,
    rst_n,
    scan_en,
    scan_mode,
    count_rays_done,
    count_restarts,
    count_steps,
    down_data,
    ivl_data,
    scan_in,
    scan_out);
 input clk;
 input down_node;
 input down_valid;
 input ivl_credit;
 output ivl_valid;
 output ray_credit;
 output reset_done;
 input rst_n;
 input scan_en;
 input scan_mode;
 output [3:0] count_rays_done;
 output [3:0] count_restarts;
 output [3:0] count_steps;
 input [159:0] down_data;
 output [87:0] ivl_data;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire reset_pin_n;
 wire reset_pin_qn;
 wire reset_done_d;
 wire reset_done_qn;
 wire credit_d;
 wire credit_qn;
 wire valid_qn;
 wire valid_d;

 DFFHQNx1_ASAP7_75t_R \reset_pin_n$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(reset_pin_qn));
 INVx1_ASAP7_75t_R _1_ (.A(reset_pin_qn),
    .Y(reset_pin_n));
 NAND2xp5_ASAP7_75t_R _2_ (.A(reset_pin_n),
    .B(rst_n),
    .Y(reset_done_d));
 DFFHQNx1_ASAP7_75t_R \reset_done$_DFF_P_  (.CLK(clk),
    .D(reset_done_d),
    .QN(reset_done));
 NAND2xp5_ASAP7_75t_R _3_ (.A(reset_pin_n),
    .B(down_valid),
    .Y(credit_d));
 DFFHQNx1_ASAP7_75t_SL \ray_credit$_DFF_P_  (.CLK(clk),
    .D(credit_d),
    .QN(ray_credit));
 XOR2xp5_ASAP7_75t_R _4_ (.A(valid_qn),
    .B(ivl_credit),
    .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R \ivl_valid$_DFF_P_  (.CLK(clk),
    .D(valid_d),
    .QN(valid_qn));
 INVx1_ASAP7_75t_R _5_ (.A(valid_qn),
    .Y(ivl_valid));
 TIELOx1_ASAP7_75t_R _6_ (.L(count_rays_done[0]));
endmodule
