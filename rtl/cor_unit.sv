// Correlation of one lag and velocity into 20-bit I and Q accumulators.
module cor_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first,   // word and weight belong to the first word of a pass
  input  logic [63:0]        word,
  input  logic [7:0]         weight,
  output logic signed [19:0] acc_i,
  output logic signed [19:0] acc_q
);

  // WEIGHT SELECT

  // The sum is widened before the negation, since a presum of -128 weighted by -1 is +128.
  function automatic logic signed [8:0] weigh(input logic [7:0] presum, input logic [1:0] code);
    logic signed [8:0] wide;
    wide = {presum[7], presum};
    if (code == 2'b01) begin
      weigh = wide;
    end else if (code == 2'b11) begin
      weigh = -wide;
    end else begin
      weigh = '0;
    end
  endfunction

  logic signed [8:0] term_i [4];
  logic signed [8:0] term_q [4];

  for (genvar sample = 0; sample < 4; sample++) begin : g_sample
    assign term_i[sample] = weigh(word[16*sample +: 8], weight[2*sample +: 2]);
    assign term_q[sample] = weigh(word[16*sample+8 +: 8], weight[2*sample +: 2]);
  end

  // ADDER TREE

  logic signed [9:0]  pair_i [2];
  logic signed [9:0]  pair_q [2];
  logic               pair_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i[0] <= '0;
      pair_i[1] <= '0;
      pair_q[0] <= '0;
      pair_q[1] <= '0;
      pair_first <= 1'b0;
    end else begin
      pair_i[0] <= 10'(term_i[0]) + 10'(term_i[1]);
      pair_i[1] <= 10'(term_i[2]) + 10'(term_i[3]);
      pair_q[0] <= 10'(term_q[0]) + 10'(term_q[1]);
      pair_q[1] <= 10'(term_q[2]) + 10'(term_q[3]);
      pair_first <= first;
    end
  end

  logic signed [10:0] word_i;
  logic signed [10:0] word_q;
  logic               load;   // word_i and word_q hold the first word of a pass

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_i <= '0;
      word_q <= '0;
      load <= 1'b0;
    end else begin
      word_i <= 11'(pair_i[0]) + 11'(pair_i[1]);
      word_q <= 11'(pair_q[0]) + 11'(pair_q[1]);
      load <= pair_first;
    end
  end

  // ACCUMULATORS

  // The load flag selects after the adder, so that its fanout stays out of the one-cycle loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (load) begin
      acc_i <= 20'(word_i);
      acc_q <= 20'(word_q);
    end else begin
      acc_i <= acc_i + 20'(word_i);
      acc_q <= acc_q + 20'(word_q);
    end
  end

endmodule
