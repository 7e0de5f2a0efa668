// Equivalence of cor_unit and its copy whose load flag is never reset.
module unit_load_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        first,
  input logic [63:0] word,
  input logic [7:0]  weight
);

  logic init;

  formal_init u_init (
    .init (init)
  );

  // UNITS
  logic signed [19:0] orig_i;
  logic signed [19:0] orig_q;
  logic signed [19:0] mutant_i;
  logic signed [19:0] mutant_q;

  cor_unit orig (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (first),
    .word   (word),
    .weight (weight),
    .acc_i  (orig_i),
    .acc_q  (orig_q)
  );

  cor_unit_mutant mutant (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (first),
    .word   (word),
    .weight (weight),
    .acc_i  (mutant_i),
    .acc_q  (mutant_q)
  );

  // START IN RESET
  always_comb begin
    if (init)
      assume (!rst_n);
  end

  // OUTPUTS
  always_comb begin
    if (!init)
      assert (orig_i == mutant_i && orig_q == mutant_q);
  end

  `include "equal.svh"

  // LOAD FLAG
  // The flags differ only after a reset, before the first edge, while the sum and the tree's last stage are 0.
  always_comb begin
    if (!init && orig.load != mutant.load)
      assert (orig.word_i == '0 && orig.word_q == '0 && orig.acc_i == '0 && orig.acc_q == '0);
  end

endmodule
