// Unload register that holds a finished pass until the top has taken every unit's word.
module cor_unload #(
  parameter int UNITS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   last,       // last word of a pass reaches the accumulators at the next edge
  input  logic [UNITS-1:0][39:0] acc,
  input  logic                   acc_pop,
  output logic                   acc_valid,
  output logic [39:0]            acc_data
);

  localparam int COUNT_BITS = $clog2(UNITS);

  // COPY AND SHIFT

  logic copy;   // accumulators hold a finished pass
  logic shift;
  logic unload_busy;
  logic unload_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= last;
    end
  end

  assign shift = acc_pop & acc_valid;
  assign unload_busy = copy | shift;

  cor_clock_gate u_unload_gate (
    .clk     (clk),
    .enable  (unload_busy),
    .scan_en (scan_en),
    .gclk    (unload_clk)
  );

  // HEAD

  logic [UNITS-1:1][39:0] queue;   // units behind the head

  // The head drives acc_data, so it stays on the ungated clock with the other port registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_data <= '0;
    end else if (copy) begin
      acc_data <= acc[0];
    end else if (shift) begin
      acc_data <= queue[1];
    end
  end

  // QUEUE

  // The tail takes the last accumulator at every shift as well, because nothing reads it after
  // the pass has moved past.
  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      for (int unit = 1; unit < UNITS - 1; unit++) begin
        queue[unit] <= copy ? acc[unit] : queue[unit+1];
      end
      queue[UNITS-1] <= acc[UNITS-1];
    end
  end

  // WORD COUNT

  logic [COUNT_BITS-1:0] remaining;   // shifts left after the current head

  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (copy) begin
      remaining <= COUNT_BITS'(UNITS - 1);
    end else begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (copy) begin
      acc_valid <= 1'b1;
    end else if (shift && remaining == '0) begin
      acc_valid <= 1'b0;
    end
  end

endmodule
