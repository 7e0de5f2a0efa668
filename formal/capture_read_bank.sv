// Equivalence of cor_chan and its copy whose bank 0 port reads for the correlator whatever bank it reads.
module capture_read_bank_proof (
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

  // FUNCTIONAL MODE, FROM RESET
  // scan_en is held low, as in the functional mode. With it high every clock gate is open and the bank
  // output registers load in every cycle.
  always_comb begin
    assume (!scan_en);
    if (init)
      assume (!rst_core_n);
  end

  // CAPTURE STREAM
  // The sequencer's own proof shows this property of its capture registers.
  logic clk;
  logic rst_n;

  assign clk = clk_core;
  assign rst_n = rst_core_n;

  `include "cap_stream.svh"

  always_comb begin
    assume (in_stream);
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

  // BANK 0 PORT
  // The mutant adds reads of bank 0 while the correlator reads bank 1, in cycles that the capture leaves
  // free. Its output register then differs from the original's only while the correlator is on bank 1
  // and the capture needs no word of bank 0, and a read of bank 0 by either reloads it before its next use.
  logic dout_differ;
  logic word_differ;
  logic extra_done;

  assign dout_differ = orig.u_bank0.u_sram.u_model.A_DOUT != mutant.u_bank0.u_sram.u_model.A_DOUT;
  assign word_differ = orig.u_fanout.bank0_word != mutant.u_fanout.bank0_word;
  assign extra_done = mutant.u_fanout.read_done[0] && !orig.u_fanout.read_done[0];

  always_comb begin
    if (!init) begin
      // port registers
      assert ((orig.u_capture.bank_ren | orig.u_capture.bank_wen) == orig.u_capture.bank_men);
      assert ((mutant.u_capture.bank_ren | mutant.u_capture.bank_wen) == mutant.u_capture.bank_men);
      assert (orig.u_capture.bank_men[1] == mutant.u_capture.bank_men[1]);
      assert (orig.u_capture.bank_ren[1] == mutant.u_capture.bank_ren[1]);
      assert (orig.u_capture.bank_addr[1] == mutant.u_capture.bank_addr[1]);
      assert (orig.u_fanout.read_done[1] == mutant.u_fanout.read_done[1]);
      if (orig.u_capture.bank_men[0])
        assert (mutant.u_capture.bank_men[0] && orig.u_capture.bank_addr[0] == mutant.u_capture.bank_addr[0]);
      if (orig.u_capture.bank_ren[0])
        assert (mutant.u_capture.bank_ren[0]);
      if (mutant.u_capture.bank_ren[0] && !orig.u_capture.bank_ren[0])
        assert (orig.read_run && orig.read_bank);

      // correlator bank, which the word registers follow while a pass runs and drains
      if (!orig.read_run)
        assert (orig.stage_bank[0] == orig.read_bank);
      if (!orig.read_run && !orig.stage_valid[0])
        assert (orig.stage_bank[1] == orig.stage_bank[0]);

      // reads
      if (orig.u_fanout.read_done[0])
        assert (mutant.u_fanout.read_done[0] && !dout_differ);
      // The gate's latch follows read_done while the clock is low, and holds while it is high.
      if (!clk_core)
        assert (orig.u_fanout.g_bank_gate[0].u_gate.u_icg.enable == orig.u_fanout.read_done[0]
                && mutant.u_fanout.g_bank_gate[0].u_gate.u_icg.enable == mutant.u_fanout.read_done[0]);
      if (extra_done)
        assert (orig.stage_bank[0] && (orig.read_bank || orig.read_run && orig.u_capture.bank_ren[0]));
      if (word_differ)
        assert (orig.stage_bank[1] && (orig.stage_bank[0] || orig.u_fanout.read_done[0]));
      if (word_differ && orig.stage_bank[0] && !orig.read_bank)
        assert (orig.u_capture.bank_ren[0]);

      // capture words
      assert (previous_valid == orig.u_capture.pair_valid && previous_index == orig.u_capture.pair_index
              && previous_first == orig.u_capture.pair_first && previous_bank == orig.u_capture.pair_bank);
      if (orig.u_capture.pair_valid && !orig.u_capture.pair_first && !orig.u_capture.pair_bank) begin
        if (orig.u_capture.pair_index[0])
          assert (orig.u_fanout.read_done[0]);
        else
          assert (orig.u_capture.bank_ren[0]);
      end
      if (orig.u_capture.word_ready && !orig.u_capture.word_first && !orig.u_capture.word_bank)
        assert (!word_differ);

      // The sum register loads in every capture cycle, but only a sum that is written counts.
      if (orig.u_capture.bank_wen != '0)
        assert (orig.u_capture.write_data == mutant.u_capture.write_data);
    end
  end

endmodule
