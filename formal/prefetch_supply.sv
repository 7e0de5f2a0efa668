// Buffer 1 of velocity 1 never runs dry under the window, for any chip steps.
module prefetch_supply_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         map_start,
  input logic [1:0]   code_sel,
  input logic [123:0] phase,
  input logic [123:0] rate,
  input logic [63:0]  drift,
  input logic         code_wr_valid,
  input logic [7:0]   code_wr_addr,
  input logic [15:0]  code_wr_data
);

  logic init;

  formal_init u_init (
    .init (init)
  );

  // REPLICA
  logic [3:0]   code_busy;
  logic         code_wr_ready;
  logic [127:0] weight;

  cor_replica orig (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .map_start     (map_start),
    .code_sel      (code_sel),
    .phase         (phase),
    .rate          (rate),
    .drift         (drift),
    .code_busy     (code_busy),
    .code_wr_valid (code_wr_valid),
    .code_wr_addr  (code_wr_addr),
    .code_wr_data  (code_wr_data),
    .code_wr_ready (code_wr_ready),
    .weight        (weight)
  );

  // START IN RESET
  always_comb begin
    if (init)
      assume (!rst_n);
  end

  // MAP STARTS
  // The proof replica_map_start shows this of map starts that the sequencer spaces.
  `include "map_start_tail.svh"

  always_comb begin
    if (!init)
      assume (start_in_tail);
  end

  `include "prefetch_filled.svh"

  always_comb begin
    if (!init)
      assert (window_filled);
  end

endmodule
