`timescale 1ns/1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP cor_top
`endif

module xcheck_tb;

  localparam real CORE_HALF_NS = 4.3475;
  localparam real PT_HALF_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 12;

  // PORTS
  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           clk_pt = 1'b0;
  logic           rst_pt_n = 1'b0;
  logic           smp_valid = 1'b0;
  logic           smp_start = 1'b0;
  logic [63:0]    smp_data = '0;
  logic           pkt_valid = 1'b0;
  logic           pkt_ready;
  logic [31:0]    pkt_data = '0;
  logic           res_valid;
  logic           res_ready = 1'b0;
  logic [63:0]    res_data;
  logic [169:0]   pt_in = '0;
  logic [169:0]   pt_out;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [18:0]    scan_in = '0;
  logic [18:0]    scan_out;

  `XCHECK_TOP dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(PT_HALF_NS) clk_pt = ~clk_pt;

  // CHECKS
  // Each output is reported once, from the first cycle in which it is unknown.
  logic [4:0] reported = '0;

  task automatic check(input int index, input string name, input logic [169:0] value, input int cycle);
    if ($isunknown(value) && !reported[index]) begin
      $display("XCHECK %s is unknown in cycle %0d after reset", name, cycle);
      reported[index] = 1'b1;
    end
  endtask

  initial begin
    // Both resets
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_pt_n = 1'b1;

    // Inputs held at 0
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      check(0, "pkt_ready", pkt_ready, cycle);
      check(1, "res_valid", res_valid, cycle);
      check(2, "res_data", res_data, cycle);
      check(3, "pt_out", pt_out, cycle);
      check(4, "scan_out", scan_out, cycle);
      @(negedge clk_core);
    end

    $display("outputs after %0d cycles, checked in the last %0d:", SETTLE_CYCLES + CHECK_CYCLES, CHECK_CYCLES);
    $display("  pkt_ready  %b", pkt_ready);
    $display("  res_valid  %b", res_valid);
    $display("  res_data   %h", res_data);
    $display("  pt_out     %h", pt_out);
    $display("  scan_out   %h", scan_out);
    if (reported) begin
      $display("XCHECK FAIL: %0d outputs unknown", $countones(reported));
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
