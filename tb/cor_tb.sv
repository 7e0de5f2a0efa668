`timescale 1ns/1ps

module cor_tb;

  // SIZES
  localparam int LAGS_PER_PASS = 4;
  localparam int UNITS = 4 * LAGS_PER_PASS;
  localparam int PASSES = 128 / LAGS_PER_PASS;
  localparam int PASS_WORDS = 4 * UNITS;
  localparam int MAP_WORDS = PASSES * PASS_WORDS;
  localparam int INTERVAL_PAIRS = 64 / LAGS_PER_PASS * 1024;
  localparam int PASS_CYCLES = 512;
  localparam int MAP_CYCLES = PASSES * PASS_CYCLES;

  // PORT TIMING
  localparam int FIRST_READ = 7;              // last pair of an interval to the first bank read of its map
  localparam int FIFO_WRITE = 8;              // last read of a pass to its first FIFO write
  localparam int PLANNED_LATENCY = 11;
  localparam int LATENCY_LIMIT = 13;
  localparam int FIFO_WORDS = 512;
  localparam int FIFO_MARGIN = 6;             // words in the read pipeline plus a few cycles of write timing
  localparam int FIFO_SETTLE = 32;            // cycles without an accepted result before a first write that is checked exactly
  localparam int REPLY_WAIT_LIMIT = 64;
  localparam int REPLY_FIRST_BEAT = 5;        // header to its first reply beat on res_*, nothing waiting
  localparam int REPLY_VALUES = 2;            // header to the cycle whose values its first beat carries
  localparam int REPLY_QUEUE = 4;
  localparam int EVENT_SLACK = 8;             // an abort or a refused map to its count, a cycle the interface leaves open
  localparam int MAP_ACCEPT = 3;              // last pair to the edge at which map running rises
  localparam int MAP_LAST_POP = 11 + MAP_CYCLES + PASS_WORDS;
  localparam int COPY_LEAD = 19;              // last word of a REG_WRITE that still applies to the map, before s_last
  localparam int MAP_START_LEAD = 16;
  localparam int CODE_RELEASE = 24;           // an abandoned map's code is free this many cycles after the next map start
  localparam int LAST_WEIGHT = FIRST_READ + MAP_CYCLES;
  localparam int NEAR = 8;
  // A reset is released at a falling edge, so the first rising edge that sees it high ends the release cycle.
  localparam int SMP_ACCEPT_AFTER_RELEASE = 2;
  localparam int PKT_ACCEPT_AFTER_RELEASE = 3;
  localparam int PT_ACCEPT_AFTER_RELEASE = 2;
  localparam int RESET_CYCLES = 2;
  localparam longint CYCLE_LIMIT = 250000;     // a run's watchdog, unless the run sets its own
  localparam longint RATE_LOW = 64'd1 << 28;     // 0.125 chips a sample
  localparam longint RATE_HIGH = (64'd3 << 29) - 1;

  // REGISTERS AND OPCODES
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_CODE_SEL = 8'h01;
  localparam logic [7:0] REG_PHASE0 = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_ABORT_COUNT = 8'h21;
  localparam logic [7:0] REG_DROP_COUNT = 8'h22;
  localparam logic [7:0] REG_WORD_DROP_COUNT = 8'h23;
  localparam logic [7:0] REG_TRUNC_COUNT = 8'h24;
  localparam logic [7:0] REG_CODE_REFUSE_COUNT = 8'h25;
  localparam logic [7:0] REG_MAP_REFUSE_COUNT = 8'h26;
  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ = 3'd2;
  localparam logic [2:0] OP_CODE_WRITE = 3'd3;
  localparam logic [2:0] OP_STATUS = 3'd4;
  localparam logic [3:0] SYNC = 4'b0101;

  `include "cor_tb_model.svh"

  // CLOCKS
  real core_period = 8.695;
  logic clk_core = 1'b0;
  logic clk_pt = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The pass-through clock starts at an odd offset so that no edge of the two clocks lines up.
  initial begin
    #3.317;
    forever #4.0 clk_pt = ~clk_pt;
  end

  // DESIGN UNDER TEST
  // Both resets fall 1 ps after time zero, as at power-up. A reset that starts low gives no falling edge, so a
  // simulator that starts registers at random values would leave them there until the first clock edge, where
  // the design's own assertions would read them before the reset had acted.
  logic         rst_core_n = 1'b1;
  logic         rst_pt_n = 1'b1;
  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_pt_n = 1'b0;
  end
  logic         smp_valid = 1'b0;
  logic         smp_start = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         pkt_valid = 1'b0;
  logic         pkt_ready;
  logic [31:0]  pkt_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic [169:0] pt_in = '0;
  logic [169:0] pt_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  cor_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pt     (clk_pt),
    .rst_pt_n   (rst_pt_n),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_data   (smp_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_data   (pkt_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name = "";
  logic [31:0] bench_state = 32'h1234_5678;   // stimulus choices
  logic [31:0] junk_state = 32'h9E37_79B9;    // data on idle ports
  logic [31:0] sample_state = 32'h1;
  bit          sample_constant = 0;
  logic [15:0] sample_pattern = '0;
  longint      cycle = 0;                     // core cycle, counted at each falling edge
  longint      pt_cycle = 0;
  int          failures = 0;
  bit          finished = 0;
  longint      cycle_limit = CYCLE_LIMIT;

  function automatic void fail(string check, string detail);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s: %s (cycle %0d)", check, detail, cycle);
  endfunction

  function automatic logic [31:0] bench_random();
    bench_state = xorshift(bench_state);
    return bench_state;
  endfunction

  function automatic logic [31:0] junk();
    junk_state = xorshift(junk_state);
    return junk_state;
  endfunction

  // BENCH STATE
  // packet stream
  logic [31:0] pkt_queue [$];
  int          pkt_gaps [$];
  longint      pkt_not_before [$];
  longint      pkt_last_transfer = 0;
  int          pkt_wait = 0;
  int          pkt_words_sent = 0;

  // sample plans
  localparam int PLAN_INTERVAL = 0;      // smp_valid high, smp_start on the first pair and on restart_at
  localparam int PLAN_VALID_ONLY = 1;
  localparam int PLAN_START_ONLY = 2;
  localparam int PLAN_RESTARTS = 3;      // smp_valid and smp_start high in every cycle, an abort each

  typedef struct packed {
    int     kind;
    int     gap;
    int     length;
    int     restart_at;
    longint at_cycle;
  } plan_t;

  plan_t       plans [$];
  plan_t       plan = '0;
  bit          plan_busy = 0;
  longint      plan_begin = 0;

  // interval tracking
  bit          in_interval = 0;
  int          pair = 0;
  longint      interval_starts [$];
  longint      interval_ends [$];
  settings_t   early_settings = '0;
  logic [3:0]  early_loaded = '0;
  settings_t   other_settings = '0;
  bit          other_found = 0;
  bit          other_exact = 0;                // the scoreboard knows on which side of the copy that commit fell

  // result stream
  longint      ready_low_from [$];
  longint      ready_low_to [$];
  longint      ready_random_from = -1;
  longint      ready_random_to = -1;
  int          ready_random_percent = 0;
  longint      budget_from [$];               // windows in which res_ready takes a set number of beats
  longint      budget_to [$];
  int          budget_count [$];
  int          budget_used [$];
  bit          budget_random [$];
  bit          res_held = 0;
  logic [63:0] res_held_data = '0;

  // resets
  int          core_reset_left = 4;
  bit          core_reset_request = 0;
  bit          both_reset_request = 0;
  longint      core_release = -1000;
  longint      first_word_after_reset = -1;
  bit          beat_at_reset = 0;             // a result beat and a packet word were in transfer as the reset asserted
  bit          word_at_reset = 0;
  bit          reset_pair_check = 0;

  int          pt_reset_edges = 0;
  int          pt_reset_length = 4;
  bit          pt_reset_active = 1;
  bit          pt_reset_request = 0;
  longint      pt_release = -1000;
  longint      pt_checked = 0;
  logic [169:0] pt_stage1 = '0;                 // pass-through model
  logic [169:0] pt_stage2 = '0;

  // decoder of the scoreboard
  int          packet_left = 0;
  logic [2:0]  packet_op = '0;
  logic [7:0]  packet_first = '0;
  logic [7:0]  packet_address = '0;
  int          packet_count = 0;
  bit          packet_refused = 0;
  logic [7:0]  staged_address [$];
  logic [30:0] staged_value [$];
  bit          staged_wrapped [$];
  bit          wraps_by_write [256];          // registers whose latest value came through an address wrap

  // The decoder handles a word in the cycle after it transfers unless an earlier word or a stall
  // holds it. The scoreboard follows that where it can, and marks the timing unknown after a code
  // word or a reply that may wait for room, until the stream has been quiet for a while.
  longint      decoder_free = 0;              // first cycle free for the next word, -1 when unknown
  longint      handled = -1;                  // cycle that handles the word being decoded, -1 when unknown
  longint      last_code_word = -100000;
  longint      replies_low_since = 0;

  // REPLIES
  localparam int CHECK_OVERLAP = 1;           // CODE_REFUSE_COUNT after headers on the edges of code use
  localparam int CHECK_RESET_PAIR = 2;        // ABORT_COUNT after a start pair in the cycle a reset releases

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] mask;
    longint      asked;
    longint      value_from;                  // the cycles whose values the beat may carry
    longint      value_to;                    // -1 until the beat arrives, unless known at once
    bit          first;
    bit          clear_path;                  // handled at once with nothing else waiting for the stream
    int          check_id;                    // a read that a named check judges (CHECK_*), else 0
    bit          wrapped;                     // a count past 16 bits, or an address past 0xFF
  } reply_t;

  reply_t      reply_queue [$];
  int          reply_wait = 0;
  int          reply_wait_max = 0;
  int          replies_received = 0;

  // SCOREBOARD
  settings_t   shadow = '0;
  logic [3:0]  code_loaded = '0;
  int          abort_count = 0;
  int          word_drop_count = 0;
  int          trunc_count = 0;
  int          code_refuse_count = 0;
  int          map_refuse_count = 0;
  int          missing_passes = 0;
  int          maps_started = 0;
  longint      abort_cycles [$];
  longint      refuse_cycles [$];

  // Every map start holds its code in use, and a map that runs raises the map running flag.
  longint      start_cycle [$];
  longint      start_busy_to [$];
  logic [1:0]  start_code [$];
  bit          start_used [$];
  longint      run_last_pair [$];

  // MAP RUNNING PROBES
  // A STATUS header or a read-back of STATUS timed so that its value cycle lies on one side or
  // the other of each edge of the map running window, alternating from map to map.
  bit          probes_on = 1;
  int          probe_turn = 0;
  int          probes_sent = 0;
  longint      probe_at [$];                  // transfer cycle of each planned probe
  int          probe_hits [4];                // s_last + 2, + 3, + 16,459 and + 16,460 seen exactly
  int          probes_skipped = 0;

  // CODE_WRITE headers placed on the edges of the generator's code use
  longint      overlap_checks [$];            // cycle in which each header must be checked
  int          overlap_counts [$];            // CODE_REFUSE_COUNT after each group, as the interface gives it
  int          overlap_steps [$];             // refusals within each group
  string       overlap_names [$];
  int          overlap_seen = -1;             // CODE_REFUSE_COUNT read after the previous group, -1 before the first

  // settings before the latest commit
  settings_t   previous_settings = '0;
  longint      last_commit = -100000;
  longint      last_commit_visible = -1;      // first cycle of the latest commit in the shadow registers, -1 unknown
  longint      last_stall = -100000;

  function automatic void record_map_start(longint when, logic [1:0] code);
    foreach (start_cycle[i])
      if (!start_used[i] && start_busy_to[i] > when + CODE_RELEASE - 1)
        start_busy_to[i] = when + CODE_RELEASE - 1;
    start_cycle.push_back(when);
    start_busy_to.push_back(when + MAP_START_LEAD + LAST_WEIGHT);
    start_code.push_back(code);
    start_used.push_back(0);
  endfunction

  function automatic bit near(longint a, longint b);
    return a >= b - NEAR && a <= b + NEAR;
  endfunction

  // map running and the map sequence as a beat that carries the values of that cycle shows them
  function automatic bit running_at(longint when);
    foreach (run_last_pair[i])
      if (when >= run_last_pair[i] + MAP_ACCEPT && when <= run_last_pair[i] + MAP_LAST_POP)
        return 1;
    return 0;
  endfunction

  function automatic logic [2:0] sequence_at(longint when);
    int count;
    count = 0;
    foreach (run_last_pair[i])
      if (when >= run_last_pair[i] + MAP_ACCEPT)
        count++;
    return 3'(count);
  endfunction

  function automatic bit aborted_between(longint from, longint to);
    foreach (abort_cycles[i])
      if (abort_cycles[i] >= from && abort_cycles[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic bit refused_between(longint from, longint to);
    foreach (refuse_cycles[i])
      if (refuse_cycles[i] >= from && refuse_cycles[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic void count_probe(longint when);
    foreach (run_last_pair[i]) begin
      if (when == run_last_pair[i] + MAP_ACCEPT - 1)
        probe_hits[0]++;
      if (when == run_last_pair[i] + MAP_ACCEPT)
        probe_hits[1]++;
      if (when == run_last_pair[i] + MAP_LAST_POP)
        probe_hits[2]++;
      if (when == run_last_pair[i] + MAP_LAST_POP + 1)
        probe_hits[3]++;
    end
  endfunction

  // Codes in use when a CODE_WRITE header is checked, in the cycle that handles it.
  function automatic logic [3:0] busy_codes(logic [3:0] touched);
    logic [3:0] busy;
    longint check;
    busy = '0;
    check = handled >= 0 ? handled : cycle + 1;
    foreach (start_cycle[i]) begin
      if (!touched[start_code[i]])
        continue;
      if (check > start_cycle[i] && check <= start_busy_to[i])
        busy[start_code[i]] = 1'b1;
      if (handled < 0 && (near(check, start_cycle[i] + 1) || near(check, start_busy_to[i])))
        fail("bench.timing", "a code write header lies too near the start or end of a code's use");
    end
    return busy;
  endfunction

  // EXPECTED RESULTS
  class expected_map;
    int          map_sequence;
    int          number;
    longint      last_pair;
    logic [63:0] beat [MAP_WORDS];
    logic [63:0] other [MAP_WORDS];       // the same map under settings committed just across the copy cycle
    string       first_mismatch;
    bit          has_other;
    bit          beat_alive;
    bit          other_alive;
    bit          reported;
    int          next;

    function new();
      has_other = 0;
      beat_alive = 1;
      other_alive = 1;
      reported = 0;
      next = 0;
      first_mismatch = "";
    endfunction
  endclass

  expected_map expected_maps [$];
  int          maps_expected = 0;
  int          maps_received = 0;
  int          maps_lost = 0;
  longint      map_last_beat [$];
  bit          drops_allowed = 0;
  int          result_beats = 0;
  longint      result_accepts [$];          // accept cycles since the last core reset
  longint      kept_pass_writes [$];        // first FIFO write of every pass that was kept
  int          latency_max = -1;
  int          latency_passes = 0;
  longint      last_ready_low = -100000;

  // case files
  bit          case_run = 0;
  logic [31:0] run_file [0:15];
  logic [31:0] pkt0_file [0:4095];
  logic [31:0] pkt1_file [0:4095];
  logic [63:0] res_file [0:20479];
  int          case_beats = 0;
  int          case_used = 0;
  int          model_mismatches = 0;

  // A timed case gives its intervals, its packet words and each word's transfer and handling cycles from an
  // origin, and the admission of every map start, all from the reference model.
  localparam int OUTCOME_ABORTED = 0;
  localparam int OUTCOME_RAN = 1;
  localparam int OUTCOME_UNLOADED = 2;
  localparam int OUTCOME_LATE = 3;
  localparam int OUTCOME_IDLE = 4;
  localparam int MAP_FIELDS = 5;              // outcome, code, held code + 1, take of the last code word, kind
  logic [31:0] plan_file [0:63];
  logic [31:0] timed_file [0:4095];
  logic [31:0] maps_file [0:255];
  bit          timed_run = 0;
  longint      timed_origin = 0;
  int          timed_words = 0;
  int          timed_next = 0;
  int          timed_first_interval = 0;

  function automatic longint first_beat_cycle(longint last_pair, int pass);
    return last_pair + FIRST_READ + PASS_CYCLES * pass + PASS_CYCLES - 1 + PLANNED_LATENCY;
  endfunction

  // The map loops run to a variable, because a loop with constant bounds is unrolled at every
  // call site, and over a whole map that multiplies the build time of the bench.
  int          map_words = MAP_WORDS;

  function automatic void fill_map(expected_map map, bit other);
    for (int index = 0; index < map_words; index++)
      if (other)
        map.other[index] = result_beat(map.map_sequence, index / PASS_WORDS, index % PASS_WORDS);
      else
        map.beat[index] = result_beat(map.map_sequence, index / PASS_WORDS, index % PASS_WORDS);
  endfunction

  // Weights are specified only while rate(n) stays legal over a pass, so every map that runs must
  // have legal settings. The rate moves linearly, so its first and last samples bound it.
  function automatic void check_legal(settings_t settings, int number);
    for (int velocity = 0; velocity < 4; velocity++) begin
      longint first_rate;
      longint last_rate;
      first_rate = longint'(settings.rate[velocity]);
      last_rate = first_rate + 2047 * longint'(signed'(settings.drift[velocity]));
      if (first_rate < RATE_LOW || first_rate > RATE_HIGH || last_rate < RATE_LOW || last_rate > RATE_HIGH)
        fail("bench.legal_settings", $sformatf("map %0d velocity %0d: rate %0d to %0d over a pass", number, velocity,
             first_rate, last_rate));
    end
  endfunction

  function automatic void expect_map(settings_t early, settings_t other, bit has_other);
    expected_map map;
    check_legal(early, maps_expected);
    if (has_other)
      check_legal(other, maps_expected);
    map = new();
    map.map_sequence = maps_started % 8;
    map.number = maps_expected;
    map.last_pair = cycle;
    maps_started++;
    maps_expected++;
    correlate(early);
    fill_map(map, 0);
    if (has_other && other != early) begin
      correlate(other);
      fill_map(map, 1);
      map.has_other = 1;
    end

    // case runs check against the reference model's file
    if (case_run) begin
      if (map.has_other && !other_exact)
        fail("bench.timing", "a case packet commits next to a settings copy");
      map.has_other = 0;
      if (case_used + MAP_WORDS > case_beats) begin
        fail("case.result_count", $sformatf("map %0d runs but the case file holds %0d beats", map.number, case_beats));
      end else begin
        for (int index = 0; index < map_words; index++) begin
          if (map.beat[index] != res_file[1 + case_used + index]) begin
            model_mismatches++;
            if (model_mismatches <= 3)
              fail("model.agreement", $sformatf("map %0d beat %0d: bench model %016h, case file %016h",
                   map.number, index, map.beat[index], res_file[1 + case_used + index]));
          end
          map.beat[index] = res_file[1 + case_used + index];
        end
        case_used += MAP_WORDS;
      end
    end
    expected_maps.push_back(map);
  endfunction

  function automatic int accepts_before(longint when);
    int count;
    count = result_accepts.size();
    for (int index = result_accepts.size() - 1; index >= 0; index--) begin
      if (result_accepts[index] < when)
        break;
      count--;
    end
    return count;
  endfunction

  // FIFO words an instant before a pass's first write, read pipeline included
  function automatic int fifo_words_at(longint when);
    int written;
    written = 0;
    foreach (kept_pass_writes[i])
      if (kept_pass_writes[i] < when)
        written += PASS_WORDS;
    return written - accepts_before(when);
  endfunction

  function automatic longint fifo_write_cycle(longint last_pair, int pass);
    return last_pair + FIRST_READ + PASS_CYCLES * pass + PASS_CYCLES - 1 + FIFO_WRITE;
  endfunction

  // The words outstanding at the ports (written less accepted) are the FIFO's count plus the words
  // held beyond it in the output registers, which is steady once res_ready has taken nothing for a
  // while. Every such decision must then agree with one threshold on the outstanding words, which
  // lies above FIFO_WORDS - PASS_WORDS by at least the beat held on res_data.
  int          drop_kept_most = -1;
  int          drop_dropped_fewest = 1 << 20;
  int          drop_exact_decisions = 0;

  function automatic void check_drop_threshold(expected_map map, int pass, bit kept, int words);
    string place;
    place = $sformatf("map %0d pass %0d", map.number, pass);
    drop_exact_decisions++;
    if (kept && words > FIFO_WORDS - PASS_WORDS + FIFO_MARGIN)
      fail("fifo.drop_threshold", $sformatf("%s was kept with %0d words outstanding", place, words));
    if (!kept && words <= FIFO_WORDS - PASS_WORDS + 1)
      fail("fifo.drop_threshold", $sformatf("%s was dropped with %0d words outstanding, so with at most %0d in the FIFO",
           place, words, FIFO_WORDS - PASS_WORDS));
    if (kept && words >= drop_dropped_fewest)
      fail("fifo.drop_threshold", $sformatf("%s was kept with %0d words outstanding, but a pass was dropped with %0d",
           place, words, drop_dropped_fewest));
    if (!kept && words <= drop_kept_most)
      fail("fifo.drop_threshold", $sformatf("%s was dropped with %0d words outstanding, but a pass was kept with %0d",
           place, words, drop_kept_most));
    if (kept && words > drop_kept_most)
      drop_kept_most = words;
    if (!kept && words < drop_dropped_fewest)
      drop_dropped_fewest = words;
  endfunction

  function automatic void check_drop_rule(expected_map map, int pass, bit kept);
    longint write_cycle;
    int words;
    write_cycle = fifo_write_cycle(map.last_pair, pass);
    words = fifo_words_at(write_cycle);
    if (kept)
      kept_pass_writes.push_back(write_cycle);
    if (words > 0 && accepts_before(write_cycle) == accepts_before(write_cycle - FIFO_SETTLE)) begin
      check_drop_threshold(map, pass, kept, words);
      return;
    end
    if (kept && words > FIFO_WORDS - PASS_WORDS + FIFO_MARGIN)
      fail("fifo.drop_rule", $sformatf("map %0d pass %0d was written with about %0d of %0d words taken",
           map.number, pass, words, FIFO_WORDS));
    if (!kept && words < FIFO_WORDS - PASS_WORDS - FIFO_MARGIN)
      fail("fifo.drop_rule", $sformatf("map %0d pass %0d was dropped with only about %0d of %0d words taken",
           map.number, pass, words, FIFO_WORDS));
  endfunction

  function automatic void finish_map(expected_map map);
    if (map.has_other && !map.beat_alive) begin
      if (map.other_alive)
        fail("settings.copy_cycle", $sformatf("map %0d ran on the settings committed on the other side of its copy cycle",
             map.number));
      else
        fail("settings.whole_map", $sformatf("map %0d matches neither settings wholly, first at %s", map.number,
             map.first_mismatch));
    end
    map_last_beat.push_back(cycle);
    maps_received++;
    void'(expected_maps.pop_front());
  endfunction

  function automatic bit at_position(logic [63:0] beat, expected_map map);
    return beat[63:40] == map.beat[map.next][63:40];
  endfunction

  function automatic void accept_result(logic [63:0] beat);
    expected_map map;
    int pass;
    int word;
    bit equal;
    result_beats++;
    result_accepts.push_back(cycle);
    if (reply_queue.size() > 0 && cycle > reply_queue[0].asked + REPLY_FIRST_BEAT)
      reply_wait++;
    if (expected_maps.size() == 0) begin
      fail("results.unexpected", $sformatf("result beat %016h with no map outstanding", beat));
      return;
    end
    map = expected_maps[0];

    // whole passes may be missing when the FIFO was full at their first write
    if (map.next % PASS_WORDS == 0) begin
      while (!at_position(beat, map)) begin
        if (!drops_allowed) begin
          fail("results.order", $sformatf("map %0d pass %0d word %0d: expected %016h, seen %016h",
               map.number, map.next / PASS_WORDS, map.next % PASS_WORDS, map.beat[map.next], beat));
          break;
        end
        check_drop_rule(map, map.next / PASS_WORDS, 0);
        missing_passes++;
        map.next += PASS_WORDS;
        if (map.next == MAP_WORDS) begin
          finish_map(map);
          if (expected_maps.size() == 0) begin
            fail("results.unexpected", $sformatf("result beat %016h after the last map", beat));
            return;
          end
          map = expected_maps[0];
        end
      end
    end
    pass = map.next / PASS_WORDS;
    word = map.next % PASS_WORDS;

    if (word == 0) begin
      longint last_read;
      check_drop_rule(map, pass, 1);
      last_read = map.last_pair + FIRST_READ + PASS_CYCLES * pass + PASS_CYCLES - 1;
      if (cycle <= last_read)
        fail("latency.causal", $sformatf("map %0d pass %0d came out before its last bank read", map.number, pass));
      if (last_ready_low < last_read - 4 * PASS_CYCLES) begin
        int latency;
        latency = int'(cycle - last_read);
        latency_passes++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail("latency.limit", $sformatf("map %0d pass %0d: %0d cycles from the last bank read to the first result",
               map.number, pass, latency));
      end
    end else if (!at_position(beat, map)) begin
      fail("results.pass_whole", $sformatf("map %0d pass %0d word %0d: expected %016h, seen %016h",
           map.number, pass, word, map.beat[map.next], beat));
    end

    // data, and which settings a map near a commit took
    equal = beat == map.beat[map.next];
    if (!map.has_other) begin
      if (!equal)
        fail("results.data", $sformatf("map %0d pass %0d word %0d: expected %016h, seen %016h",
             map.number, pass, word, map.beat[map.next], beat));
    end else begin
      if (!equal && map.beat_alive)
        map.first_mismatch = $sformatf("pass %0d word %0d: expected %016h, seen %016h", pass, word,
                                       map.beat[map.next], beat);
      map.beat_alive = map.beat_alive && equal;
      map.other_alive = map.other_alive && beat == map.other[map.next];
    end
    map.next++;
    if (map.next == MAP_WORDS)
      finish_map(map);
  endfunction

  // REPLY CHECKS
  function automatic string register_name(logic [7:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_CODE_SEL: return "CODE_SEL";
      REG_STATUS: return "STATUS";
      REG_ABORT_COUNT: return "ABORT_COUNT";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_WORD_DROP_COUNT: return "WORD_DROP_COUNT";
      REG_TRUNC_COUNT: return "TRUNC_COUNT";
      REG_CODE_REFUSE_COUNT: return "CODE_REFUSE_COUNT";
      REG_MAP_REFUSE_COUNT: return "MAP_REFUSE_COUNT";
      default: begin
        if (address >= 8'h10 && address < 8'h20 && address[1:0] != 2'd3)
          return $sformatf("%s_%0d", address[1:0] == 2'd0 ? "PHASE" : (address[1:0] == 2'd1 ? "RATE" : "DRIFT"),
                           address[3:2]);
        return $sformatf("unmapped %02h", address);
      end
    endcase
  endfunction

  // Map running and the map sequence of STATUS are filled in when the beat arrives.
  function automatic logic [31:0] register_value(logic [7:0] address, output logic [31:0] mask);
    mask = '1;
    case (address)
      REG_CTRL: return {31'b0, shadow.run};
      REG_CODE_SEL: return {30'b0, shadow.code_sel};
      REG_STATUS: return {24'b0, 3'b000, 1'b0, code_loaded};
      REG_ABORT_COUNT: return {16'b0, 16'(abort_count)};
      REG_DROP_COUNT: return {16'b0, 16'(missing_passes)};
      REG_WORD_DROP_COUNT: return {16'b0, 16'(word_drop_count)};
      REG_TRUNC_COUNT: return {16'b0, 16'(trunc_count)};
      REG_CODE_REFUSE_COUNT: return {16'b0, 16'(code_refuse_count)};
      REG_MAP_REFUSE_COUNT: return {16'b0, 16'(map_refuse_count)};
      default: begin
        if (address >= 8'h10 && address < 8'h20) begin
          case (address[1:0])
            2'd0: return {1'b0, shadow.phase[address[3:2]]};
            2'd1: return {1'b0, shadow.rate[address[3:2]]};
            2'd2: return {16'b0, shadow.drift[address[3:2]]};
            default: return '0;
          endcase
        end
        return '0;
      end
    endcase
  endfunction

  // Beat k of a reply whose beats all fit in the queue enters it k cycles after the first beat, so
  // its value cycle is known from the cycle that handles the header.
  function automatic void time_reply(inout reply_t reply, input int index, input bit room);
    reply.asked = cycle;
    reply.value_from = (handled >= 0 ? handled : cycle + 1) + REPLY_VALUES - 1 + index;
    reply.value_to = handled >= 0 && room ? reply.value_from : -1;
    reply.first = index == 0;
    reply.check_id = 0;
    reply.wrapped = 0;
    reply.clear_path = handled == cycle + 1 && reply_queue.size() == 0;
  endfunction

  function automatic void expect_readback(logic [7:0] address, int index, bit room);
    reply_t reply;
    logic [31:0] value;
    logic [31:0] mask;
    value = register_value(address, mask);
    reply.value = {2'b01, 14'b0, address, 8'h00, value};
    reply.mask = {16'hFFFF, 16'hFFFF, mask};
    time_reply(reply, index, room);
    reply.wrapped = int'(packet_first) + index > 255 || wraps_by_write[address];
    case (address)
      REG_ABORT_COUNT: reply.wrapped = reply.wrapped || abort_count > 16'hFFFF;
      REG_WORD_DROP_COUNT: reply.wrapped = reply.wrapped || word_drop_count > 16'hFFFF;
      REG_TRUNC_COUNT: reply.wrapped = reply.wrapped || trunc_count > 16'hFFFF;
      REG_CODE_REFUSE_COUNT: reply.wrapped = reply.wrapped || code_refuse_count > 16'hFFFF;
      default: ;
    endcase
    reply_queue.push_back(reply);
  endfunction

  function automatic void expect_status(bit room);
    reply_t reply;
    reply.value = {2'b10, 14'b0, code_loaded, 1'b0, 3'b000, 8'(missing_passes), 8'(abort_count),
                   8'(word_drop_count), 8'(code_refuse_count), 8'(map_refuse_count)};
    reply.mask = '1;
    time_reply(reply, 0, room);
    reply_queue.push_back(reply);
  endfunction

  // the latest map whose last pair came before a cycle, to name a value cycle in a message
  function automatic string map_cycle_name(longint when);
    longint latest;
    latest = -1;
    foreach (run_last_pair[i])
      if (run_last_pair[i] <= when)
        latest = run_last_pair[i];
    if (latest < 0)
      return $sformatf("cycle %0d, before any map", when);
    return $sformatf("cycle %0d (s_last + %0d)", when, when - latest);
  endfunction

  // Map running and the sequence are checked exactly where the beat's value cycle is known, and
  // elsewhere only where they hold over every cycle that the beat may carry. The beat's own bits
  // are then left out of the general comparison.
  function automatic void check_status(inout reply_t reply, input logic [63:0] beat, input int running_bit,
                                       input int sequence_bit);
    bit running;
    logic [2:0] map_sequence;
    bit running_steady;
    bit sequence_steady;
    running = running_at(reply.value_from);
    map_sequence = sequence_at(reply.value_from);
    running_steady = 1;
    sequence_steady = 1;
    for (longint when = reply.value_from + 1; when <= reply.value_to; when++) begin
      running_steady = running_steady && running_at(when) == running;
      sequence_steady = sequence_steady && sequence_at(when) == map_sequence;
    end
    if (running_steady && beat[running_bit] != running)
      fail("status.map_running", $sformatf("the beat shows %0b for %s, value cycle %0s", beat[running_bit],
           map_cycle_name(reply.value_from), reply.value_from == reply.value_to ? "exact" : "in a window"));
    if (sequence_steady && beat[sequence_bit +: 3] != map_sequence)
      fail("status.map_sequence", $sformatf("the beat shows %0d, not %0d, for %s", beat[sequence_bit +: 3],
           map_sequence, map_cycle_name(reply.value_from)));
    reply.mask[running_bit] = 1'b0;
    reply.mask[sequence_bit +: 3] = '0;
    if (reply.value_from == reply.value_to)
      count_probe(reply.value_from);
  endfunction

  // A group of headers is judged by the rise of the count since the previous group's read, so that one
  // wrong outcome fails only its own group.
  function automatic void check_overlap(logic [15:0] count, logic [15:0] expected);
    logic [15:0] previous;
    logic [15:0] step;
    step = 16'(overlap_steps.pop_front());
    previous = overlap_seen >= 0 ? 16'(overlap_seen) : expected - step;
    if (count - previous != step)
      fail("code_busy.overlap", $sformatf("%s: CODE_REFUSE_COUNT rose by %0d, not %0d", overlap_names[0],
           16'(count - previous), step));
    void'(overlap_names.pop_front());
    overlap_seen = int'(count);
  endfunction

  function automatic void accept_reply(logic [63:0] beat);
    reply_t reply;
    replies_received++;

    // Without back-pressure a pass's words are ready back to back, so no reply may split them.
    if (expected_maps.size() > 0 && expected_maps[0].next % PASS_WORDS != 0) begin
      expected_map map;
      longint last_read;
      map = expected_maps[0];
      last_read = map.last_pair + FIRST_READ + PASS_CYCLES * (map.next / PASS_WORDS) + PASS_CYCLES - 1;
      if (last_ready_low < last_read - 4 * PASS_CYCLES)
        fail("replies.results_first", $sformatf("a reply split map %0d pass %0d after word %0d", map.number,
             map.next / PASS_WORDS, map.next % PASS_WORDS - 1));
    end
    if (reply_queue.size() == 0) begin
      fail("replies.unexpected", $sformatf("reply beat %016h with no request outstanding", beat));
      return;
    end
    reply = reply_queue.pop_front();
    if (reply.value_to < 0)
      reply.value_to = cycle - (REPLY_FIRST_BEAT - REPLY_VALUES);
    if (reply.value[63:62] == 2'b10)
      check_status(reply, beat, 43, 40);
    else if (reply.value[47:40] == REG_STATUS)
      check_status(reply, beat, 4, 5);

    // counts that an abort or a refused map may or may not have reached
    if (aborted_between(reply.asked - EVENT_SLACK, reply.value_to)) begin
      if (reply.value[63:62] == 2'b10)
        reply.mask[31:24] = '0;
      else if (reply.value[47:40] == REG_ABORT_COUNT)
        reply.mask[15:0] = '0;
    end
    if (refused_between(reply.asked - EVENT_SLACK, reply.value_to)) begin
      if (reply.value[63:62] == 2'b10)
        reply.mask[7:0] = '0;
      else if (reply.value[47:40] == REG_MAP_REFUSE_COUNT)
        reply.mask[15:0] = '0;
    end

    // the first beat of a reply with nothing ahead of it on the stream
    if (reply.first && cycle < reply.asked + REPLY_FIRST_BEAT)
      fail("replies.first_beat", $sformatf("a reply asked for in cycle %0d came out in cycle %0d, not %0d",
           reply.asked, cycle, reply.asked + REPLY_FIRST_BEAT));
    if (reply.first && reply.clear_path && cycle > reply.asked + REPLY_FIRST_BEAT && last_ready_low < reply.asked
        && (result_accepts.size() == 0 || result_accepts[$] < reply.asked))
      fail("replies.first_beat", $sformatf("a reply asked for in cycle %0d came out in cycle %0d, not %0d",
           reply.asked, cycle, reply.asked + REPLY_FIRST_BEAT));

    if (reply.check_id == CHECK_OVERLAP) begin
      check_overlap(beat[15:0], reply.value[15:0]);
      reply.mask[15:0] = '0;
    end
    if (reply.check_id == CHECK_RESET_PAIR && beat[15:0] != reply.value[15:0])
      fail("reset.smp_first_cycle", $sformatf("ABORT_COUNT is %0d after a start pair in cycle e1 and an interval from e1 + 1, not %0d",
           beat[15:0], reply.value[15:0]));
    else if (reply.wrapped && (beat & reply.mask) != (reply.value & reply.mask))
      fail("registers.wrap", $sformatf("%s past a wrap: expected %016h, seen %016h", register_name(reply.value[47:40]),
           reply.value, beat));
    else if ((beat & reply.mask) != (reply.value & reply.mask)) begin
      if (reply.value[63:62] == 2'b01)
        fail("replies.readback", $sformatf("%s: expected %08h, seen %08h (beat %016h)",
             register_name(reply.value[47:40]), reply.value[31:0], beat[31:0], beat));
      else
        fail("replies.status", $sformatf("expected %012h, seen %012h under mask %012h",
             reply.value[47:0], beat[47:0], reply.mask[47:0]));
    end
    if (reply_wait > REPLY_WAIT_LIMIT)
      fail("replies.after_64_results", $sformatf("a reply waited behind %0d result beats", reply_wait));
    if (reply_wait > reply_wait_max)
      reply_wait_max = reply_wait;
    reply_wait = 0;
  endfunction

  // PACKET DECODER OF THE SCOREBOARD
  function automatic bit header_valid(logic [31:0] word);
    logic [7:0] count;
    logic [7:0] address;
    count = word[23:16];
    address = word[15:8];
    if (!word[31] || word[30:27] != SYNC || word[7:1] != '0 || ^word)
      return 0;
    case (word[26:24])
      OP_REG_WRITE, OP_REG_READ: return count != 0;
      OP_CODE_WRITE: return count != 0 && int'(address) + int'(count) - 1 <= 255;
      OP_STATUS: return count == 1;
      default: return 0;
    endcase
  endfunction

  function automatic void write_register(logic [7:0] address, logic [30:0] value);
    case (address)
      REG_CTRL: shadow.run = value[0];
      REG_CODE_SEL: shadow.code_sel = value[1:0];
      default: begin
        if (address >= 8'h10 && address < 8'h20) begin
          case (address[1:0])
            2'd0: shadow.phase[address[3:2]] = value;
            2'd1: shadow.rate[address[3:2]] = value;
            2'd2: shadow.drift[address[3:2]] = value[15:0];
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  // the decoder's next free cycle, `busy` cycles after the one that handles this word
  function automatic void decoder_next(int busy);
    decoder_free = handled >= 0 ? handled + busy : -1;
  endfunction

  function automatic void decode_header(logic [31:0] word);
    logic [3:0] touched;
    bit room;
    decoder_next(1);
    if (!header_valid(word)) begin
      word_drop_count++;
      return;
    end
    packet_op = word[26:24];
    packet_count = int'(word[23:16]);
    packet_first = word[15:8];
    packet_address = word[15:8];
    case (packet_op)
      OP_REG_WRITE: begin
        packet_left = packet_count;
        staged_address.delete();
        staged_value.delete();
        staged_wrapped.delete();
      end
      OP_REG_READ: begin
        room = reply_queue.size() + packet_count <= REPLY_QUEUE;
        for (int offset = 0; offset < packet_count; offset++)
          expect_readback(8'(int'(packet_first) + offset), offset, room);
        if (packet_first == REG_ABORT_COUNT && packet_count == 1 && reset_pair_check) begin
          reply_queue[$].check_id = CHECK_RESET_PAIR;
          reset_pair_check = 0;
        end
        if (packet_first == REG_CODE_REFUSE_COUNT && packet_count == 1 && overlap_counts.size() > 0) begin
          if (code_refuse_count != overlap_counts[0])
            fail("bench.setup", $sformatf("the scoreboard counts %0d refused code writes, the interface %0d",
                 code_refuse_count, overlap_counts[0]));
          reply_queue[$].check_id = CHECK_OVERLAP;
          reply_queue[$].value[15:0] = 16'(overlap_counts.pop_front());
        end
        if (room)
          decoder_next(1 + packet_count);
        else
          decoder_free = -1;
      end
      OP_STATUS: begin
        room = reply_queue.size() < REPLY_QUEUE;
        expect_status(room);
        if (room)
          decoder_next(2);
        else
          decoder_free = -1;
      end
      default: begin
        touched = '0;
        for (int code = int'(packet_first) / 64; code <= (int'(packet_first) + packet_count - 1) / 64; code++)
          touched[code] = 1'b1;
        packet_refused = (busy_codes(touched) & touched) != '0 || touched[shadow.code_sel];
        if (overlap_checks.size() > 0) begin
          if (handled != overlap_checks[0])
            fail("bench.timing", $sformatf("a header meant for cycle %0d was checked in cycle %0d",
                 overlap_checks[0], handled));
          void'(overlap_checks.pop_front());
        end
        if (packet_refused)
          code_refuse_count++;
        packet_left = packet_count;
      end
    endcase
  endfunction

  function automatic void decode_payload(logic [31:0] word);
    decoder_next(packet_op == OP_REG_WRITE && packet_left == 1 ? 2 : 1);
    if (packet_op == OP_REG_WRITE) begin
      staged_address.push_back(packet_address);
      staged_value.push_back(word[30:0]);
      staged_wrapped.push_back(packet_address < packet_first);
    end else if (!packet_refused) begin
      code_ram[packet_address] = word[15:0];
      decoder_free = -1;
      last_code_word = cycle;
    end
    packet_address++;
    packet_left--;
    if (packet_left > 0)
      return;

    // commit at the last word
    if (packet_op == OP_REG_WRITE) begin
      previous_settings = shadow;
      last_commit = cycle;
      last_commit_visible = handled >= 0 ? handled + 2 : -1;
      foreach (staged_address[i]) begin
        write_register(staged_address[i], staged_value[i]);
        wraps_by_write[staged_address[i]] = staged_wrapped[i];
      end
    end else if (!packet_refused) begin
      for (int code = 0; code < 4; code++)
        if (int'(packet_first) <= 64 * code && int'(packet_first) + packet_count - 1 >= 64 * code + 63)
          code_loaded[code] = 1'b1;
    end
  endfunction

  function automatic void decode_word(logic [31:0] word);
    if (packet_left > 0) begin
      if (!word[31]) begin
        decode_payload(word);
        return;
      end
      trunc_count++;
      packet_left = 0;
    end
    decode_header(word);
  endfunction

  // TIMED CASE
  function automatic void timed_transfer(logic [31:0] word);
    int base;
    longint expected;
    base = 1 + 4 * timed_next;
    expected = timed_origin + longint'(timed_file[base + 2]);
    if (word != timed_file[base + 1])
      fail("bench.setup", $sformatf("timed word %0d is %08h, not %08h", timed_next, word, timed_file[base + 1]));
    if (cycle != expected)
      fail("model.transfer_cycle", $sformatf("timed word %0d (%08h) transferred in cycle %0d, the model's is %0d",
           timed_next, word, cycle - timed_origin, expected - timed_origin));
    handled = timed_origin + longint'(timed_file[base + 3]);
    timed_next++;
  endfunction

  function automatic int timed_index();
    return interval_starts.size() - 1 - timed_first_interval;
  endfunction

  function automatic string from_s_last(longint when, longint s_last);
    if (when < s_last - 64 || when > s_last)
      return "none";
    return $sformatf("s_last - %0d", s_last - when);
  endfunction

  function automatic void report_timed(int index, int outcome, longint s_last);
    int base;
    int held;
    int taken;
    string model_text;
    string map_text;
    base = 1 + MAP_FIELDS * index;
    held = int'(maps_file[base + 2]) - 1;
    taken = int'(signed'(maps_file[base + 3]));
    if (maps_file[base + 4] == 0)
      model_text = "no code write aimed at this map";
    else if (held < 0)
      model_text = $sformatf("no word waits at the map start, the last code word was taken in s_last %0s %0d",
                             taken < 0 ? "-" : "+", taken < 0 ? -taken : taken);
    else
      model_text = $sformatf("a word of code %0d waits at the map start, taken in s_last %0s %0d", held,
                             taken < 0 ? "-" : "+", taken < 0 ? -taken : taken);
    case (outcome)
      OUTCOME_ABORTED: map_text = "the interval aborts after its map start, so no map runs and none is refused";
      OUTCOME_RAN: map_text = $sformatf("the map on code %0d runs as map sequence %0d", early_settings.code_sel,
                                        maps_started % 8);
      OUTCOME_LATE: map_text = $sformatf("the map on code %0d is refused, MAP_REFUSE_COUNT %0d",
                                         early_settings.code_sel, map_refuse_count + 1);
      default: map_text = $sformatf("outcome %0d", outcome);
    endcase
    $display("late code interval %0d: last code payload at %s, last register write at %s; %s; %s", index,
             from_s_last(last_code_word, s_last), from_s_last(last_commit, s_last), model_text, map_text);
  endfunction

  // The model decides whether a word of the map's code waits in the generator's write buffer at the map start.
  // The scoreboard decides the rest of the admission itself, and the two must agree.
  function automatic bit timed_refusal();
    int index;
    int base;
    int outcome;
    int own;
    index = timed_index();
    base = 1 + MAP_FIELDS * index;
    if (index < 0 || base + MAP_FIELDS - 1 > int'(maps_file[0])) begin
      fail("case.files", $sformatf("interval %0d of the timed case has no entry in maps.hex", index));
      return 0;
    end
    outcome = int'(maps_file[base]);
    if (!early_settings.run)
      own = OUTCOME_IDLE;
    else if (!early_loaded[early_settings.code_sel])
      own = OUTCOME_UNLOADED;
    else
      own = OUTCOME_RAN;
    if ((outcome == OUTCOME_LATE ? OUTCOME_RAN : outcome) != own || maps_file[base + 1] != 32'(early_settings.code_sel))
      fail("model.agreement", $sformatf("interval %0d: outcome %0d on code %0d in the model, %0d on code %0d here",
           index, outcome, maps_file[base + 1], own, early_settings.code_sel));
    report_timed(index, outcome, cycle);
    if (outcome != OUTCOME_LATE)
      return 0;
    map_refuse_count++;
    refuse_cycles.push_back(cycle);
    return 1;
  endfunction

  function automatic void timed_abort();
    int index;
    index = timed_index();
    if (index < 0 || 1 + MAP_FIELDS * index > int'(maps_file[0])
        || maps_file[1 + MAP_FIELDS * index] != OUTCOME_ABORTED)
      fail("model.agreement", $sformatf("interval %0d of the timed case aborted, which the model does not expect",
           index));
    else
      report_timed(index, OUTCOME_ABORTED, interval_starts[$] + INTERVAL_PAIRS - 1);
  endfunction

  // PACKET STREAM
  function automatic void drive_packets();
    bit held;
    held = !rst_core_n || cycle < core_release + PKT_ACCEPT_AFTER_RELEASE;
    if (held && pkt_ready)
      fail("reset.pkt_ready_low", "pkt_ready is high while the decoder is held in reset");
    if (rst_core_n && cycle == core_release + PKT_ACCEPT_AFTER_RELEASE && !pkt_ready)
      fail("reset.pkt_first_cycle", "pkt_ready is low in the first cycle in which the packet port accepts a word");

    // The decoder is free again once the stream has been quiet and every reply fits in the queue.
    if (reply_queue.size() >= REPLY_QUEUE)
      replies_low_since = cycle + 1;
    if (decoder_free < 0 && cycle - pkt_last_transfer >= 16 && cycle - replies_low_since >= 8
        && cycle - last_code_word >= 32)
      decoder_free = cycle;

    pkt_valid = 1'b0;
    pkt_data = junk();
    if (!rst_core_n || pkt_queue.size() == 0)
      return;
    if (pkt_wait > 0) begin
      pkt_wait--;
      return;
    end
    if (pkt_not_before[0] > cycle)
      return;
    pkt_valid = 1'b1;
    pkt_data = pkt_queue[0];
    if (!pkt_ready)
      last_stall = cycle;
    if (pkt_ready) begin
      if (first_word_after_reset < 0)
        first_word_after_reset = cycle;
      if (decoder_free < 0)
        handled = -1;
      else
        handled = decoder_free > cycle + 1 ? decoder_free : cycle + 1;
      if (timed_run && timed_next < timed_words)
        timed_transfer(pkt_queue[0]);
      decode_word(pkt_queue[0]);
      pkt_last_transfer = cycle;
      void'(pkt_queue.pop_front());
      void'(pkt_gaps.pop_front());
      void'(pkt_not_before.pop_front());
      pkt_words_sent++;
      pkt_wait = pkt_gaps.size() > 0 ? pkt_gaps[0] : 0;
    end
  endfunction

  // SAMPLE STREAM
  function automatic void abort_interval();
    abort_count++;
    abort_cycles.push_back(cycle);
    if (timed_run)
      timed_abort();
  endfunction

  function automatic void complete_interval();
    interval_ends.push_back(cycle);
    if (!other_found && last_commit > cycle - COPY_LEAD) begin
      other_settings = shadow;
      other_found = 1;
      other_exact = last_commit_visible >= 0;
    end
    if (other_found && !other_exact
        && (other_settings.run != early_settings.run || other_settings.code_sel != early_settings.code_sel))
      fail("bench.timing", "run or CODE_SEL was committed next to a settings copy");
    if (timed_run && timed_refusal())
      return;
    if (!early_settings.run)
      return;
    if (!early_loaded[early_settings.code_sel]) begin
      map_refuse_count++;
      refuse_cycles.push_back(cycle);
      return;
    end
    start_used[start_used.size() - 1] = 1;
    run_last_pair.push_back(cycle);
    expect_map(early_settings, other_settings, other_found);
  endfunction

  function automatic void track_interval(logic valid, logic start, logic [63:0] data);
    if (in_interval) begin
      if (!valid) begin
        abort_interval();
        in_interval = 0;
        return;
      end
      if (start) begin
        abort_interval();
        pair = 0;
        interval_starts.push_back(cycle);
      end else begin
        pair++;
      end
    end else begin
      if (!(valid && start))
        return;
      in_interval = 1;
      pair = 0;
      interval_starts.push_back(cycle);
    end
    presum_pair(pair / 1024, pair % 1024, data);

    // The copy at the map start takes the shadow registers of cycle s_last - 16, which hold what
    // was committed by cycle s_last - 19 when no word waited.
    if (pair == INTERVAL_PAIRS - 1 - COPY_LEAD) begin
      early_settings = shadow;
      early_loaded = code_loaded;
      other_found = last_commit > cycle - 3 * NEAR;
      other_exact = last_commit_visible >= 0;
      other_settings = previous_settings;
      if (other_exact && last_commit_visible > cycle + COPY_LEAD - MAP_START_LEAD)
        early_settings = previous_settings;
      if (other_found && !other_exact && last_stall > last_commit - NEAR)
        fail("bench.timing", "a packet stalled just before a commit next to a settings copy");
    end
    if (probes_on && pair == INTERVAL_PAIRS - 1 - 16) begin
      probe_at.push_back(cycle + 16 + MAP_ACCEPT - 1 - REPLY_VALUES + probe_turn % 2);
      probe_at.push_back(cycle + 16 + MAP_LAST_POP + 1 - REPLY_VALUES - probe_turn % 2);
      probe_turn++;
    end
    if (pair == INTERVAL_PAIRS - 1 - COPY_LEAD + 1)
      record_map_start(cycle + COPY_LEAD - MAP_START_LEAD - 1, early_settings.code_sel);
    if (pair == INTERVAL_PAIRS - 1) begin
      in_interval = 0;
      complete_interval();
    end
  endfunction

  function automatic logic [63:0] next_samples();
    logic [31:0] low;
    if (sample_constant)
      return {4{sample_pattern}};
    sample_state = xorshift(sample_state);
    low = sample_state;
    sample_state = xorshift(sample_state);
    return {sample_state, low};
  endfunction

  function automatic void drive_samples();
    logic valid;
    logic start;
    logic [63:0] data;
    valid = 1'b0;
    start = 1'b0;
    if (rst_core_n && !plan_busy && plans.size() > 0) begin
      plan = plans.pop_front();
      plan_busy = 1;
      plan_begin = plan.at_cycle >= 0 ? plan.at_cycle : cycle + plan.gap;
      if (plan_begin < cycle)
        fail("bench.timing", "a sample plan was given too late");
    end
    if (rst_core_n && plan_busy) begin
      longint offset;
      offset = cycle - plan_begin;
      if (offset >= 0 && offset < plan.length) begin
        case (plan.kind)
          PLAN_INTERVAL: begin
            valid = 1'b1;
            start = offset == 0 || offset == plan.restart_at;
          end
          PLAN_VALID_ONLY: valid = 1'b1;
          PLAN_RESTARTS: begin
            valid = 1'b1;
            start = 1'b1;
          end
          default: start = 1'b1;
        endcase
      end
      if (offset >= plan.length - 1)
        plan_busy = 0;
    end
    data = valid ? next_samples() : {junk(), junk()};
    smp_valid = valid;
    smp_start = start;
    smp_data = data;
    if (rst_core_n && cycle >= core_release + SMP_ACCEPT_AFTER_RELEASE)
      track_interval(valid, start, data);
  endfunction

  // RESULT STREAM
  function automatic bit ready_now();
    foreach (budget_from[i])
      if (cycle >= budget_from[i] && cycle <= budget_to[i])
        return budget_used[i] < budget_count[i] && (!budget_random[i] || bench_random() % 2 == 0);
    foreach (ready_low_from[i])
      if (cycle >= ready_low_from[i] && cycle <= ready_low_to[i])
        return 0;
    if (cycle >= ready_random_from && cycle <= ready_random_to)
      return (bench_random() % 100) >= ready_random_percent;
    return 1;
  endfunction

  function automatic void monitor_results();
    bit ready;
    ready = ready_now();
    res_ready = ready;
    if (!ready)
      last_ready_low = cycle;
    if (!rst_core_n || cycle < core_release + PKT_ACCEPT_AFTER_RELEASE) begin
      if (res_valid)
        fail("reset.res_valid_low", "res_valid is high while the result buffer is held in reset");
      res_held = 0;
      return;
    end
    if (res_held && (!res_valid || res_data != res_held_data))
      fail("results.hold_until_ready", $sformatf("beat %016h changed to %016h (valid %0b) before it was taken",
           res_held_data, res_data, res_valid));
    if (res_valid && ready) begin
      foreach (budget_from[i])
        if (cycle >= budget_from[i] && cycle <= budget_to[i])
          budget_used[i]++;
      case (res_data[63:62])
        2'b00: accept_result(res_data);
        2'b01, 2'b10: accept_reply(res_data);
        default: fail("results.kind", $sformatf("beat %016h has kind 2'b11", res_data));
      endcase
    end
    res_held = res_valid && !ready;
    res_held_data = res_data;
  endfunction

  // CORE RESET
  function automatic void clear_core_state();
    plans.delete();
    plan_busy = 0;
    in_interval = 0;
    pkt_queue.delete();
    pkt_gaps.delete();
    pkt_not_before.delete();
    pkt_wait = 0;
    packet_left = 0;
    decoder_free = 0;
    replies_low_since = 0;
    last_code_word = -100000;
    probe_at.delete();
    overlap_checks.delete();
    overlap_counts.delete();
    overlap_steps.delete();
    overlap_names.delete();
    overlap_seen = -1;
    shadow = '0;
    foreach (wraps_by_write[i])
      wraps_by_write[i] = 0;
    code_loaded = '0;
    abort_count = 0;
    word_drop_count = 0;
    trunc_count = 0;
    code_refuse_count = 0;
    map_refuse_count = 0;
    missing_passes = 0;
    maps_started = 0;
    abort_cycles.delete();
    refuse_cycles.delete();
    start_cycle.delete();
    start_busy_to.delete();
    start_code.delete();
    start_used.delete();
    run_last_pair.delete();
    last_commit = -100000;
    last_commit_visible = -1;
    maps_lost += expected_maps.size();
    expected_maps.delete();
    reply_queue.delete();
    reply_wait = 0;
    result_accepts.delete();
    kept_pass_writes.delete();
    res_held = 0;
  endfunction

  function automatic void control_core_reset();
    if (!rst_core_n) begin
      if (core_reset_left > 0)
        core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        core_release = cycle;
        first_word_after_reset = -1;
      end
    end else if (core_reset_request || both_reset_request) begin
      rst_core_n = 1'b0;
      core_reset_left = RESET_CYCLES;
      if (both_reset_request)
        start_pt_reset();
      core_reset_request = 0;
      both_reset_request = 0;
      beat_at_reset = res_valid;
      word_at_reset = pkt_valid && pkt_ready;
      clear_core_state();
      $display("core reset asserted at cycle %0d", cycle);
    end
  endfunction

  // Registered outputs clear as their reset asserts, well before the next clock edge. The power-on reset, 1 ps
  // into the run, is left out: gate simulation starts the netlist's registers from random states, and at that
  // first fall it showed pt_out and pkt_ready not yet cleared at 0.5 and 1 ns.
  always @(negedge rst_core_n) begin
    #1;
    if ($realtime > 1.5 && (res_valid !== 1'b0 || pkt_ready !== 1'b0))
      fail("reset.async_clear", $sformatf("1 ns after rst_core_n fell, res_valid is %b and pkt_ready is %b", res_valid,
           pkt_ready));
  end

  always @(negedge rst_pt_n) begin
    #0.5;
    if ($realtime > 1.0 && pt_out !== '0)
      fail("reset.async_clear", $sformatf("0.5 ns after rst_pt_n fell, pt_out is %043h", pt_out));
  end

  // PASS-THROUGH
  function automatic void start_pt_reset();
    rst_pt_n = 1'b0;
    pt_reset_active = 1;
    pt_reset_edges = 0;
    pt_reset_length = RESET_CYCLES;
  endfunction

  always @(posedge clk_pt)
    if (!rst_pt_n)
      pt_reset_edges++;

  // Two stages accept pt_in from the stated cycle after the release on.
  always @(posedge clk_pt or negedge rst_pt_n) begin
    if (!rst_pt_n || pt_cycle < pt_release + PT_ACCEPT_AFTER_RELEASE) begin
      pt_stage1 <= '0;
      pt_stage2 <= '0;
    end else begin
      pt_stage1 <= pt_in;
      pt_stage2 <= pt_stage1;
    end
  end

  always @(negedge clk_pt) begin
    pt_cycle++;
    if (pt_release >= 0 && !finished) begin
      if (pt_out != pt_stage2 && pt_cycle <= pt_release + PT_ACCEPT_AFTER_RELEASE + 2)
        fail("reset.pt_first_cycle", $sformatf("%0d cycles after the release, pt_out %043h, expected %043h",
             pt_cycle - pt_release, pt_out, pt_stage2));
      else if (pt_out != pt_stage2)
        fail("passthru.two_cycles", $sformatf("pass-through cycle %0d: pt_out %043h, expected %043h",
             pt_cycle, pt_out, pt_stage2));
      pt_checked++;
    end
    if (pt_reset_active) begin
      if (pt_reset_edges >= pt_reset_length) begin
        rst_pt_n = 1'b1;
        pt_reset_active = 0;
        pt_release = pt_cycle;
      end
    end else if (pt_reset_request) begin
      pt_reset_request = 0;
      start_pt_reset();
      $display("pass-through reset asserted at pass-through cycle %0d", pt_cycle);
    end
    pt_in = {junk(), junk(), junk(), junk(), junk(), junk()};
  end

  // A probe goes out only on a quiet stream, so that nothing delays it.
  task automatic send_probes();
    for (int index = probe_at.size() - 1; index >= 0; index--) begin
      if (probe_at[index] - cycle > 8)
        continue;
      if (probe_at[index] - cycle == 8 && rst_core_n && pkt_queue.size() == 0) begin
        if (probes_sent % 2 == 0)
          send(header(OP_STATUS, 1, 8'h00), 0, probe_at[index]);
        else
          send(header(OP_REG_READ, 1, REG_STATUS), 0, probe_at[index]);
        probes_sent++;
      end else begin
        probes_skipped++;
      end
      probe_at.delete(index);
    end
  endtask

  // CORE CYCLE
  always @(negedge clk_core) begin
    cycle++;
    monitor_results();
    send_probes();
    drive_packets();
    drive_samples();
    control_core_reset();
    if (cycle > cycle_limit && !finished) begin
      fail("watchdog", $sformatf("the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // TEST STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // returns so that what is set next is driven from the given cycle on
  task automatic wait_until(longint target);
    if (cycle >= target)
      fail("bench.timing", $sformatf("a step meant for cycle %0d came late", target));
    while (cycle < target - 1)
      @(posedge clk_core);
  endtask

  task automatic wait_release();
    // Until the power-up fall of the resets, 1 ps in, rst_core_n still reads 1.
    if ($realtime < 0.002)
      #0.002;
    while (!rst_core_n)
      @(posedge clk_core);
  endtask

  task automatic wait_packets();
    while (pkt_queue.size() > 0)
      @(posedge clk_core);
    wait_cycles(8);
  endtask

  task automatic wait_intervals(int count);
    while (interval_ends.size() < count)
      @(posedge clk_core);
  endtask

  task automatic wait_starts(int count);
    while (interval_starts.size() < count)
      @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    while (plan_busy || plans.size() > 0 || in_interval || expected_maps.size() > 0 || reply_queue.size() > 0
           || pkt_queue.size() > 0)
      @(posedge clk_core);
    wait_cycles(64);
  endtask

  function automatic logic [31:0] header_of(logic [3:0] sync, logic [2:0] op, int count, logic [7:0] address);
    logic [31:0] word;
    word = {1'b1, sync, op, 8'(count), address, 8'h00};
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [31:0] header(logic [2:0] op, int count, logic [7:0] address);
    return header_of(SYNC, op, count, address);
  endfunction

  task automatic send(logic [31:0] word, int gap = 0, longint not_before = -1);
    if (pkt_queue.size() == 0)
      pkt_wait = gap;
    pkt_queue.push_back(word);
    pkt_gaps.push_back(gap);
    pkt_not_before.push_back(not_before);
  endtask

  // a REG_WRITE whose words go out in the given cycles, when pkt_ready allows
  task automatic reg_write_at(logic [7:0] address, logic [30:0] values [$], longint last, int spacing);
    longint when;
    when = last - spacing * values.size();
    send(header(OP_REG_WRITE, values.size(), address), 0, when);
    foreach (values[i])
      send({1'b0, values[i]}, 0, when + spacing * (i + 1));
  endtask

  task automatic settings_values(settings_t settings, output logic [30:0] values [$]);
    values.delete();
    for (int velocity = 0; velocity < 4; velocity++) begin
      values.push_back(settings.phase[velocity]);
      values.push_back(settings.rate[velocity]);
      values.push_back({15'b0, settings.drift[velocity]});
      values.push_back('0);
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [30:0] values [$], int gap = 0);
    send(header(OP_REG_WRITE, values.size(), address), gap);
    foreach (values[i])
      send({1'b0, values[i]}, gap);
  endtask

  task automatic reg_read(logic [7:0] address, int count);
    send(header(OP_REG_READ, count, address));
  endtask

  task automatic status_read();
    send(header(OP_STATUS, 1, 8'h00));
  endtask

  task automatic code_write(logic [7:0] address, logic [15:0] words [$]);
    send(header(OP_CODE_WRITE, words.size(), address));
    foreach (words[i])
      send({16'b0, words[i]});
  endtask

  task automatic add_plan(int kind, int gap, int length, int restart_at = -1, longint at_cycle = -1);
    plan_t entry;
    entry.kind = kind;
    entry.gap = gap;
    entry.length = length;
    entry.restart_at = restart_at;
    entry.at_cycle = at_cycle;
    plans.push_back(entry);
  endtask

  task automatic add_interval(int gap = 0);
    add_plan(PLAN_INTERVAL, gap, INTERVAL_PAIRS);
  endtask

  task automatic ready_low(longint from, longint to);
    ready_low_from.push_back(from);
    ready_low_to.push_back(to);
  endtask

  // CONFIGURATION
  logic [15:0] bench_code [4][64];

  function automatic settings_t random_settings();
    settings_t settings;
    settings = '0;
    for (int velocity = 0; velocity < 4; velocity++) begin
      settings.phase[velocity] = bench_random() >> 1;
      settings.rate[velocity] = 31'(32'd429496730 + bench_random() % 32'd1073741824);
      settings.drift[velocity] = 16'(int'(bench_random() % 8192) - 4096);
    end
    return settings;
  endfunction

  task automatic write_settings(settings_t settings, int gap = 0);
    logic [30:0] values [$];
    settings_values(settings, values);
    reg_write(REG_PHASE0, values, gap);
  endtask

  task automatic write_control(logic run, logic [1:0] code_sel);
    reg_write(REG_CTRL, '{{30'b0, run}, {29'b0, code_sel}});
  endtask

  task automatic write_code(int code, int first = 0, int count = 64);
    logic [15:0] words [$];
    for (int index = first; index < first + count; index++)
      words.push_back(bench_code[code][index]);
    code_write(8'(64 * code + first), words);
  endtask

  // The code that CODE_SEL names can't be written, so CODE_SEL moves away from it first.
  task automatic load_codes(logic [1:0] selected);
    reg_write(REG_CODE_SEL, '{{29'b0, selected + 2'd1}});
    write_code(selected);
    reg_write(REG_CODE_SEL, '{{29'b0, selected}});
    for (int code = 0; code < 4; code++)
      if (code != selected)
        write_code(code);
  endtask

  task automatic bring_up();
    for (int code = 0; code < 4; code++)
      for (int index = 0; index < 64; index++)
        bench_code[code][index] = bench_random() >> 16;
    wait_release();
    wait_until(core_release + PKT_ACCEPT_AFTER_RELEASE + 1);
  endtask

  task automatic configure(settings_t settings);
    load_codes(2'd0);
    write_settings(settings);
    write_control(1'b1, 2'd0);
    wait_packets();
  endtask

  // MODEL CASES
  task automatic run_case(string name);
    string folder;
    int intervals;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 16; index++)
      run_file[index] = '1;
    pkt0_file[0] = '1;
    pkt1_file[0] = '1;
    res_file[0] = '1;
    $readmemh({folder, "run.hex"}, run_file);
    $readmemh({folder, "pkt0.hex"}, pkt0_file);
    $readmemh({folder, "pkt1.hex"}, pkt1_file);
    $readmemh({folder, "res.hex"}, res_file);
    if (run_file[3] == '1 || pkt0_file[0] == '1 || pkt1_file[0] == '1 || res_file[0] == '1) begin
      fail("case.files", {"cannot read the files of case ", name});
      return;
    end
    case_run = 1;
    case_beats = int'(res_file[0]);
    sample_state = run_file[0];
    intervals = int'(run_file[1]);
    sample_constant = run_file[2] == 32'd1;
    sample_pattern = run_file[3][15:0];
    if (intervals < 1 || (pkt1_file[0] != 0 && intervals < 2)) begin
      fail("case.files", $sformatf("case %s has %0d intervals", name, intervals));
      return;
    end

    bring_up();
    for (int index = 1; index <= int'(pkt0_file[0]); index++)
      send(pkt0_file[index]);
    wait_packets();
    for (int index = 0; index < intervals; index++)
      add_interval(index == 0 ? 4 : 0);

    // the second packet list goes out 1,000 cycles into interval 1
    if (pkt1_file[0] != 0) begin
      wait_starts(2);
      wait_until(interval_starts[1] + 1000);
      for (int index = 1; index <= int'(pkt1_file[0]); index++)
        send(pkt1_file[index]);
    end

    // smp_valid stays low after the last interval, and the last map must still come out whole
    wait_quiet();
    status_read();
    reg_read(REG_STATUS, 7);
    wait_quiet();
    if (case_used != case_beats)
      fail("case.result_count", $sformatf("%0d maps used %0d of the %0d beats in the case file", maps_expected,
           case_used, case_beats));

    if (name == "workload") begin
      longint longest;
      longest = 0;
      if (map_last_beat.size() < 2)
        fail("map_rate", "the workload needs two maps to measure the map time");
      for (int index = 1; index < map_last_beat.size(); index++)
        if (map_last_beat[index] - map_last_beat[index - 1] > longest)
          longest = map_last_beat[index] - map_last_beat[index - 1];
      $display("FIGURE map_cycles %0d", longest);
      if (longest > MAP_CYCLES)
        fail("map_rate", $sformatf("maps come out every %0d cycles, not every %0d", longest, MAP_CYCLES));
    end
  endtask

  // Intervals and packet words go out at the cycles the case gives from an origin at which the stream is idle.
  task automatic run_timed_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    run_file[3] = '1;
    pkt0_file[0] = '1;
    plan_file[0] = '1;
    timed_file[0] = '1;
    maps_file[0] = '1;
    res_file[0] = '1;
    $readmemh({folder, "run.hex"}, run_file);
    $readmemh({folder, "pkt0.hex"}, pkt0_file);
    $readmemh({folder, "plan.hex"}, plan_file);
    $readmemh({folder, "timed.hex"}, timed_file);
    $readmemh({folder, "maps.hex"}, maps_file);
    $readmemh({folder, "res.hex"}, res_file);
    if (run_file[3] == '1 || pkt0_file[0] == '1 || plan_file[0] == '1 || timed_file[0] == '1 || maps_file[0] == '1
        || res_file[0] == '1 || plan_file[0] != 2 * run_file[1] || maps_file[0] != MAP_FIELDS * run_file[1]
        || timed_file[0] % 4 != 0) begin
      fail("case.files", {"cannot read the files of case ", name});
      return;
    end
    case_run = 1;
    case_beats = int'(res_file[0]);
    case_used = 0;
    sample_state = run_file[0];
    sample_constant = run_file[2] == 32'd1;
    sample_pattern = run_file[3][15:0];
    timed_words = int'(timed_file[0]) / 4;

    bring_up();
    for (int index = 1; index <= int'(pkt0_file[0]); index++)
      send(pkt0_file[index]);
    wait_packets();
    timed_origin = cycle + 16;
    timed_first_interval = interval_starts.size();
    timed_next = 0;
    for (int index = 0; index < int'(run_file[1]); index++)
      add_plan(PLAN_INTERVAL, 0, int'(plan_file[2 + 2 * index]), -1, timed_origin + longint'(plan_file[1 + 2 * index]));
    for (int index = 0; index < timed_words; index++)
      send(timed_file[2 + 4 * index], 0, timed_origin + longint'(timed_file[1 + 4 * index]));
    timed_run = 1;
    wait_quiet();
    timed_run = 0;
    status_read();
    reg_read(REG_STATUS, 7);
    wait_quiet();
    if (timed_next != timed_words)
      fail("case.files", $sformatf("%0d of the %0d timed words went out", timed_next, timed_words));
    if (case_used != case_beats)
      fail("case.result_count", $sformatf("%0d maps used %0d of the %0d beats in the case file", maps_expected,
           case_used, case_beats));
  endtask

  // BACK-PRESSURE
  // res_ready takes `count` beats between the end of the decision window of one pass and
  // FIFO_SETTLE cycles before the first write of the next
  task automatic ready_budget(longint last_pair, int pass, int count, bit random);
    budget_from.push_back(fifo_write_cycle(last_pair, pass - 1) + 16);
    budget_to.push_back(fifo_write_cycle(last_pair, pass) - FIFO_SETTLE - 1);
    budget_count.push_back(count);
    budget_used.push_back(0);
    budget_random.push_back(random);
  endtask

  task automatic run_backpressure();
    longint last_pair;
    int threshold;
    probes_on = 0;
    bring_up();
    configure(random_settings());
    drops_allowed = 1;
    add_interval(4);
    add_interval(0);
    wait_intervals(1);
    last_pair = interval_ends[0];

    // Map 0 stalls from pass 0, so passes 0 to 7 fill the FIFO and pass 8 is dropped with 512
    // words outstanding. From pass 9 on, one more beat is taken before each first write, which
    // walks the outstanding words down from 456 until a pass is kept and locates the threshold.
    ready_low(fifo_write_cycle(last_pair, 0) - 20, fifo_write_cycle(last_pair, 17) + 16);
    ready_budget(last_pair, 9, 56, 0);
    for (int pass = 10; pass <= 17; pass++)
      ready_budget(last_pair, pass, 1, 0);

    // one lost beat in the unload of pass 18 leaves an even FIFO count
    ready_low(first_beat_cycle(last_pair, 18) + 20, first_beat_cycle(last_pair, 18) + 20);

    // uneven draining from pass 20 to pass 26
    ready_random_from = first_beat_cycle(last_pair, 20);
    ready_random_to = first_beat_cycle(last_pair, 26);
    ready_random_percent = 50;

    // the count of dropped passes once their gaps have shown
    wait_until(first_beat_cycle(last_pair, 19) - 100);
    reg_read(REG_DROP_COUNT, 1);

    // Map 1 fills the FIFO again and takes beats at random to reach one word above the threshold,
    // the threshold itself, the threshold plus a whole pass (a full FIFO), one word below the
    // threshold, and one above and the threshold again.
    threshold = drop_kept_most >= 0 ? drop_kept_most : FIFO_WORDS - PASS_WORDS;
    $display("map 0 keeps passes with up to %0d words outstanding and drops them from %0d", drop_kept_most,
             drop_dropped_fewest);
    last_pair += INTERVAL_PAIRS;
    ready_low(fifo_write_cycle(last_pair, 0) - 20, fifo_write_cycle(last_pair, 14) + 16);
    ready_budget(last_pair, 9, FIFO_WORDS - threshold - 1, 1);
    ready_budget(last_pair, 10, 1, 1);
    ready_budget(last_pair, 11, 0, 1);
    ready_budget(last_pair, 12, PASS_WORDS + 1, 1);
    ready_budget(last_pair, 13, PASS_WORDS - 2, 1);
    ready_budget(last_pair, 14, 1, 1);

    wait_quiet();
    reg_read(REG_DROP_COUNT, 1);
    status_read();
    wait_quiet();
    if (missing_passes == 0)
      fail("fifo.overflow", "long back-pressure dropped no pass");
    if (drop_kept_most + 1 != drop_dropped_fewest)
      fail("fifo.drop_threshold", $sformatf("passes were kept with up to %0d words outstanding and dropped from %0d, not the next word",
           drop_kept_most, drop_dropped_fewest));
    $display("passes dropped at the FIFO: %0d; %0d decisions after a settled stall, kept up to %0d words outstanding, dropped from %0d (%0d held beyond the FIFO)",
             missing_passes, drop_exact_decisions, drop_kept_most, drop_dropped_fewest,
             drop_kept_most - (FIFO_WORDS - PASS_WORDS));
  endtask

  // DROPPED PASSES
  // res_ready stays low from map 0 to pass 15 of map 4, so that more than 127 passes are dropped
  // and bit 7 of the 8-bit DROP_COUNT field of STATUS is set. The STATUS beat then goes to entry 2
  // of the decoder's reply queue right behind a read-back, whose bit 39 is 0, so that a 1 must be
  // written over a 0 in that entry.
  task automatic run_drops();
    longint last_pair;
    int padding;
    probes_on = 0;
    bring_up();
    configure(random_settings());
    drops_allowed = 1;
    for (int index = 0; index < 5; index++)
      add_interval(index == 0 ? 4 : 0);
    wait_intervals(1);
    last_pair = interval_ends[0];
    ready_low(fifo_write_cycle(last_pair, 0) - 20, fifo_write_cycle(last_pair + 4 * INTERVAL_PAIRS, 15) + 16);
    wait_quiet();
    if (missing_passes < 128 || missing_passes > 255)
      fail("bench.setup", $sformatf("%0d passes were dropped, not 128 to 255", missing_passes));

    // The queue takes the replies in turn from entry 0 after the reset.
    padding = (2 - replies_received) & 3;
    if (padding == 0)
      padding = 4;
    reg_read(REG_DROP_COUNT, padding);
    status_read();
    wait_quiet();
    $display("passes dropped at the FIFO: %0d", missing_passes);
  endtask

  // CONFIGURATION AND READ-BACK
  task automatic run_config();
    settings_t first;
    settings_t second;
    logic [30:0] values [$];
    longint last_pair;
    bring_up();

    // every writable register at all ones, beside read-only and unmapped ones
    reg_write(REG_CTRL, '{31'h7FFF_FFFF, 31'h7FFF_FFFF});
    values.delete();
    for (int index = 0; index < 16; index++)
      values.push_back(31'h7FFF_FFFF);
    reg_write(REG_PHASE0, values);
    reg_write(REG_STATUS, values);
    reg_write(8'hF0, values);
    reg_write(8'h02, values[0:13]);
    reg_read(REG_CTRL, 8'h28);
    reg_read(8'hF0, 16);

    // random values
    reg_write(REG_CTRL, '{31'(bench_random()), 31'(bench_random())});
    values.delete();
    for (int index = 0; index < 16; index++)
      values.push_back(31'(bench_random()));
    reg_write(REG_PHASE0, values);
    reg_read(REG_CTRL, 8'h28);
    status_read();

    // register addresses wrap from 0xFF to 0x00 in a write and in a read
    reg_write(8'hFF, '{31'h7FFF_FFFF, 31'h7FFF_FFFE, 31'h7FFF_FFFE});
    reg_read(8'hFE, 4);
    reg_write(8'hFE, '{31'h7FFF_FFFF, 31'h7FFF_FFFF, 31'h7FFF_FFFF, 31'h7FFF_FFFD});
    reg_read(8'hFF, 3);
    wait_quiet();

    // maps 0 and 1
    first = random_settings();
    second = random_settings();
    load_codes(2'd0);
    write_settings(first);
    write_control(1'b1, 2'd0);
    status_read();
    wait_packets();
    add_interval(4);
    add_interval(0);

    // The second settings go out one word every 8 cycles across the start of map 0, and the last
    // word transfers in s_last - 18, one cycle too late for map 0. So map 0 runs wholly on the first
    // settings and map 1 on the second.
    wait_starts(1);
    last_pair = interval_starts[0] + INTERVAL_PAIRS - 1;
    settings_values(second, values);
    wait_until(last_pair - COPY_LEAD + 1 - 8 * 17);
    reg_write_at(REG_PHASE0, values, last_pair - COPY_LEAD + 1, 8);
    wait_until(last_pair);
    if (pkt_last_transfer != last_pair - COPY_LEAD + 1)
      $display("note: the straddling packet ended in cycle %0d, not %0d", pkt_last_transfer, last_pair - COPY_LEAD + 1);

    // a read-back while pass 3 of map 0 unloads
    wait_until(first_beat_cycle(last_pair, 3) + 5);
    reg_read(REG_CODE_SEL, 2);
    status_read();

    // a single DRIFT_3 write whose last word transfers in s_last - 19 still applies to map 1
    values.delete();
    values.push_back(31'(bench_random() % 2048));
    last_pair += INTERVAL_PAIRS;
    wait_until(last_pair - COPY_LEAD - 40);
    reg_write_at(REG_PHASE0 + 8'h0E, values, last_pair - COPY_LEAD, 3);
    wait_until(last_pair);
    if (pkt_last_transfer != last_pair - COPY_LEAD)
      $display("note: the DRIFT_3 write ended in cycle %0d, not %0d", pkt_last_transfer, last_pair - COPY_LEAD);

    // replies behind back-pressured results of map 1
    ready_low(first_beat_cycle(last_pair, 4) + 70, first_beat_cycle(last_pair, 7) + 90);
    wait_until(first_beat_cycle(last_pair, 7) + 40);
    reg_read(REG_CTRL, 1);
    status_read();
    reg_read(REG_PHASE0, 3);

    wait_quiet();
    reg_read(REG_CTRL, 8'h28);
    status_read();
    wait_quiet();
    $display("longest wait of a reply behind results: %0d beats", reply_wait_max);
  endtask

  // CODE_WRITE headers of count 1, one a cycle from `first_check`, each cut short by the next and the
  // last by a read of CODE_REFUSE_COUNT
  task automatic overlap_group(string name, int codes [$], int refused [$], longint first_check, inout int expected);
    int step;
    step = 0;
    foreach (codes[i]) begin
      send(header(OP_CODE_WRITE, 1, 8'(64 * codes[i])), 0, first_check - 1 + i);
      overlap_checks.push_back(first_check + i);
      step += refused[i];
    end
    expected += step;
    overlap_counts.push_back(expected);
    overlap_steps.push_back(step);
    overlap_names.push_back(name);
    send(header(OP_REG_READ, 1, REG_CODE_REFUSE_COUNT), 0, first_check - 1 + codes.size());
  endtask

  // Intervals follow one another on two codes in turn, each late by its own gap, and each completes or
  // aborts on its last pair. The previous map's code must be in use in the cycle of its last weight word
  // and free in the cycle after, whether or not that map was correlated.
  task automatic release_chain(longint last_pair, int code, int next_code, inout int expected);
    int gaps [$];
    bit aborts [$];
    bit aborted;
    string ending;
    string name;
    gaps = '{1, 23, 1, 0, 24, 24};
    aborts = '{0, 1, 1, 1, 0, 0};

    // queued behind the running interval, so that each gap counts from the end of the one before
    aborted = 0;
    foreach (gaps[i]) begin
      add_plan(PLAN_INTERVAL, gaps[i] + int'(aborted), aborts[i] ? INTERVAL_PAIRS - 1 : INTERVAL_PAIRS);
      aborted = aborts[i];
    end

    aborted = 0;
    foreach (gaps[i]) begin
      wait_until(last_pair + 80);
      reg_write_at(REG_CODE_SEL, '{31'(next_code)}, last_pair + 100, 1);

      wait_until(last_pair + LAST_WEIGHT - 20);
      if (aborted ? !aborted_between(last_pair, last_pair) : interval_ends[$] != last_pair)
        fail("bench.setup", $sformatf("the interval before cycle %0d did not end there as planned", last_pair + 1));
      if (interval_starts[$] != last_pair + 1 + gaps[i])
        fail("bench.setup", $sformatf("an interval started in cycle %0d, not %0d", interval_starts[$],
             last_pair + 1 + gaps[i]));
      if (aborted)
        ending = "aborted on its last pair";
      else
        ending = "completed";
      name = $sformatf("code %0d in s_last + %0d refused and in s_last + %0d accepted", code, LAST_WEIGHT, LAST_WEIGHT + 1);
      name = {name, $sformatf(", its map %s in s_last, the next interval from s_last + %0d", ending, 1 + gaps[i])};
      overlap_group(name, '{code, code}, '{1, 0}, last_pair + LAST_WEIGHT, expected);

      last_pair += INTERVAL_PAIRS + gaps[i];
      aborted = aborts[i];
      {code, next_code} = {next_code, code};
    end
  endtask

  // ERRORS
  task automatic run_errors();
    logic [15:0] words [$];
    longint last_pair;
    int refusals;
    bring_up();

    // malformed packets, each counted as dropped words
    send(header_of(4'b0110, OP_REG_WRITE, 1, REG_CODE_SEL));
    send(32'h0000_0003);
    send(header(OP_REG_WRITE, 1, REG_CODE_SEL) ^ 32'h1);
    send(32'h0000_0003);
    send(32'h0000_0001);
    send(32'h0000_0002);
    send(32'h7FFF_FFFF);
    send(header(OP_REG_WRITE, 1, REG_CODE_SEL) ^ 32'h9);
    send(header(3'd0, 1, 8'h00));
    send(header(3'd5, 1, 8'h00));
    send(header(3'd6, 1, 8'h00));
    send(header(3'd7, 1, 8'h00));
    send(header(OP_STATUS, 2, 8'h00));
    send(header(OP_CODE_WRITE, 10, 8'd250));
    send(header(OP_REG_WRITE, 0, REG_CTRL));
    send(header(OP_REG_READ, 0, REG_CTRL));
    send(header(OP_CODE_WRITE, 0, 8'h00));

    // A truncated packet must not commit, and the good packet whose header cut it must.
    send(header(OP_REG_WRITE, 3, REG_PHASE0));
    send(32'h0000_1234);
    reg_write(REG_CODE_SEL, '{31'd2});

    // an invalid header in a payload position
    send(header(OP_REG_WRITE, 2, REG_PHASE0 + 8'd1));
    send(32'h0000_5678);
    send(header(OP_REG_WRITE, 1, REG_CTRL) ^ 32'h1);

    // a truncated code write leaves its code unloaded
    send(header(OP_CODE_WRITE, 64, 8'd192));
    for (int index = 0; index < 10; index++)
      send(32'h0000_FFFF);
    status_read();
    reg_read(REG_CTRL, 2);
    reg_read(REG_PHASE0, 3);
    reg_read(REG_WORD_DROP_COUNT, 2);
    wait_quiet();
    if (word_drop_count != 18 || trunc_count != 3)
      fail("bench.setup", $sformatf("the malformed packets counted %0d dropped words and %0d truncations",
           word_drop_count, trunc_count));

    configure(random_settings());

    // aborts: smp_valid low in mid-interval, then a restart, which starts interval 1
    add_plan(PLAN_INTERVAL, 5, 777);
    add_plan(PLAN_VALID_ONLY, 3, 5);
    add_plan(PLAN_START_ONLY, 2, 3);
    add_plan(PLAN_INTERVAL, 4, 2000 + INTERVAL_PAIRS, 2000);

    // back to back with interval 1: smp_valid low right after the first pair
    add_plan(PLAN_INTERVAL, 0, 1);

    // a restart on the second pair, then smp_valid low on the last pair of the new interval
    add_plan(PLAN_INTERVAL, 2, INTERVAL_PAIRS, 1);

    // a complete interval, whose map runs on code 1, and back to back with it map 2 on code 2
    add_plan(PLAN_INTERVAL, 3, INTERVAL_PAIRS);
    add_plan(PLAN_INTERVAL, 0, INTERVAL_PAIRS);

    // Code writes while map 0 runs on code 0 and CODE_SEL names code 1. The writes to codes 0 and 1
    // are refused, so map 0 and the later map on code 1 must still match the loaded codes.
    wait_intervals(1);
    last_pair = interval_ends[0];
    wait_until(last_pair + 3000);
    reg_write(REG_CODE_SEL, '{31'd1});
    words.delete();
    for (int index = 0; index < 64; index++)
      words.push_back(~bench_code[0][index]);
    code_write(8'd0, words);
    code_write(8'd64, words);
    code_write(8'd120, words[0:15]);
    for (int index = 0; index < 64; index++)
      bench_code[2][index] = bench_random() >> 16;
    write_code(2);
    wait_packets();
    if (code_refuse_count != 3)
      fail("bench.setup", $sformatf("%0d code writes were refused, not 3", code_refuse_count));

    // CODE_SEL moves from code 2 to code 3 in the cycle in which map 2's use of code 2 begins, so
    // the headers below meet only the codes that the generator holds. Codes 1 and 2 are both in
    // use from s_last - 15 of map 2 to the last weight word of map 1, 23 cycles.
    wait_intervals(2);
    last_pair = interval_ends[1] + INTERVAL_PAIRS;
    wait_until(interval_ends[1] + 1000);
    reg_write(REG_CODE_SEL, '{31'd2});
    wait_until(last_pair - COPY_LEAD - 40);
    reg_write_at(REG_CODE_SEL, '{31'd3}, last_pair - COPY_LEAD + 1, 2);
    refusals = code_refuse_count;
    overlap_group("code 2 in s_last - 15 refused, map 2 starting on it", '{2}, '{1}, last_pair - MAP_START_LEAD + 1,
                  refusals);
    overlap_group("codes 1 and 2 in s_last - 4 and - 3 refused, code 0 in s_last - 2 accepted", '{1, 2, 0}, '{1, 1, 0},
                  last_pair - 4, refusals);
    overlap_group("code 1 at map 1's last weight word refused and a cycle later accepted", '{1, 1}, '{1, 0},
                  interval_ends[1] + LAST_WEIGHT, refusals);

    // Six more intervals follow map 2, three of them aborted on their last pair, on codes 3 and 2 in turn.
    release_chain(last_pair, 2, 3, refusals);

    wait_quiet();
    status_read();
    reg_read(REG_ABORT_COUNT, 6);
    wait_quiet();
    if (abort_count != 8 || maps_expected != 6)
      fail("bench.setup", $sformatf("%0d aborts and %0d maps, not 8 and 6", abort_count, maps_expected));

    // The counters that can pass 65,535 in a short run do so and wrap: an abort in every cycle
    // from smp_start held high, and beside it a CODE_WRITE header to the selected code in every cycle,
    // each refused and cut short by the next, then words dropped while the decoder waits for a header.
    add_plan(PLAN_RESTARTS, 2, 65536 + 2);
    reg_write(REG_CODE_SEL, '{31'd3});
    for (int index = 0; index < 65536 + 3; index++)
      send(header(OP_CODE_WRITE, 1, 8'd192));
    for (int index = 0; index < 65536 + 4; index++)
      send(32'h0000_0000 | index);
    wait_quiet();
    if (abort_count <= 65535 || word_drop_count <= 65535 || trunc_count <= 65535 || code_refuse_count <= 65535)
      fail("bench.setup", "a counter did not pass 65,535");
    reg_read(REG_ABORT_COUNT, 5);
    status_read();
    wait_quiet();
  endtask

  // RESETS
  // A reset lasts the minimum two cycles of its own clock, and each core reset is followed by
  // an access on every core port in the first cycle that takes one: a STATUS header in cycle
  // e1 + 2, and a start pair in cycle e1, which must be ignored, before an interval from e1 + 1.
  task automatic after_core_reset();
    wait_release();
    status_read();
    add_plan(PLAN_INTERVAL, 0, 1, -1, core_release + SMP_ACCEPT_AFTER_RELEASE - 1);
    add_plan(PLAN_INTERVAL, 0, INTERVAL_PAIRS, -1, core_release + SMP_ACCEPT_AFTER_RELEASE);
    wait_until(core_release + 100);
    if (first_word_after_reset != core_release + PKT_ACCEPT_AFTER_RELEASE)
      fail("bench.setup", $sformatf("the first word after the reset went in cycle %0d, not %0d", first_word_after_reset,
           core_release + PKT_ACCEPT_AFTER_RELEASE));
    if (abort_count != 0)
      fail("bench.setup", "an abort was counted after the reset");
    reset_pair_check = 1;
    reg_read(REG_ABORT_COUNT, 1);
  endtask

  // stream traffic on every core port until a given cycle
  task automatic core_traffic(longint stop);
    logic [30:0] values [$];
    int pause;
    while (cycle < stop - 40) begin
      int choice;
      choice = int'(bench_random() % 4);
      values.delete();
      values.push_back(31'(bench_random()));
      values.push_back(31'(bench_random()));
      case (choice)
        0: reg_write(REG_PHASE0 + 8'(4 * (bench_random() % 4)), values, int'(bench_random() % 5));
        1: reg_read(8'(bench_random() % 8'h28), int'(1 + bench_random() % 3));
        2: status_read();
        default: reg_write(8'h30, values);
      endcase
      pause = 10 + int'(bench_random() % 200);
      if (cycle + pause > stop - 40)
        pause = int'(stop - 40 - cycle);
      wait_cycles(pause);
    end
  endtask

  task automatic run_resets();
    settings_t settings;
    longint last_pair;
    longint reset_at;
    int intervals_before;
    bring_up();
    settings = random_settings();
    configure(settings);

    // Core reset alone at a random cycle of map 0's unload, while the next interval is captured,
    // a REG_WRITE is half sent and res_ready holds back a result beat.
    add_interval(4);
    add_interval(0);
    wait_intervals(1);
    last_pair = interval_ends[0];
    reset_at = first_beat_cycle(last_pair, 1 + int'(bench_random() % 30)) + 8 + bench_random() % 50;
    $display("core reset alone at cycle %0d", reset_at);
    ready_random_from = first_beat_cycle(last_pair, 0);
    ready_random_to = reset_at - 10;
    ready_random_percent = 30;
    ready_low(reset_at - 3, reset_at + 4);
    wait_until(reset_at - 100);
    core_traffic(reset_at - 20);
    wait_until(reset_at - 8);
    write_settings(random_settings());
    wait_until(reset_at);
    core_reset_request = 1;
    wait_cycles(2);
    if (!beat_at_reset || !word_at_reset)
      fail("bench.setup", $sformatf("result beat %0b and packet word %0b in transfer at the core reset", beat_at_reset,
           word_at_reset));
    after_core_reset();
    add_interval(0);
    write_settings(settings);
    load_codes(2'd0);
    write_control(1'b1, 2'd0);
    reg_read(REG_CTRL, 2);
    reg_read(REG_ABORT_COUNT, 6);

    // pass-through reset alone at a random cycle while the next map unloads its first passes
    wait_intervals(2);
    last_pair = interval_ends[1];
    reset_at = first_beat_cycle(last_pair, int'(bench_random() % 3)) + bench_random() % 400;
    wait_until(reset_at);
    pt_reset_request = 1;

    // traffic of random settings, reads and back-pressure until both resets arrive together
    reset_at = last_pair + 2000 + bench_random() % 13000;
    $display("both resets at cycle %0d", reset_at);
    ready_random_from = first_beat_cycle(last_pair, 4);
    ready_random_to = reset_at - 10;
    ready_random_percent = 30;
    core_traffic(reset_at);
    wait_until(reset_at);
    both_reset_request = 1;
    wait_cycles(2);
    intervals_before = interval_ends.size();
    after_core_reset();

    // registers read back as reset, and a map without codes is refused
    add_interval(0);
    reg_read(REG_CTRL, 8'h28);
    status_read();
    write_settings(settings);
    write_control(1'b1, 2'd0);

    // The refused map may hold code 0 as busy, so the next map runs on code 1.
    wait_intervals(intervals_before + 1);
    wait_cycles(100);
    write_code(1);
    reg_write(REG_CODE_SEL, '{31'd1});
    wait_quiet();
    reg_read(REG_MAP_REFUSE_COUNT, 1);
    status_read();
    wait_quiet();
    if (map_refuse_count != 1 || maps_expected != 3)
      fail("bench.setup", $sformatf("%0d maps refused and %0d run, not 1 and 3", map_refuse_count, maps_expected));
  endtask

  // RUN
  task automatic finish_run();
    finished = 1;
    if (expected_maps.size() > 0)
      fail("results.map_complete", $sformatf("map %0d stopped at pass %0d word %0d", expected_maps[0].number,
           expected_maps[0].next / PASS_WORDS, expected_maps[0].next % PASS_WORDS));
    if (reply_queue.size() > 0)
      fail("replies.missing", $sformatf("%0d replies never came", reply_queue.size()));
    if (pkt_queue.size() > 0)
      fail("packets.stalled", $sformatf("%0d packet words were never taken", pkt_queue.size()));
    if (pt_checked < 100)
      fail("passthru.two_cycles", "the pass-through was hardly checked");
    if (probes_on)
      $display("map running and sequence seen exactly at s_last + %0d, %0d, %0d and %0d: %0d, %0d, %0d and %0d times, %0d probes skipped",
               MAP_ACCEPT - 1, MAP_ACCEPT, MAP_LAST_POP, MAP_LAST_POP + 1, probe_hits[0], probe_hits[1],
               probe_hits[2], probe_hits[3], probes_skipped);
    if (latency_passes == 0)
      fail("latency.measured", "no pass came out without back-pressure");
    else
      $display("FIGURE pass_latency %0d", latency_max);
    $display("run %s: %0d cycles, %0d maps expected, %0d received, %0d lost to resets, %0d result beats, %0d replies, %0d packet words, %0d pass-through cycles checked",
             test_name, cycle, maps_expected, maps_received, maps_lost, result_beats, replies_received,
             pkt_words_sent, pt_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      bench_state = xorshift(32'(seed) ^ 32'h5EED_0000);
    $display("run %s, core clock %0.3f ns", test_name, core_period);
    case (test_name)
      "workload", "edges", "neg128", "prefetch": run_case(test_name);
      "reconfig": begin
        // Code writes close to a map start follow the code reconfiguration, after a core reset.
        cycle_limit = 400000;
        run_case(test_name);
        core_reset_request = 1;
        wait_cycles(2);
        run_timed_case("late_code");
      end
      "backpressure": run_backpressure();
      "drops": run_drops();
      "config": run_config();
      "errors": begin
        cycle_limit = 400000;
        run_errors();
      end
      "resets": run_resets();
      default: fail("bench.test", {"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
