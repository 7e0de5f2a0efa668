// Two stitched chains and two flops named as spares. The first spare has its clock tied and its output open, so it
// stays off the chains. The second is clocked, so it counts as a scan flop on no chain.
module scan_shift_spare (clk_core,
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
 wire spare_low;
 wire woken_low;

 sg13g2_sdfrbpq_1 first (.CLK(clk_core), .D(data_in), .Q(first_q), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.CLK(clk_core), .D(first_q), .Q(scan_out[0]), .RESET_B(rst_core_n), .SCD(first_q), .SCE(scan_en));
 sg13g2_sdfrbpq_1 third (.CLK(clk_core), .D(data_in), .Q(scan_out[1]), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_x0080_y0246_flop (.CLK(spare_low), .D(spare_low), .RESET_B(spare_low), .SCD(spare_low), .SCE(spare_low));
 sg13g2_tielo spare_x0080_y0246_flop_tie (.L_LO(spare_low));
 sg13g2_sdfrbpq_1 spare_x0240_y0246_flop (.CLK(clk_core), .D(woken_low), .RESET_B(woken_low), .SCD(woken_low), .SCE(woken_low));
 sg13g2_tielo spare_x0240_y0246_flop_tie (.L_LO(woken_low));
 assign data_out = first_q;
endmodule
