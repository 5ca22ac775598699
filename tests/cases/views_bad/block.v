module views_case (clk, rst_n, cmp_valid, dsp_valid);
  input clk;
  input rst_n;
  input cmp_valid;
  output dsp_valid;

  wire clk_leaf;
  wire taken;
  wire held;

  sg13g2_buf_4 u_clock (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 u_take (.D(cmp_valid), .CLK(clk_leaf), .RESET_B(rst_n), .Q(taken));
  sg13g2_dfrbpq_1 u_hold (.D(taken), .CLK(clk_leaf), .RESET_B(rst_n), .Q(held));
  sg13g2_buf_2 u_out (.A(held), .X(dsp_valid));
endmodule
