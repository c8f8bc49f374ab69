// Netlist with too many SLVT cells

module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n0;
 wire n1;
 wire n2;

 NAND2xp33_ASAP7_75t_SL u0 (.A(a), .B(b), .Y(n0));
 INVx1_ASAP7_75t_SL u1 (.A(n0), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
