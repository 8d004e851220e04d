module l2_slice (clk, scan_en, core_in, core_out, xbar_in, xbar_out);
 input clk;
 input scan_en;
 input core_in;
 output core_out;
 input xbar_in;
 output xbar_out;

 wire clk_gated;
 wire clk_root;
 wire core_q;
 wire gated_q;
 wire mixed;
 wire out_q;
 wire xbar_q;

 BUFx4_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R clk_gate (.CLK(clk_root),
    .ENA(core_q),
    .SE(scan_en),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_R core_reg (.CLK(clk_root),
    .D(core_in),
    .QN(core_q));
 DFFHQNx1_ASAP7_75t_R xbar_reg (.CLK(clk_root),
    .D(xbar_in),
    .QN(xbar_q));
 DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(clk_gated),
    .D(xbar_q),
    .QN(gated_q));
 fakeram_256x64 ram (.clk(clk_root),
    .ce_in(core_q),
    .we_in(gated_q));
 NAND2xp5_ASAP7_75t_R mix (.A(core_q),
    .B(gated_q),
    .Y(mixed));
 DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_root),
    .D(mixed),
    .QN(out_q));
 BUFx2_ASAP7_75t_R core_out_buffer (.A(out_q),
    .Y(core_out));
 BUFx2_ASAP7_75t_R xbar_out_buffer (.A(out_q),
    .Y(xbar_out));
endmodule
