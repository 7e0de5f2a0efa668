// Free values and the first step of a proof, read with read_verilog -formal.
module formal_init (
  output init
);

  assign init = $initstate;

endmodule

module formal_any #(
  parameter WIDTH = 1
) (
  output [WIDTH-1:0] value
);

  assign value = $anyseq;

endmodule
