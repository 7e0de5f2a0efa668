module sram_paths_unclocked (clk, rst_n, flag, addr);
  input clk;
  input rst_n;
  input flag;
  input [7:0] addr;

  sg13g2_dfrbpq_1 u_flag (.CLK(clk), .RESET_B(rst_n), .D(flag));
  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (.A_CLK(clk), .A_ADDR(addr));
endmodule
