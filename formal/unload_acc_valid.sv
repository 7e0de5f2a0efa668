// Equivalence of cor_chan and its copy whose unload register never clears acc_valid, under the top's pops.
module unload_acc_valid_proof (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         cap_valid,
  input logic [9:0]   cap_index,
  input logic         cap_first,
  input logic         cap_bank,
  input logic [15:0]  cap_data,
  input logic         cor_start,
  input logic         cor_bank,
  input logic [127:0] rep_weight,
  input logic         acc_pop,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [3:0]   scan_in
);

  logic init;

  formal_init u_init (
    .init (init)
  );

  // PARTITIONS
  logic        orig_acc_valid;
  logic [39:0] orig_acc_data;
  logic [3:0]  orig_scan_out;
  logic        mutant_acc_valid;
  logic [39:0] mutant_acc_data;
  logic [3:0]  mutant_scan_out;

  cor_chan orig (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cap_valid  (cap_valid),
    .cap_index  (cap_index),
    .cap_first  (cap_first),
    .cap_bank   (cap_bank),
    .cap_data   (cap_data),
    .cor_start  (cor_start),
    .cor_bank   (cor_bank),
    .rep_weight (rep_weight),
    .acc_pop    (acc_pop),
    .acc_valid  (orig_acc_valid),
    .acc_data   (orig_acc_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (orig_scan_out)
  );

  cor_chan_mutant mutant (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cap_valid  (cap_valid),
    .cap_index  (cap_index),
    .cap_first  (cap_first),
    .cap_bank   (cap_bank),
    .cap_data   (cap_data),
    .cor_start  (cor_start),
    .cor_bank   (cor_bank),
    .rep_weight (rep_weight),
    .acc_pop    (acc_pop),
    .acc_valid  (mutant_acc_valid),
    .acc_data   (mutant_acc_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // START IN RESET
  always_comb begin
    if (init)
      assume (!rst_core_n);
  end

  // POPS
  // The top pops a partition only while it holds words, as the proof unload_pop shows for cor_top.
  always_comb begin
    assume (!acc_pop || orig_acc_valid);
  end

  // OUTPUTS
  // acc_valid is left out, because the top reads it in its assertion alone, as this proof's script checks.
  always_comb begin
    if (!init) begin
      assert (orig_acc_data == mutant_acc_data);
      assert (orig_scan_out == mutant_scan_out);
    end
  end

  `include "equal.svh"

  // ACC_VALID
  always_comb begin
    if (!init && orig.u_unload.acc_valid)
      assert (mutant.u_unload.acc_valid);
  end

endmodule
