// Two scan chains: chain 0 is stitched through two flops, and chain 1 still has its flops' scan inputs and its
// scan output tied low, as the flow leaves them before stitching.
module scan_shift_unstitched (clk_core,
    rst_core_n,
    data_in,
    scan_en,
    scan_in,
    data_out,
    scan_out);
 input clk_core;
 input rst_core_n;
 input data_in;
 input scan_en;
 input [1:0] scan_in;
 output data_out;
 output [1:0] scan_out;

 wire first_q;
 wire third_q;
 wire tie_scd;

 sg13g2_sdfrbpq_1 first (.CLK(clk_core), .D(data_in), .Q(first_q), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.CLK(clk_core), .D(first_q), .Q(scan_out[0]), .RESET_B(rst_core_n), .SCD(first_q), .SCE(scan_en));
 sg13g2_sdfrbpq_1 third (.CLK(clk_core), .D(data_in), .Q(third_q), .RESET_B(rst_core_n), .SCD(tie_scd), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fourth (.CLK(clk_core), .D(third_q), .Q(data_out), .RESET_B(rst_core_n), .SCD(tie_scd), .SCE(scan_en));
 sg13g2_tielo tie_0 (.L_LO(tie_scd));
 sg13g2_tielo tie_1 (.L_LO(scan_out[1]));
endmodule
