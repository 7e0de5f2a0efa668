// Presum capture by read-modify-write, and the port control of both banks.
module cor_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // SAMPLE PAIRS
  input  logic            cap_valid,
  input  logic [9:0]      cap_index,
  input  logic            cap_first,
  input  logic            cap_bank,
  input  logic [15:0]     cap_data,

  // CORRELATOR READ FOR THE NEXT EDGE
  input  logic            read_request,
  input  logic            read_bank,
  input  logic [8:0]      read_address,

  // BANK OUTPUT REGISTERS
  input  logic [63:0]     bank0_word,
  input  logic [63:0]     bank1_word,

  // BANK PORTS
  output logic [1:0]      bank_men,
  output logic [1:0]      bank_wen,
  output logic [1:0]      bank_ren,
  output logic [1:0][8:0] bank_addr,
  output logic [63:0]     write_data
);

  // PORT REGISTERS

  logic        pair_valid;
  logic [9:0]  pair_index;
  logic        pair_first;
  logic        pair_bank;
  logic [15:0] pair_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_index <= '0;
      pair_first <= 1'b0;
      pair_bank <= 1'b0;
      pair_data <= '0;
    end else begin
      pair_valid <= cap_valid;
      pair_index <= cap_index;
      pair_first <= cap_first;
      pair_bank <= cap_bank;
      pair_data <= cap_data;
    end
  end

  // CAPTURE CLOCK

  logic word_ready;   // second pair of a word seen
  logic capture_busy;
  logic capture_clk;

  assign capture_busy = pair_valid | word_ready;

  cor_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_busy),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // WORD ASSEMBLY

  logic [8:0]  word_address;
  logic        word_bank;
  logic        word_first;
  logic [15:0] later_pair;
  logic [15:0] earlier_pair;

  // A word is written when its second pair arrives. Pair indices run on without a gap inside an
  // interval and restart at 0, so a second pair always follows its own first pair, and an interval
  // that aborts between the two leaves the old word in the bank.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
      word_address <= '0;
      word_bank <= 1'b0;
      word_first <= 1'b0;
      later_pair <= '0;
      earlier_pair <= '0;
    end else begin
      word_ready <= pair_valid & pair_index[0];
      word_address <= pair_index[9:1];
      word_bank <= pair_bank;
      word_first <= pair_first;
      later_pair <= pair_data;
      earlier_pair <= later_pair;
    end
  end

  // SATURATING SUM

  function automatic logic [7:0] saturate(input logic [8:0] value);
    if (value[8] != value[7]) begin
      saturate = {value[8], {7{~value[8]}}};
    end else begin
      saturate = value[7:0];
    end
  endfunction

  logic [63:0] old_word;
  logic [31:0] samples;
  logic [63:0] sum_word;

  assign old_word = word_bank ? bank1_word : bank0_word;
  assign samples = {later_pair, earlier_pair};

  // The first repetition adds to zero, because its words are written without a read.
  for (genvar part = 0; part < 8; part++) begin : g_part
    logic [7:0] old;
    logic [3:0] sample;
    logic [8:0] total;

    assign old = word_first ? 8'd0 : old_word[8*part +: 8];
    assign sample = samples[4*part +: 4];
    assign total = {old[7], old} + {{5{sample[3]}}, sample};
    assign sum_word[8*part +: 8] = saturate(total);
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= sum_word;
    end
  end

  // BANK PORTS

  // Both banks share one write data register. A write that is due wins the address over a read,
  // because a decided word must never be lost.
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic capture_read;
    logic capture_write;
    logic correlator_read;

    assign capture_read = cap_valid & ~cap_index[0] & ~cap_first & (cap_bank == 1'(bank));
    assign capture_write = word_ready & (word_bank == 1'(bank));
    assign correlator_read = read_request & (read_bank == 1'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[bank] <= 1'b0;
        bank_wen[bank] <= 1'b0;
        bank_ren[bank] <= 1'b0;
        bank_addr[bank] <= '0;
      end else begin
        bank_men[bank] <= capture_write | capture_read | correlator_read;
        bank_wen[bank] <= capture_write;
        bank_ren[bank] <= capture_read | correlator_read;
        if (capture_write) begin
          bank_addr[bank] <= word_address;
        end else if (capture_read) begin
          bank_addr[bank] <= cap_index[9:1];
        end else begin
          bank_addr[bank] <= read_address;
        end
      end
    end
  end

endmodule
