// Two register stages of the radar-cube write bus on its own clock.
module cor_passthru (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [169:0]   pt_in,
  output logic [169:0]   pt_out
);

  logic [169:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      pt_out <= '0;
    end else begin
      stage <= pt_in;
      pt_out <= stage;
    end
  end

endmodule
