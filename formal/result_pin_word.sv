// Equivalence of cor_result_buffer and its copy whose bank 1 pin register loads in every cycle.
module result_pin_word_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         unload_valid,
  input logic [1:0]   unload_channel,
  input logic         unload_first,
  input logic [7:0]   unload_tag,
  input logic [159:0] acc_data,
  input logic         reply_valid,
  input logic [49:0]  reply_beat,
  input logic         res_ready
);

  logic init;

  formal_init u_init (
    .init (init)
  );

  // RESULT BUFFERS
  logic        orig_reply_pop;
  logic        orig_drop_event;
  logic        orig_res_valid;
  logic [63:0] orig_res_data;
  logic        mutant_reply_pop;
  logic        mutant_drop_event;
  logic        mutant_res_valid;
  logic [63:0] mutant_res_data;

  cor_result_buffer orig (
    .clk            (clk),
    .rst_n          (rst_n),
    .unload_valid   (unload_valid),
    .unload_channel (unload_channel),
    .unload_first   (unload_first),
    .unload_tag     (unload_tag),
    .acc_data       (acc_data),
    .reply_valid    (reply_valid),
    .reply_beat     (reply_beat),
    .reply_pop      (orig_reply_pop),
    .drop_event     (orig_drop_event),
    .res_valid      (orig_res_valid),
    .res_ready      (res_ready),
    .res_data       (orig_res_data)
  );

  cor_result_buffer_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .unload_valid   (unload_valid),
    .unload_channel (unload_channel),
    .unload_first   (unload_first),
    .unload_tag     (unload_tag),
    .acc_data       (acc_data),
    .reply_valid    (reply_valid),
    .reply_beat     (reply_beat),
    .reply_pop      (mutant_reply_pop),
    .drop_event     (mutant_drop_event),
    .res_valid      (mutant_res_valid),
    .res_ready      (res_ready),
    .res_data       (mutant_res_data)
  );

  // START IN RESET
  always_comb begin
    if (init)
      assume (!rst_n);
  end

  // OUTPUTS
  always_comb begin
    if (!init) begin
      assert (orig_reply_pop == mutant_reply_pop);
      assert (orig_drop_event == mutant_drop_event);
      assert (orig_res_valid == mutant_res_valid);
      assert (orig_res_data == mutant_res_data);
    end
  end

  `include "equal.svh"

  // PIN AND SKID WORDS
  // After a reset the mutant's pin register shows the SRAM's old output while the original's holds 0,
  // until the next read of the bank, and neither is valid in that time.
  always_comb begin
    if (!init) begin
      assert (orig.pin_word[0] == mutant.pin_word[0]);
      if (orig.pin_word[1] != mutant.pin_word[1])
        assert (!orig.pin_valid[1]);
      if (orig.skid_word != mutant.skid_word)
        assert (!orig.skid_valid);
    end
  end

endmodule
