module slvt_over_limit (clk, a, b, c, y);
 input clk;
 input a;
 input b;
 input c;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 TAPCELL_ASAP7_75t_R tap_3 ();
 NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
 NOR2xp33_ASAP7_75t_SL u_1 (.A(n1), .B(c), .Y(n2));
 INVx1_ASAP7_75t_SL u_2 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R u_3 (.A(n3), .B(a), .Y(n4));
 OR2x2_ASAP7_75t_R u_4 (.A(n4), .B(b), .Y(n5));
 XOR2xp5_ASAP7_75t_L u_5 (.A(n5), .B(c), .Y(n6));
 BUFx2_ASAP7_75t_R u_6 (.A(n6), .Y(y));
 DFFHQNx1_ASAP7_75t_R u_7 (.CLK(clk), .D(n6), .QN(q));
 INVx1_ASAP7_75t_L u_8 (.A(q), .Y());
endmodule
