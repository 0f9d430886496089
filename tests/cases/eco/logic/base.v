// base of the patch-cut cases: r3 takes c|d, r5 takes the AND of x[15:0]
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
  wire n1, n2, n3, n4, n5, n6, e, s0, s1, s2, s3;

  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(n2));
  sg13g2_buf_1 g3 (.A(n2), .X(n3));
  sg13g2_xor2_1 g4 (.A(c), .B(d), .X(n4));
  sg13g2_or2_1 g5 (.A(c), .B(d), .X(n5));
  sg13g2_nor2_1 g6 (.A(a), .B(c), .Y(n6));
  sg13g2_nand4_1 g7 (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(s0));
  sg13g2_nand4_1 g8 (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(s1));
  sg13g2_nand4_1 g9 (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(s2));
  sg13g2_nand4_1 g10 (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(s3));
  sg13g2_nor4_1 g11 (.A(s0), .B(s1), .C(s2), .D(s3), .Y(e));

  sg13g2_sdfrbpq_1 r1 (.D(n3), .SCD(q5), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q1));
  sg13g2_sdfrbpq_1 r2 (.D(n4), .SCD(q1), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q2));
  sg13g2_sdfrbpq_1 r3 (.D(n5), .SCD(q2), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q3));
  sg13g2_sdfrbpq_1 r4 (.D(n6), .SCD(q3), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q4));
  sg13g2_sdfrbpq_1 r5 (.D(e), .SCD(q4), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q5));
endmodule
