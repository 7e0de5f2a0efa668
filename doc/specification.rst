Dipladenia-COR specification
============================

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver.
Every cycle each channel delivers two complex 4-bit samples, two per chip of a 1,024-chip code at 115 Mchip/s.
Each channel presums its samples over P repetitions of the code into one 512x64 SRAM bank, while the other bank of the same channel is correlated against stretched replicas of the code for four velocity hypotheses.
A map of 128 lags and four velocities per channel comes out once per capture interval as tagged 64-bit result beats.
Configuration arrives as in-band packets from the radar sequencer.
A 170-bit bus from the Doppler engine crosses the block on its own clock.

The block is built on IHP SG13G2 with the restricted cell list.
The top level ``cor_top`` holds the shared logic and instantiates the hardened partition ``cor_chan`` four times (``u_chan0`` to ``u_chan3``), one per channel.
The ports, packets, registers and result formats are specified in *Dipladenia-COR interface*.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Value
   * - Core clock ``clk_core``
     - 115 MHz (8.695 ns), met at the slow corner (1.08 V, 125 C) with 5% OCV. Hold is also met at the fast corner.
   * - Core uncertainty
     - 0.26 ns setup, 50 ps hold
   * - Pass-through clock ``clk_pt``
     - 125 MHz (8.0 ns), asynchronous to ``clk_core``, with 0.24 ns setup and 50 ps hold uncertainty
   * - Modes
     - ``func``, and ``shift`` with both clocks at 25 MHz (40 ns)
   * - Input delays
     - samples 3.5 ns, packets 4.8 ns, pass-through 3.6 ns
   * - Output delays
     - results 4.35 ns, pass-through 3.6 ns
   * - Pin edges
     - samples south beside the decimators, packets and results north, pass-through in on the west and out on the east
   * - Outline
     - a 2:1 rectangle, partitions at 52% utilization, plain channels between partitions at most 50 um wide
   * - Layers
     - partitions Metal1 to TopMetal1 with their grid on Metal5 and TopMetal1, top up to TopMetal2 with TopMetal2 for power only
   * - Static IR drop
     - at most 3% per rail, shared as 1.5% for the top and 1.5% for the partition
   * - Hold buffers
     - under 8% of cell area at each level
   * - Cells
     - every routed netlist holds only approved cells, fillers and ties included
   * - Latency
     - at most 13 cycles from a pass's last bank read to its first result beat, without back-pressure
   * - Map rate
     - one map per capture interval, 16,384 cycles at N = 4

An interface's delay applies to all its ports in both directions (``pkt_ready`` and ``res_ready`` included).
Delays count from the mean clock arrival at the registers, and minimum delays are 0.
Ports without a stated delay (scan, and every port in the ``shift`` mode) take half the period of their clock.
Inputs are driven by ``sg13g2_buf_4`` and outputs carry 15 fF.

Data flow
---------

Samples enter at ``smp_data`` together with ``smp_valid`` and ``smp_start``, are registered in the top and forwarded to the partition of their channel.
The sequencer in the top counts intervals, repetitions and passes and drives the control of all four partitions at once, so the partitions run in lockstep.

* **Capture.** P = 64/N repetitions are summed into the capture bank by read-modify-write, four complex samples of 8-bit I and Q per word, saturated to 8 bits at every step.
  The single SRAM port alternates reads and writes.
  A word is read two edges after its first sample pair reaches the partition and written three edges later, so reads and writes always fall on edges of opposite parity.
  The first repetition writes without reading.
* **Correlation.** A pass reads the other bank once, word 0 to 511, one word per cycle, and passes run back to back.
  4N units (N adjacent lags for each of four velocities) weight every sample by +1, -1 or 0 and accumulate 20-bit I and Q sums.
  At the end of a pass the sums move into an unload register and the accumulators start again.
* **Replicas.** The replica generator in the top keeps four codes in a 256x16 SRAM and builds, for each velocity, the weights of a stretched code from a code-phase NCO with rate and rate drift.
  It sends every partition the same 4N x 4 two-bit weights each cycle, aligned to the sample word.
  The generator's map start comes ``REP_LEAD`` (24) cycles before the map's first weights reach the partitions, which is 16 cycles before the interval's last sample pair, and the map's settings are copied there.
  Each NCO's phase, rate and sample sums are split at bit 16, and the high half runs one stage behind the low half, so no carry chain is longer than 19 bits.
* **Results.** The top pops each partition's 4N words after every pass (partition 0 first, one word a cycle), adds an 8-bit tag and writes them into a FIFO of two 256x48 banks.
  The FIFO drains onto the 64-bit result stream with a 16-bit header per beat.
  Read-back and status replies share the stream and give way to results.
* **Configuration.** The packet decoder takes the 32-bit stream through a two-word input buffer, stages register writes and commits each packet whole, passes code words to the replica generator and queues replies in a four-beat queue whose first place is a registered read-back select.
* **Pass-through.** ``pt_in`` reaches ``pt_out`` through exactly two register stages on ``clk_pt``, with no connection to the core logic.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The correlator starts one cycle after the capture's last write into a bank, and its last read of that bank comes two cycles before the next capture's first write into it.
The latency is counted from edge 0, the edge at which the bank captures a pass's last read address.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register loaded or SRAM access
   * - 1
     - bank output register at the SRAM pins
   * - 2
     - word copies (one per group of four units), weights at the partition inputs
   * - 3
     - weight select
   * - 4
     - adder tree
   * - 5
     - accumulators hold the pass's sums
   * - 6
     - unload register, whose head drives ``acc_data``
   * - 7
     - top collect register, tag added
   * - 8
     - FIFO write
   * - 9
     - FIFO read
   * - 10
     - FIFO output register at the SRAM pins
   * - 11
     - ``res_data`` output register, first result beat of the pass

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Level
     - Unit
     - Function
   * - ``cor_chan``
     - ``cor_capture``
     - presum read-modify-write and saturation
   * -
     - ``cor_bank`` (x2)
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * -
     - ``cor_fanout``
     - bank output registers, bank select, weight input register, word copies (kept apart through synthesis)
   * -
     - ``cor_unit`` (x4N)
     - weight select, adder tree, I and Q accumulators
   * -
     - ``cor_unload``
     - unload register and shift-out
   * - ``cor_top``
     - ``cor_pkt_decoder``
     - packet parsing, configuration and status registers, reply queue
   * -
     - ``cor_sequencer``
     - interval, repetition and pass counters, partition control, map start and admission
   * -
     - ``cor_replica``
     - code SRAM arbiter, map timeline, codes in use, weight register
   * -
     - ``cor_nco`` (x4)
     - code-phase NCO of one velocity, four samples a cycle
   * -
     - ``cor_prefetch`` (x4)
     - the two five-word code buffers of one velocity and its chip window
   * -
     - ``cor_code_ram``
     - wrapper of ``RM_IHPSG13_1P_256x16_c2_bm_bist``
   * -
     - ``cor_result_buffer``
     - collect, tag, FIFO, output beat and reply merge
   * -
     - ``cor_fifo_ram`` (x2)
     - wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * -
     - ``cor_passthru``
     - 170-bit two-stage pipeline on ``clk_pt``
   * -
     - ``cor_reset_sync``, ``cor_clock_gate``
     - wrappers of the reset synchronizer and of the clock gate

Sizing parameter
~~~~~~~~~~~~~~~~

``LAGS_PER_PASS`` (N) is the number of lags each velocity computes in one pass.
It is 4 in the design we build, and the RTL also takes 2.
Any other value stops elaboration.
N = 3 is not supported because 128/3 passes and 64/3 repetitions are not whole numbers.
With 21 repetitions the 21,504-cycle interval is shorter than 43 passes (22,016 cycles), so the capture would overwrite a bank that is still being read.
With 22 repetitions the map takes 22,528 cycles, slower than 65,536/3, and the last pass computes a 129th lag.

``cor_top`` instantiates ``cor_chan`` without a parameter override, so both defaults must agree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - N = 4
     - N = 2
   * - units per partition (4N)
     - 16
     - 8
   * - repetitions per interval (P = 64/N)
     - 16
     - 32
   * - passes per map (128/N)
     - 32
     - 64
   * - cycles per map and per interval (65,536/N)
     - 16,384
     - 32,768
   * - weight bus per partition (32N bits)
     - 128
     - 64
   * - result words per pass (16N)
     - 64
     - 32

Sizes and margins
-----------------

Map time and presum count
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass reads 512 words and computes N lags for each velocity, so 128 lags take 128/N passes of 512 cycles, or 65,536/N cycles.
An interval is P repetitions of 1,024 cycles.
With P = 64/N the two are equal, and the correlator finishes one bank exactly when the capture has filled the other.

Each presum is a sum of P 4-bit values.
At N = 4 its range is -128 to 112, so the 8-bit saturation never acts.
At N = 2 the range is -256 to 224 and the saturation does act.

Accumulator and select widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weighted presum lies between -128 and +128, the extreme being -128 weighted by -1.
A pass adds 512 x 4 = 2,048 samples, so a sum lies within plus or minus 2^18 = 262,144.
A 19-bit signed accumulator stops at 262,143, so the accumulators are 20 bits, and they never wrap.
The weight select is 9 bits wide because -128 negated is +128, which 8 bits cannot hold.

Replica SRAM bandwidth
~~~~~~~~~~~~~~~~~~~~~~

The legal rate stays below 0.75 chips per sample.
With four samples a cycle one velocity advances less than 3 chips a cycle, so each 16-chip code word lasts more than 16/3 cycles.
Four velocities therefore need under 0.75 reads a cycle, and at least 25% of the code SRAM's cycles stay free for code writes.

A new pass starts N chips further back in the code, so each velocity has two buffers.
One feeds the velocity's window while the other is preloaded with the next pass's first words.
The preload is five words rather than the two that the step back needs, because all four velocities restart together at a map start and their refills then queue at the single port.
That makes 20 reads for the four velocities before each boundary.
Refills that would arrive after a pass's last word are not requested, which leaves the port to the preload.

Code writes take the cycles in which no velocity reads.
A write waits in a one-word buffer, and the port takes at most one code word every two cycles.
At a pass start the refills go ahead of the 20 preload reads, and the port stays busy until the preload is in, so a write can wait for most of that time.
Because a velocity's window moves less than 3 chips a cycle and stands at most 2 chips into a word after a pop, the velocity pops at most once in any five cycles.
The last pass of a map has no preload, and there the four velocities ask for at most four reads in any five cycles, so a waiting write reaches the port within four cycles.

Every map start falls in the last pass of the map before it, if that map is still being generated, because map starts are at least 65,536/N - 16 cycles apart.
From the cycle after the map start the port reads in every cycle until the new map's 20 preload reads are in, and pass 1's preload follows from the 23rd cycle after the map start.
A code word that the port has not taken by the end of the map start's cycle is therefore written after every read of pass 0's preload, and it can also miss pass 1's preload.
A map that would start on such a word is refused, in the same way as a map whose code is not loaded.

The check is made in the map start's cycle, in which ``gen_map_start`` is high, the sequencer copies the loaded flag of the code that ``CODE_SEL`` names and the generator copies ``CODE_SEL``.
The map is refused when, in that cycle, the generator's write buffer holds a word (``write_pending``) whose code, address bits 7:6, is the one that ``CODE_SEL`` names, and a velocity reads (``reading``), so the port does not take the word.
The generator gives the sequencer ``code_wr_held`` (``write_pending`` and ``reading``) and ``code_wr_code`` (the word's address bits 7:6), and the sequencer copies the loaded flag as 0 when they name the selected code.
A word that the port takes in the map start's cycle is in the SRAM one edge before the first preload read reaches it, so it does not count.
The copy is used when the interval completes, so an interval that aborts after its map start refuses nothing, and the next interval checks again at its own map start.

Only the generator's buffer needs the check, because for the code that the map takes at most one word can still be on its way.
It is the last code word that the decoder handled before the ``REG_WRITE`` that selected the code:

* The decoder handles no word while it holds a code word that the generator's buffer cannot take, so that code word has left the decoder for the buffer before the ``REG_WRITE``'s last word is handled.
* The decoder waits one cycle after a ``REG_WRITE``, so every later ``CODE_WRITE`` header is checked against the new ``CODE_SEL``, and a header that touches the selected code or a code in use is refused with its whole payload.
  The code words in the decoder's register and input buffer, and those at the packet port, are therefore refused or belong to other codes.

The rule is cheaper than an exact one, which would compare the word's address with the words that each velocity's preload reads.
It refuses the map even when neither pass 0's nor pass 1's preload would read that word, so a few refused maps would have run correctly.

A sender avoids refused maps by the spacing of the code's last payload word to the map start, which we derive from the last pass's four-cycle wait:

* A payload word that transfers in cycle t, with no earlier code word waiting, is handled in cycle t + 1, held by the decoder in cycle t + 2 and in the generator's buffer from cycle t + 3, and the port takes it by cycle t + 7.
  Seven cycles before the map start are therefore enough.
* When the last word transfers, up to three earlier code words can still wait, one in the input buffer, one in the decoder and one in the generator's buffer.
  The one in the generator's buffer is taken by cycle t + 4.
  Each later word enters the buffer two cycles after the one before it is taken and waits at most four cycles more, so the last word is taken by cycle t + 22 and needs 22 cycles.

The ``REG_WRITE`` of ``CODE_SEL`` must come after the ``CODE_WRITE``, whose header would otherwise be refused, and its last word must transfer at least 3 cycles before the map start to reach the copy.
When a map takes the code, the code's last payload word has therefore transferred at least 5 cycles before the map start.
A map can be refused only when that word transfers 5 to 21 cycles before its map start, and with no earlier code word waiting only 5 or 6 cycles before it.

The chip steps between the four samples of a word are taken modulo 4.
Settings outside the legal rate range therefore give unspecified weights, but they can neither starve a buffer nor hang the generator.

Result FIFO
~~~~~~~~~~~

The FIFO holds 512 words, eight passes at N = 4.
Without back-pressure a pass leaves in 64 cycles, an eighth of the pass time.
The unload from the partitions never waits, because each partition's unload register must be empty before the next pass's copy.
The FIFO therefore decides at a pass's first write whether the whole pass fits, and drops it otherwise, so every pass on the stream is complete and a missing pass shows as a gap in the tags.
A ``res_ready`` stall that starts with the FIFO empty loses nothing if it lasts no more than about 4,000 cycles (eight pass times less the 64 cycles that must drain to make room for one pass).

The two banks are interleaved by address bit 0, so a write and a read proceed together while the FIFO holds an odd number of words.
After back-pressure the count can be even, and a write and a read then meet in one bank.
The write wins and the read waits one cycle, which makes the count odd again.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The 512x64 bank's clock-to-output is 6.4 to 6.6 ns at the slow corner for the slews and loads we expect (the kit's slow Liberty).
With 5% OCV that is 6.9 ns, and 8.695 - 0.26 - 6.9 leaves about 1.5 ns for the wire to the output register and its setup.
We add the SRAM clock lead of 0.9 to 1.0 ns, which gives 2.4 to 2.5 ns.
The FIFO and code SRAMs have about 1.2 ns shorter access times and are less critical.

The same lead serves the SRAM inputs.
The 512x64 SRAM needs 1.05 ns of hold on data and 0.85 ns on the address at the slow corner.
Data launched by a register at the same edge reaches the SRAM the lead plus the register's clock-to-output later than the SRAM's own clock, so the hold is met without buffer chains.
A lead of 0.8 ns left the data hold at -0.07 to 0 ns.
The lead is taken from the paths into the SRAM, whose setup is negative in the kit's model, so these paths keep ample slack.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Interface
     - Delay
     - Left for the path inside
   * - samples
     - 3.5 ns in
     - 4.9 ns from the south pins up the lower channel to the strip register
   * - packets
     - 4.8 ns in and out
     - 3.6 ns between the north pins and the strip registers
   * - results
     - 4.35 ns in and out
     - 4.1 ns between the north pins and the strip registers
   * - pass-through
     - 3.6 ns in and out
     - 4.16 ns to stage 1, 7.76 ns between the stages, 4.16 ns from stage 2 to the pin

At the partition boundary ``cap_*`` and ``cor_*`` pass through about five logic levels before the bank-control registers (``A_MEN``, ``A_WEN``, ``A_REN`` and the address), which drive the SRAM pins directly.
The partition's input budget must leave about 3 ns inside the partition for those ports.
The other inputs go straight to port registers, except ``acc_pop``, which drives the unload shift.

Channel wiring
~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, so the ports reach the strip through the two vertical channels between the partitions.
The upper channel carries the packets (34 wires), the results (66), ``clk_core`` and ``rst_core_n``, 102 wires in all.
A 50 um channel has 104 vertical tracks on each of Metal2 and Metal4 at the 0.48 um pitch, 208 in all, so the channel is half full.
The lower channel carries the 66 sample wires.
The scan ports sit on the west edge of the strip to keep them out of the upper channel.

Latency
~~~~~~~

The pipeline places the first result beat of a pass at edge 11, and the specification allows 13.
Replies never delay a pass without back-pressure.
Results have priority, a pass leaves in 64 consecutive beats, and a waiting reply goes out in the gap after them, so the starvation rule on the result stream (*Dipladenia-COR interface*, section Result stream order) can only take a beat under back-pressure.
The testbench figure ``pass_latency`` is 11 in the bench step of sign-off (``signoff run signoff/cor_top.toml --only design,bench``), whose config run sends read-backs while a pass unloads.
The two spare cycles are margin.

Hold buffers
~~~~~~~~~~~~

Without delay cells every hold fix is a buffer chain, and the specification allows under 8% of cell area at each level.
We keep most of that margin unused in three ways.
The SRAM clock lead meets the SRAM input hold.
Port delays count from the mean clock arrival, so port registers see only skew and uncertainty.
Scan chains are ordered by placement and never leave one clock tree.
What remains is the skew between gated and ungated branches, which the clock tree balances.

Utilization and cell estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is placed standard-cell area (fill, decap and taps aside) over the partition's core area less its macros.
Sign-off's ``utilisation_pct``, which counts the macros, is reported beside it.
The floorplan check also measures density region by region, since an average of 52% can hide a crowded region.

Before trial synthesis we estimated a partition at 17,500 cells with about 2,800 flip-flops, and the top at about 11,000 cells and three SRAMs.
Trial synthesis of ``cor_chan`` gives 14,882 cells with 2,982 flip-flops at N = 4 (7,998 cells and 1,653 flip-flops at N = 2).
The replica generator alone comes to about 12,800 cells with 2,140 flip-flops, so the top is larger than first estimated.
Sizes are compared as synthesized cells with the ABC buffers removed (sign-off's ``logic_cells``), with placed cells reported beside them.
Sign-off allows 35,000 synthesized cells for ``cor_chan`` and 22,000 for the top's own logic.

The partition outline follows from the target.
At 52%, the core area less the two banks (300,200 um\ :sup:`2`) must be the cell area divided by 0.52.
The trial synthesis gives 298,500 um\ :sup:`2` of cells without ABC's buffers.
Scan adds about 43,700 um\ :sup:`2` and we allow 17.5% for the clock tree and repair, which gives 402,000 um\ :sup:`2` and asks for 773,300 um\ :sup:`2` beside the banks.

Floorplan
---------

A partition is 1,623.36 x 669.06 um.
The top's floorplan script derives the die from the partition outline, the strip's SRAMs and the top's cell area, which gives a 2:1 rectangle of 3,484.80 x 1,742.58 um with a strip 381.78 um high.
Dimensions are multiples of 9.12 um in x and 3.78 um in y so that mirrored copies stay on the routing tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Orientation
     - Place
   * - ``u_chan0``
     - R0
     - south-west
   * - ``u_chan1``
     - MY
     - south-east
   * - ``u_chan2``
     - MX
     - north-west
   * - ``u_chan3``
     - R180
     - north-east

* The four partitions sit 2 x 2 around a central horizontal strip of top logic.
  Every partition's pin edge faces the strip, and its pins lie in the inner 300 um or so next to the die's vertical centre line.
* The two vertical channels between the partitions are 50 um wide and hold only routing.
* Inside a partition (native frame, pin edge north) bank 0 sits in the south-west corner (MX, pins up) and bank 1 in the north-west corner (R0, pins down).
  The band between their pins holds the bit-sliced capture datapath and the bank output registers.
  The units are spread over the band and the eastern part, with a word copy beside each group of four, so that density is even.
  The input registers and the unload register sit in the eastern part below the pins.
* The strip holds the sequencer, replica generator, decoder and result buffer at its centre.
  Its three SRAMs sit against the strip's edges where the partition beside them has no pins, pins facing into the strip.
  One FIFO bank is in each half against the north edge, and the code SRAM is in the west half against the south edge, clear of the west FIFO bank.
  No two of them share an x range, so at least 160 um of the strip's height stays clear beside each.
* The pass-through bus runs along the middle of the strip on Metal3 and Metal5.
  Its two register stages sit at the die's west and east ends, clear of every SRAM's x range.
  If global routing shows the corridor crowded, the strip is raised.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - ``smp_*``
     - south edge, at the mouth of the channel between ``u_chan0`` and ``u_chan1``
   * - ``pkt_*``, ``res_*``, ``clk_core``, ``rst_core_n``
     - north edge, at the mouth of the channel between ``u_chan2`` and ``u_chan3``
   * - ``pt_in``, ``clk_pt``, ``rst_pt_n``
     - west edge of the strip
   * - ``scan_*``
     - west edge of the strip, beside ``pt_in``
   * - ``pt_out``
     - east edge of the strip

Samples run up the lower channel and are registered in the strip before they go to their partition.
Packets, results, the clock and the reset use the upper channel the same way.

Clocks
------

``clk_core`` drives the top's registers, its three SRAMs and the four partitions.
``clk_pt`` drives only the pass-through stages and their reset synchronizer.
There is no divided or generated clock.

* Each partition builds its own tree, and the top's tree is balanced to the partitions' insertion delay, so paths across the boundary see little skew.
* Trees use ``sg13g2_buf_2`` to ``sg13g2_buf_8`` with at most eight sinks a driver, the Liberty fanout limit.
* Every SRAM clock pin is fed from a shorter branch, 0.9 to 1.0 ns ahead of the registers at the slow corner (section SRAM read and hold).
  The window holds on the routed layout. The tree aims each lead short of it by the level's shift from the tree's estimate to the extracted layout (``SRAM_CLOCK_LEAD_ROUTING_NS``, +0.034 ns at the partition, and at the top a shift of its own for each SRAM: -0.025 ns for the code SRAM, -0.043 ns for the west FIFO bank and -0.072 ns for the east FIFO bank).
* In the partition, after the tree, each register branch (the tree below a clock gate, or the ungated register tree) is brought within 0.05 ns of the clock's mean arrival at slow, early branches by buffers at their top and late gates by moving them up the tree. The builder's own balance left the ungated tree 0.37 ns early, which the hold repair filled with buffer chains.
* Every register that a port drives, or that drives a port, stays on an ungated branch at both levels, because gated branches carry 270 ps or more of extra skew.
  In the partition this includes the input registers, the bank-control registers, and the head of the unload register and ``acc_valid``, which drive the outputs.

Clock gates are ``sg13g2_slgcp_1`` behind ``cor_clock_gate``, with ``scan_en`` as the test enable.
Each enable is its pipeline's busy state, so that a pipeline is never stopped before it drains.
The bank output registers are clocked only in the cycle after a read of their bank, so ``A_DOUT`` sees the flip-flop alone and no hold multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gated registers
     - Enable
   * - capture datapath
     - a sample pair present at the capture inputs, or a write still pending
   * - bank output register, one gate per bank
     - the cycle after a read of that bank
   * - correlator (word copies, selects, trees, accumulators)
     - a pass running, and the six edges of its drain after the last read
   * - unload register, head excepted
     - a copy from the accumulators, or a pop while ``acc_valid`` is high
   * - staged register writes
     - a ``REG_WRITE`` payload word
   * - shadow registers
     - a packet's commit
   * - replica generator
     - a map start, a map in progress, or a code read in flight

Resets
------

Each domain has one reset synchronizer in the top, two flip-flops with asynchronous assertion and synchronous release.
Its output clears every register of the domain, datapath included, and the core one also drives the partitions' ``rst_core_n`` through a timed reset tree.
With ``scan_mode`` high the synchronizer is bypassed and the port drives the registers directly.
There is no transfer between the two clock domains, so each reset acts on its own domain alone.

The minimum length of either reset is two cycles of its own clock, measured at the port, with the clock running.
Every register clears asynchronously as the reset asserts, so no pipeline or handshake needs clock edges to empty.
The two cycles cover the propagation of the assertion through the reset tree into the partitions with a whole cycle to spare.
The SRAMs have no reset and are not cleared.
A core reset that asserts while a bank word is being written can corrupt that word.
This is harmless, because the reset aborts the interval and the next interval captures the bank again from repetition 0, which writes every word without reading it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Cleared
     - Keeps running
   * - ``rst_core_n``
     - the interval and map in progress, the capture bank (back to bank 0), all accumulators and unload registers, the FIFO and the output beat, the reply queue, the open packet and its staged writes, all configuration registers (``CTRL.run`` = 0), all counters, the map sequence and the code-loaded flags. The code SRAM's contents become undefined and the codes must be written again. ``res_valid`` and ``pkt_ready`` fall as the reset asserts, even in the middle of a transfer.
     - the pass-through pipeline
   * - ``rst_pt_n``
     - both pass-through stages (``pt_out`` = 0)
     - all core logic: capture, maps, packets and results

The first transfer after a reset follows from the synchronizer.
Let e1 be the first rising edge of the domain's clock that samples the reset port high, with its recovery time met.
The synchronizer's output rises after edge e1 + 1, and every register of the domain is free to load from edge e1 + 2.
Cycles are counted as in *Dipladenia-COR interface*, cycle n lying between edges n and n + 1.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Port
     - First transfer after the reset
   * - ``rst_core_n``
     - ``smp_*``
     - A pair in cycle e1 is ignored. The first pair taken is in cycle e1 + 1 and reaches ``cap_*`` in cycle e1 + 3, so ``smp_start`` can start an interval in cycle e1 + 1.
   * -
     - ``pkt_*``
     - ``pkt_ready`` is low until cycle e1 + 2, and the first word can transfer in cycle e1 + 2.
   * -
     - ``res_*``
     - ``res_valid`` stays low until the first beat, and ``res_ready`` is ignored while ``res_valid`` is low. The earliest beat is the reply to a ``STATUS`` header sent in cycle e1 + 2, on ``res_*`` in cycle e1 + 7.
   * - ``rst_pt_n``
     - ``pt_in``, ``pt_out``
     - ``pt_in`` of cycle e1 + 1 is the first word carried, and it appears on ``pt_out`` in cycle e1 + 3. ``pt_out`` is 0 through cycle e1 + 2.

After a core reset the sender starts again with a header, and a map runs only after the configuration and its code have been written again.
A partition's inputs come from top registers that leave reset at the same edge, so the partition takes its first input in the cycle after its ``rst_core_n`` rises.

Scan
----

Scan is mux-D with ``sg13g2_sdfrbp`` flip-flops, inserted by the flow.
There is no lockup latch in the approved list, so no chain crosses a clock domain or a level.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Clock
     - Chain
   * - ``scan_in[4k+3:4k]``
     - ``clk_core``
     - four chains inside partition k, about 750 flip-flops each (2,982 at trial synthesis)
   * - ``scan_in[16]``, ``scan_in[17]``
     - ``clk_core``
     - the top's core registers, split evenly
   * - ``scan_in[18]``
     - ``clk_pt``
     - the two pass-through stages (340 flip-flops) and the domain's synchronizer

``scan_out`` follows the same numbering.
Shift runs in the ``shift`` mode at 25 MHz with ``scan_en`` high, which also opens every clock gate.
``scan_mode`` bypasses the reset synchronizers so that the tester controls the resets directly.
Chains are ordered by placement.

Power
-----

The partition grid is Metal1 rails, Metal5 straps and TopMetal1 straps, with its supply pins on TopMetal1.
Metal5 straps cross each SRAM's Metal4 supply pins.
The top adds TopMetal2 straps across the die, used for power alone, and its own Metal5 and TopMetal1 straps in the strip.
The top is fed at both ends of every TopMetal2 strap, and each partition where the top's TopMetal2 straps cross its TopMetal1 pins.

The static drop of a cell in a partition is the top's drop to the partition's pins plus the partition's own drop to the cell, since the two add.
The 3% limit per rail is therefore split into 1.5% for the top, up to the partition pins, and 1.5% for the partition, from its pins.

Approved cells
--------------

A script derives the approved list from the installed Liberty and LEF of the kit.
It removes the following cells:

* the delay cells (``sg13g2_dlygate4sd*``)
* every latch without the ``clock_gating_integrated_cell`` attribute, which keeps the clock gates
* the weakest and the 16x drive of ``inv``, ``buf``, ``ebufn`` and ``einvn``
* every combinational cell with four or more inputs (``and4``, ``or4``, ``nand4``, ``nor4``, ``a22oi``, ``a221oi``, ``mux4``)

The flow's don't-use list, its minimum buffer (``sg13g2_buf_2``), fill, tie and antenna cells all come from this list.
An audit checks every routed netlist and DEF at both levels.
Without four-input cells the add-subtract trees and replica selects are deeper than usual, which is why the weight select and the adder tree take a pipeline stage each.

Metal-only changes
------------------

A change that the spare cells can carry may be made on the frozen design's routed top, after its timing ECO, in the metal layers alone.
Its change list gives spare cells their functions and moves pins between nets.
Release 1.2 made the map refusal of section Replica SRAM bandwidth in this way on release 1.1, and release 1.3 carries it in the RTL.

Every such change has the top's limits and these targets of its own:

* No cell is added, removed, resized or moved, and the ports, pins and outline stay as they are.
* The base layers stay as they are, so only metal and via masks change.
* No net is routed again but those whose pins the change list moves, and every other net keeps its wires.

The partition is not touched.
Spare cells are taken from the groups nearest the logic that they join.
No wire or via of another net covers a spare cell's pin at either level, so any spare can be connected without moving another net.
