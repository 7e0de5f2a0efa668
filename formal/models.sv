// Proof models of the kit's clock gate and SRAMs, and declarations of the formal primitives.
module formal_init (
  output logic init
);
endmodule

module formal_any #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);
endmodule

// CLOCK GATE

// Latch open while the clock is low, as the cell's Liberty function gives it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

// SRAMS

// The output register takes a free value at every read, write-through included, and holds otherwise.
// The contents are not modelled, so a proof that passes holds for any contents. The wrapper states
// which reads of two copies must return equal values.
module formal_sram #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_BIST_EN,
  output logic [DATA_BITS-1:0] A_DOUT
);

  logic [DATA_BITS-1:0] value;
  logic                 read;
  logic                 write;

  formal_any #(
    .WIDTH (DATA_BITS)
  ) u_value (
    .value (value)
  );

  assign read = A_MEN & A_REN;
  assign write = A_MEN & A_WEN;

  always_ff @(posedge A_CLK) begin
    if (read)
      A_DOUT <= value;
  end

  always_comb begin
    assert (!A_BIST_EN);
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  formal_sram #(
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BIST_EN, .A_DOUT
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  formal_sram #(
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BIST_EN, .A_DOUT
  );

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  formal_sram #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BIST_EN, .A_DOUT
  );

endmodule
