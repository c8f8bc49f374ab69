// Two short chains, one flop of chain 1 without scan enable

module scan_pair (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire c0_q0;
 wire c0_q1;
 wire c0_q2;
 wire c0_a;
 wire c1_q0;
 wire c1_q1;
 wire c1_q2;

 SDFHx1_ASAP7_75t_R c0_r0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
 INVx1_ASAP7_75t_L c0_i0 (.A(c0_q0), .Y(c0_a));
 SDFHx1_ASAP7_75t_R c0_r1 (.CLK(clk), .D(d), .SE(scan_en), .SI(c0_a), .QN(c0_q1));
 SDFHx2_ASAP7_75t_R c0_r2 (.CLK(clk), .D(d), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
 BUFx2_ASAP7_75t_R c0_b0 (.A(c0_q2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R c1_r0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
 SDFHx1_ASAP7_75t_R c1_r1 (.CLK(clk), .D(d), .SE(1'b0), .SI(c1_q0), .QN(c1_q1));
 SDFHx1_ASAP7_75t_R c1_r2 (.CLK(clk), .D(d), .SE(scan_en), .SI(c1_q1), .QN(c1_q2));
 assign scan_out[1] = c1_q2;
endmodule
