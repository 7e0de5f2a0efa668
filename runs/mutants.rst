Mutant survivors
================

Sign-off's mutation step draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 26 and 14 of them. We ran ``signoff run signoff/cor_top.toml -j 2 --only design,bench,mutants`` on the frozen
RTL at commit ``7406568``. The step passed in 1,308 s with 27 of 30 and 15 of 20 caught, two mutants set aside by
sign-off's own rule and one proved equivalent by it. The same eight mutants survived as in the CI run:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Register or net
     - Change
   * - 16
     - ``u_replica.u_code_ram.read_data``
     - never reset (``rtl/cor_code_ram.sv:35``)
   * - 22
     - ``u_chan0.g_unit[12].u_unit.load``
     - never reset (``rtl/cor_unit.sv:61``)
   * - 29
     - ``u_chan0.g_unit[10].u_unit.acc_i``
     - never reset (``rtl/cor_unit.sv:76``)
   * - 93
     - ``u_chan1.u_capture.g_port[0].correlator_read``
     - the bank compare stuck at 1, so port 0 reads for the correlator whatever bank it reads
       (``rtl/cor_capture.sv:147``)
   * - 94
     - ``u_result.pin_word[1]``
     - loads the bank's output in every cycle, not only after a read (``rtl/cor_result_buffer.sv:132``)
   * - 96
     - ``u_chan1.u_unload.acc_valid``
     - never clears (``rtl/cor_unload.sv:91``)
   * - 101
     - ``u_replica.g_velocity[1].u_prefetch``, buffer 1, slot 4
     - takes the refill word at every shift with a fill, whatever the fill level (``rtl/cor_prefetch.sv:72``)
   * - 103
     - ``u_replica.pass_next``
     - ignores ``map_start`` (``rtl/cor_replica.sv:53``)

Sign-off gives up its own equivalence proof of a mutant after about a minute, which is not enough on this design,
and it does not read ``formal/``. These eight therefore stay survivors in its count whatever is proven below, and its
step passes without them.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Number
     - Outcome
     - Check (``formal/``)
     - Engine, run time
   * - 16
     - proven
     - ``code_ram_read_data``: ``cor_replica``, all inputs free
     - smtbmc yices, k-induction, 308 s
   * - 22
     - proven
     - ``unit_load``: ``cor_unit``, all inputs free
     - abc pdr, 2 s
   * - 29
     - proven
     - ``unit_acc_i``: ``cor_chan``, all inputs free
     - smtbmc yices, k-induction, 553 s
   * - 93
     - proven
     - ``capture_read_bank``: ``cor_chan`` with the capture stream that ``sequencer_cap_stream`` proves of
       ``cor_sequencer``, ``scan_en`` low
     - smtbmc yices, k-induction, 232 s and under 1 s
   * - 94
     - proven
     - ``result_pin_word``: ``cor_result_buffer``, all inputs free
     - abc pdr, 13 s
   * - 96
     - proven
     - ``unload_acc_valid``: ``cor_chan`` with the pops that ``unload_pop`` proves of ``cor_top`` (``scan_en`` and
       ``scan_mode`` low there)
     - smtbmc yices, k-induction, 413 s and 2 s
   * - 101
     - proven
     - ``prefetch_shifted``: ``cor_replica`` with free NCO steps, the filled window that ``prefetch_supply`` proves
       and the map starts that ``replica_map_start`` proves, see "The prefetch survivor"
     - smtbmc yices, k-induction, 62 s, 33 s and 1 s
   * - 103
     - proven
     - ``replica_pass_next``: ``cor_replica`` with the map start spacing that ``sequencer_map_start`` proves of
       ``cor_sequencer``
     - smtbmc yices, k-induction, 270 s and under 1 s

The times are from one run of ``make formal CPUS=12,13 -j2`` at commit ``08da6b3``, which took 15 minutes on two
cores, except those of 101, which come from single sby runs on CPUs 12 to 14 in the work tree after that commit.
Every proof has a limit of 20 minutes, and the target fails unless every proof reports PASS.

Search for a test
-----------------

We first looked for a stimulus within the specification that shows each survivor at a port of ``cor_top``, and found
none. No directed test was added for the first draw. These scratch runs were made and not kept:

- Sign-off's compiled mutant bench with each survivor switched on, over the four randomized runs (``backpressure``,
  ``config``, ``errors``, ``resets``) with seeds 1 to 12: 384 runs, all BENCH PASS.
- For 101, three model cases with all four velocities at the top of the legal rate range (``RATE`` one LSB below
  0.75 chips a sample, drifts up to 4,096, phases across code word boundaries) and two at 0.87 to 1.0 chips a
  sample, above it. The original RTL and the mutant ran the same stimulus, and all 2,056 result and reply beats of
  each case were compared. They were identical in every case, and the three legal cases matched the reference model.

How the proofs are built
------------------------

- ``formal/mutate.py`` writes each proof's mutated copy into ``build/formal/NAME/mutant.sv`` at every run. It copies
  the modules from the proof's unit down to the mutated one from ``rtl/`` under the name ``NAME_mutant``, applies
  sign-off's mutation as a text edit, and stops when the text to change is not found exactly once, so that an RTL
  change cannot leave a stale copy behind. The copy is generated, says so in its first line, and is not committed.
  Mutant 29 is switched on in unit 10 alone, its Q twin of the later draw in unit 1 alone, 93 in port 0 alone and
  94 in bank 1 alone, as sign-off drew them. A proof on ``cor_chan`` covers every partition, since the four are the
  same module and the proof's inputs are free or proven for all four.
- Each ``formal/NAME.sv`` holds the original unit and the mutated copy on shared inputs and asserts that their outputs
  are equal in every cycle. To make the proof inductive it also asserts that every register which the mutant leaves
  alone is equal in both copies (generated from Yosys's register list into ``equal.svh``), and a few relations that
  say where the copies may differ. These are assertions, so they are proven with the outputs and assumed nowhere.
- Both copies start in reset from one power-up state. The registers that may differ start free, so a register that
  the mutant never resets powers up at any value. After the first cycle every input, the resets included, is free
  unless it is named below.
- An SRAM is a model whose output register takes a free value at every read, write-through included, and holds
  otherwise. Contents are not modelled, so a proof holds for any contents. Each proof asserts that both copies write
  the same words, and assumes that two reads of one address in one cycle return one value.
- Clock gates are the cell's latch function, and proofs of units with gated clocks run with ``multiclock on``, so
  that every gated register sees its own clock as the RTL has it.
- Where a proof needs a property of the unit's inputs, the property is proven as an assertion on the unit that drives
  them, with the same monitor text (``map_start_spacing.svh``, ``cap_stream.svh``), and assumed only in the mutant's
  proof.
- ``scan_en`` is held low in ``capture_read_bank`` and ``unload_pop``, and ``scan_mode`` in ``unload_pop``, because
  both are static low in the functional mode, as sign-off's own mutation analysis also holds them. This is a mode
  condition and not a proven property. With ``scan_en`` high every clock gate opens, so the bank output registers load
  in every cycle and the unload count no longer follows the pops. The other proofs leave both free.
- Every assumption can be met by some input in every state (no map start, no capture pair, no pop, equal SRAM
  values), so no proof can pass on a dead end.
- The proofs of 101 read ``formal/nco_free.sv`` in place of ``rtl/cor_nco.sv``. It keeps the NCO's window start and
  offset logic and makes the word step (0 to 3 chips, every value of the NCO's 2-bit field), the sample steps and the
  straddles free in every cycle. It therefore covers the NCO at every rate and drift, legal or not, and the proofs
  need no assumption on the settings. In ``prefetch_shifted`` both copies see the same free values.
- ``prefetch_supply`` runs on a clock that toggles at every step (``formal/step_clock.v``). Every input is free in
  every step, so no behaviour of the single clock is lost, and the induction needs no steps in which the clock
  stands still.

Why each survivor changes nothing
---------------------------------

- 16: the read register differs from the original's only from a reset until the first edge after it, and no code read
  is in flight then, so the prefetch never takes it.
- 22: the load flag differs only from a reset until the first correlator edge, while the adder tree's last stage and
  the sums are 0, so loading and adding give the same sum.
- 29: the I sum of unit 10 differs from a reset until the first word of a pass loads it. Until then nothing is copied
  to the unload register, and while a pass is read its first word is on its way, one stage behind the read address.
  The same holds for the Q sum of unit 1 (6 in the later draw).
- 93: the extra reads of bank 0 come only while the correlator reads bank 1, in cycles that the capture leaves free.
  The bank's output register then differs only until the next read of bank 0 by the correlator or the capture, which
  reloads it before its next use, because the second pair of a word always follows the first in the next cycle.
- 94: the bank 1 pin register differs only from a reset until the next read of bank 1, while it holds no word, and
  the skid register only while it is empty.
- 96: the mutant's ``acc_valid`` is high whenever the original's is, and the top pops a partition only while it is
  high, so every shift and every other register agree. ``unload_pop`` proves the top's own assertion with the packet
  decoder, replica generator, result buffer and pass-through cut out (their outputs free, which only widens what is
  checked), and the script of ``unload_acc_valid`` checks that ``cor_top`` reads ``acc_valid`` nowhere else, so
  ``acc_valid`` is left out of the partition's compared outputs.
- 101: the extra refill words land only in slots at or above the fill level of buffer 1, and the window of velocity
  1 reads only filled slots, because the buffer always holds its next words in time (see "The prefetch survivor").
- 103: the generator runs its last pass of a map by the time that the next map start can come, 16,366 cycles after
  the previous one, and in the last pass the condition is already false, so the dropped ``map_start`` term never
  counts.

The prefetch survivor
---------------------

Mutant 101 (102 in the later draw) writes only slots at or above the fill level of buffer 1 of velocity 1, and the
code window reads such a slot only when the prefetch has run dry. The proof is in three parts, each on ``cor_replica``
with the NCO model above:

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Proof
     - Statement
     - Result
   * - ``replica_map_start``
     - A map start that the sequencer spaces (``map_start_spacing.svh``) finds the generator idle, or in pass 31 at
       word 474 or later (``map_start_tail.svh``).
     - PASS, smtbmc yices, k-induction, 1 s
   * - ``prefetch_supply``
     - Under such map starts, while stage 3 holds a word from buffer 1 of velocity 1, the seven window chips lie in
       filled slots of that buffer: two slots, or one when the offset is at most 9 (``prefetch_filled.svh``).
     - PASS, smtbmc yices, k-induction over 48 steps, 33 s
   * - ``prefetch_shifted``
     - Under spaced map starts and the filled window, the mutant changes no output of ``cor_replica``. Only slots
       at or above the fill level differ, and buffer 1 never holds more words than it has slots.
     - PASS, smtbmc yices, k-induction, 62 s

``prefetch_supply`` carries the argument of the design, written as assertions that the induction proves together:

- Each buffer's filled slots, asked words and reads in flight add up to five from a load with fetch until its first
  pop without a refill.
- Velocity 1 waits at most until the rotating turn comes round to it, so it gets a grant within 4 cycles. Pops come
  at least 5 cycles apart, because the offset is at most 2 after a pop and moves at most 3 chips a cycle. So in the
  passes after the first the active buffer has at most two words asked or in flight.
- Once the active buffer pops without refills (the tail, or the cut before a new map's first word), 16 x (its slots
  and words on their way) - offset >= 3 x (its remaining uses) + 4, where the uses end at the last word of the pass
  or at the swap in lead 22.
- The idle buffer gets a grant at least every 60 cycles (100 for the first one in pass 0), because all
  grants of velocity 1 in between go to the active buffer, which asks once for each pop. So it is full long before its
  swap, about 500 cycles after its load. The new map's buffer, which has only the 22 cycles of the lead, is covered by
  the 48 steps of the induction.

We got there in steps. abc pdr on the property alone ran to its 20-minute limit (TIMEOUT at 1,201 s) without getting
past frames 46 and 47 of the multiclock model, and again with the first few assertions added (TIMEOUT, frame 47).
k-induction without the assertions failed from unreachable states, for example the previous map's buffer still asking
for five words during the cut, or the active buffer empty in the middle of a pass. Each counterexample became one of
the assertions.

The bench check of legal settings (below) is not needed by the proof, which holds for every setting.

A planted fault
---------------

``make formal-test`` plants a fault that does change the outputs (the load flag of ``cor_unit`` stuck at 0) on top of
mutant 22, runs ``unit_load``, requires it to fail and regenerates the proper copy. The first assertion to fail is the
relation of the load flags (``unit_load.sv``, line 60), four steps into the trace:

::

    taskset -c 12,13 python3 formal/mutate.py --out build/formal --plant unit_load
    ...
    summary:   failed assertion unit_load_proof._witness_.check_224 at unit_load.sv:60.7-60.95 step 4
    DONE (FAIL, rc=2)

``make formal`` was also seen to fail once, when the limit of ``capture_read_bank`` was cut to 5 s for the test:

::

    capture_read_bank      TIMEOUT       6 s
    unit_load              PASS          2 s
    make: *** [Makefile:175: formal] Error 1

The checks added with the later draw were each seen to fail once:

- ``unit_acc_q`` with a planted fault on top of the mutant, the Q sum of unit 1 loaded one too high
  (``mutate.py --plant unit_acc_q``). The induction step fails at the relation of the Q sums, so the proof does not
  pass and ``make formal`` would fail on it:

  ::

      summary:   failed assertion unit_acc_q_proof._witness_.check_4722 at unit_acc_q.sv:109.9-110.86
      DONE (UNKNOWN, rc=4)

- ``prefetch_shifted`` with a planted fault that writes the refill word into slot 0 instead of slot 4
  (``mutate.py --plant prefetch_shifted``). The induction step fails at the relation of the filled slots:

  ::

      summary:   failed assertion prefetch_shifted_proof._witness_.check_3775 at prefetch_shifted.sv:144.11-144.65
      DONE (UNKNOWN, rc=4)

- ``prefetch_supply`` on a scratch copy of ``rtl/cor_replica.sv`` whose ``REACH`` is two words longer, so that the tail
  drops refills too early. It fails at the chip budget:

  ::

      summary:   failed assertion prefetch_supply_proof._witness_.check_1995 at prefetch_supply.sv:271.9-271.30
      DONE (UNKNOWN, rc=4)

- ``replica_map_start`` with a scratch copy of ``map_start_spacing.svh`` that lets map starts come 16,300 cycles apart.
  It fails at the map start:

  ::

      summary:   failed assertion replica_map_start_proof._witness_.check_1684 at replica_map_start.sv:69.7-69.30
      DONE (UNKNOWN, rc=4)

- The run ``drops`` on mutant 97, as shown under "Reply queue entry 2".
- ``bench.legal_settings`` in a scratch copy of the bench whose random rate of velocity 2 was raised by 2\ :sup:`30`
  (run ``backpressure``):

  ::

      BENCH FAIL bench.legal_settings: map 0 velocity 2: rate 2124896010 to 2124898057 over a pass (cycle 16942)

What was not checked
--------------------

- The proofs cover ``LAGS_PER_PASS`` = 4 only.
- The SRAM model is the project's, not the kit's. It relies on the kit's output holding between reads, which the
  kit's behavioural model does.
- ``make formal`` is not part of CI, because it takes longer than CI's budget. It was not rerun with the four new
  proofs, which were run one by one with sby.
- The proofs of 101 check the prefetch against the NCO model, which covers every output of the NCO that the 2-bit step
  field allows. They do not check the NCO's own arithmetic, which the bench compares with the reference model.

The draw after the registered read-back select
----------------------------------------------

Sign-off draws its mutants from the RTL, so the decoder change moved the draw.
The CI set of sign-off (``--only lock,design,bench,coverage,mutants``) on the RTL with the registered read-back select and the exact bench checks passes its mutants step, and lists ten survivors: the eight above under new numbers (6 of them now 16, 22, 29, 93, 94, 96, 102 and 104) and two new ones.
The proofs above still hold for the eight, since they act on units that the change did not touch.
The exact changes below are those of ``mutants/mutants.csv`` of that run.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Number
     - Change
     - Outcome
   * - 6
     - ``u_chan3.g_unit[1].u_unit.acc_q`` is never reset (``rtl/cor_unit.sv:76``)
     - proven, ``unit_acc_q``
   * - 97
     - bit 89 of the write enable of ``u_decoder.queue`` inverted (``rtl/cor_pkt_decoder.sv:460``, Yosys's
       ``$bwmux``, pin S)
     - caught by the new run ``drops``
   * - 102
     - mutant 101 of the first draw
     - proven, see "The prefetch survivor"

Q sum of unit 1
~~~~~~~~~~~~~~~

``formal/unit_acc_q.sv`` is the proof of ``unit_acc_i`` with the mutant moved to the Q sum of unit 1, where sign-off
drew it, and ``formal/mutate.py`` writes its copy under the same name. The same relation holds: the Q sums differ only
from a reset until the first word of a pass loads them. We ran it alone with sby on CPUs 12 to 14, not through
``make formal``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 40 20

   * - Proof
     - Result
     - Engine
     - Run time
   * - ``unit_acc_q``
     - PASS
     - smtbmc yices, k-induction
     - 349 s

Reply queue entry 2
~~~~~~~~~~~~~~~~~~~

Yosys lays out ``queue[4]`` with entry 3 in bits 49:0, so bit 89 is bit 39 of entry 2. In a STATUS beat that bit is
``DROP_COUNT[7]``, and in a read-back it is always 0. With its enable inverted, the bit of entry 2 is loaded at every
write of another entry and held when entry 2 itself is written. A STATUS beat in entry 2 then carries bit 39 of the
beat written before it, which shows only after at least 128 dropped passes.

The new bench run ``drops`` holds ``res_ready`` low from map 0 to the first write of pass 15 of map 4, so that 136
passes are dropped. It then sends a one-word read-back of ``DROP_COUNT`` and a STATUS header, which puts the STATUS
beat into entry 2 right behind the read-back. The run is registered in ``design.json``. The partition's bench leaves
it out, since the decoder is not in the partition. The top's bench now has twelve runs, which is the most that
sign-off accepts.

We built the mutated design of the CI-set run (its ``mutants/mutated.v``) with the new bench and ran ``drops`` with
the mutant switched on and off:

::

    +test=drops +signoff_mutant=97
    BENCH FAIL replies.status: expected f08800000000, seen f50800000000 under mask f0ffffffffff (cycle 99015)

    +test=drops
    passes dropped at the FIFO: 136
    BENCH PASS

A first version of the run, which put the STATUS beat into entry 1, passed with the mutant on. This confirms the entry
order above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Bench step (``signoff run signoff/cor_top.toml --only design,bench``)
     - Before
     - After
   * - runs, all passing
     - 11
     - 12
   * - ``drops``: cycles, Verilator wall time
     -
     - 99,079, 1.42 s
   * - ``rtl_simulation_s``
     - 6.796
     - 6.957

The "before" figures are those of the CI-set run above, and the "after" ones are from the bench step of the work tree
with the new run.

The CI set of sign-off on the work tree (``taskset -c 12-14 signoff run signoff/cor_top.toml --only
lock,design,bench,coverage,mutants``) passes every step, and its mutants step now lists 97 as caught by ``drops``:

::

    97,control,caught,test=drops,"rtl/cor_pkt_decoder.sv:460: bit 1 of 'queue[queue_tail] <= selected_beat' ...

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - CI set of sign-off
     - Before
     - After
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 15 of 20
   * - survivors
     - 10
     - 9
   * - lines and branches covered
     - 99.76% and 99.42%
     - 99.76% and 99.42%
   * - ``rtl_simulation_s``
     - 6.796
     - 7.429

The mutants step took 1,119 s, longer than usual, because proofs ran on the same three cores. Eight of the nine
survivors are those of the first draw, all proven above, and 6 is proven by ``unit_acc_q``.

Legal settings in the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench also fails (``bench.legal_settings``) when a map that it runs has a velocity whose rate leaves the legal
range of *Dipladenia-COR interface*, section Replica, at the first or the last sample of a pass. The weights are
unspecified outside that range, so a comparison with the bench's model would check behaviour that the interface does
not define. The rate moves linearly over a pass, so its two ends bound it. All twelve runs pass the check.

Release 1.3 RTL
---------------

Release 1.3 carries in the RTL the refusal of a map whose code still has a word in the generator's write buffer at
its map start. ``cor_replica`` gives ``cor_sequencer`` two more signals, ``code_wr_held`` and ``code_wr_code``, and the
sequencer compares the word's code with ``CODE_SEL``. ``cor_top`` connects them. We ran the CI set of sign-off on it,
``signoff run signoff/cor_top.toml -j 2 --only lock,design,bench,coverage,mutants`` on the release 1.3 RTL,
uncommitted tree based on ``40be866``, pinned to two cores. Every step passed, and the whole run took 24 minutes:

::

    PASS  bench        16 of 16 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 1461 s
    SIGNOFF PARTIAL cor_top (not signed off): 5 passed; not run: gatesim, ...

The new logic drew one mutant, bit 1 of ``code_sel`` stuck at 1 in the sequencer's compare, and ``reconfig`` caught
it with the case ``late_code``:

::

    8,all,caught,test=reconfig,"rtl/cor_sequencer.sv:154: u_decoder.code_sel[1] stuck at 1 in 'code_wr_code == code_sel' ...

    late code interval 1: ... a word of code 1 waits at the map start, taken in s_last + 6; the map on code 1 is refused, MAP_REFUSE_COUNT 1
    BENCH FAIL replies.readback: MAP_REFUSE_COUNT: expected 00000001, seen 00000000 (beat 4000260000000000) (cycle 83398)

Nine mutants survived, the same nine as in the draw after the registered read-back select. One has a new number: the
never-reset I sum of unit 10 is 30 (29 before). Mutant 104, the dropped ``map_start`` term of ``pass_next``, now
stands at ``rtl/cor_replica.sv:55``, two lines lower because of the new ports. No survivor is new, so no test was
added.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Number
     - Change
     - Outcome
   * - 6
     - ``u_chan3.g_unit[1].u_unit.acc_q`` is never reset (``rtl/cor_unit.sv:76``)
     - proven, ``unit_acc_q``
   * - 16
     - ``u_replica.u_code_ram.read_data`` is never reset (``rtl/cor_code_ram.sv:35``)
     - proven, ``code_ram_read_data``
   * - 22
     - ``u_chan0.g_unit[12].u_unit.load`` is never reset (``rtl/cor_unit.sv:61``)
     - proven, ``unit_load``
   * - 30
     - ``u_chan0.g_unit[10].u_unit.acc_i`` is never reset (``rtl/cor_unit.sv:76``)
     - proven, ``unit_acc_i``
   * - 93
     - the bank compare of ``u_chan1.u_capture.g_port[0].correlator_read`` stuck at 1 (``rtl/cor_capture.sv:147``)
     - proven, ``capture_read_bank`` and ``sequencer_cap_stream``
   * - 94
     - ``u_result.read_pending[1]`` stuck at 1 as the condition of ``pin_word[bank] <= dout``
       (``rtl/cor_result_buffer.sv:132``)
     - proven, ``result_pin_word``
   * - 96
     - ``remaining == '0`` stuck at 0 in the logic of ``u_chan1.u_unload.acc_valid`` (``rtl/cor_unload.sv:91``)
     - proven, ``unload_acc_valid`` and ``unload_pop``
   * - 102
     - the fill compare of ``u_replica.g_velocity[1].u_prefetch.g_buffer[1].g_slot[4].shifted`` stuck at 1
       (``rtl/cor_prefetch.sv:72``)
     - proven, see "The prefetch survivor"
   * - 104
     - ``gen_map_start`` stuck at 0 in ``!map_start``, in the logic of ``u_replica.pass_next``
       (``rtl/cor_replica.sv:55``)
     - proven, ``replica_pass_next`` and ``sequencer_map_start``

The proofs of 16, 102 and 104 act on ``cor_replica``, those of 93 and 104 assume properties that are proven on
``cor_sequencer``, and ``unload_pop`` acts on ``cor_top``, so every proof was run again on this tree. The proofs
needed the new ports:

- ``sequencer_map_start`` and ``sequencer_cap_stream`` drive ``code_wr_held`` and ``code_wr_code`` from free inputs,
  which covers every value that the generator can give.
- ``code_ram_read_data``, ``prefetch_shifted`` and ``replica_pass_next`` also assert that the two new outputs of
  ``cor_replica`` are equal in both copies in every cycle.
- ``replica_map_start`` and ``prefetch_supply`` leave the new outputs open.
- ``formal/mutate.py`` found every mutant's text exactly once in the new RTL, so no mutation had to be moved.

``make formal CPUS=6,7 -j2`` on a copy of this tree passed every proof in 27 minutes on two cores:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20

   * - Proof
     - Result
     - Run time
   * - ``capture_read_bank``
     - PASS
     - 285 s
   * - ``code_ram_read_data``
     - PASS
     - 536 s
   * - ``prefetch_shifted``
     - PASS
     - 122 s
   * - ``prefetch_supply``
     - PASS
     - 66 s
   * - ``replica_map_start``
     - PASS
     - 0 s
   * - ``replica_pass_next``
     - PASS
     - 356 s
   * - ``result_pin_word``
     - PASS
     - 18 s
   * - ``sequencer_cap_stream``
     - PASS
     - 1 s
   * - ``sequencer_map_start``
     - PASS
     - 0 s
   * - ``unit_acc_i``
     - PASS
     - 652 s
   * - ``unit_acc_q``
     - PASS
     - 389 s
   * - ``unit_load``
     - PASS
     - 4 s
   * - ``unload_acc_valid``
     - PASS
     - 404 s
   * - ``unload_pop``
     - PASS
     - 4 s

The new output assertions were seen to fail once. In a scratch copy of ``replica_pass_next``'s generated
``mutant.sv`` we dropped ``reading`` from ``code_wr_held``, so the copy flags every waiting word, and ran the proof
alone with sby:

::

    summary:   failed assertion replica_pass_next_proof._witness_.check_4329 at replica_pass_next.sv:83.7-83.57 step 2
    DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - CI set of sign-off
     - Work tree after ``drops``
     - Release 1.3 RTL
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 15 of 20
   * - survivors
     - 9
     - 9
   * - lines and branches covered
     - 99.76% and 99.42%
     - 99.76% (816 of 818) and 99.42% (344 of 346)
   * - ``rtl_simulation_s``
     - 7.429
     - 18.582
   * - mutants step
     - 1,119 s
     - 1,461 s

The lines and branches left out are the saturation branch of ``rtl/cor_capture.sv:102`` and the scan arm of
``rtl/cor_reset_sync.sv:23``. ``reconfig`` now runs the case ``late_code`` and takes 280,125
cycles and 4.8 s of Verilator's wall time, the longest of the twelve runs.

Not checked in this round: gate simulation of the new RTL's netlist, which the CI set leaves out, and the proofs at
``LAGS_PER_PASS`` = 2, as before. ``python3 model/test_model.py`` and ``make model-test`` passed on this tree (27 of
27 tests, the two of late code words among them).

The code release at the last weight word
----------------------------------------

The replica's change that frees the previous map's code at that map's last weight word (``8880bf2``) adds
registers to ``cor_replica``, so we ran the mutation step again on the work tree at ``a58ee2a``, with the bench
whose errors run pins the release:
``signoff run signoff/cor_top.toml --only design,bench,coverage,mutants`` on cores 11 to 14 (789 s for the mutants).
It passed with 26 of 30 and 15 of 20 caught. The draw is the same as before, and the nine survivors are the same,
with the same numbers (6, 16, 22, 30, 93, 94, 96, 102 and 104). No mutant was drawn in the new logic. The same step
with the bench before the change gave the same draw and outcomes. Coverage is 99.758% of lines and 99.424% of
branches.

The proofs of 16, 102 and 104, and ``replica_map_start`` and ``prefetch_supply``, act on ``cor_replica``.
``formal/mutate.py`` found every mutant's text exactly once, and the generated register equalities take in the new
registers. ``make formal CPUS=11-14 -j4`` on the same tree passed every proof in 19 minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20

   * - Proof
     - Result
     - Run time
   * - ``capture_read_bank``
     - PASS
     - 313 s
   * - ``code_ram_read_data``
     - PASS
     - 631 s
   * - ``prefetch_shifted``
     - PASS
     - 112 s
   * - ``prefetch_supply``
     - PASS
     - 69 s
   * - ``replica_map_start``
     - PASS
     - 0 s
   * - ``replica_pass_next``
     - PASS
     - 438 s
   * - ``result_pin_word``
     - PASS
     - 14 s
   * - ``sequencer_cap_stream``
     - PASS
     - 0 s
   * - ``sequencer_map_start``
     - PASS
     - 0 s
   * - ``unit_acc_i``
     - PASS
     - 870 s
   * - ``unit_acc_q``
     - PASS
     - 545 s
   * - ``unit_load``
     - PASS
     - 2 s
   * - ``unload_acc_valid``
     - PASS
     - 619 s
   * - ``unload_pop``
     - PASS
     - 4 s
