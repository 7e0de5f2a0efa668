// Code-phase NCO of one velocity, advancing four samples a cycle.
module cor_nco #(
  parameter int LAGS_PER_PASS = cor_pkg::LAGS_PER_PASS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_start,
  input  logic [30:0] phase,
  input  logic [30:0] rate,
  input  logic [15:0] drift,
  input  logic [3:0]  restart,     // word 0 of a pass enters stage s at the next edge
  input  logic        valid,       // stage 3 holds a word
  output logic [5:0]  first_word,  // code word of pass 0's first window, from the ports
  output logic [5:0]  next_word,   // code word of the next pass's first window
  output logic [3:0]  offset,      // first window chip of the stage 3 word, within its code word
  output logic [5:0]  step,        // chip steps of samples 1 to 3 from sample 0
  output logic [3:0]  straddle,
  output logic        pop
);

  localparam int N = LAGS_PER_PASS;

  // The phase fraction (31 bits), rate (32 bits) and sample sums (33 bits) are split at bit 16.
  // Every high half runs one stage behind its low half, so no cycle holds a carry chain longer
  // than 19 bits. The advances of samples 2 and 3 are summed a stage before the fraction is
  // added to them, and the high-half zero tests read the sum's operands instead of its carry chain.
  // The window base chip already contains the pass's largest lag.

  // MAP SETTINGS
  logic [30:0] rate_active;
  logic [20:0] fraction_active;
  logic [15:0] drift_active;
  logic [9:0]  start_chip;
  logic [9:0]  first_chip;
  logic [9:0]  next_chip;

  assign first_chip = phase[30:21] - 10'(N - 1);
  assign next_chip = start_chip - 10'(N);
  assign first_word = first_chip[9:4];
  assign next_word = next_chip[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_active <= '0;
      fraction_active <= '0;
      drift_active <= '0;
      start_chip <= '0;
    end else if (map_start) begin
      rate_active <= rate;
      fraction_active <= phase[20:0];
      drift_active <= drift;
      start_chip <= first_chip;
    end else if (restart[3]) begin
      start_chip <= next_chip;
    end
  end

  // DRIFT PER STAGE
  // The next map's settings arrive while this map's last words are still in stages 0 to 2,
  // so the drift and its triple travel with the words.
  logic [17:0] triple_active;
  logic [15:0] drift_0;
  logic [17:0] triple_0;
  logic [15:14] drift_1;
  logic [17:15] triple_1;

  assign triple_active = {{2{drift_active[15]}}, drift_active} + {drift_active[15], drift_active, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_0 <= '0;
      triple_0 <= '0;
    end else if (restart[0]) begin
      drift_0 <= drift_active;
      triple_0 <= triple_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_1 <= '0;
      triple_1 <= '0;
    end else begin
      drift_1 <= drift_0[15:14];
      triple_1 <= triple_0[17:15];
    end
  end

  // ZERO TEST
  // Tells whether a + b + c is 0 modulo 2^16 without a carry chain. The operands are reduced to
  // a sum word and a carry word; the total is 0 exactly when each bit of their XOR equals the
  // carry that all-zero lower bits would pass up. A 15-bit sum is tested shifted up one bit.
  function automatic logic sum_is_zero(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] partial;
    logic [15:0] majority;
    logic [15:0] carry;

    partial = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    carry = {majority[14:0], 1'b0};
    return (partial ^ carry) == {partial[14:0] | carry[14:0], 1'b0};
  endfunction

  // STAGE 0
  logic [15:0] rate_low;
  logic [16:0] rate_low_sum;
  logic [18:0] advance_low_sum;
  logic        rate_carry;
  logic [15:0] rate_low_delayed;
  logic [15:0] advance_low;      // 4 rate + 6 drift, low half
  logic [2:0]  advance_carry;
  logic [17:0] sample_advance_low_2;
  logic [17:0] sample_advance_low_3;

  assign rate_low_sum = {1'b0, rate_low} + {1'b0, drift_0[13:0], 2'b00};
  assign advance_low_sum = {1'b0, rate_low, 2'b00} + {3'b000, triple_0[14:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_low <= '0;
      rate_carry <= 1'b0;
      rate_low_delayed <= '0;
      advance_low <= '0;
      advance_carry <= '0;
      sample_advance_low_2 <= '0;
      sample_advance_low_3 <= '0;
    end else begin
      rate_low <= restart[0] ? rate_active[15:0] : rate_low_sum[15:0];
      rate_carry <= rate_low_sum[16];
      rate_low_delayed <= rate_low;
      advance_low <= advance_low_sum[15:0];
      advance_carry <= advance_low_sum[18:16];
      sample_advance_low_2 <= {1'b0, rate_low, 1'b0} + {2'b00, drift_0};
      sample_advance_low_3 <= {2'b00, rate_low} + {1'b0, rate_low, 1'b0} + {2'b00, triple_0[15:0]};
    end
  end

  // STAGE 1
  logic [15:0] rate_high;
  logic [15:0] rate_high_sum;
  logic [16:0] advance_high_sum;
  logic [15:0] fraction_low;
  logic [16:0] fraction_low_sum;
  logic [16:0] sample_low_1;
  logic [17:0] sample_low_2;
  logic [18:0] sample_low_3;
  logic [15:0] rate_high_delayed;
  logic [16:0] sample_advance_high_2;
  logic [16:0] sample_advance_high_3;
  logic [16:0] advance_high;
  logic        fraction_carry;
  logic        fraction_low_zero;
  logic        low_carry_1;
  logic [1:0]  low_carry_2;
  logic [2:0]  low_carry_3;
  logic [3:1]  low_zero;

  assign rate_high_sum = rate_high + {{14{drift_1[15]}}, drift_1[15:14]} + {15'd0, rate_carry};
  assign advance_high_sum = {rate_high[14:0], 2'b00} + {{14{triple_1[17]}}, triple_1[17:15]} + {14'd0, advance_carry};
  assign fraction_low_sum = {1'b0, fraction_low} + {1'b0, advance_low};
  assign sample_low_1 = {1'b0, fraction_low} + {1'b0, rate_low_delayed};
  assign sample_low_2 = {2'b00, fraction_low} + sample_advance_low_2;
  assign sample_low_3 = {3'b000, fraction_low} + {1'b0, sample_advance_low_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_high <= '0;
      rate_high_delayed <= '0;
      sample_advance_high_2 <= '0;
      sample_advance_high_3 <= '0;
      advance_high <= '0;
      fraction_low <= '0;
      fraction_carry <= 1'b0;
      fraction_low_zero <= 1'b0;
      low_carry_1 <= 1'b0;
      low_carry_2 <= '0;
      low_carry_3 <= '0;
      low_zero <= '0;
    end else begin
      rate_high <= restart[1] ? {1'b0, rate_active[30:16]} : rate_high_sum;
      rate_high_delayed <= rate_high;
      sample_advance_high_2 <= {rate_high, 1'b0} + {17{drift_1[15]}};
      sample_advance_high_3 <= {1'b0, rate_high} + {rate_high, 1'b0} + {{15{triple_1[17]}}, triple_1[17:16]};
      advance_high <= advance_high_sum;
      fraction_low <= restart[1] ? {fraction_active[5:0], 10'd0} : fraction_low_sum[15:0];
      fraction_carry <= fraction_low_sum[16];
      fraction_low_zero <= fraction_low_sum[15:0] == '0;
      low_carry_1 <= sample_low_1[16];
      low_carry_2 <= sample_low_2[17:16];
      low_carry_3 <= sample_low_3[18:16];
      low_zero[1] <= sample_low_1[15:0] == '0;
      low_zero[2] <= sample_low_2[15:0] == '0;
      low_zero[3] <= sample_low_3[15:0] == '0;
    end
  end

  // STAGE 2
  logic [14:0] fraction_high;
  logic [16:0] fraction_high_sum;
  logic [16:0] sample_high_1;
  logic [16:0] sample_high_2;
  logic [16:0] sample_high_3;
  logic [1:0]  step_1;
  logic [1:0]  step_2;
  logic [1:0]  step_3;
  logic [1:0]  step_4;
  logic [4:1]  zero;

  assign fraction_high_sum = {2'b00, fraction_high} + advance_high + {16'd0, fraction_carry};
  assign sample_high_1 = {2'b00, fraction_high} + {1'b0, rate_high_delayed} + {16'd0, low_carry_1};
  assign sample_high_2 = {2'b00, fraction_high} + sample_advance_high_2 + {15'd0, low_carry_2};
  assign sample_high_3 = {2'b00, fraction_high} + sample_advance_high_3 + {14'd0, low_carry_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_high <= '0;
      step_1 <= '0;
      step_2 <= '0;
      step_3 <= '0;
      step_4 <= '0;
      zero <= '0;
    end else begin
      fraction_high <= restart[2] ? fraction_active[20:6] : fraction_high_sum[14:0];
      step_1 <= sample_high_1[16:15];
      step_2 <= sample_high_2[16:15];
      step_3 <= sample_high_3[16:15];
      step_4 <= fraction_high_sum[16:15];
      zero[1] <= low_zero[1] & sum_is_zero({fraction_high, 1'b0}, {rate_high_delayed[14:0], 1'b0}, {14'd0, low_carry_1, 1'b0});
      zero[2] <= low_zero[2] & sum_is_zero({fraction_high, 1'b0}, {sample_advance_high_2[14:0], 1'b0}, {13'd0, low_carry_2, 1'b0});
      zero[3] <= low_zero[3] & sum_is_zero({fraction_high, 1'b0}, {sample_advance_high_3[14:0], 1'b0}, {12'd0, low_carry_3, 1'b0});
      zero[4] <= fraction_low_zero & sum_is_zero({fraction_high, 1'b0}, {advance_high[14:0], 1'b0}, {14'd0, fraction_carry, 1'b0});
    end
  end

  // STAGE 3
  // Only the chip within the code word is kept, because the buffers follow the word by pops.
  logic [4:0] offset_sum;

  assign offset_sum = {1'b0, offset} + {3'b000, step_4};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= restart[3] ? start_chip[3:0] : offset_sum[3:0];
    end
  end

  // A sample straddles when the next sample's chip moved and the next phase is off the edge.
  assign straddle[0] = (step_1 != 2'd0) & !zero[1];
  assign straddle[1] = (step_2 != step_1) & !zero[2];
  assign straddle[2] = (step_3 != step_2) & !zero[3];
  assign straddle[3] = (step_4 != step_3) & !zero[4];
  assign step = {step_3, step_2, step_1};
  assign pop = valid & offset_sum[4];

endmodule
