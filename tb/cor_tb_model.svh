// REFERENCE MODEL

typedef struct packed {
  logic             run;
  logic [1:0]       code_sel;
  logic [3:0][30:0] phase;
  logic [3:0][30:0] rate;
  logic [3:0][15:0] drift;
} settings_t;

shortint     presum_i [4][2048];     // channel, sample of the repetition
shortint     presum_q [4][2048];
logic [15:0] code_ram [256];
int          sum_i [4][4][128];      // channel, velocity, lag
int          sum_q [4][4][128];

function automatic logic [31:0] xorshift(logic [31:0] state);
  state = state ^ (state << 13);
  state = state ^ (state >> 17);
  state = state ^ (state << 5);
  return state;
endfunction

function automatic int saturate(int value);
  if (value > 127)
    return 127;
  if (value < -128)
    return -128;
  return value;
endfunction

function automatic int nibble(logic [3:0] value);
  return int'(signed'(value));
endfunction

// PRESUM
function automatic void presum_pair(int repetition, int pair, logic [63:0] data);
  for (int channel = 0; channel < 4; channel++) begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0] sample;
      int n;
      sample = data[16 * channel + 8 * half +: 8];
      n = 2 * pair + half;
      if (repetition == 0) begin
        presum_i[channel][n] = shortint'(nibble(sample[3:0]));
        presum_q[channel][n] = shortint'(nibble(sample[7:4]));
      end else begin
        presum_i[channel][n] = shortint'(saturate(int'(presum_i[channel][n]) + nibble(sample[3:0])));
        presum_q[channel][n] = shortint'(saturate(int'(presum_q[channel][n]) + nibble(sample[7:4])));
      end
    end
  end
endfunction

// CORRELATION
function automatic void correlate(settings_t settings);
  int chip [2048];
  bit straddle [2048];
  int weight [2048];
  for (int velocity = 0; velocity < 4; velocity++) begin
    logic [40:0] phase;
    logic [31:0] rate;
    logic [31:0] drift;
    phase = {settings.phase[velocity], 10'b0};
    rate = {1'b0, settings.rate[velocity]};
    drift = {{16{settings.drift[velocity][15]}}, settings.drift[velocity]};

    // NCO of one pass
    for (int n = 0; n < 2048; n++) begin
      logic [40:0] next;
      logic [40:0] before_next;
      next = phase + {9'b0, rate};
      before_next = next - 41'd1;
      chip[n] = int'(phase[40:31]);
      straddle[n] = before_next[40:31] != phase[40:31];
      phase = next;
      rate = rate + drift;
    end

    for (int lag = 0; lag < 128; lag++) begin
      for (int n = 0; n < 2048; n++) begin
        int position;
        logic [15:0] word;
        position = (chip[n] - lag) & 1023;
        word = code_ram[settings.code_sel * 64 + (position >> 4)];
        if (straddle[n])
          weight[n] = 0;
        else if (word[position & 15])
          weight[n] = -1;
        else
          weight[n] = 1;
      end
      for (int channel = 0; channel < 4; channel++) begin
        int total_i;
        int total_q;
        total_i = 0;
        total_q = 0;
        for (int n = 0; n < 2048; n++) begin
          if (weight[n] > 0) begin
            total_i += presum_i[channel][n];
            total_q += presum_q[channel][n];
          end else if (weight[n] < 0) begin
            total_i -= presum_i[channel][n];
            total_q -= presum_q[channel][n];
          end
        end
        sum_i[channel][velocity][lag] = total_i;
        sum_q[channel][velocity][lag] = total_q;
      end
    end
  end
endfunction

// RESULT BEATS
function automatic logic [63:0] result_beat(int map_sequence, int pass, int word);
  int channel;
  int unit;
  int velocity;
  int lag;
  logic [19:0] value_i;
  logic [19:0] value_q;
  channel = word / UNITS;
  unit = word % UNITS;
  velocity = unit / LAGS_PER_PASS;
  lag = pass * LAGS_PER_PASS + unit % LAGS_PER_PASS;
  value_i = 20'(sum_i[channel][velocity][lag]);
  value_q = 20'(sum_q[channel][velocity][lag]);
  return {2'b00, 2'(channel), 2'(velocity), 7'(lag), 3'b000, 3'(map_sequence), 5'(pass), value_i, value_q};
endfunction
