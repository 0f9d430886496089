// the patch in spare kinds
module eco_patch (in0, in1, in2, in3, out0, out1);
  input in0;
  input in1;
  input in2;
  input in3;
  output out0;
  output out1;
  wire w0;
  sg13g2_a21oi_1 u0 (.A1(in1), .A2(in0), .B1(in2), .Y(w0));
  sg13g2_inv_2 u1 (.A(w0), .Y(out0));
  sg13g2_xor2_1 u2 (.A(in3), .B(in2), .X(out1));
endmodule
