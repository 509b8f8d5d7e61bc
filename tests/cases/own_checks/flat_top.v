module case_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d), .Q(launch_q), .RESET_B(1'b1));
  case_part u_part (.clk(clk), .din(launch_q), .dout(q));
endmodule
