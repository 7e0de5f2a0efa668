// A clock that toggles at every step of a proof, read with read_verilog -formal.
module formal_clock (
  output clk
);

  reg level = 1'b0;

  always @($global_clock)
    level <= !level;

  assign clk = level;

endmodule
