// CAPTURE STREAM
// The proof of the sequencer asserts IN_STREAM and the proof of the partition assumes it: the second
// pair of a word, outside the first repetition, comes in the cycle after the first pair of that word.
logic       previous_valid;
logic [9:0] previous_index;
logic       previous_first;
logic       previous_bank;
logic       in_stream;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    previous_valid <= 1'b0;
    previous_index <= '0;
    previous_first <= 1'b0;
    previous_bank <= 1'b0;
  end else begin
    previous_valid <= cap_valid;
    previous_index <= cap_index;
    previous_first <= cap_first;
    previous_bank <= cap_bank;
  end
end

assign in_stream = !(cap_valid && cap_index[0] && !cap_first)
                   || (previous_valid && previous_index == cap_index - 10'd1 && !previous_first
                       && previous_bank == cap_bank);
