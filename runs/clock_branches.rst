Clock branches and SRAM clock leads
===================================

The release run (``make signoff`` at ``a9d7645``) left the partition's densest 100 um bin, below bank 1's east end at x 409, y 408 um, at 66.4% after routing against 65%.
Under 55% at placement, the bin gained 19 hold buffers of the capture unit, in chains of up to three from ``pair_data`` to ``later_pair``.
The same run put the routed SRAM clock leads of the partition and of the top's east FIFO bank outside the 0.9 to 1.0 ns window.
This record traces both to the clock tree and gives the change to ``flow/common/post_cts.tcl``.
The partition was rerun from the release run's ``3_place.odb`` (same checksum) through the tree, routing and the final report at 4 threads, and the top through its tree only.

Cause of the hold chains
------------------------

``pair_data`` is clocked by ``clk_core`` directly and ``later_pair`` by ``capture_clk``, the output of ``u_capture/u_capture_gate``.
The tree builder makes one tree for the ungated registers (``clk_core_regs``, 237 sinks) and one below each clock gate, and then balances them with its own delay model.
That model came short of the timer by about 0.37 ns at slow, so the ungated tree arrived early.
Read on the release run's tree (placement parasitics) and at sign-off (its extraction), with the clock arrival taken midway between early and late as the port budgets count it:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Buffers from the port
     - Tree, slow (ns)
     - Tree, fast (ns)
     - Sign-off, slow (ns)
     - Sign-off, fast (ns)
   * - ungated
     - 237
     - 15 to 17
     - 2.032
     - 0.834
     - 2.021
     - 0.844
   * - ``u_correlator_gate``
     - 1,935
     - 10 to 11 below the gate
     - 2.314
     - 0.950
     - 2.332
     - 0.975
   * - ``u_unload_gate``
     - 604
     - 8 to 10 below the gate
     - 2.296
     - 0.935
     - 2.351
     - 0.976
   * - ``u_capture_gate``
     - 108
     - 5 below the gate
     - 2.399
     - 0.991
     - 2.390
     - 1.002
   * - ``g_bank_gate[0]``, ``[1]``
     - 64 each
     - 5 below the gate
     - 2.419, 2.413
     - 0.997, 0.996
     - 2.405, 2.441
     - 1.007, 1.021
   * - mean of all registers
     - 3,012
     -
     - 2.295
     - 0.941
     - 2.317
     - 0.968

``pair_data[11]`` took its clock through seven delay buffers of the builder, ``clkbuf_regs_0_clk_core`` and six levels of the ungated tree (1.916 ns early at slow on the tree), and ``later_pair[11]`` through eight delay buffers, the clock gate (0.196 ns at slow) and five levels below it (2.523 ns late).
At fast the two registers were 0.26 ns apart, more than a clock-to-output of 0.123 ns covers against the 0.101 ns hold time and 0.05 ns uncertainty, and the hold repair after the tree added three ``sg13g2_buf_2`` to each of the 16 bits.
The same skew set the port-register skew of 0.493 ns (sign-off's ``port_skew_ns``). Sign-off's clock check counts all 3,012 registers in ``func``, and the earliest, on the ungated branch, arrived at 1.824 ns against the mean of 2.317 ns.

Branch balance
--------------

After the tree, the hook groups the flip-flops by branch: the clock gate above them, or the highest tree net that drives flip-flops alone.
A branch whose mean arrival at slow lies more than ``CLOCK_BRANCH_LIMIT_NS`` (0.05 ns) before its clock's mean gets ``sg13g2_buf_8`` in series at its top net, one at a time while each brings the mean nearer.
A gated branch as far after the mean moves its gate's clock pin up the tree to the net nearest the time it needs.
Early branches are delayed first, and late gates are moved against the mean that results.

On the partition three buffers went in at the top of the ungated tree (beside ``delaybuf_25_clk_core``) and ``g_bank_gate[1]`` moved up one delay buffer:

.. code-block:: text

   [INFO FLW-0917] branch of net delaynet_25_clk_core is -0.260 ns off the mean arrival 2.291 ns at slow
   [INFO FLW-0917] branch of gate u_fanout/g_bank_gate\[1\].u_gate/u_icg is 0.099 ns off the mean arrival 2.313 ns at slow
   [INFO FLW-0918] branch of gate u_correlator_gate/u_icg: 1935 registers, mean arrival 2.313 ns against 2.311 ns at slow
   [INFO FLW-0918] branch of net branch_delay_net_26966: 237 registers, mean arrival 2.313 ns against 2.311 ns at slow
   [INFO FLW-0918] branch of gate u_capture/u_capture_gate/u_icg: 108 registers, mean arrival 2.331 ns against 2.311 ns at slow
   [INFO FLW-0918] branch of gate u_fanout/g_bank_gate\[0\].u_gate/u_icg: 64 registers, mean arrival 2.351 ns against 2.311 ns at slow
   [INFO FLW-0918] branch of gate u_fanout/g_bank_gate\[1\].u_gate/u_icg: 64 registers, mean arrival 2.318 ns against 2.311 ns at slow
   [INFO FLW-0918] branch of gate u_unload/u_unload_gate/u_icg: 604 registers, mean arrival 2.295 ns against 2.311 ns at slow

The hold repair after the tree then found 79 endpoints (worst -0.019 ns) instead of 112 (worst -0.104 ns), and inserted 80 buffers instead of 166, most of them to reach the 0.05 ns margin on ``u_fanout/weight``.

SRAM clock leads after routing
------------------------------

The lead is the registers' mean arrival less the SRAM clock pin's, and routing moves both.

* In the partition the registers' mean moved from 2.295 to 2.317 ns at slow and the bank clock pins from 1.315 to 1.293 ns, so both leads grew by 0.044 ns (0.980 to 1.023 and 1.025 ns). The shared trunk (``wire6962`` to ``clkbuf_0_clk_core``) extracted lighter than estimated, 21 ps earlier for everything below it, while the registers' deep branches below it became 43 ps later and the banks' short ones (four delay buffers and the lead buffer) stayed as they were.
* In the top the registers' mean fell from 3.794 to 3.712 ns, because its long trunk wires (``wire6314``, ``wire6316``, 94 and 118 fF estimated, 72 and 93 fF extracted) are lighter routed. The code SRAM and the west bank share that trunk down to ``delaybuf_48_clk_core`` (85 ps earlier), but the long net from there to their lead buffers extracted heavier (167 to 196 fF), which made the lead buffers 23 and 44 ps slower. The east bank leaves the trunk at the first level, through ``clkbuf_1_1_*`` whose nets extracted heavier, and gained only 4 ps. The leads fell by 0.016, 0.039 and 0.077 ns.

The hook now aims each lead at ``SRAM_CLOCK_LEAD_NS`` less the level's ``SRAM_CLOCK_LEAD_ROUTING_NS``, and shifts the window the same way: +0.044 ns for the partition and -0.044 ns, the mean of the three, for the top.
The three top shifts lie within 0.061 ns of each other, less than the 0.1 ns window, so one value a level serves every macro.

Partition rerun
---------------

The tree, routing and final report were rerun on a copy of the release run's partition build (``make -C $FLOW_HOME ... do-cts``, ``do-route``, ``do-finish`` at 4 threads), and sign-off's slack and clock checks on the result (``signoff run signoff/cor_chan.toml --only slack,clocks``).
The routed run was made with the hook before two later changes (early gated branches, and the lead aim of ``SRAM_CLOCK_LEAD_ROUTING_NS``); a tree-only rerun with the committed hook gave the same branch figures, 80 hold buffers at the tree instead of 81, and leads of 0.907 ns instead of 0.900 ns.
Detailed routing took 27 minutes before its antenna pass and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Rerun
   * - densest bin at x 409, y 408 um (routed floorplan check)
     - 66.4%
     - 62.1%
   * - densest bin of the partition (routed)
     - 66.4% at 409, 408
     - 64.1% at 809, 108 (as at placement)
   * - hold buffers in that bin
     - 22 (199.6 um2)
     - 2 (18.1 um2)
   * - hold buffers in the partition
     - 186 (1,687 um2)
     - 81 (735 um2)
   * - ``pair_data`` to ``later_pair`` clock skew, sign-off, fast
     - 0.18 ns
     - 0.03 ns
   * - port-register skew (sign-off ``port_skew_ns``, slow)
     - 0.493 ns
     - 0.221 ns
   * - clock skew (sign-off ``clock_skew_ns``)
     - 0.676 ns
     - 0.368 ns
   * - mean clock arrival at slow (sign-off)
     - 2.317 ns
     - 2.318 ns
   * - setup, ``func``, slow (sign-off)
     - +2.122 ns
     - +1.896 ns, bank 1's ``A_DOUT[58]`` to ``bank1_word[58]``
   * - hold, fast (sign-off)
     - +0.032 ns
     - +0.048 ns
   * - bank clock leads at the tree, slow
     - 0.980, 0.980 ns
     - 0.900, 0.900 ns
   * - bank clock leads routed (sign-off extraction), slow
     - 1.023, 1.025 ns
     - 0.936, 0.936 ns

The routed leads moved by +0.036 ns in the rerun, against +0.044 ns in the release run.
Setup lost 0.23 ns on the bank read path because the lead is 0.09 ns shorter and the capturing ``bank1_word`` registers are later.

Top tree
--------

The top's tree was rebuilt on a copy of the release run's ``3_place.odb`` with the committed hook (``do-cts`` at 4 threads, 21 minutes with 18 of them in the hook) and not routed.
The engine gate's branch (2,112 registers, 0.059 ns early) got no lasting buffer and we did not trace why, so the top's branches end within -0.042 and +0.087 ns of the mean (ungated tree late by 0.087 ns, which the hook cannot move).
The hold repair after the tree inserted 1,141 buffers against 1,156 in the release run.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Release tree (ns)
     - Release routed (ns)
     - Rerun tree (ns)
     - Expected routed, level shift (ns)
     - Expected routed, release run's own shift (ns)
   * - code SRAM
     - 0.956
     - 0.940
     - 0.969
     - 0.925
     - 0.953
   * - west FIFO bank
     - 0.943
     - 0.904
     - 0.954
     - 0.910
     - 0.915
   * - east FIFO bank
     - 0.948
     - 0.871
     - 1.027
     - 0.983
     - 0.950

The expected routed leads rest on the release run's shifts and are not measured.
The top was not routed or signed off with this tree.
