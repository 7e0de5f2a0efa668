// A register into an SRAM-side flop through four SRAM input hold buffers, far above the share allowed.
module hold_share_sram (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  wire first_q;
  wire net_0;
  wire net_1;
  wire net_2;
  wire net_3;

  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(data_in), .Q(first_q));
  sg13g2_buf_2 sram_hold_0 (.A(first_q), .X(net_0));
  sg13g2_buf_2 sram_hold_1 (.A(net_0), .X(net_1));
  sg13g2_buf_2 sram_hold_2 (.A(net_1), .X(net_2));
  sg13g2_buf_2 sram_hold_3 (.A(net_2), .X(net_3));
  sg13g2_dfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(net_3), .Q(data_out));

endmodule
