Mutant survivors
================

The CI run of ``signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`` on the RTL after the NCO
change caught 27 of 30 mutants over all modules and 15 of 20 in control logic (bars 26 and 14), with coverage of
99.75% of lines and 99.41% of branches. For each survivor we looked for an input sequence within the specification
that changes an output of ``cor_top`` in some cycle, in scratch simulations beside the real design and by reading the
RTL. None was found, so the bench was not changed. The arguments below rest on reading the RTL and on those
simulations, not on a formal proof.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no output can show it
   * - ``cor_code_ram`` ``read_data`` never reset
     - The register reloads from the SRAM every cycle, and its only reader, the prefetch fill, needs a granted read
       three cycles earlier, so it has reloaded before any use.
   * - ``cor_unit`` ``load`` never reset
     - The correlator's clock gate is closed through reset, and at the first gated edge the accumulators and the tree
       stage are 0 both ways while ``load`` takes its new value.
   * - ``cor_unit`` ``acc_i`` never reset
     - Every unload copy follows a load of word 0 in the same reset period, and the load replaces the old value.
   * - ``cor_capture`` correlator read ignores the bank
     - The extra read of the capture bank loads that bank's output register only at or after the edge where its value
       was already taken, and the capture's own accesses take the port first.
   * - ``cor_result_buffer`` ``pin_word`` loads ``dout`` every cycle
     - The FIFO SRAM's output changes only after a read of that bank, so the register samples the value it holds.
   * - ``cor_unload`` ``acc_valid`` never clears
     - In the top ``acc_valid`` feeds only an assertion, and the sequencer pops each partition exactly 4N times a
       copy from its own schedule.
   * - ``cor_prefetch`` slot written when ``filled`` is not its neighbour
     - The write lands in a slot at or above the filled boundary, and the window reads only filled slots.
   * - ``cor_replica`` ``pass_next`` ignores ``map_start``
     - Two generator map starts are at least 16,366 cycles apart, so a map start can meet only the last pass's end,
       which the same condition already excludes.
