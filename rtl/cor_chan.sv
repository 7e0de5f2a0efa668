// One receive channel's presum capture and range correlator.
module cor_chan #(
  parameter int LAGS_PER_PASS = cor_pkg::LAGS_PER_PASS
) (
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  // CAPTURE
  input  logic                            cap_valid,
  input  logic [9:0]                      cap_index,
  input  logic                            cap_first,
  input  logic                            cap_bank,
  input  logic [15:0]                     cap_data,

  // CORRELATION
  input  logic                            cor_start,
  input  logic                            cor_bank,
  input  logic [2*4*4*LAGS_PER_PASS-1:0]  rep_weight,

  // UNLOAD
  input  logic                            acc_pop,
  output logic                            acc_valid,
  output logic [39:0]                     acc_data,

  // SCAN
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out
);

  localparam int UNITS = cor_pkg::VELOCITIES * LAGS_PER_PASS;
  localparam int GROUPS = UNITS / 4;
  localparam int WEIGHT_BITS = 2 * 4 * UNITS;

  // SIZE CHECK

  // Sizes 2 and 4 are the only ones built, because 3 leaves the pass and presum counts
  // fractional and the others are out of range.
  if (LAGS_PER_PASS != 2 && LAGS_PER_PASS != 4) begin : g_size_illegal
    $fatal(1, "cor_chan: LAGS_PER_PASS must be 2 or 4");
  end

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // CORRELATOR READ SEQUENCE

  logic       read_run;       // a read of the pass is set up on the bank port
  logic       read_first;
  logic       read_bank;
  logic [8:0] read_address;
  logic       read_last;
  logic       read_run_next;
  logic       read_bank_next;
  logic [8:0] read_address_next;

  assign read_last = read_run & (&read_address);
  assign read_run_next = cor_start | (read_run & ~read_last);
  assign read_bank_next = cor_start ? cor_bank : read_bank;
  assign read_address_next = cor_start ? 9'd0 : read_address + 9'(read_run);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_run <= 1'b0;
      read_first <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
    end else begin
      read_run <= read_run_next;
      read_first <= cor_start;
      read_bank <= read_bank_next;
      read_address <= read_address_next;
    end
  end

  // CAPTURE AND BANKS

  logic [1:0]      bank_men;
  logic [1:0]      bank_wen;
  logic [1:0]      bank_ren;
  logic [1:0][8:0] bank_addr;
  logic [63:0]     write_data;
  logic [63:0]     bank0_dout;
  logic [63:0]     bank1_dout;
  logic [63:0]     bank0_word;
  logic [63:0]     bank1_word;

  cor_capture u_capture (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_index    (cap_index),
    .cap_first    (cap_first),
    .cap_bank     (cap_bank),
    .cap_data     (cap_data),
    .read_request (read_run_next),
    .read_bank    (read_bank_next),
    .read_address (read_address_next),
    .bank0_word   (bank0_word),
    .bank1_word   (bank1_word),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_ren     (bank_ren),
    .bank_addr    (bank_addr),
    .write_data   (write_data)
  );

  cor_bank u_bank0 (
    .clk  (clk_core),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (write_data),
    .dout (bank0_dout)
  );

  cor_bank u_bank1 (
    .clk  (clk_core),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (write_data),
    .dout (bank1_dout)
  );

  // CORRELATOR CLOCK

  // Stage n holds a word in the cycle after edge n of its read (edge 0 is the SRAM read), and
  // the clock runs until the word in stage 4 has reached the accumulators.
  logic [4:0] stage_valid;
  logic [2:0] stage_first;
  logic [4:0] stage_last;
  logic [1:0] stage_bank;
  logic       correlator_busy;
  logic       correlator_clk;

  assign correlator_busy = read_run | (|stage_valid);

  cor_clock_gate u_correlator_gate (
    .clk     (clk_core),
    .enable  (correlator_busy),
    .scan_en (scan_en),
    .gclk    (correlator_clk)
  );

  always_ff @(posedge correlator_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_bank <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], read_run};
      stage_first <= {stage_first[1:0], read_first};
      stage_last <= {stage_last[3:0], read_last};
      stage_bank <= {stage_bank[0], read_bank};
    end
  end

  // FANOUT

  logic [GROUPS-1:0][63:0]  word_copy;
  logic [WEIGHT_BITS-1:0]   weight;

  cor_fanout #(
    .GROUPS      (GROUPS),
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_fanout (
    .clk            (clk_core),
    .correlator_clk (correlator_clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bank_ren       (bank_ren),
    .bank0_dout     (bank0_dout),
    .bank1_dout     (bank1_dout),
    .bank0_word     (bank0_word),
    .bank1_word     (bank1_word),
    .word_bank      (stage_bank[1]),
    .rep_weight     (rep_weight),
    .word_copy      (word_copy),
    .weight         (weight)
  );

  // UNITS

  logic [UNITS-1:0][39:0] acc;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    cor_unit u_unit (
      .clk    (correlator_clk),
      .rst_n  (rst_core_n),
      .first  (stage_first[2]),
      .word   (word_copy[unit/4]),
      .weight (weight[8*unit +: 8]),
      .acc_i  (acc[unit][39:20]),
      .acc_q  (acc[unit][19:0])
    );
  end

  // UNLOAD

  cor_unload #(
    .UNITS (UNITS)
  ) u_unload (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .last      (stage_last[4]),
    .acc       (acc),
    .acc_pop   (acc_pop),
    .acc_valid (acc_valid),
    .acc_data  (acc_data)
  );

endmodule
