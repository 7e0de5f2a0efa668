// Two flip-flops joined by a chain of four hold buffers, which is far above the share allowed.
module hold_share_heavy (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  wire first_q;
  wire net_1;
  wire net_2;
  wire net_3;
  wire net_4;

  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(data_in), .Q(first_q));
  sg13g2_buf_2 hold1 (.A(first_q), .X(net_1));
  sg13g2_buf_2 hold2 (.A(net_1), .X(net_2));
  sg13g2_buf_2 hold3 (.A(net_2), .X(net_3));
  sg13g2_buf_2 hold4 (.A(net_3), .X(net_4));
  sg13g2_dfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(net_4), .Q(data_out));

endmodule
