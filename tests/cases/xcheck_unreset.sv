// Stand-in top whose pkt_ready register has no reset and holds while no packet word arrives.
module xcheck_unreset (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           clk_pt,
  input  logic           rst_pt_n,
  input  logic           smp_valid,
  input  logic           smp_start,
  input  logic [63:0]    smp_data,
  input  logic           pkt_valid,
  output logic           pkt_ready,
  input  logic [31:0]    pkt_data,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [63:0]    res_data,
  input  logic [169:0]   pt_in,
  output logic [169:0]   pt_out,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [18:0]    scan_in,
  output logic [18:0]    scan_out
);

  logic ready_q;

  always_ff @(posedge clk_core) begin
    if (pkt_valid) begin
      ready_q <= pkt_data[0];
    end
  end

  assign pkt_ready = ready_q;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign pt_out = '0;
  assign scan_out = '0;

endmodule
