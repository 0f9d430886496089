// new netlist with r3 changed alone: r3 takes (a&b)^d
module top (clk, rst_n, scan_en, a, b, c, d, x, q1, q2, q3, q4, q5);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  input [15:0] x;
  output q1;
  output q2;
  output q3;
  output q4;
  output q5;
  wire ab, m4, m5, e, s0, s1, s2, s3, n6;

  sg13g2_and2_1 h1 (.A(b), .B(a), .X(ab));
  sg13g2_xor2_1 h2 (.A(ab), .B(d), .X(m5));
  sg13g2_xor2_1 h3 (.A(c), .B(d), .X(m4));
  sg13g2_nand4_1 h7 (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(s0));
  sg13g2_nand4_1 h8 (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(s1));
  sg13g2_nand4_1 h9 (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(s2));
  sg13g2_nand4_1 h10 (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(s3));
  sg13g2_nor4_1 h11 (.A(s0), .B(s1), .C(s2), .D(s3), .Y(e));
  sg13g2_nor2_1 h18 (.A(a), .B(c), .Y(n6));

  sg13g2_dfrbpq_1 r1 (.D(ab), .CLK(clk), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.D(m4), .CLK(clk), .RESET_B(rst_n), .Q(q2));
  sg13g2_dfrbpq_1 r3 (.D(m5), .CLK(clk), .RESET_B(rst_n), .Q(q3));
  sg13g2_dfrbpq_1 r4 (.D(n6), .CLK(clk), .RESET_B(rst_n), .Q(q4));
  sg13g2_dfrbpq_1 r5 (.D(e), .CLK(clk), .RESET_B(rst_n), .Q(q5));
endmodule
