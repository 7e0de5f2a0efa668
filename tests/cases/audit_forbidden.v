// Netlist with two masters outside the approved list, for the audit's failing case.
module audit_forbidden (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] data,
  input  wire [1:0] select,
  output wire       result
);

  wire picked;
  wire delayed;

  sg13g2_mux4_1 u_pick (
    .A0 (data[0]),
    .A1 (data[1]),
    .A2 (data[2]),
    .A3 (data[3]),
    .S0 (select[0]),
    .S1 (select[1]),
    .X  (picked)
  );

  sg13g2_dlygate4sd3_1 u_delay (
    .A (picked),
    .X (delayed)
  );

  sg13g2_dfrbpq_1 u_hold (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (delayed),
    .Q       (result)
  );

endmodule
