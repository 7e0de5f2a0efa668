// MAP START SPACING
// The proof of the sequencer asserts SPACED and the proof of the replica assumes it, on the same monitor.
logic [14:0] since;     // cycles since the last map start, saturating
logic [14:0] gap;       // cycles between the last two map starts
logic        started;   // a map start since the last reset
logic        spaced;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    since <= '0;
    gap <= '0;
    started <= 1'b0;
  end else if (map_start) begin
    since <= 15'd1;
    gap <= since;
    started <= 1'b1;
  end else if (since != '1) begin
    since <= since + 15'd1;
  end
end

assign spaced = !(map_start && started) || since >= 15'd16366;
