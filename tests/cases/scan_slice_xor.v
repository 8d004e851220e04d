module l2_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire gated_clk;
 wire c0_1;
 wire c0_2;
 wire c0_2b;
 wire c0_3;
 wire c1_1;
 wire c1_1n;
 wire c1_2;
 wire c1_3;
 wire c1_4;
 wire c2_1;
 wire c2_1n;
 wire c2_1p;
 wire c2_1x;
 wire c2_2;
 wire c3_1;
 wire c3_2;
 wire c3_2l;
 wire c3_3;
 wire c3_4;
 wire c3_5;
 wire c3_5b;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(c0_1));
 SDFHx2_ASAP7_75t_L c0_f2 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(c0_1),
    .QN(c0_2));
 BUFx2_ASAP7_75t_R c0_buffer (.A(c0_2),
    .Y(c0_2b));
 SDFHx1_ASAP7_75t_SL c0_f3 (.CLK(clk),
    .D(c0_1),
    .SE(scan_en),
    .SI(c0_2b),
    .QN(c0_3));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(c1_1));
 INVx2_ASAP7_75t_R c1_inverter (.A(c1_1),
    .Y(c1_1n));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk),
    .D(c0_3),
    .SE(scan_en),
    .SI(c1_1n),
    .QN(c1_2));
 SDFHx3_ASAP7_75t_L c1_f3 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(c1_2),
    .QN(c1_3));
 SDFHx1_ASAP7_75t_R c1_f4 (.CLK(gated_clk),
    .D(c1_2),
    .SE(scan_en),
    .SI(c1_3),
    .QN(c1_4));
 SDFHx1_ASAP7_75t_SL c2_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c2_1));
 CKINVDCx5p33_ASAP7_75t_R c2_clock_inverter (.A(c2_1),
    .Y(c2_1n));
 INVxp67_ASAP7_75t_SL c2_inverter (.A(c2_1n),
    .Y(c2_1p));
 XOR2x1_ASAP7_75t_R c2_hop (.A(c2_1p),
    .B(low),
    .Y(c2_1x));
 SDFHx1_ASAP7_75t_SL c2_f2 (.CLK(clk),
    .D(c2_1),
    .SE(scan_en),
    .SI(c2_1x),
    .QN(c2_2));
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(c3_1));
 SDFHx1_ASAP7_75t_R c3_f2 (.CLK(gated_clk),
    .D(c3_1),
    .SE(scan_en),
    .SI(c3_1),
    .QN(c3_2));
 DLLx1_ASAP7_75t_R c3_lockup (.CLK(clk),
    .D(c3_2),
    .Q(c3_2l));
 SDFHx1_ASAP7_75t_R c3_f3 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(c3_2l),
    .QN(c3_3));
 SDFHx1_ASAP7_75t_L c3_f4 (.CLK(clk),
    .D(c3_3),
    .SE(scan_en),
    .SI(c3_3),
    .QN(c3_4));
 SDFHx1_ASAP7_75t_R c3_f5 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(c3_4),
    .QN(c3_5));
 HB1xp67_ASAP7_75t_R c3_hold (.A(c3_5),
    .Y(c3_5b));
 assign scan_out[0] = c0_3;
 assign scan_out[1] = c1_4;
 assign scan_out[2] = c2_2;
 assign scan_out[3] = c3_5b;
endmodule
