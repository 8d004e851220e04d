module slvt_case (a, y);
 input a;
 output y;
 INVx2_ASAP7_75t_R u0 (.A(a),
    .Y(n0));
 BUFx2_ASAP7_75t_R u1 (.A(n0),
    .Y(n1));
 INVx3_ASAP7_75t_L u2 (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_R u3 (.A(n2),
    .Y(n3));
 INVx2_ASAP7_75t_SL u4 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_SL u5 (.A(n4),
    .Y(n5));
 INVx2_ASAP7_75t_SL u6 (.A(n5),
    .Y(n6));
 BUFx3_ASAP7_75t_L u7 (.A(n6),
    .Y(n7));
 INVx2_ASAP7_75t_R u8 (.A(n7),
    .Y(n8));
 BUFx2_ASAP7_75t_R u9 (.A(n8),
    .Y(y));
 fakeram_256x64 u_ram (.clk(a));
endmodule
