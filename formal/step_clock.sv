// Declaration of the step clock, which step_clock.v defines for the proof.
module formal_clock (
  output logic clk
);
endmodule
