module views_broken (clk, a, y);
 input clk;
 input a;
 output y;

 wire d;
 wire q;
 wire one;

 sg13g2_buf_2 drive (.A(a), .X(d));
 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dfrbpq_1 state (.CLK(clk), .D(d), .RESET_B(one), .Q(q));
 sg13g2_buf_2 load (.A(q), .X(y));
endmodule
