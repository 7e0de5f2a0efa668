Bench checks made exact
=======================

The top-level testbench (``tb/cor_tb.sv`` with ``tb/cor_tb_model.svh``) is written from *Dipladenia-COR
interface* and *Dipladenia-COR specification*. Several of its checks held the design only within a few words or a
few cycles: the FIFO drop rule within six words, map running within eight cycles of each edge, the two codes in
use at a map change only where a header happened to fall, and the resets at one fixed cycle each. We made these
checks exact where the interface gives the number, and had each new check fail once on a fault planted in a
scratch copy of the RTL. No RTL changed.

The figures below come from the bench step of sign-off on the RTL of the freeze
(``signoff run signoff/cor_top.toml --only design,bench``): 11 runs, all pass, ``bench_pass_latency`` 11,
``bench_map_cycles`` 16,384, 5.7 s of simulation in all.

What the bench now checks
-------------------------

- **FIFO drop rule.** The backpressure run holds ``res_ready`` low from pass 0 of map 0, so passes 0 to 7 fill
  the FIFO and pass 8 meets 512 outstanding words. From pass 9 on, ``res_ready`` takes exactly one more beat before
  each first write, and then nothing for 32 cycles, so the words outstanding at the ports (written less accepted)
  walk down from 456 one word a pass until a pass is kept. Map 1 then reaches one word above that threshold, the
  threshold itself, the threshold plus a whole pass (a full FIFO), one word below it, and the two again, with its
  beats taken at random. Every decision after such a settled stall must agree with one threshold, the run must
  locate it to the word, and it must lie between 449 and 454 outstanding words. On the frozen RTL the run makes 31
  such decisions, keeps passes with up to 452 words outstanding and drops them from 453, and drops 13 passes in
  all. ``DROP_COUNT`` is read once the gaps have shown and at the end.
- **Map running and the map sequence.** The scoreboard now follows the decoder's timing (a word is handled in the
  cycle after it transfers unless an earlier word, a commit or a full reply queue holds it) and so knows the cycle
  whose values each reply beat carries. Every map gets two probes, a ``STATUS`` header or a read-back of
  ``STATUS``, timed so that their value cycles fall at s_last + 2 or + 3 and at s_last + 16,459 or + 16,460,
  alternating from map to map. Map running must be 1 exactly from s_last + 3 through s_last + 16,459, and the
  sequence must step at s_last + 3. A beat whose value cycle is not known exactly is checked only where both hold
  over every cycle it may carry. Over the 11 runs the four edge cycles are seen exactly 12, 9, 7 and 9 times.
- **Two codes in use.** The errors run adds map 2 on code 2 back to back with map 1 on code 1, and moves
  ``CODE_SEL`` to code 3 in the cycle in which map 2's use of code 2 begins, so a header then meets only the codes
  that the generator holds. Single-word ``CODE_WRITE`` headers, each cut short by the next, are checked at
  s_last - 15 of map 2 (code 2 refused), at s_last - 4 to - 2 (codes 1 and 2 refused, code 0 taken) and at the
  last cycle of map 1's use and the one after (code 1 refused, then taken). A read of ``CODE_REFUSE_COUNT`` after
  each group must show the refusals that the interface gives.
- **Wraps.** The errors run ends with 65,538 aborts (``smp_start`` held high), 65,539 refused ``CODE_WRITE``
  headers that cut each other short and 65,539 dropped words, so ``ABORT_COUNT``, ``CODE_REFUSE_COUNT``,
  ``TRUNC_COUNT`` and ``WORD_DROP_COUNT`` pass 65,535 and must read back modulo 65,536. The config run writes and
  reads across address 0xFF to 0x00.
- **Resets.** The resets run is now three runs, at seeds 11, 12 and 13. Each resets the core alone at a random
  cycle of a map's unload, while the next interval is captured, a ``REG_WRITE`` word is in transfer and
  ``res_ready`` holds a result beat back. It then resets the pass-through alone at a random cycle, and both
  together at a random cycle of random traffic. Every reset lasts the minimum two cycles of its own clock.
  ``res_valid``, ``pkt_ready`` and ``pt_out`` must be 0 within 1 ns (0.5 ns for ``pt_out``) of their reset
  asserting. After each core reset a ``STATUS`` header goes in cycle e1 + 2 and must come back in e1 + 7, a start
  pair in cycle e1 must be ignored (``ABORT_COUNT`` stays 0) and an interval from e1 + 1 must run. The pass-through
  model checks that ``pt_in`` of e1 is dropped and that of e1 + 1 appears in e1 + 3.
- **First reply beat.** A reply whose header is handled at once, with nothing ahead of it on the stream, must come
  out exactly ``REPLY_FIRST_BEAT`` (5) cycles after its header, and no reply may come out earlier.

The bench also builds in about 20 s instead of about 4 minutes. The loops over a map's 2,048 words had constant
bounds, and Verilator unrolled them at every call site.

Planted faults
--------------

Each fault was planted in a scratch copy of ``rtl/``, the bench built against it and run, and the copy thrown away.
"Before" is the bench as it stood before these changes, run on the same scratch RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 12 40 20

   * - Planted fault
     - Unit
     - First message of the new check (run)
     - Before
   * - ``room`` when the FIFO holds 441 words or fewer, 7 below the rule
     - ``cor_result_buffer``
     - ``fifo.drop_threshold: map 0 pass 7 was dropped with 448 words outstanding, so with at most 448 in the FIFO``
       (backpressure)
     - passes
   * - FIFO count taken modulo 512, so a full FIFO takes another pass
     - ``cor_result_buffer``
     - ``fifo.drop_threshold: map 1 pass 1 was dropped with 64 words outstanding, ...`` (backpressure, after the
       pass kept on the full FIFO overwrote unread words)
     - passes
   * - map running falls a cycle late
     - ``cor_sequencer``
     - ``status.map_running: the beat shows 1 for cycle 66163 (s_last + 16460), value cycle exact`` (workload,
       edges, neg128, prefetch, errors, resets)
     - passes
   * - map running rises a cycle early
     - ``cor_sequencer``
     - ``status.map_running: the beat shows 1 for cycle 16937 (s_last + 2), value cycle exact`` (workload, errors)
     - passes
   * - the read-back of ``STATUS`` shows the map sequence a cycle late
     - ``cor_pkt_decoder``
     - ``status.map_sequence: the beat shows 1, not 2, for cycle 33322 (s_last + 3)`` (workload, config)
     - passes
   * - the previous map's code is never held (one code in use at a time)
     - ``cor_replica``
     - ``code_busy.overlap: CODE_REFUSE_COUNT is 5 after headers checked on the edges of code use, not 6`` (errors)
     - passes
   * - the previous map's code is freed a cycle early (22 cycles of overlap)
     - ``cor_replica``
     - ``code_busy.overlap: CODE_REFUSE_COUNT is 6 after headers checked on the edges of code use, not 7`` (errors)
     - passes
   * - the new map's code is held from a cycle late
     - ``cor_replica``
     - ``code_busy.overlap: CODE_REFUSE_COUNT is 3 after headers checked on the edges of code use, not 4`` (errors)
     - passes
   * - the register address stops at 0xFF
     - ``cor_pkt_decoder``
     - ``registers.wrap: CTRL past a wrap: expected 4000000000000000, seen 4000ff0000000000`` (config)
     - passes
   * - ``ABORT_COUNT`` saturates at 0xFFFF
     - ``cor_pkt_decoder``
     - ``registers.wrap: ABORT_COUNT past a wrap: expected 4000210000000007, seen 400021000000ffff`` (errors)
     - passes
   * - ``TRUNC_COUNT`` saturates at 0xFFFF
     - ``cor_pkt_decoder``
     - ``registers.wrap: TRUNC_COUNT past a wrap: expected 400024000000000b, seen 400024000000ffff`` (errors)
     - passes
   * - both synchronizers release a cycle early (one stage)
     - ``cor_reset_sync``
     - ``reset.pkt_ready_low: pkt_ready is high while the decoder is held in reset``, then
       ``reset.pt_first_cycle`` and ``reset.smp_first_cycle: ABORT_COUNT is 1 after a start pair in cycle e1 and an
       interval from e1 + 1, not 0`` (resets)
     - fails, ``reset.pkt_ready_low``
   * - both synchronizers release a cycle late (three stages)
     - ``cor_reset_sync``
     - ``reset.pkt_first_cycle: pkt_ready is low in the first cycle in which the packet port accepts a word``, then
       ``reset.pt_first_cycle: 4 cycles after the release, pt_out 0..., expected 2cee...`` (resets)
     - fails, ``reset.pkt_first_cycle``
   * - ``res_valid`` cleared at the next clock edge, not as the reset asserts
     - ``cor_result_buffer``
     - ``reset.async_clear: 1 ns after rst_core_n fell, res_valid is 1 and pkt_ready is 0`` (resets)
     - passes
   * - the pass-through stages cleared at the next ``clk_pt`` edge
     - ``cor_passthru``
     - ``reset.async_clear: 0.5 ns after rst_pt_n fell, pt_out is 3845...`` (resets)
     - fails, ``passthru.two_cycles``
   * - the pass-through drops its first word after a reset
     - ``cor_passthru``
     - ``reset.pt_first_cycle: 4 cycles after the release, pt_out 0..., expected 2cee...`` (resets)
     - fails, ``passthru.two_cycles``
   * - a reply leaves the queue a cycle late
     - ``cor_pkt_decoder``
     - ``replies.first_beat: a reply asked for in cycle 22629 came out in cycle 22634, not 22633`` (resets, the
       ``STATUS`` sent in cycle e1 + 2)
     - passes

With each fault removed the runs pass again.

Numbers the interface does not give
-----------------------------------

- **Words beyond the FIFO.** The interface says that words which have left the FIFO for the output registers no
  longer count, but not how many words those registers hold while ``res_ready`` is low. At the ports that number
  cannot be told from the threshold itself, so the bench locates the threshold on the outstanding words and
  requires only that it lie 1 to 6 words above 448 (``FIFO_MARGIN``). The frozen RTL holds 4. A threshold moved
  by one word is not caught: with ``room`` at 447 words the run passes and reports 451. The interface should give
  the number, and the bench would then hold the threshold to it.
- **The cycle whose values a reply beat carries.** The interface gives the first beat on ``res_*`` in cycle t + 5
  and says that a beat carries the values of the cycle before it enters the reply queue, but not which cycle that
  is. The bench takes t + 2 (``REPLY_VALUES``), the cycle after the header is handled, as the decoder's "takes the
  header at once and then queues one beat a cycle" reads. The map running and sequence checks rest on it.
- **When an abort or a refused map is counted.** The interface leaves this open, so a beat whose value cycles lie
  within 8 cycles (``EVENT_SLACK``) of an abort or a refused map does not check that count.
- **Settled stall.** The bench checks a drop decision exactly only when ``res_ready`` has taken nothing for the 32
  cycles before the pass's first write (``FIFO_SETTLE``), because the time the output registers take to refill
  after a beat is not given either. Other decisions keep the old check within six words.

Reply timing with the registered read-back select
-------------------------------------------------

The decoder's read-back select is registered before the reply queue, which moves the first beat of a ``STATUS``
or ``REG_READ`` reply from cycle t + 4 to t + 5 (e1 + 7 for the ``STATUS`` sent in e1 + 2 after a core reset). The
bench expects t + 5 (``REPLY_FIRST_BEAT``), and the starvation count of a waiting reply starts a cycle later with
it. The value cycle of a beat stays t + 2, so ``REPLY_VALUES`` is unchanged. On the RTL of the freeze, whose first
beat comes in t + 4, ``replies.first_beat`` fails in all 11 runs (132 beats), and no other check fails. This
change goes in with the RTL change, and the figures above are those of the bench before it.

Late code words
---------------

Release 1.2 refuses a map whose code still has a word in the generator's write buffer at its map start, not taken
by the port in that cycle. The ``reconfig`` run adds, after a core reset, the case ``late_code``: 13 back-to-back
intervals whose packet words go out at cycles that the model's cycle model of the packet port, the decoder's code
register, the write buffer and the SRAM port gives (``run_timed``). Each word's transfer cycle must match the model,
each map start's admission must agree with the scoreboard, and a refused map must show in ``MAP_REFUSE_COUNT``,
``STATUS`` and the missing results. The run has its own watchdog of 400,000 cycles and takes 280,125.

The edges, with rate 0.5 from phase 1 chip in all four velocities, no drift and maps back to back:

.. list-table::
   :header-rows: 1

   * - Case
     - Refused
     - Accepted
   * - one-word ``CODE_WRITE``, no earlier code word waiting
     - payload in s_last - 21, word taken in s_last + 6
     - payload in s_last - 22, word taken in s_last - 19
   * - three-word ``CODE_WRITE``, a word a cycle, two earlier words waiting
     - last payload in s_last - 27, word taken in s_last + 6
     - last payload in s_last - 28, word taken in s_last - 20

The same cycles with no map in generation are accepted, a word of another code refuses nothing (held code 1 with a
map on code 0, and held code 0 with a map on code 2), an interval that aborts after its map start counts no
refusal, and four different rates move the late word's write after pass 1's preload (taken in s_last + 48).

Each planted fault was run in a scratch copy. The bench before this case passes all 12 runs on the first four.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure in ``reconfig``
   * - release 1.1's RTL
     - ``MAP_REFUSE_COUNT`` expected 1, seen 0
   * - code compare inverted
     - the same
   * - held flag without the port's read
     - ``MAP_REFUSE_COUNT`` expected 2, seen 3 (interval 10)
   * - compare on bit 0 only
     - the same (interval 9)
   * - ``pkt_ready`` high only with the input buffer empty
     - ``model.transfer_cycle``
   * - an altered code in ``maps.hex``
     - ``model.agreement``

``signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`` passed with the case in: 99.76% of
lines (816 of 818) and 99.42% of branches, 27 of 30 mutants caught over all modules and 15 of 20 in control logic.
The one mutant drawn in the new logic (``code_sel[1]`` held at 1 in the compare) is caught by ``reconfig`` alone,
and the survivors are the earlier ones. The refused windows of the three-word case between s_last - 27 and
s_last - 23 come from a sweep of the model, of which only s_last - 27 and s_last - 28 ran on the RTL.

What is still open or unchecked
-------------------------------

- ``DROP_COUNT`` and ``MAP_REFUSE_COUNT`` are not taken past 65,535. That needs as many dropped passes or refused
  maps, hundreds of millions of cycles.
- The specification has no transfer between the two clocks, so there is no cycle of such a transfer in which to
  reset.
- Gate-level simulation was not rerun with these changes.

Coverage and mutants were rerun on the same RTL (``signoff run signoff/cor_top.toml --only coverage,mutants``): 99.75% of
lines and 99.42% of branches, 27 of 30 mutants caught over all modules and 15 of 20 in control logic, with the same
survivors as in the record "Mutant survivors".
