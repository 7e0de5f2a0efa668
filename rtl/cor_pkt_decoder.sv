// Configuration packet decoder with staged register writes, event counters and a reply queue.
module cor_pkt_decoder
  import cor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PACKET PORTS
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [31:0]  pkt_data,

  // SHADOW REGISTERS
  output logic         run,
  output logic [1:0]   code_sel,
  output logic [123:0] phase,          // PHASE_v at [31v+30:31v]
  output logic [123:0] rate,
  output logic [63:0]  drift,
  output logic [3:0]   code_loaded,

  // CODE WRITES
  input  logic [3:0]   code_busy,
  output logic         code_wr_valid,
  output logic [7:0]   code_wr_addr,
  output logic [15:0]  code_wr_data,
  input  logic         code_wr_ready,

  // EVENTS AND STATUS
  input  logic         abort_event,
  input  logic         map_refuse_event,
  input  logic         drop_event,
  input  logic         map_running,
  input  logic [2:0]   map_seq,

  // REPLIES
  output logic         reply_valid,
  output logic [49:0]  reply_beat,     // {kind, body}
  input  logic         reply_pop
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    CODE,
    READ,
    STATUS
  } state_t;

  state_t      state;
  logic [7:0]  remaining;
  logic [7:0]  address;
  logic        consume;
  logic        commit;

  // INPUT BUFFER
  logic [31:0] entry [2];
  logic [1:0]  held;
  logic        write_slot;
  logic        read_slot;
  logic        arrive;
  logic [1:0]  backlog;
  logic [31:0] word;
  logic        word_valid;

  assign arrive = pkt_valid & pkt_ready;
  assign word = entry[read_slot];
  assign word_valid = held != 2'd0;
  assign backlog = held + 2'(pkt_ready) - 2'(consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      pkt_ready <= 1'b0;
    end else begin
      if (arrive && !write_slot)
        entry[0] <= pkt_data;
      if (arrive && write_slot)
        entry[1] <= pkt_data;
      held <= held + 2'(arrive) - 2'(consume);
      write_slot <= write_slot ^ arrive;
      read_slot <= read_slot ^ consume;
      // The ready register counts on a word in every cycle in which it is high,
      // so it drops before the second buffer entry can be needed.
      pkt_ready <= backlog <= 2'd1;
    end
  end

  // HEADER CHECK
  logic [2:0] opcode;
  logic [7:0] count;
  logic [7:0] base;
  logic [8:0] code_end;
  logic       header_form;
  logic       header_legal;
  logic       header_ok;

  assign opcode = word[26:24];
  assign count = word[23:16];
  assign base = word[15:8];
  assign code_end = {1'b0, base} + {1'b0, count} - 9'd1;
  assign header_form = word[31] & (word[30:27] == PKT_SYNC) & (word[7:1] == '0) & ~^word;
  assign header_ok = header_form & header_legal;

  always_comb begin
    case (opcode)
      OP_REG_WRITE,
      OP_REG_READ:   header_legal = count != '0;
      OP_CODE_WRITE: header_legal = (count != '0) & ~code_end[8];
      OP_STATUS:     header_legal = count == 8'd1;
      default:       header_legal = 1'b0;
    endcase
  end

  // CODE RANGE
  logic [3:0] touched;
  logic [3:0] covered;
  logic       code_refused;

  assign touched = (4'b1111 << base[7:6]) & (4'b1111 >> (2'd3 - code_end[7:6]));

  for (genvar code = 0; code < 4; code++) begin : g_code
    assign covered[code] = (base <= 8'(64 * code)) & (code_end >= 9'(64 * code + 63));
  end

  assign code_refused = |(touched & (code_busy | (4'b0001 << code_sel)));

  // WORD HANDLING
  logic in_payload;
  logic emitting;
  logic stall;
  logic take_header;
  logic take_payload;
  logic truncate;
  logic word_drop;
  logic start_packet;
  logic last_word;
  logic queue_room;
  logic emit;
  logic stage_write;
  logic code_write;
  logic refused;
  logic [3:0] full_codes;

  assign in_payload = (state == WRITE) | (state == CODE);
  assign emitting = (state == READ) | (state == STATUS);
  // A word waits while a commit is pending, because a code write header that follows
  // must see the new CODE_SEL.
  assign stall = emitting | commit | (code_wr_valid & ~code_wr_ready);
  assign consume = word_valid & ~stall;
  assign take_header = consume & (word[31] | ~in_payload);
  assign take_payload = consume & ~word[31] & in_payload;
  assign truncate = consume & word[31] & in_payload;
  assign word_drop = take_header & ~header_ok;
  assign start_packet = take_header & header_ok;
  assign last_word = remaining == 8'd1;
  assign emit = emitting & queue_room;
  assign stage_write = take_payload & (state == WRITE);
  assign code_write = take_payload & (state == CODE) & ~refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      address <= '0;
      refused <= 1'b0;
      full_codes <= '0;
    end else if (take_header) begin
      state <= IDLE;
      if (header_ok) begin
        remaining <= count;
        address <= base;
        case (opcode)
          OP_REG_WRITE:  state <= WRITE;
          OP_REG_READ:   state <= READ;
          OP_CODE_WRITE: state <= CODE;
          default:       state <= STATUS;
        endcase
        refused <= code_refused;
        full_codes <= covered;
      end
    end else if (take_payload || emit) begin
      remaining <= remaining - 1'b1;
      address <= address + 1'b1;
      if (last_word)
        state <= IDLE;
    end
  end

  // REGISTER SELECT
  logic [13:0] hit;       // CTRL, CODE_SEL, PHASE_0..3, RATE_0..3, DRIFT_0..3

  assign hit[0] = address == ADDR_CTRL;
  assign hit[1] = address == ADDR_CODE_SEL;

  for (genvar v = 0; v < 4; v++) begin : g_hit
    assign hit[2 + v] = address == ADDR_PHASE0 + 8'(4 * v);
    assign hit[6 + v] = address == ADDR_PHASE0 + 8'(4 * v + 1);
    assign hit[10 + v] = address == ADDR_PHASE0 + 8'(4 * v + 2);
  end

  // STAGING
  logic        stage_clk;
  logic        stage_run;
  logic [1:0]  stage_code_sel;
  logic [30:0] stage_phase [4];
  logic [30:0] stage_rate [4];
  logic [15:0] stage_drift [4];
  logic [13:0] staged;

  cor_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_write),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_run <= 1'b0;
      stage_code_sel <= '0;
      for (int v = 0; v < 4; v++) begin
        stage_phase[v] <= '0;
        stage_rate[v] <= '0;
        stage_drift[v] <= '0;
      end
    end else begin
      if (hit[0])
        stage_run <= word[0];
      if (hit[1])
        stage_code_sel <= word[1:0];
      for (int v = 0; v < 4; v++) begin
        if (hit[2 + v])
          stage_phase[v] <= word[30:0];
        if (hit[6 + v])
          stage_rate[v] <= word[30:0];
        if (hit[10 + v])
          stage_drift[v] <= word[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      commit <= 1'b0;
    end else begin
      if (start_packet && opcode == OP_REG_WRITE)
        staged <= '0;
      else if (stage_write)
        staged <= staged | hit;
      commit <= stage_write & last_word;
    end
  end

  // SHADOW REGISTERS
  logic        shadow_clk;
  logic [30:0] shadow_phase [4];
  logic [30:0] shadow_rate [4];
  logic [15:0] shadow_drift [4];

  cor_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      code_sel <= '0;
      for (int v = 0; v < 4; v++) begin
        shadow_phase[v] <= '0;
        shadow_rate[v] <= '0;
        shadow_drift[v] <= '0;
      end
    end else begin
      if (staged[0])
        run <= stage_run;
      if (staged[1])
        code_sel <= stage_code_sel;
      for (int v = 0; v < 4; v++) begin
        if (staged[2 + v])
          shadow_phase[v] <= stage_phase[v];
        if (staged[6 + v])
          shadow_rate[v] <= stage_rate[v];
        if (staged[10 + v])
          shadow_drift[v] <= stage_drift[v];
      end
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_shadow
    assign phase[31 * v +: 31] = shadow_phase[v];
    assign rate[31 * v +: 31] = shadow_rate[v];
    assign drift[16 * v +: 16] = shadow_drift[v];
  end

  // CODE WRITE BUFFER
  logic code_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_wr_valid <= 1'b0;
      code_wr_addr <= '0;
      code_wr_data <= '0;
      code_last <= 1'b0;
      code_loaded <= '0;
    end else begin
      if (code_write) begin
        code_wr_valid <= 1'b1;
        code_wr_addr <= address;
        code_wr_data <= word[15:0];
        code_last <= last_word;
      end else if (code_wr_ready) begin
        code_wr_valid <= 1'b0;
      end
      if (code_wr_valid && code_wr_ready && code_last)
        code_loaded <= code_loaded | full_codes;
    end
  end

  // COUNTERS
  logic [15:0] abort_count;
  logic [15:0] drop_count;
  logic [15:0] word_drop_count;
  logic [15:0] trunc_count;
  logic [15:0] code_refuse_count;
  logic [15:0] map_refuse_count;

  logic word_drop_event;
  logic code_refuse_event;

  // Header faults are counted a cycle late, off the header check path. A STATUS
  // or REG_READ that follows still sees them, because its beats are built a cycle
  // after its own header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_drop_event <= 1'b0;
      code_refuse_event <= 1'b0;
    end else begin
      word_drop_event <= word_drop;
      code_refuse_event <= start_packet & (opcode == OP_CODE_WRITE) & code_refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
      drop_count <= '0;
      word_drop_count <= '0;
      trunc_count <= '0;
      code_refuse_count <= '0;
      map_refuse_count <= '0;
    end else begin
      if (abort_event)
        abort_count <= abort_count + 1'b1;
      if (drop_event)
        drop_count <= drop_count + 1'b1;
      if (word_drop_event)
        word_drop_count <= word_drop_count + 1'b1;
      if (truncate)
        trunc_count <= trunc_count + 1'b1;
      if (code_refuse_event)
        code_refuse_count <= code_refuse_count + 1'b1;
      if (map_refuse_event)
        map_refuse_count <= map_refuse_count + 1'b1;
    end
  end

  // READ-BACK
  logic [7:0]  status;
  logic [30:0] read_value;
  logic [47:0] status_body;
  logic [49:0] beat;

  assign status = {map_seq, map_running, code_loaded};

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_CTRL:              read_value[0] = run;
      ADDR_CODE_SEL:          read_value[1:0] = code_sel;
      ADDR_STATUS:            read_value[7:0] = status;
      ADDR_ABORT_COUNT:       read_value[15:0] = abort_count;
      ADDR_DROP_COUNT:        read_value[15:0] = drop_count;
      ADDR_WORD_DROP_COUNT:   read_value[15:0] = word_drop_count;
      ADDR_TRUNC_COUNT:       read_value[15:0] = trunc_count;
      ADDR_CODE_REFUSE_COUNT: read_value[15:0] = code_refuse_count;
      ADDR_MAP_REFUSE_COUNT:  read_value[15:0] = map_refuse_count;
      default: begin
        if (address[7:4] == ADDR_PHASE0[7:4]) begin
          case (address[1:0])
            2'd0:    read_value = shadow_phase[address[3:2]];
            2'd1:    read_value = shadow_rate[address[3:2]];
            2'd2:    read_value[15:0] = shadow_drift[address[3:2]];
            default: read_value = '0;
          endcase
        end
      end
    endcase
  end

  assign status_body = {
    code_loaded,
    map_running,
    map_seq,
    drop_count[7:0],
    abort_count[7:0],
    word_drop_count[7:0],
    code_refuse_count[7:0],
    map_refuse_count[7:0]
  };

  assign beat = (state == STATUS) ? {KIND_STATUS, status_body} : {KIND_READBACK, address, 8'h00, 1'b0, read_value};

  // SELECTED BEAT
  // The beat is registered before the reply queue, because the register select from the
  // address is too long to reach the queue in the same cycle. It carries the values of
  // the cycle in which it was selected.
  logic        selected_valid;
  logic [49:0] selected_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      selected_beat <= '0;
    end else begin
      selected_valid <= emit;
      if (emit)
        selected_beat <= beat;
    end
  end

  // REPLY QUEUE
  logic [49:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  // The beat in flight holds a place, so the queue never takes a fifth beat.
  assign queue_room = queue_count + 3'(selected_valid) < 3'd4;
  assign reply_valid = queue_count != 3'd0;
  assign reply_beat = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++)
        queue[slot] <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (selected_valid) begin
        queue[queue_tail] <= selected_beat;
        queue_tail <= queue_tail + 1'b1;
      end
      if (reply_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(selected_valid) - 3'(reply_pop);
    end
  end

endmodule
