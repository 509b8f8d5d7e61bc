module case_part (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  sg13g2_buf_1 chain1 (.A(din), .X(n1));
  sg13g2_buf_1 chain2 (.A(n1), .X(n2));
  sg13g2_buf_1 chain3 (.A(n2), .X(n3));
  sg13g2_buf_1 chain4 (.A(n3), .X(n4));
  sg13g2_buf_1 chain5 (.A(n4), .X(n5));
  sg13g2_buf_1 chain6 (.A(n5), .X(n6));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(n6), .Q(dout), .RESET_B(1'b1));
endmodule
