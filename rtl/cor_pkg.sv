// Sizes, timing offsets and register addresses shared by the correlator units.
package cor_pkg;

  // SIZING
  parameter int LAGS_PER_PASS = 4;
  localparam int VELOCITIES = 4;
  localparam int CHANNELS = 4;
  localparam int LAGS = 128;
  localparam int BANK_WORDS = 512;
  localparam int REP_PAIRS = 1024;

  // ACCUMULATORS
  localparam int SAMPLE_BITS = 8;
  localparam int ACC_BITS = 20;
  localparam int TAG_BITS = 8;

  // REPLICA
  localparam int PHASE_FRAC = 31;
  localparam int REP_LEAD = 24;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CODE_SEL = 8'h01;
  localparam logic [7:0] ADDR_PHASE0 = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h21;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h22;
  localparam logic [7:0] ADDR_WORD_DROP_COUNT = 8'h23;
  localparam logic [7:0] ADDR_TRUNC_COUNT = 8'h24;
  localparam logic [7:0] ADDR_CODE_REFUSE_COUNT = 8'h25;
  localparam logic [7:0] ADDR_MAP_REFUSE_COUNT = 8'h26;

  // PACKET OPCODES
  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ = 3'd2;
  localparam logic [2:0] OP_CODE_WRITE = 3'd3;
  localparam logic [2:0] OP_STATUS = 3'd4;
  localparam logic [3:0] PKT_SYNC = 4'b0101;

  // RESULT BEAT KINDS
  localparam logic [1:0] KIND_RESULT = 2'b00;
  localparam logic [1:0] KIND_READBACK = 2'b01;
  localparam logic [1:0] KIND_STATUS = 2'b10;

endpackage
