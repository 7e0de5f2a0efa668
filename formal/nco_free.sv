// Code-phase NCO whose chip steps and straddles are free, for the proofs of the code prefetch.
module cor_nco #(
  parameter int LAGS_PER_PASS = cor_pkg::LAGS_PER_PASS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_start,
  input  logic [30:0] phase,
  input  logic [30:0] rate,
  input  logic [15:0] drift,
  input  logic [3:0]  restart,
  input  logic        valid,
  output logic [5:0]  first_word,
  output logic [5:0]  next_word,
  output logic [3:0]  offset,
  output logic [5:0]  step,
  output logic [3:0]  straddle,
  output logic        pop
);

  localparam int N = LAGS_PER_PASS;

  // WINDOW START
  logic [9:0] start_chip;
  logic [9:0] first_chip;
  logic [9:0] next_chip;

  assign first_chip = phase[30:21] - 10'(N - 1);
  assign next_chip = start_chip - 10'(N);
  assign first_word = first_chip[9:4];
  assign next_word = next_chip[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_chip <= '0;
    end else if (map_start) begin
      start_chip <= first_chip;
    end else if (restart[3]) begin
      start_chip <= next_chip;
    end
  end

  // FREE STEPS
  // The word step is any of 0 to 3 chips in every cycle, which is every value that the NCO's 2-bit
  // field can take, whatever the rate and drift. Sample steps and straddles are free as well.
  logic [1:0] step_4;

  formal_any #(
    .WIDTH (12)
  ) u_free (
    .value ({step_4, step, straddle})
  );

  // STAGE 3
  logic [4:0] offset_sum;

  assign offset_sum = {1'b0, offset} + {3'b000, step_4};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= restart[3] ? start_chip[3:0] : offset_sum[3:0];
    end
  end

  assign pop = valid & offset_sum[4];

endmodule
