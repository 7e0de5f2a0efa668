// Replica generator: four code-phase NCOs sharing the code SRAM, and the weight register.
module cor_replica #(
  parameter int LAGS_PER_PASS = cor_pkg::LAGS_PER_PASS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           map_start,
  input  logic [1:0]                     code_sel,
  input  logic [4*31-1:0]                phase,
  input  logic [4*31-1:0]                rate,
  input  logic [4*16-1:0]                drift,
  output logic [3:0]                     code_busy,
  input  logic                           code_wr_valid,
  input  logic [7:0]                     code_wr_addr,
  input  logic [15:0]                    code_wr_data,
  output logic                           code_wr_ready,
  output logic                           code_wr_held,
  output logic [1:0]                     code_wr_code,
  output logic [2*4*4*LAGS_PER_PASS-1:0] weight
);

  localparam int N = LAGS_PER_PASS;
  localparam int PASSES = cor_pkg::LAGS / N;
  localparam int PASS_BITS = PASSES > 32 ? 6 : 5;
  localparam int LEAD = cor_pkg::REP_LEAD;
  localparam int DEPTH = 5;

  // A refill asked for at a pop serves a window at least REACH words later, because the
  // window moves at most 3 chips a word. Refills asked for later than that in a pass are
  // dropped, which keeps the SRAM free for the next pass's words.
  localparam int REACH = (16 * (DEPTH - 1) - N - 2) / 3 + 1;

  // MAP TIMELINE
  // lead counts 1 to LEAD-1 after map_start. Stage 0 takes word 0 at lead LEAD-4, and the
  // weight register shows it LEAD cycles after map_start. The previous map's last word is
  // shown at lead LEAD-1.
  logic [4:0]           lead;
  logic                 run;
  logic [8:0]           word;
  logic [PASS_BITS-1:0] pass;
  logic                 front_start;
  logic                 pass_end;
  logic                 pass_next;
  logic [3:0]           first;
  logic [3:1]           last;
  logic [3:1]           valid;
  logic [3:1]           tail;
  logic                 weight_valid;
  logic                 swap;
  logic                 cut;

  assign front_start = (lead == 5'(LEAD - 5)) & !map_start;
  assign pass_end = run & (word == 9'd511);
  assign pass_next = pass_end & (pass != PASS_BITS'(PASSES - 1)) & (lead == 5'd0) & !map_start;
  assign first[0] = front_start | pass_next;
  assign swap = first[3] & !map_start;

  // Refills asked for by the previous map from lead LEAD-1-REACH on would arrive after its last
  // word, so they are dropped to leave the SRAM to the new map's first words.
  assign cut = (lead >= 5'(LEAD - 1 - REACH)) & (lead <= 5'(LEAD - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
    end else if (map_start) begin
      lead <= 5'd1;
    end else if (lead == 5'(LEAD - 1)) begin
      lead <= '0;
    end else if (lead != 5'd0) begin
      lead <= lead + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      word <= '0;
      pass <= '0;
    end else if (front_start) begin
      run <= 1'b1;
      word <= '0;
      pass <= '0;
    end else if (pass_next) begin
      word <= '0;
      pass <= pass + 1'b1;
    end else if (pass_end) begin
      run <= 1'b0;
    end else if (run) begin
      word <= word + 9'd1;
    end
  end

  // A map_start cancels pass starts still on their way down the stages, so an abandoned
  // map never swaps the buffer that the new map is loading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first[3:1] <= '0;
      last <= '0;
      valid <= '0;
      tail <= '0;
      weight_valid <= 1'b0;
    end else begin
      first[1] <= first[0];
      first[2] <= first[1] & !map_start;
      first[3] <= first[2] & !map_start;
      last[1] <= pass_next & (pass == PASS_BITS'(PASSES - 2));
      last[2] <= last[1];
      last[3] <= last[2];
      valid[1] <= run;
      valid[2] <= valid[1];
      valid[3] <= valid[2];
      tail[1] <= run & (word >= 9'(512 - REACH));
      tail[2] <= tail[1];
      tail[3] <= tail[2];
      weight_valid <= valid[3];
    end
  end

  // CODE IN USE
  // A map's code is in use from its map start until its last word leaves the weight register. After the
  // next map start the previous map's code stays in use while the previous map's own words are on their
  // way down the stages, or through lead LEAD-1 when that map was cut in its lead, before any word.
  logic [1:0] code_active;
  logic [1:0] code_previous;
  logic       previous_cut;
  logic       previous_front;
  logic [4:1] previous_word;
  logic       previous_busy;
  logic       running;

  assign running = (lead != 5'd0) | run | (valid != 3'd0) | weight_valid;

  // previous_front: run carries the previous map's words until the new map's front start.
  // previous_word: valid[1], valid[2], valid[3] and weight_valid carry a previous map's word.
  assign previous_busy = (lead != 5'd0)
                       & (previous_cut | (previous_front & run) | (previous_word != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_active <= '0;
      code_previous <= '0;
      previous_cut <= 1'b0;
      previous_front <= 1'b0;
      previous_word <= '0;
    end else begin
      if (map_start) begin
        code_active <= code_sel;
        code_previous <= code_active;
        previous_cut <= lead != 5'd0;
      end
      previous_front <= map_start | (previous_front & !front_start);
      previous_word[1] <= run & (map_start | previous_front);
      previous_word[2] <= valid[1] & (map_start | previous_word[1]);
      previous_word[3] <= valid[2] & (map_start | previous_word[2]);
      previous_word[4] <= valid[3] & (map_start | previous_word[3]);
    end
  end

  // Two codes are busy while a map's first words overlap the previous map's last ones.
  always_comb begin
    code_busy = '0;
    if (running) begin
      code_busy[code_active] = 1'b1;
    end
    if (previous_busy) begin
      code_busy[code_previous] = 1'b1;
    end
  end

  // BUFFER ROLES
  logic active;
  logic load_buffer;
  logic load_fetch;

  assign load_buffer = map_start ? !active : active;
  assign load_fetch = map_start | !last[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (swap) begin
      active <= !active;
    end
  end

  // CLOCK GATE
  logic       engine_clk;
  logic       engine_enable;
  logic [3:0] request;
  logic [2:0] fetch_valid;

  assign engine_enable = map_start | running | (request != 4'd0) | (fetch_valid != 3'd0);

  cor_clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (engine_enable),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // VELOCITIES
  logic [3:0]     request_buffer;
  logic [7:0]     request_address [4];
  logic [3:0]     grant;
  logic [1:0]     fetch_velocity [3];
  logic [2:0]     fetch_buffer;
  logic [15:0]    read_data;
  logic [N+2:0]   window [4];
  logic [5:0]     step [4];
  logic [3:0]     straddle [4];

  for (genvar velocity = 0; velocity < 4; velocity++) begin : g_velocity
    logic [5:0] first_word;
    logic [5:0] next_word;
    logic [3:0] offset;
    logic       pop;
    logic [7:0] load_address;

    cor_nco #(
      .LAGS_PER_PASS (N)
    ) u_nco (
      .clk        (engine_clk),
      .rst_n      (rst_n),
      .map_start  (map_start),
      .phase      (phase[31*velocity +: 31]),
      .rate       (rate[31*velocity +: 31]),
      .drift      (drift[16*velocity +: 16]),
      .restart    (first),
      .valid      (valid[3]),
      .first_word (first_word),
      .next_word  (next_word),
      .offset     (offset),
      .step       (step[velocity]),
      .straddle   (straddle[velocity]),
      .pop        (pop)
    );

    assign load_address = map_start ? {code_sel, first_word} : {code_active, next_word};

    cor_prefetch #(
      .LAGS_PER_PASS (N),
      .DEPTH         (DEPTH)
    ) u_prefetch (
      .clk             (engine_clk),
      .rst_n           (rst_n),
      .active          (active),
      .load            (map_start | swap),
      .load_buffer     (load_buffer),
      .load_address    (load_address),
      .load_fetch      (load_fetch),
      .pop             (pop),
      .hold            (tail[3] | cut),
      .grant           (grant[velocity]),
      .fill            (fetch_valid[2] & (fetch_velocity[2] == 2'(velocity))),
      .fill_buffer     (fetch_buffer[2]),
      .fill_data       (read_data),
      .offset          (offset),
      .request         (request[velocity]),
      .request_buffer  (request_buffer[velocity]),
      .request_address (request_address[velocity]),
      .window          (window[velocity])
    );
  end

  // SRAM ARBITER
  // Reads rotate over the velocities. A code write takes a cycle in which no velocity asks.
  logic [1:0] turn;
  logic [2:0] rotated;
  logic [1:0] pick;
  logic [1:0] winner;
  logic       reading;
  logic       write_pending;
  logic       writing;
  logic [7:0] write_address;
  logic [15:0] write_word;

  assign rotated = 3'({request, request} >> turn);
  assign pick = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
  assign winner = turn + pick;
  assign reading = request != 4'd0;
  assign grant = reading ? 4'b0001 << winner : 4'b0000;
  assign writing = write_pending & !reading;
  assign code_wr_ready = !write_pending;

  // A word that the port does not take in this cycle, and the code that it belongs to.
  assign code_wr_held = write_pending & reading;
  assign code_wr_code = write_address[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (reading) begin
      turn <= winner + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_word <= '0;
    end else if (code_wr_valid && !write_pending) begin
      write_pending <= 1'b1;
      write_address <= code_wr_addr;
      write_word <= code_wr_data;
    end else if (writing) begin
      write_pending <= 1'b0;
    end
  end

  // SRAM PORT
  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [15:0] memory_data;
  logic        killed_0;
  logic        killed_1;
  logic        killed_2;

  assign killed_0 = (map_start | swap) & (request_buffer[winner] == load_buffer);
  assign killed_1 = (map_start | swap) & (fetch_buffer[0] == load_buffer);
  assign killed_2 = (map_start | swap) & (fetch_buffer[1] == load_buffer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
    end else begin
      memory_read <= reading;
      memory_write <= writing;
      if (reading) begin
        memory_address <= request_address[winner];
      end else if (writing) begin
        memory_address <= write_address;
      end
      if (writing) begin
        memory_data <= write_word;
      end
    end
  end

  // A read whose buffer is reloaded while it is in flight is dropped on arrival.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_buffer <= '0;
      fetch_velocity[0] <= '0;
      fetch_velocity[1] <= '0;
      fetch_velocity[2] <= '0;
    end else begin
      fetch_valid[0] <= reading & !killed_0;
      fetch_valid[1] <= fetch_valid[0] & !killed_1;
      fetch_valid[2] <= fetch_valid[1] & !killed_2;
      fetch_buffer[0] <= request_buffer[winner];
      fetch_buffer[1] <= fetch_buffer[0];
      fetch_buffer[2] <= fetch_buffer[1];
      fetch_velocity[0] <= winner;
      fetch_velocity[1] <= fetch_velocity[0];
      fetch_velocity[2] <= fetch_velocity[1];
    end
  end

  cor_code_ram u_code_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (memory_read),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data)
  );

  // WEIGHTS
  // Lag j of sample m reads window bit N-1-j plus the sample's chip step.
  logic [2*4*4*N-1:0] weight_next;

  for (genvar velocity = 0; velocity < 4; velocity++) begin : g_weight
    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      logic [N+2:0] aligned;

      if (sample == 0) begin : g_base
        assign aligned = window[velocity];
      end else begin : g_stepped
        assign aligned = window[velocity] >> step[velocity][2*sample-1 -: 2];
      end

      for (genvar lag = 0; lag < N; lag++) begin : g_lag
        localparam int FIELD = 2 * (4 * (velocity * N + lag) + sample);

        assign weight_next[FIELD]     = !straddle[velocity][sample];
        assign weight_next[FIELD + 1] = !straddle[velocity][sample] & aligned[N - 1 - lag];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= valid[3] ? weight_next : '0;
    end
  end

endmodule
