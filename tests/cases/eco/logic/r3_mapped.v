// the patch of new_r3.v in spare kinds: one XOR of the tapped AND and d
module eco_patch (in0, in1, out0);
  input in0;
  input in1;
  output out0;
  sg13g2_xor2_1 u0 (.A(in0), .B(in1), .X(out0));
endmodule
