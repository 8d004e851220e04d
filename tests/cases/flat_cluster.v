module l2_cluster (clk, reg_clk, scan_en, core_in, core_out, mesh_in, mesh_out, rp_in, rp_out);
 input clk;
 input reg_clk;
 input scan_en;
 input [7:0] core_in;
 output [7:0] core_out;
 input mesh_in;
 output [7:0] mesh_out;
 input rp_in;
 output rp_out;

 wire clk_leaf;
 wire clk_root;
 wire core_in_0;
 wire core_in_1;
 wire core_in_2;
 wire core_in_3;
 wire core_in_4;
 wire core_in_5;
 wire core_in_6;
 wire core_in_7;
 wire core_out_0;
 wire core_out_1;
 wire core_out_2;
 wire core_out_3;
 wire core_out_4;
 wire core_out_5;
 wire core_out_6;
 wire core_out_7;
 wire mesh_q;
 wire rp_q;
 wire send_q_0;
 wire send_q_1;
 wire send_q_2;
 wire send_q_3;
 wire send_q_4;
 wire send_q_5;
 wire send_q_6;
 wire send_q_7;
 wire xbar_out_0;
 wire xbar_out_1;
 wire xbar_out_2;
 wire xbar_out_3;
 wire xbar_out_4;
 wire xbar_out_5;
 wire xbar_out_6;
 wire xbar_out_7;

 BUFx4_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R clk_leaf_buffer (.A(clk_root),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R mesh_reg (.CLK(clk_leaf),
    .D(mesh_in),
    .QN(mesh_q));
 DFFHQNx1_ASAP7_75t_R rp_reg (.CLK(reg_clk),
    .D(rp_in),
    .QN(rp_q));
 BUFx2_ASAP7_75t_R rp_out_buffer (.A(rp_q),
    .Y(rp_out));
 DFFHQNx1_ASAP7_75t_R send_reg_0 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_0));
 BUFx2_ASAP7_75t_R core_in_buffer_0 (.A(core_in[0]),
    .Y(core_in_0));
 l2_slice u_slice0 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_0),
    .core_out(core_out_0),
    .xbar_in(send_q_0),
    .xbar_out(xbar_out_0));
 BUFx2_ASAP7_75t_R core_out_buffer_0 (.A(core_out_0),
    .Y(core_out[0]));
 DFFHQNx1_ASAP7_75t_R return_reg_0 (.CLK(clk_leaf),
    .D(xbar_out_0),
    .QN(mesh_out[0]));
 DFFHQNx1_ASAP7_75t_R send_reg_1 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_1));
 BUFx2_ASAP7_75t_R core_in_buffer_1 (.A(core_in[1]),
    .Y(core_in_1));
 l2_slice u_slice1 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_1),
    .core_out(core_out_1),
    .xbar_in(send_q_1),
    .xbar_out(xbar_out_1));
 BUFx2_ASAP7_75t_R core_out_buffer_1 (.A(core_out_1),
    .Y(core_out[1]));
 DFFHQNx1_ASAP7_75t_R return_reg_1 (.CLK(clk_leaf),
    .D(xbar_out_1),
    .QN(mesh_out[1]));
 DFFHQNx1_ASAP7_75t_R send_reg_2 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_2));
 BUFx2_ASAP7_75t_R core_in_buffer_2 (.A(core_in[2]),
    .Y(core_in_2));
 l2_slice u_slice2 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_2),
    .core_out(core_out_2),
    .xbar_in(send_q_2),
    .xbar_out(xbar_out_2));
 BUFx2_ASAP7_75t_R core_out_buffer_2 (.A(core_out_2),
    .Y(core_out[2]));
 DFFHQNx1_ASAP7_75t_R return_reg_2 (.CLK(clk_leaf),
    .D(xbar_out_2),
    .QN(mesh_out[2]));
 DFFHQNx1_ASAP7_75t_R send_reg_3 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_3));
 BUFx2_ASAP7_75t_R core_in_buffer_3 (.A(core_in[3]),
    .Y(core_in_3));
 l2_slice u_slice3 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_3),
    .core_out(core_out_3),
    .xbar_in(send_q_3),
    .xbar_out(xbar_out_3));
 BUFx2_ASAP7_75t_R core_out_buffer_3 (.A(core_out_3),
    .Y(core_out[3]));
 DFFHQNx1_ASAP7_75t_R return_reg_3 (.CLK(clk_leaf),
    .D(xbar_out_3),
    .QN(mesh_out[3]));
 DFFHQNx1_ASAP7_75t_R send_reg_4 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_4));
 BUFx2_ASAP7_75t_R core_in_buffer_4 (.A(core_in[4]),
    .Y(core_in_4));
 l2_slice u_slice4 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_4),
    .core_out(core_out_4),
    .xbar_in(send_q_4),
    .xbar_out(xbar_out_4));
 BUFx2_ASAP7_75t_R core_out_buffer_4 (.A(core_out_4),
    .Y(core_out[4]));
 DFFHQNx1_ASAP7_75t_R return_reg_4 (.CLK(clk_leaf),
    .D(xbar_out_4),
    .QN(mesh_out[4]));
 DFFHQNx1_ASAP7_75t_R send_reg_5 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_5));
 BUFx2_ASAP7_75t_R core_in_buffer_5 (.A(core_in[5]),
    .Y(core_in_5));
 l2_slice u_slice5 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_5),
    .core_out(core_out_5),
    .xbar_in(send_q_5),
    .xbar_out(xbar_out_5));
 BUFx2_ASAP7_75t_R core_out_buffer_5 (.A(core_out_5),
    .Y(core_out[5]));
 DFFHQNx1_ASAP7_75t_R return_reg_5 (.CLK(clk_leaf),
    .D(xbar_out_5),
    .QN(mesh_out[5]));
 DFFHQNx1_ASAP7_75t_R send_reg_6 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_6));
 BUFx2_ASAP7_75t_R core_in_buffer_6 (.A(core_in[6]),
    .Y(core_in_6));
 l2_slice u_slice6 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_6),
    .core_out(core_out_6),
    .xbar_in(send_q_6),
    .xbar_out(xbar_out_6));
 BUFx2_ASAP7_75t_R core_out_buffer_6 (.A(core_out_6),
    .Y(core_out[6]));
 DFFHQNx1_ASAP7_75t_R return_reg_6 (.CLK(clk_leaf),
    .D(xbar_out_6),
    .QN(mesh_out[6]));
 DFFHQNx1_ASAP7_75t_R send_reg_7 (.CLK(clk_leaf),
    .D(mesh_q),
    .QN(send_q_7));
 BUFx2_ASAP7_75t_R core_in_buffer_7 (.A(core_in[7]),
    .Y(core_in_7));
 l2_slice u_slice7 (.clk(clk_root),
    .scan_en(scan_en),
    .core_in(core_in_7),
    .core_out(core_out_7),
    .xbar_in(send_q_7),
    .xbar_out(xbar_out_7));
 BUFx2_ASAP7_75t_R core_out_buffer_7 (.A(core_out_7),
    .Y(core_out[7]));
 DFFHQNx1_ASAP7_75t_R return_reg_7 (.CLK(clk_leaf),
    .D(xbar_out_7),
    .QN(mesh_out[7]));
endmodule
