// Result collection, the two-bank result FIFO and the output stream with its reply merge.
module cor_result_buffer
  import cor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // UNLOAD
  input  logic         unload_valid,
  input  logic [1:0]   unload_channel,
  input  logic         unload_first,
  input  logic [7:0]   unload_tag,
  input  logic [159:0] acc_data,       // partition k at [40k+39:40k]

  // REPLIES AND EVENTS
  input  logic         reply_valid,
  input  logic [49:0]  reply_beat,
  output logic         reply_pop,
  output logic         drop_event,

  // RESULT PORTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data
);

  localparam int N = LAGS_PER_PASS;
  localparam int PASS_WORDS = 16 * N;
  localparam int WORD_BITS = (N == 4) ? 6 : 5;
  localparam int UNIT_BITS = (N == 4) ? 4 : 3;
  localparam int PASS_BITS = (N == 4) ? 5 : 6;
  localparam int LAG_LOW_BITS = (N == 4) ? 2 : 1;
  localparam int DEPTH = 512;
  localparam int WIDTH = TAG_BITS + 2 * ACC_BITS;

  // COLLECT
  logic             collect_valid;
  logic             collect_first;
  logic [WIDTH-1:0] collect_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
      collect_first <= 1'b0;
      collect_word <= '0;
    end else begin
      collect_valid <= unload_valid;
      collect_first <= unload_first;
      collect_word <= {unload_tag, acc_data[40 * unload_channel +: 40]};
    end
  end

  // FIFO CONTROL
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  fill;
  logic [9:0]  fill_next;
  logic        not_empty;
  logic        room;
  logic        pass_kept;
  logic        write_en;
  logic        read_en;
  logic [2:0]  occupancy;
  logic [1:0]  read_pending;
  logic [1:0]  pin_valid;
  logic        skid_valid;

  assign write_en = collect_valid & (collect_first ? room : pass_kept);

  // The output holds four words (two pin registers, the skid and res_data), and a
  // waiting reply reserves res_data, so a read is issued only with a slot free.
  assign occupancy = 3'(|read_pending) + 3'(pin_valid[0]) + 3'(pin_valid[1]) + 3'(skid_valid) + 3'(res_valid | reply_valid);

  // A write and a read that meet in one bank: the write goes first and the read
  // waits a cycle, which leaves an odd fill so that the banks alternate again.
  assign read_en = not_empty & (occupancy <= 3'd3) & ~(write_en & (write_pointer[0] == read_pointer[0]));

  assign fill_next = fill + 10'(write_en) - 10'(read_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      not_empty <= 1'b0;
      room <= 1'b1;
      pass_kept <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write_en);
      read_pointer <= read_pointer + 9'(read_en);
      fill <= fill_next;
      not_empty <= fill_next != '0;
      room <= fill_next <= 10'(DEPTH - PASS_WORDS);
      if (collect_valid && collect_first)
        pass_kept <= room;
      drop_event <= collect_valid & collect_first & ~room;
    end
  end

  // BANKS AND PIN REGISTERS
  logic             out_bank;
  logic             pin_move;
  logic [WIDTH-1:0] pin_word [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic             bank_write;
    logic             bank_read;
    logic [WIDTH-1:0] dout;

    assign bank_write = write_en & (write_pointer[0] == 1'(bank));
    assign bank_read = read_en & (read_pointer[0] == 1'(bank));

    cor_fifo_ram u_ram (
      .clk      (clk),
      .write_en (bank_write),
      .read_en  (bank_read),
      .addr     (bank_write ? write_pointer[8:1] : read_pointer[8:1]),
      .din      (collect_word),
      .dout     (dout)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[bank] <= 1'b0;
        pin_valid[bank] <= 1'b0;
        pin_word[bank] <= '0;
      end else begin
        read_pending[bank] <= bank_read;
        pin_valid[bank] <= read_pending[bank] | (pin_valid[bank] & ~(pin_move & (out_bank == 1'(bank))));
        if (read_pending[bank])
          pin_word[bank] <= dout;
      end
    end
  end

  // OUTPUT SELECT
  logic [WIDTH-1:0]     skid_word;
  logic [WIDTH-1:0]     head_word;
  logic [WORD_BITS-1:0] out_word;        // place of the next result in its pass
  logic [6:0]           starve_count;
  logic                 result_ready;
  logic                 starve;
  logic                 reply_first;
  logic                 out_free;
  logic                 send_reply;
  logic                 send_result;
  logic                 skid_load;
  logic [15:0]          result_header;

  assign result_ready = skid_valid | pin_valid[out_bank];
  assign head_word = skid_valid ? skid_word : pin_word[out_bank];
  assign starve = starve_count[6] | ((starve_count[5:0] == '1) & res_valid & (res_data[63:62] == KIND_RESULT));
  assign reply_first = reply_valid & (~result_ready | starve);
  assign out_free = ~res_valid | res_ready;
  assign send_reply = out_free & reply_first;
  assign send_result = out_free & result_ready & ~reply_first;
  assign pin_move = pin_valid[out_bank] & (send_result | ~skid_valid);
  // The skid takes the next pin word when it empties into res_data, or when it is
  // empty and res_data takes nothing from the pins.
  assign skid_load = skid_valid == send_result;
  assign reply_pop = send_reply;

  assign result_header = {
    KIND_RESULT,
    out_word[WORD_BITS-1 -: 2],
    out_word[UNIT_BITS-1 -: 2],
    head_word[2 * ACC_BITS +: PASS_BITS],
    out_word[LAG_LOW_BITS-1:0],
    3'b000
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank <= 1'b0;
      skid_valid <= 1'b0;
      skid_word <= '0;
      out_word <= '0;
      starve_count <= '0;
    end else begin
      if (pin_move)
        out_bank <= ~out_bank;
      if (skid_load) begin
        skid_valid <= pin_valid[out_bank];
        skid_word <= pin_word[out_bank];
      end
      if (send_result)
        out_word <= out_word + 1'b1;
      if (!reply_valid || send_reply)
        starve_count <= '0;
      else if (res_valid && res_ready && res_data[63:62] == KIND_RESULT && !starve_count[6])
        starve_count <= starve_count + 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (out_free) begin
      res_valid <= reply_valid | result_ready;
      if (send_reply)
        res_data <= {reply_beat[49:48], 14'b0, reply_beat[47:0]};
      else if (send_result)
        res_data <= {result_header, head_word};
    end
  end

endmodule
