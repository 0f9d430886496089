// bad case: the mapped patch uses a cell that no spare cluster holds
module eco_patch (in0, in1, in2, in3, out0, out1);
  input in0;
  input in1;
  input in2;
  input in3;
  output out0;
  output out1;
  sg13g2_a21o_1 u0 (.A1(in0), .A2(in1), .B1(in2), .X(out0));
  sg13g2_xor2_1 u1 (.A(in2), .B(in3), .X(out1));
endmodule
