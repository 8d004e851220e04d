module l2_cluster (clk,
    reg_clk,
    rst_n,
    reg_rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input test_mode;
 input scan_en;
 input [36:0] scan_in;
 output [36:0] scan_out;

 wire low;
 wire [31:0] slice_out;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 l2_slice u_slice0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
    .scan_out(slice_out[3:0]));
 l2_slice u_slice1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}),
    .scan_out(slice_out[7:4]));
 l2_slice u_slice2 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[11], scan_in[10], scan_in[9], scan_in[8]}),
    .scan_out(slice_out[11:8]));
 l2_slice u_slice3 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12]}),
    .scan_out(slice_out[15:12]));
 l2_slice u_slice4 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[19], scan_in[18], scan_in[17], scan_in[16]}),
    .scan_out(slice_out[19:16]));
 l2_slice u_slice5 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[23], scan_in[22], scan_in[21], scan_in[20]}),
    .scan_out(slice_out[23:20]));
 l2_slice u_slice6 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[27], scan_in[26], scan_in[25], scan_in[24]}),
    .scan_out(slice_out[27:24]));
 l2_slice u_slice7 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[31], scan_in[30], scan_in[29], scan_in[28]}),
    .scan_out(slice_out[31:28]));
 SDFHx1_ASAP7_75t_R top32_f0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[32]),
    .QN(top32_f0_qn));
 SDFHx1_ASAP7_75t_R top32_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(top32_f0_qn),
    .QN(top32_f1_qn));
 BUFx2_ASAP7_75t_R top32_buffer (.A(top32_f1_qn),
    .Y(scan_out[32]));
 SDFHx1_ASAP7_75t_R top33_f0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[33]),
    .QN(top33_f0_qn));
 SDFHx1_ASAP7_75t_R top33_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(top33_f0_qn),
    .QN(top33_f1_qn));
 BUFx2_ASAP7_75t_R top33_buffer (.A(top33_f1_qn),
    .Y(scan_out[33]));
 SDFHx1_ASAP7_75t_R top34_f0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[34]),
    .QN(top34_f0_qn));
 SDFHx1_ASAP7_75t_R top34_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(top34_f0_qn),
    .QN(top34_f1_qn));
 BUFx2_ASAP7_75t_R top34_buffer (.A(top34_f1_qn),
    .Y(scan_out[34]));
 SDFHx1_ASAP7_75t_R top35_f0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[35]),
    .QN(top35_f0_qn));
 SDFHx1_ASAP7_75t_R top35_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(top35_f0_qn),
    .QN(top35_f1_qn));
 BUFx2_ASAP7_75t_R top35_buffer (.A(top35_f1_qn),
    .Y(scan_out[35]));
 SDFHx1_ASAP7_75t_R top36_f0 (.CLK(reg_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[36]),
    .QN(top36_f0_qn));
 SDFHx1_ASAP7_75t_R top36_f1 (.CLK(reg_clk),
    .D(low),
    .SE(scan_en),
    .SI(top36_f0_qn),
    .QN(top36_f1_qn));
 BUFx2_ASAP7_75t_R top36_buffer (.A(top36_f1_qn),
    .Y(scan_out[36]));
 assign scan_out[31:0] = slice_out;
endmodule
