Dipladenia-COR interface
========================

The correlator ``cor_top`` takes samples from the four receive channels and configuration packets from the radar sequencer, and returns tagged results to the radar-cube writer, all on ``clk_core``.
The Doppler engine's write bus passes through on ``clk_pt``.
Each channel's capture and correlator is the hardened partition ``cor_chan``, which has its own ports.
The design, its clocks and its resets are described in *Dipladenia-COR specification*.
Figures are given for N = 4 (``LAGS_PER_PASS``), with the N = 2 value where it differs.

A cycle n is the interval between rising edges n and n + 1, and a register loaded at edge n is valid in cycle n.
A transfer on a valid/ready stream happens in a cycle in which both are high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 13 23 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Pin edge
   * - ``clk_core``
     - in
     - 1
     -
     - 115 MHz
     - north, upper channel mouth
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - north, upper channel mouth
   * - ``smp_valid``, ``smp_start``
     - in
     - 1 each
     - ``clk_core``
     - 3.5 ns input
     - south, lower channel mouth
   * - ``smp_data``
     - in
     - 64
     - ``clk_core``
     - 3.5 ns input
     - south, lower channel mouth
   * - ``pkt_valid``, ``pkt_data``
     - in
     - 1, 32
     - ``clk_core``
     - 4.8 ns input
     - north, upper channel mouth
   * - ``pkt_ready``
     - out
     - 1
     - ``clk_core``
     - 4.8 ns output, registered
     - north, upper channel mouth
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - ``clk_core``
     - 4.35 ns output, registered
     - north, upper channel mouth
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - 4.35 ns input
     - north, upper channel mouth
   * - ``clk_pt``
     - in
     - 1
     -
     - 125 MHz
     - west
   * - ``rst_pt_n``
     - in
     - 1
     - asynchronous
     -
     - west
   * - ``pt_in``
     - in
     - 170
     - ``clk_pt``
     - 3.6 ns input
     - west
   * - ``pt_out``
     - out
     - 170
     - ``clk_pt``
     - 3.6 ns output, registered
     - east
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func``
     - half period in ``shift``
     - west, beside ``pt_in``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - chain's clock
     - half period in ``shift``
     - west, beside ``pt_in``

Scan chains [4k+3:4k] belong to partition k, chains 16 and 17 to the top's ``clk_core`` registers and chain 18 to its ``clk_pt`` registers.
``scan_out`` is tied to 0 in the RTL and connected when the flow inserts the chains.

Scan test time
~~~~~~~~~~~~~~

Shift runs at 25 MHz in the ``shift`` mode, and we count the capture at the same rate.
Each chain unloads the previous response while it loads the next pattern, so a pattern takes as many shift cycles as the longest chain, and one capture cycle with ``scan_en`` low in which both clocks pulse once.
No path joins the two clock domains, so they capture in the same cycle, and ``scan_en`` switches within its half-period budget without an idle cycle.
The scan shift test of the netlists only shifts, and has no capture cycle.

The lengths below were counted in the routed netlists of the run *First full pass* (``6_final.v`` of the partition and of the top's base variant), by tracing each chain from ``scan_in`` to ``scan_out`` through its buffers.
The flow's stitching report and the scan shift simulation of those netlists give the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Clock
     - Flip-flops each
     - Flip-flops
   * - ``scan_in[4k+3:4k]``, partition k (16 chains)
     - ``clk_core``
     - 753
     - 12,048
   * - ``scan_in[16]``, top
     - ``clk_core``
     - 1,995
     - 1,995
   * - ``scan_in[17]``, top
     - ``clk_core``
     - 1,995
     - 1,995
   * - ``scan_in[18]``, top
     - ``clk_pt``
     - 342
     - 342
   * - all 19 chains
     -
     -
     - 16,380

The top's core chains set 1,995 shift cycles (scan shift check of the release run), so a pattern takes 1,996 cycles, or 79.84 us at 40 ns.
A test of n patterns takes 1,996n + 1,995 cycles, the last term unloading the final response.
The partition chains alone would take 754 cycles a pattern.
With the ports assigned as above, balancing gains nothing.
The two top core chains are already even, and no flip-flop can move to a partition chain or to chain 18 without crossing a level or a clock domain.

Samples
-------

``smp_data[16k+15:16k]`` carries the sample pair of channel k.
Within a pair, bits [7:0] are the earlier sample and bits [15:8] the later one.
Within a sample, bits [3:0] are I and bits [7:4] are Q, both 4-bit two's complement.

Capture intervals
~~~~~~~~~~~~~~~~~

An interval is P = 16 repetitions (32 at N = 2) of 1,024 sample pairs, one pair per cycle, 16,384 cycles in all.

* Outside an interval, a cycle with ``smp_valid`` = 1 and ``smp_start`` = 1 starts one, and its pair is pair 0 of repetition 0.
  ``smp_valid`` = 1 with ``smp_start`` = 0 is ignored there.
* Inside an interval ``smp_valid`` must be 1 in every cycle.
  A cycle with ``smp_valid`` = 0 aborts the interval.
* ``smp_start`` = 1 with ``smp_valid`` = 1 inside an interval aborts it and starts a new interval with that pair.
* ``smp_start`` is ignored in a cycle with ``smp_valid`` = 0.
* Every abort increments ``ABORT_COUNT``.
* The interval is complete after pair 1023 of the last repetition.
  The next interval can start in the following cycle.
* ``smp_data`` is ignored in every cycle that carries no pair of an interval.

Each partition has two banks.
After a core reset the capture bank is bank 0, and it changes after every completed interval.
An aborted interval leaves the capture bank as it was, so the next interval reuses it, and the aborted bank is never correlated.
A ``smp_valid`` drop on the last pair of an interval still aborts it, and no map runs for it.

The map of a completed interval runs when the settings copied at its map start have ``CTRL.run`` = 1 and name a loaded code with no word still on its way to the code SRAM (section Codes).

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Let s_last be the cycle in which the last pair of a completed interval is at ``smp_*``.
A pair at ``smp_*`` in cycle s reaches the partitions' ``cap_*`` inputs in cycle s + 2.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle or edge
   * - generator's map start, settings copied, map admitted or refused
     - cycle s_last - 16
   * - map accepted, map running rises, map sequence steps
     - edge s_last + 3
   * - map refused, ``MAP_REFUSE_COUNT`` increments
     - edge s_last + 4
   * - capture's last write into the bank
     - edge s_last + 6
   * - ``cor_start`` of pass p at the partitions
     - cycle s_last + 5 + 512p
   * - first read of the map (pass 0, word 0)
     - edge s_last + 7
   * - last read of pass p (edge 0 of the latency table)
     - edge s_last + 518 + 512p
   * - pops of partition k for pass p, one word a cycle
     - cycles s_last + 524 + 512p + 16k to s_last + 539 + 512p + 16k (at N = 2, eight cycles from s_last + 524 + 512p + 8k)
   * - first result beat of pass p on ``res_*``, without back-pressure
     - cycle s_last + 529 + 512p
   * - last read of the map
     - edge s_last + 16,390 (s_last + 6 + 65,536/N)
   * - last weight word of the map at the partitions
     - cycle s_last + 16,391 (s_last + 7 + 65,536/N)
   * - earliest first write of a later capture into the same bank
     - edge s_last + 16,392 (s_last + 8 + 65,536/N)
   * - last pop of the map, map running falls after it
     - cycle s_last + 16,459 (s_last + 11 + 65,536/N + 16N)

The figure ``pass_latency`` is the cycle of a pass's first result beat less the edge of its last read.
It is 11 without back-pressure, whatever replies are in flight, and the specification's limit is 13.
The first result beats of the maps of back-to-back intervals are 16,384 cycles apart (32,768 at N = 2).

The map start leads the first weights at the partitions by ``REP_LEAD`` (24) cycles, which places it 16 cycles before s_last.
It is therefore speculative.
The map start is decided by pair 16,365, at ``smp_*`` in cycle s_last - 18.
An interval that has taken that pair gets its map start even when it aborts in cycle s_last - 17 or s_last - 16, and one that aborts earlier gets none.
When the interval then aborts, the copied settings are discarded, a map that the copy would refuse is not counted, and the next interval copies again at its own map start.

Packets
-------

Each packet is a header word followed by its payload words.
Bit 31 is 1 in every header and 0 in every payload word, so a value wider than 31 bits cannot be sent, and no register is wider.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 31
     - marker
     - 1
   * - 30:27
     - sync
     - 4'b0101
   * - 26:24
     - opcode
     - see below
   * - 23:16
     - count
     - 1 to 255
   * - 15:8
     - address
     - first register or code SRAM word
   * - 7:1
     - reserved
     - 0
   * - 0
     - parity
     - the XOR of all 32 bits is 0

.. list-table::
   :header-rows: 1
   :widths: 8 17 25 50

   * - Opcode
     - Name
     - Payload
     - Action
   * - 1
     - ``REG_WRITE``
     - count words, value in [30:0]
     - writes registers address, address + 1, and so on (modulo 256), all together after the last word
   * - 2
     - ``REG_READ``
     - none
     - queues count read-back beats for address, address + 1, and so on (modulo 256)
   * - 3
     - ``CODE_WRITE``
     - count words, SRAM word in [15:0], bits [30:16] ignored
     - writes code SRAM words address to address + count - 1, word by word, unless refused at the header
   * - 4
     - ``STATUS``
     - none
     - queues one status beat, address ignored

A header is valid when the marker, sync, reserved bits and parity are right, the opcode is one of the four above, and the count is legal for it.
A count of 0 is never legal, ``STATUS`` needs a count of exactly 1, and a ``CODE_WRITE`` needs address + count - 1 of 255 or less.

Decoder
~~~~~~~

The decoder takes words through a two-word input buffer and handles at most one word a cycle.
When no earlier word waits in the buffer, a word that transfers in cycle t is handled in cycle t + 1.

* A header is checked against the codes in use in cycle t + 1.
* A ``REG_WRITE`` whose last word transfers in cycle t is visible in the shadow registers from cycle t + 3.
* The first beat of a ``STATUS`` or ``REG_READ`` reply is on ``res_*`` in cycle t + 5 when nothing else waits for the stream.

A word that waits in the buffer takes effect later by the cycles it waited.
After a core reset the decoder waits for a header.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Word received
     - Outcome
     - Counter
   * - waiting for a header, bit 31 = 0
     - dropped
     - ``WORD_DROP_COUNT``
   * - waiting for a header, invalid header
     - dropped
     - ``WORD_DROP_COUNT``
   * - waiting for a header, valid header
     - the packet starts. A ``REG_READ`` or ``STATUS`` packet is complete at its header.
     -
   * - inside a packet, bit 31 = 0
     - payload word. After the last one the packet is complete and the decoder waits for a header.
     -
   * - inside a packet, bit 31 = 1
     - the unfinished packet is discarded, and the word is then handled by the rows above
     - ``TRUNC_COUNT``

A discarded ``REG_WRITE`` commits nothing.
A discarded ``CODE_WRITE`` keeps the words already written and sets no loaded flag.
A refused ``CODE_WRITE`` is discarded in the same way when a header ends it early, and it then counts in both ``CODE_REFUSE_COUNT`` and ``TRUNC_COUNT``.
A packet with more payload words than its count costs only the extra words, which are dropped while the decoder waits for the next header.
A damaged header costs only its own packet, since its payload words are dropped one by one.
Payload words carry no check, so a damaged value with bit 31 still 0 is used as it is.

The decoder stalls, and handles no word, in these cases:

* While it generates the beats of a ``REG_READ`` or ``STATUS`` reply.
  The header is taken at once, and the decoder then queues one beat a cycle while the four-beat reply queue has room, and stops in mid-reply while the queue is full.
  The queue holds four selected beats that have not yet reached ``res_data``, the one in the select register included.
  It handles its next word in the cycle after it selects the last beat.
* For one cycle after the last word of each ``REG_WRITE``, so that a following ``CODE_WRITE`` header sees the new ``CODE_SEL``.
* While it holds a code word that the replica generator cannot take yet, because the generator's one-word write buffer still holds the previous one.
  The code SRAM takes at most one word every two cycles, and fewer while the generator reads, so a ``CODE_WRITE`` payload sent one word a cycle meets back-pressure after its first few words.

``pkt_ready`` is low during a core reset and until the synchronizer releases the decoder (*Dipladenia-COR specification*, section Resets).
After that it is registered, and it is high in cycle n + 1 exactly when w + r - h is at most 1, where

* w is the number of words that transferred before cycle n and were not handled before cycle n (0 to 2),
* r is 1 when ``pkt_ready`` is high in cycle n, whether or not a word transfers in that cycle,
* h is 1 when the decoder handles a word in cycle n.

The register thus counts a word in every cycle in which ``pkt_ready`` is high.
At most two words wait, and a word that has transferred is never lost to back-pressure.
While the decoder handles a word every cycle, a word can transfer in every cycle.
While it stalls with one word waiting and ``pkt_valid`` is low, ``pkt_ready`` is high in every second cycle although no word is taken.
A word offered in one of those cycles is taken, and ``pkt_ready`` then stays low until the decoder handles a word.
For example, with ``res_ready`` low, a ``REG_READ`` header of count 8 that transfers in cycle 100 and a ``STATUS`` header that transfers in cycle 101 leave ``pkt_ready`` at 1 in cycle 102 and then 0, 1, 0, 1 from cycle 103 on.

Registers
---------

All registers reset to 0.
Read-write registers form the shadow set, which packets write and the generator copies at each map start.
A write to a read-only or unmapped address is ignored and the packet is still good.
A write keeps the register's own bits, and a read-back returns them with every other bit 0.
An unmapped address reads 0.

.. list-table::
   :header-rows: 1
   :widths: 13 21 7 17 42

   * - Address
     - Name
     - Access
     - Bits
     - Function
   * - 0x00
     - ``CTRL``
     - rw
     - [0] run
     - maps run while 1
   * - 0x01
     - ``CODE_SEL``
     - rw
     - [1:0]
     - code of the next map
   * - 0x10 + 4v
     - ``PHASE_v``
     - rw
     - [30:0]
     - start phase of velocity v, 10 integer and 21 fraction bits of chips
   * - 0x11 + 4v
     - ``RATE_v``
     - rw
     - [30:0]
     - start rate, 31 fraction bits of chips per sample
   * - 0x12 + 4v
     - ``DRIFT_v``
     - rw
     - [15:0]
     - rate change per sample, two's complement, in 2\ :sup:`-31` chips per sample per sample
   * - 0x20
     - ``STATUS``
     - ro
     - [3:0], [4], [7:5]
     - code loaded flags, map running, map sequence
   * - 0x21
     - ``ABORT_COUNT``
     - ro
     - [15:0]
     - intervals aborted
   * - 0x22
     - ``DROP_COUNT``
     - ro
     - [15:0]
     - passes dropped at the FIFO
   * - 0x23
     - ``WORD_DROP_COUNT``
     - ro
     - [15:0]
     - words dropped while waiting for a header
   * - 0x24
     - ``TRUNC_COUNT``
     - ro
     - [15:0]
     - packets ended by a header before their last payload word
   * - 0x25
     - ``CODE_REFUSE_COUNT``
     - ro
     - [15:0]
     - ``CODE_WRITE`` packets refused
   * - 0x26
     - ``MAP_REFUSE_COUNT``
     - ro
     - [15:0]
     - maps refused because their code was not loaded, or still had a word waiting for the code SRAM at the map start

Velocity v runs from 0 to 3.
Counters wrap at 16 bits.
A read-back or status beat carries the values of the cycle in which the decoder selects it, and it is on ``res_*`` three cycles later at the earliest.
Beat k (from 0) of a reply whose header transfers in cycle t is selected in cycle t + 2 + k when no word waits ahead of the header and the reply queue has room, and it is on ``res_*`` in cycle t + 5 + k at the earliest.
For a read-write register that is the shadow value, not the copy that a running map uses.
A packet word that counts in ``WORD_DROP_COUNT``, ``TRUNC_COUNT`` or ``CODE_REFUSE_COUNT`` is always seen by a ``REG_READ`` or ``STATUS`` that follows it on the stream.
``ABORT_COUNT`` counts an abort from cycle a + 3, where a is the cycle in which the aborting ``smp_*`` values are at the ports, and ``DROP_COUNT`` counts a dropped pass from cycle w + 2, where w is the cycle of its first write.
A beat selected in the cycle in which an abort, a drop or a refused map is first counted may carry the value before or after that count.

The map sequence is the number of maps run since the last core reset, modulo 8.
It steps when a map is accepted, at edge s_last + 3, and a map's tag carries the value from before its own step.
Map running is 1 from that edge through the cycle of the map's last pop (section Timing at the ports).
When maps run back to back it stays 1, since the next map is accepted before the previous one's last pop.

Map start and settings
~~~~~~~~~~~~~~~~~~~~~~

A ``REG_WRITE`` is staged as its words arrive and moves into the shadow registers at once after its last word, so no map sees part of a packet.

At the generator's map start the settings of the next map (``CTRL.run``, ``CODE_SEL``, the loaded flag of that code, and ``PHASE_v``, ``RATE_v``, ``DRIFT_v`` of all four velocities) are copied once, before the generator's first code prefetch read, and the map is admitted or refused (section Codes).
That copy serves the prefetch, the whole map and the code-write check, and packets committed later apply to the map after it.
The copy takes the shadow registers as they stand in cycle s_last - 16.
At the ports, a ``REG_WRITE`` whose last word transfers in cycle s_last - 19 or earlier, with no word waiting before it, therefore applies to the map of the interval ending in s_last, and one whose last word transfers later applies to the next map.

The generator starts at every map start, even for a map that is refused or has ``CTRL.run`` = 0, and only the sequencer decides whether the map is correlated.
A map start that comes while an older map is still being generated cuts the older map at the new map's first weight word, 24 cycles after the start.
Between back-to-back intervals the older map has sent its last word by then, so only a map that an abort made unused is cut.

Codes
~~~~~

The code SRAM holds four codes of 1,024 chips, one bit a chip.
Chip x of code c is bit (x mod 16) of word 64c + floor(x / 16).

The code copied at a map start is in use from cycle s_last - 15 until the map's last weight word reaches the partitions (section Timing at the ports).
This holds at every map start, also for a map that is refused or has ``CTRL.run`` = 0, and when the interval aborts and the map is never correlated.
A later map start cuts such an unused map, and its code is then free from the 24th cycle after that start, or from the cycle after its last weight word reaches the partitions if that comes first.
Back-to-back maps overlap, because the next map start comes 23 cycles before the previous map's last weight word.
When the two maps use different codes, both are in use for those 23 cycles.
The code named by the shadow ``CODE_SEL`` is also in use, since the next map will take it.

A ``CODE_WRITE`` is decided once, at its header, for the whole packet.
The header is refused when any code it touches (floor(address / 64) to floor((address + count - 1) / 64)) is in use.
A refused packet's payload is consumed and discarded, and ``CODE_REFUSE_COUNT`` increments.
An accepted packet writes all its words, even when a map starts before its last word, because no map start can take a code that it touches while it is open.
Its last word can still wait for the code SRAM after the packet ends, and a map that starts on the code too soon after it is refused (section Shared resources, row code SRAM).

Note that ``CODE_SEL`` resets to 0, so code 0 can only be written after ``CODE_SEL`` has been set to another code.

A code's loaded flag is set when the last word of an accepted ``CODE_WRITE`` that covers all 64 of the code's words enters the replica generator's write buffer, which can be some cycles before the word reaches the SRAM.
A count is at most 255, so one packet loads at most three codes.
A write that covers only part of a code, or that a header truncates, leaves the code's flag as it was, even though it may change some of the code's words.
Only a core reset clears the flags, because the SRAM's contents are then undefined.

When an interval completes and its copy has ``CTRL.run`` = 1, the map is refused in two cases:

* The copied code is not loaded.
* In the map start's cycle (s_last - 16) a word of the copied code waits in the replica generator's write buffer, and the code SRAM's port does not take it in that cycle because a velocity reads (section Shared resources, row code SRAM).

No pass runs, ``MAP_REFUSE_COUNT`` increments at edge s_last + 4 and the map sequence does not advance.
The next accepted map therefore carries the map sequence that the refused one would have had.
A loaded flag is set when the last word enters the write buffer, so a status beat can show the flag while that word still waits and a map on the code would be refused.
With ``CTRL.run`` = 0 no map runs and nothing is counted.

Replica
-------

Each velocity v has a code-phase NCO with 41-bit phase (10 integer and 31 fraction bits of chips) and 32-bit rate (1 integer and 31 fraction bits of chips per sample).
It restarts at every pass and runs over the 2,048 samples n of the pass, where sample n is sample m = n mod 4 of bank word k = floor(n / 4).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Definition
   * - phase(0)
     - ``PHASE_v`` x 2\ :sup:`10`
   * - rate(0)
     - ``RATE_v``
   * - phase(n + 1)
     - (phase(n) + rate(n)) mod 2\ :sup:`41`
   * - rate(n + 1)
     - (rate(n) + ``DRIFT_v`` sign-extended) mod 2\ :sup:`32`
   * - chip(n)
     - floor(phase(n) / 2\ :sup:`31`)
   * - straddle(n)
     - floor(((phase(n + 1) - 1) mod 2\ :sup:`41`) / 2\ :sup:`31`) differs from chip(n)
   * - lag of unit u = vN + j in pass p
     - pN + j, for j = 0 to N - 1
   * - weight of unit u for sample n
     - 0 if straddle(n), else +1 if bit (chip(n) - lag) mod 1,024 of the map's code is 0, and -1 if it is 1

A sample straddles a chip edge, and gets weight 0, only when the edge lies strictly inside its span from phase(n) to phase(n + 1).
A sample that starts exactly on an edge is weighted.
At rate 0.5 and phase 0, for example, no sample straddles.

Settings are legal when rate(n) stays in [0.125, 0.75) chips per sample (2\ :sup:`28` to 3 x 2\ :sup:`29` - 1) for all 2,048 samples of a pass.
Outside that range the weights are unspecified, but the block neither hangs nor locks up.

Results
-------

Every result, read-back and status reply leaves as one 64-bit beat, a 16-bit header in [63:48] and a 48-bit body in [47:0].

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Header field
   * - 63:62
     - kind, 2'b00 result, 2'b01 read-back, 2'b10 status (2'b11 is never sent)
   * - 61:60
     - channel, 0 in replies
   * - 59:58
     - velocity, 0 in replies
   * - 57:51
     - lag, 0 in replies
   * - 50:48
     - 0

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Body
   * - result
     - [47:40] tag, [39:20] I, [19:0] Q
   * - read-back
     - [47:40] register address, [39:32] 0, [31:0] value
   * - status
     - [47:44] code loaded flags, [43] map running, [42:40] map sequence, [39:32] ``DROP_COUNT[7:0]``, [31:24] ``ABORT_COUNT[7:0]``, [23:16] ``WORD_DROP_COUNT[7:0]``, [15:8] ``CODE_REFUSE_COUNT[7:0]``, [7:0] ``MAP_REFUSE_COUNT[7:0]``

I and Q are the 20-bit two's complement sums of one channel, velocity and lag over one pass.
The tag is the map sequence above the pass number.
At N = 4 the tag is {map sequence [2:0], pass [4:0]}.
At N = 2 it is {map sequence [1:0], pass [5:0]}.

A pass gives 64 result words (32 at N = 2), partition 0's first.
Word w of a pass belongs to channel floor(w / 4N) and unit u = w mod 4N, which is velocity floor(u / N) and lag pN + (u mod N).

Result stream order
~~~~~~~~~~~~~~~~~~~

* Result words leave in the order of their passes, and within a pass in the order above.
* Replies leave in the order in which their packets were decoded, and the beats of one ``REG_READ`` in address order.
* A beat on ``res_data`` stays, with ``res_valid`` high, until ``res_ready`` takes it.
* A result has priority.
  A reply takes a beat only when no result word is ready.
* While a reply waits, the block counts the result beats accepted.
  Once 64 have been accepted, the oldest reply takes the next beat, and the count starts again from 0.
  The count is also 0 while no reply waits.
  Under sustained results a reply therefore leaves at least once in 65 beats.

Result FIFO
~~~~~~~~~~~

The FIFO decides at each pass's first write whether the whole pass fits.
The pass is dropped when the two banks hold more than 448 of their 512 words (480 at N = 2) in the cycle of that write.
None of its words is then written, and ``DROP_COUNT`` increments.
Words read out of the banks no longer count.
Up to four words wait after the banks, in their output registers, a skid register and ``res_data``, and a reply in ``res_data`` is one of the four.

At the ports, the pass whose first write is in cycle w (s_last + 525 + 512p) is therefore dropped when more than 452 result words (484 at N = 2) of earlier passes that were not dropped have not been accepted by the end of cycle w - 2.
A reply in ``res_data`` in cycle w - 1 counts as one more word.
A pass is never written in part, and later passes keep their own pass numbers, so a dropped pass shows as a missing pass number.

Pass-through
------------

``pt_out`` in cycle t + 2 of ``clk_pt`` is ``pt_in`` of cycle t.
The bus has no valid signal, and ``pt_out`` is 0 from a pass-through reset until the first word carried after it.

Shared resources
----------------

Where two requests can meet on one resource, the table gives the outcome as seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests that meet
     - Outcome
   * - code SRAM
     - the generator's reads and a packet's code write
     - The reads win. The generator's one-word write buffer holds a code word until a cycle in which no velocity asks for a read, the port takes at most one word every two cycles, and the decoder stalls while it holds the next word behind a full buffer.
       The port takes a write in cycle c, and the SRAM holds the word from edge c + 2.
       Within a map, which cycles the velocities read in is free, within the bounds below.
       From the last pass's first weight word at the partitions, cycle s_last + 15,880 (s_last + 32,264 at N = 2), a word waits at most four cycles, unless a later map start comes first.
       From the cycle after a map start the port reads in every cycle until pass 0's preload is in, cycle s_last + 4 at the earliest, and pass 1's preload starts in cycle s_last + 7.
       A word still in the buffer after cycle s_last - 16 is therefore taken in cycle s_last + 5 or s_last + 6 if the port is free in one of them, and otherwise after pass 1's preload, still within pass 0.
       For the code that the map starts on, the only word that can still wait is the last code word that the decoder handled before the ``REG_WRITE`` of ``CODE_SEL`` that selected the code, and it can only wait in the generator's buffer.
       When that word is in the buffer in cycle s_last - 16 and the port does not take it in that cycle, the map is refused (section Codes), because pass 0's preload would read the word's old contents.
       The map is refused whether or not its preloads would read that word.
       A word that the port takes in cycle s_last - 16 reaches the SRAM before every preload read, and a word of another code refuses nothing.
       For example, with back-to-back intervals, the previous map on code 0, code 1 loaded, and rate 0.5, phase 1 chip and no drift in all four velocities of both maps, the port reads in cycles s_last - 26 to s_last - 23 and in every cycle from s_last - 18 to s_last + 5.
       A one-word ``CODE_WRITE`` of word 127 whose payload transfers in cycle s_last - 21, followed by a ``REG_WRITE`` of ``CODE_SEL`` = 1 whose last word transfers in cycle s_last - 19, puts the word into the buffer in cycle s_last - 18, and the map is refused.
       Its pass 0 preload would have read the word at edge s_last - 12, and the port takes the word in cycle s_last + 6.
       With the payload in cycle s_last - 22 the port takes the word in cycle s_last - 19, and the map runs.
       With the ``REG_WRITE``'s last word in cycle s_last - 18 the map runs on code 0, and the word of code 1 that still waits refuses nothing.
       When a three-word ``CODE_WRITE`` is sent instead, a word a cycle with the ``REG_WRITE`` right behind it, two earlier code words wait as the last one transfers.
       With the last payload word in cycle s_last - 27 the map is refused (the port takes the word in cycle s_last + 6), and with it in s_last - 28 the map runs (the word is taken in cycle s_last - 20).
       To avoid refused maps, the last payload word of a ``CODE_WRITE`` must transfer at least 22 cycles before the map start that takes its code, in cycle s_last - 38 or earlier.
       When no earlier code word still waits for the code SRAM as it transfers, 7 cycles are enough (cycle s_last - 23).
       A map can be refused only when that word transfers in cycles s_last - 37 to s_last - 21, and with no earlier code word waiting only in s_last - 22 or s_last - 21.
       *Dipladenia-COR specification*, section Replica SRAM bandwidth, derives these figures.
   * - capture bank at a hand-over
     - the capture's writes and the correlator's reads
     - They never meet. The correlator's first read comes one cycle after the capture's last write, and its last read two cycles before the next capture's first write into the bank.
   * - capture bank during capture
     - a word's read and another word's write
     - They never meet, since the top's pair order puts reads and writes on edges of opposite parity (section Capture timing).
   * - FIFO bank
     - a write and a read in the same bank and cycle
     - The write wins and the read waits one cycle, which leaves an odd count. No word is lost or reordered, and the unload from the partitions never waits.
       While words are leaving, ``res_valid`` is low for one cycle three cycles after the meeting.
       A meeting happens whenever a read is due while a pass is written (64 cycles from its first write, 32 at N = 2) and the FIFO holds an even number of words.
       That is the case when the pass's first write finds an even count while earlier words still leave, and after ``res_ready`` has been low with ``res_valid`` high for an odd number of cycles during the writes.
       In the second case ``res_valid`` is low in the fifth cycle after the last of those cycles, if the pass is still being written two cycles after it.
       A reply beat that takes the place of a waiting result counts as one such cycle, the cycle before the reply is on ``res_*``.
       Such a cycle, or a stall that ends in the eight cycles before the pass's first write w, can move the idle cycle of a meeting at that write from w + 3 to w + 4 or w + 5.
   * - FIFO space
     - a pass's first write and a full FIFO
     - The whole pass is dropped and counted, at the threshold given in section Result FIFO.
   * - output beat
     - a ready result and a waiting reply
     - The result wins, except that a reply takes the next beat once 64 result beats have been accepted while it waited.
       A reply waits from the cycle before the one in which it would reach ``res_*`` on an idle stream, and each beat of a ``REG_READ`` waits on its own.
       Without back-pressure, a reply that would reach ``res_*`` in a cycle from a pass's first result beat to its last leaves in the cycle after the last beat.
       One due in the cycle before the first result beat leaves then, and the pass is not delayed.
   * - shadow registers
     - a packet's commit and the generator's map start
     - A packet committed before the map start applies wholly to that map, and one committed after it wholly to the next.
   * - code words
     - a ``CODE_WRITE`` and a map start
     - The header decides for the whole packet. An accepted packet completes, and a refused one writes nothing. The last word of an accepted packet can still wait for the SRAM at a later map start on the same code, and that map is then refused (row code SRAM).
   * - reply queue
     - a ``REG_READ`` or ``STATUS`` reply and a full queue
     - The header is taken, and the decoder stalls in mid-reply until the whole reply has entered the queue.
   * - register values
     - a ``REG_WRITE`` or ``CODE_WRITE`` and a later ``REG_READ`` or ``STATUS`` on the stream
     - The reply shows what the earlier packet wrote, including a loaded flag that a ``CODE_WRITE`` set, because the decoder takes no word in the cycle after a commit, and none while it holds a code word behind the generator's full write buffer.
   * - counters and map status
     - a read-back or status beat selected in the cycle in which an abort, pass drop, map refusal or map acceptance is first counted or shown (sections Registers and Timing at the ports)
     - The order is free. The beat may show the counter, map running and map sequence from before or after the event.

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously, and the cycle in which a reset falls is already a reset cycle.
A port that the reset clears transfers nothing in that cycle.
The first transfer after each reset is given in *Dipladenia-COR specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Ports
     - Outcome
   * - ``rst_core_n``
     - ``smp_*``
     - The interval in progress ends and is not counted, since ``ABORT_COUNT`` clears.
   * -
     - ``pkt_*``
     - ``pkt_ready`` falls with the reset, so a word offered in that cycle is not taken. Words already taken, the open packet with its staged writes and a code word still waiting for the code SRAM are lost without a count.
   * -
     - ``res_*``
     - ``res_valid`` falls with the reset, so the beat on ``res_data`` is not transferred even with ``res_ready`` high. Every result not yet accepted, in the partitions, the FIFO or the output registers, and every queued reply is lost.
   * -
     - partition ports
     - The partitions' ``rst_core_n`` falls in the same cycle, so ``acc_valid`` falls and the accumulators and unload registers clear. The top registers that drive ``cap_*``, ``cor_*``, ``rep_weight`` and ``acc_pop`` clear with them.
   * -
     - ``pt_*``
     - No effect. ``pt_out`` in cycle t + 2 of ``clk_pt`` stays ``pt_in`` of cycle t.
   * - ``rst_pt_n``
     - ``pt_*``
     - ``pt_out`` falls to 0 with the reset, and the two words in the stages are lost.
   * -
     - ``smp_*``, ``pkt_*``, ``res_*``
     - No effect.

Partition ports
---------------

``cor_chan`` is hardened once and placed four times.
Every input comes from a top register and every output from a partition register.
``cap_*`` and ``rep_weight`` are registered at the boundary, and ``acc_data`` comes from the head of the unload register, all on the ungated clock.
``cap_*`` and ``cor_*`` also reach the bank-control registers through about five logic levels, and ``acc_pop`` drives the unload shift directly (*Dipladenia-COR specification*, section Port budgets).
``rst_core_n`` comes from the top's synchronizer, so the partition takes its first input in the cycle after it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 63

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``cap_valid``
     - in
     - 1
     - a sample pair of an interval is present
   * - ``cap_index``
     - in
     - 10
     - pair index in the repetition, bits [9:1] the word and bit 0 the pair within it
   * - ``cap_first``
     - in
     - 1
     - the pair belongs to repetition 0, which writes without reading
   * - ``cap_bank``
     - in
     - 1
     - bank being captured
   * - ``cap_data``
     - in
     - 16
     - the channel's sample pair
   * - ``cor_start``
     - in
     - 1
     - one-cycle pulse, a pass starts
   * - ``cor_bank``
     - in
     - 1
     - bank to correlate, sampled only with ``cor_start``
   * - ``rep_weight``
     - in
     - 128 (64 at N = 2)
     - weights, unit u and sample m in bits [2(4u + m) + 1 : 2(4u + m)]
   * - ``acc_pop``
     - in
     - 1
     - the top takes the head word in this cycle
   * - ``acc_valid``
     - out
     - 1
     - the unload register holds words
   * - ``acc_data``
     - out
     - 40
     - head word {I[19:0], Q[19:0]}
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable and scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains

A weight is 2'b00 for 0, 2'b01 for +1 and 2'b11 for -1.
2'b10 is never sent, and a unit treats it as 0.

Capture timing
~~~~~~~~~~~~~~

Word k of a bank holds samples 4k to 4k + 3 of the repetition.
Sample m is in bits [16m + 15 : 16m], I in the lower byte and Q in the upper byte, both 8-bit two's complement.
Pair 2k gives samples 4k and 4k + 1, and pair 2k + 1 gives samples 4k + 2 and 4k + 3.

The capture treats each pair at ``cap_*`` with ``cap_valid`` = 1 by its own ``cap_index``, ``cap_bank`` and ``cap_first``, and checks nothing across pairs:

* A pair 2k in cycle t with ``cap_first`` = 0 reads word k of its ``cap_bank`` at edge t + 2.
  That bank's output register loads the word at edge t + 3 and keeps it until the bank's next read, by the capture or the correlator.
  With ``cap_first`` = 1 the pair reads nothing.
* A pair 2k + 1 in cycle t writes word k of its own ``cap_bank``.
  The sum is registered at edge t + 3 and written at edge t + 4.
* Each component of the written word is min(127, max(-128, old + sample)).
  Samples 4k + 2 and 4k + 3 come from pair 2k + 1.
  Samples 4k and 4k + 1 come from ``cap_data`` of cycle t - 1 when ``cap_valid`` was 1 in that cycle, whatever that pair's index, bank or ``cap_first``, and otherwise from an earlier value that the partition still holds.
  old is 0 when pair 2k + 1 has ``cap_first`` = 1, and otherwise it is the output register of its bank, which holds the word of that bank's last read at edge t + 1 or earlier.

The top sends pair 2k + 1 in the cycle after pair 2k, with the same ``cap_bank`` and ``cap_first``, and every interval starts at pair 0.
Each word is therefore the sum of its own two pairs and the word read for it, and an interval that aborts after pair 2k writes nothing for word k.
A write already decided is never cancelled.
Pairs sent in another order can put a capture read and a capture write on one edge of a bank.
The write then takes the address, and the read returns the word being written.

Correlation timing
~~~~~~~~~~~~~~~~~~

For ``cor_start`` in cycle t, with ``cor_bank`` valid in the same cycle (it is ignored in every other cycle):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle or edge
   * - bank reads word k (k = 0 to 511)
     - edge t + 2 + k
   * - ``rep_weight`` for word k at the ports
     - cycle t + 3 + k
   * - accumulators load word 0's contribution, then add each later word
     - from edge t + 7
   * - sums final
     - edge t + 518
   * - unload register copies all 4N pairs, ``acc_valid`` rises, ``acc_data`` shows unit 0
     - edge t + 519
   * - the top pops partition k, one word a cycle
     - cycles t + 519 + 16k to t + 534 + 16k (t + 519 + 8k to t + 526 + 8k at N = 2)

Each cycle with ``acc_pop`` = 1 and ``acc_valid`` = 1 moves the head to the next unit at the next edge.
After 4N pops ``acc_valid`` falls.
``acc_pop`` is ignored while ``acc_valid`` is 0.
The copy wins over a pop in cycle t + 518, the cycle before it, and that pop is lost.
Passes run back to back with ``cor_start`` every 512 cycles, and the top pops all 4N words within the pass, so the unload register is empty before the next copy.
The top never starts a pass on the bank being captured.
At the partition ports alone, a pass on the bank being captured meets the capture at the bank's single port.
The capture's read or write wins the address, and the correlator's read at that edge returns the capture's word or the word being written, so the pass's sums are unspecified.
A ``cor_start`` while a pass still reads restarts the read at word 0, and the interrupted pass never reaches the unload register.
