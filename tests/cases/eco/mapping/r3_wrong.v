// bad case: the patch of new_r3.v mapped with an XNOR in place of the XOR
module eco_patch (in0, in1, out0);
  input in0;
  input in1;
  output out0;
  sg13g2_xnor2_1 u0 (.A(in0), .B(in1), .Y(out0));
endmodule
