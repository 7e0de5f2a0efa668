`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_NS = 20.0;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLUSH = `SCAN_FLUSH;         // more edges than the design has scan flops
  localparam int PATTERN_BITS = 256;
  localparam int STEPS = FLUSH + PATTERN_BITS;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  always #(HALF_NS) clock = ~clock;

  // PATTERNS
  // Every chain gets its own pseudo-random pattern, which starts with a 1 to mark its head.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int length [CHAINS];
  int mismatches [CHAINS];
  bit stuck_high [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (chain + 1);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = index == 0 ? 1'b1 : state[0];
      end
      length[chain] = -1;
      mismatches[chain] = 0;
      stuck_high[chain] = 1'b0;
    end
  end

  // SHIFT
  // The chains are flushed with zeros first. A bit applied before edge s is seen at a chain's end after edge
  // s + length, so the marker gives the length, and every later bit must follow it in order.
  initial begin
    int failures;

    repeat (FLUSH) @(negedge clock);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stuck_high[chain] = scan_out[chain];
    end

    for (int step = 0; step < STEPS; step++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = step < PATTERN_BITS ? pattern[chain][step] : 1'b0;
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (scan_out[chain]) begin
            length[chain] = step;
          end
        end else if (step - length[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== pattern[chain][step - length[chain]]) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stuck_high[chain]) begin
        $display("SCAN chain %0d: its output is high after the flush, so it is stuck or inverts", chain);
        failures++;
      end else if (length[chain] < 0) begin
        $display("SCAN chain %0d: broken, nothing came out in %0d edges", chain, STEPS);
        failures++;
      end else if (length[chain] == 0) begin
        $display("SCAN chain %0d: no flop, its input reaches its output without an edge", chain);
        failures++;
      end else if (mismatches[chain] || length[chain] + PATTERN_BITS > STEPS) begin
        $display("SCAN chain %0d: length %0d, %0d of %0d pattern bits wrong", chain, length[chain],
                 mismatches[chain], PATTERN_BITS);
        failures++;
      end else begin
        $display("SCAN chain %0d: length %0d", chain, length[chain]);
      end
    end
    if (failures) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
