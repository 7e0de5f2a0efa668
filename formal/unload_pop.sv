// The top pops a partition only while its unload register holds words (the assertion in cor_top).
module unload_pop_proof (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         clk_pt,
  input logic         rst_pt_n,
  input logic         smp_valid,
  input logic         smp_start,
  input logic [63:0]  smp_data,
  input logic         pkt_valid,
  input logic [31:0]  pkt_data,
  input logic         res_ready,
  input logic [169:0] pt_in,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [18:0]  scan_in
);

  logic init;

  formal_init u_init (
    .init (init)
  );

  cor_top u_top (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pt     (clk_pt),
    .rst_pt_n   (rst_pt_n),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_data   (smp_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (),
    .pkt_data   (pkt_data),
    .res_valid  (),
    .res_ready  (res_ready),
    .res_data   (),
    .pt_in      (pt_in),
    .pt_out     (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // FUNCTIONAL MODE, FROM RESET
  always_comb begin
    assume (!scan_en && !scan_mode);
    if (init)
      assume (!rst_core_n);
  end

  // TIMERS
  // Each pass has a timer that counts from its cor_start, and the partitions' read, pipeline and
  // unload states follow from the counts.
  logic       on0;
  logic       on1;
  logic [9:0] count0;
  logic [9:0] count1;

  assign on0 = u_top.u_sequencer.timer_on[0];
  assign on1 = u_top.u_sequencer.timer_on[1];
  assign count0 = u_top.u_sequencer.g_timer[0].count;
  assign count1 = u_top.u_sequencer.g_timer[1].count;

  function automatic logic at(input int unsigned age);
    return (on0 && count0 == 10'(age)) || (on1 && count1 == 10'(age));
  endfunction

  function automatic logic between(input int unsigned low, input int unsigned high);
    return (on0 && count0 >= 10'(low) && count0 <= 10'(high)) || (on1 && count1 >= 10'(low) && count1 <= 10'(high));
  endfunction

  logic       reading;
  logic [9:0] read_age;
  logic       young_on;
  logic [9:0] young_count;

  assign reading = between(1, 512);
  assign read_age = (on0 && count0 >= 10'd1 && count0 <= 10'd512) ? count0 : count1;
  assign young_on = on0 || on1;
  assign young_count = (on0 && (!on1 || count0 <= count1)) ? count0 : count1;

  // UNLOAD
  logic [3:0] acc_pop;
  logic [3:0] unit;
  logic [1:0] place;
  logic [6:0] index;        // words unloaded since the timer fired

  assign acc_pop = u_top.u_sequencer.acc_pop;
  assign unit = u_top.u_sequencer.unload_unit;
  assign place = acc_pop[1] ? 2'd1 : acc_pop[2] ? 2'd2 : acc_pop[3] ? 2'd3 : 2'd0;
  assign index = {1'b0, place, unit};

  // SCHEDULE
  logic        map_on;
  logic [4:0]  pass_index;
  logic [8:0]  pass_cycle;
  logic [8:0]  pass_age;     // cycles since the latest launch of the map, less one
  logic [14:0] elapsed;      // cycles since the map was accepted, less one
  logic        age_known;
  logic [10:0] age;          // cycles since the last cor_start
  logic [13:0] position;
  logic        in_interval;

  assign map_on = u_top.u_sequencer.map_on;
  assign pass_index = u_top.u_sequencer.pass_index;
  assign pass_cycle = u_top.u_sequencer.pass_cycle;
  assign pass_age = pass_cycle - 9'd2;
  assign elapsed = pass_index == '0 ? 15'(pass_cycle)
                 : 15'({pass_index - 5'd1, 9'd0}) + 15'(pass_cycle) + (pass_cycle < 9'd2 ? 15'd512 : 15'd0);
  assign age_known = young_on || acc_pop != '0;
  assign age = young_on ? 11'(young_count) : 11'd519 + 11'(index);
  assign position = u_top.u_sequencer.position;
  assign in_interval = u_top.u_sequencer.in_interval;

  always_comb begin
    if (!init) begin
      // timers
      if (on0)
        assert (count0 <= 10'd518);
      if (on1)
        assert (count1 <= 10'd518);
      if (on0 && on1)
        assert (11'(count0) >= 11'(count1) + 11'd512 || 11'(count1) >= 11'(count0) + 11'd512);
      assert (u_top.u_sequencer.cor_start == at(0));

      // passes of a map
      // A map's last pass runs on timer 1, so timer 0 is older whenever no map is being launched.
      if (!map_on) begin
        assert (pass_index == '0);
        if (on0)
          assert (on1 && 11'(count0) >= 11'(count1) + 11'd512);
      end
      if (map_on && pass_index != '0) begin
        if (pass_index[0])
          assert (on0 && count0 == 10'(pass_age));
        else
          assert (on1 && count1 == 10'(pass_age));
      end
      if (map_on && pass_index == '0) begin
        assert (pass_cycle <= 9'd1 && !on0);
        if (on1)
          assert (count1 >= 10'd510 + 10'(pass_cycle));
      end

      // intervals
      if (in_interval && map_on)
        assert (15'(position) <= elapsed + 15'd1);
      if (in_interval && !map_on && age_known)
        assert (15'(position) <= 15'd15875 + 15'(age));
      if (u_top.u_sequencer.interval_done) begin
        assert (!map_on && !in_interval && position == '0);
        if (age_known)
          assert (age >= 11'd509);
      end

      // unload
      assert ((acc_pop & (acc_pop - 4'd1)) == '0);
      if (acc_pop == '0)
        assert (unit == '0);
      if (acc_pop != '0) begin
        if (on0)
          assert (count0 <= 10'd7 + 10'(index));
        if (on1)
          assert (count1 <= 10'd7 + 10'(index));
      end
    end
  end

  // PARTITIONS
  `define PARTITION(chan, number) \
  always_comb begin \
    if (!init) begin \
      assert (chan.read_run == reading); \
      assert (chan.read_address == (reading ? 9'(read_age - 10'd1) : 9'd0)); \
      assert (chan.read_first == at(1)); \
      assert (chan.stage_first == {at(4), at(3), at(2)}); \
      assert (chan.stage_last == {at(517), at(516), at(515), at(514), at(513)}); \
      assert (chan.stage_valid == {between(6, 517), between(5, 516), between(4, 515), between(3, 514), \
                                   between(2, 513)}); \
      assert (chan.u_unload.copy == at(518)); \
      assert (!acc_pop[number] || chan.u_unload.acc_valid); \
      if (acc_pop == '0) \
        assert (!chan.u_unload.acc_valid); \
      else if (place < 2'(number)) \
        assert (chan.u_unload.acc_valid && chan.u_unload.remaining == 4'd15); \
      else if (place == 2'(number)) \
        assert (chan.u_unload.acc_valid && chan.u_unload.remaining == 4'd15 - unit); \
      else \
        assert (!chan.u_unload.acc_valid); \
    end \
  end

  `PARTITION(u_top.u_chan0, 0)
  `PARTITION(u_top.u_chan1, 1)
  `PARTITION(u_top.u_chan2, 2)
  `PARTITION(u_top.u_chan3, 3)

endmodule
