module slvt_over_limit (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
 slvt_over_limit_part u_part (.a(n3), .y(y));
 TAPCELL_ASAP7_75t_L u_tap ();
 FILLERxp5_ASAP7_75t_L u_fill ();
 DECAPx2_ASAP7_75t_L u_decap ();
endmodule

module slvt_over_limit_part (a, y);
 input a;
 output y;

 wire n1;

 INVx2_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_R u_buffer (.A(n1), .Y(y));
endmodule
