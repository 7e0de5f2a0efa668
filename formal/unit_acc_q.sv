// Equivalence of cor_chan and its copy whose unit 1 keeps its Q sum through a reset.
module unit_acc_q_proof (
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

  // OUTPUTS
  always_comb begin
    if (!init) begin
      assert (orig_acc_valid == mutant_acc_valid);
      assert (orig_acc_data == mutant_acc_data);
      assert (orig_scan_out == mutant_scan_out);
    end
  end

  `include "equal.svh"

  // UNIT 1 BEFORE ITS FIRST LOAD
  // The Q sums differ from a reset until the first word of a pass loads the accumulator. Until then
  // nothing is copied, and while a pass is read its first word is on its way, one stage behind the
  // read address.
  logic differ;

  assign differ = orig.g_unit[1].u_unit.acc_q != mutant.g_unit[1].u_unit.acc_q;

  always_comb begin
    if (!init && differ) begin
      assert (orig.stage_last == '0 && !orig.u_unload.copy && !orig.u_unload.acc_valid);
      if (orig.read_run) begin
        assert (orig.read_first && orig.read_address == 9'd0
                || orig.stage_first[0] && orig.read_address == 9'd1
                || orig.stage_first[1] && orig.read_address == 9'd2
                || orig.stage_first[2] && orig.read_address == 9'd3
                || orig.g_unit[1].u_unit.pair_first && orig.read_address == 9'd4
                || orig.g_unit[1].u_unit.load && orig.read_address == 9'd5);
      end else begin
        assert (!orig.read_first && orig.stage_first == '0 && orig.stage_valid == '0
                && !orig.g_unit[1].u_unit.pair_first && !orig.g_unit[1].u_unit.load);
      end
    end
  end

endmodule
