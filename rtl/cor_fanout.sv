// Bank output registers, the weight input register and the sample word copies of the unit groups.
module cor_fanout #(
  parameter int GROUPS = 4,
  parameter int WEIGHT_BITS = 128
) (
  input  logic                    clk,
  input  logic                    correlator_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // SRAM SIDE
  input  logic [1:0]              bank_ren,    // read captured by the SRAM at the next edge
  input  logic [63:0]             bank0_dout,
  input  logic [63:0]             bank1_dout,
  output logic [63:0]             bank0_word,
  output logic [63:0]             bank1_word,

  // UNIT SIDE
  input  logic                    word_bank,   // bank that holds the correlator's word
  input  logic [WEIGHT_BITS-1:0]  rep_weight,
  output logic [GROUPS-1:0][63:0] word_copy,
  output logic [WEIGHT_BITS-1:0]  weight
);

  // OUTPUT REGISTER CLOCKS

  logic [1:0] read_done;
  logic [1:0] bank_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_ren;
    end
  end

  // Each output register is clocked only in the cycle after a read of its bank, so that A_DOUT
  // meets nothing but the flip-flop and no hold multiplexer.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_gate
    cor_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_done[bank]),
      .scan_en (scan_en),
      .gclk    (bank_clk[bank])
    );
  end

  // BANK OUTPUT REGISTERS

  always_ff @(posedge bank_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      bank0_word <= '0;
    end else begin
      bank0_word <= bank0_dout;
    end
  end

  always_ff @(posedge bank_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      bank1_word <= '0;
    end else begin
      bank1_word <= bank1_dout;
    end
  end

  // WORD COPIES

  logic [63:0] word;

  assign word = word_bank ? bank1_word : bank0_word;

  // The copies are identical, and synthesis would merge them into one register that drives every
  // unit, so they are kept.
  (* keep *)
  always_ff @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_copy <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        word_copy[group] <= word;
      end
    end
  end

  // WEIGHT PORT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= rep_weight;
    end
  end

endmodule
