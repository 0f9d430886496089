// new netlist: r3 takes (a&b)^d, r5 takes the AND of x[15:0] or the NOR of x[15:0], r6 is added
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
  wire ab, m4, m5, m6, e, f, z, s0, s1, s2, s3, t0, t1, t2, t3, q6;

  sg13g2_and2_1 h1 (.A(b), .B(a), .X(ab));
  sg13g2_xor2_1 h2 (.A(ab), .B(d), .X(m5));
  sg13g2_xnor2_1 h3 (.A(c), .B(d), .Y(m4));
  sg13g2_inv_1 h4 (.A(m4), .Y(m6));
  sg13g2_nand4_1 h7 (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(s0));
  sg13g2_nand4_1 h8 (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(s1));
  sg13g2_nand4_1 h9 (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(s2));
  sg13g2_nand4_1 h10 (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(s3));
  sg13g2_nor4_1 h11 (.A(s0), .B(s1), .C(s2), .D(s3), .Y(e));
  sg13g2_nor4_1 h12 (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(t0));
  sg13g2_nor4_1 h13 (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(t1));
  sg13g2_nor4_1 h14 (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(t2));
  sg13g2_nor4_1 h15 (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(t3));
  sg13g2_and4_1 h16 (.A(t0), .B(t1), .C(t2), .D(t3), .X(z));
  sg13g2_or2_1 h17 (.A(e), .B(z), .X(f));
  sg13g2_nor2_1 h18 (.A(a), .B(c), .Y(n6));

  sg13g2_dfrbpq_1 r1 (.D(ab), .CLK(clk), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.D(m6), .CLK(clk), .RESET_B(rst_n), .Q(q2));
  sg13g2_dfrbpq_1 r3 (.D(m5), .CLK(clk), .RESET_B(rst_n), .Q(q3));
  sg13g2_dfrbpq_1 r4 (.D(n6), .CLK(clk), .RESET_B(rst_n), .Q(q4));
  sg13g2_dfrbpq_1 r5 (.D(f), .CLK(clk), .RESET_B(rst_n), .Q(q5));
  sg13g2_dfrbpq_1 r6 (.D(c), .CLK(clk), .RESET_B(rst_n), .Q(q6));
endmodule
