Trial synthesis and sizing
==========================

The first synthesis of the whole RTL sets the sizing parameter and the outline.
The partition was synthesized by its flow (``make synth-cor_chan``) and counted by sign-off's ``size`` check.
The top's own logic was counted from the top flow's netlist with the partitions and SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - N
     - Logic cells
     - Registers
     - Plan estimate
   * - ``cor_chan``
     - 4
     - 18,383 (sign-off ``logic_cells``)
     - 3,012
     - 17,500
   * - ``cor_chan``
     - 2
     - about 8,000 (plain Yosys mapping, no ABC buffers)
     - 1,653
     - 17,500
   * - ``cor_top`` own logic
     - 4
     - 23,300 (buffers and ties aside, scan flops included)
     - 4,121
     - 11,000

We set ``LAGS_PER_PASS`` to 4, which comes nearest the partition's 17,500 cells.
The top is about twice its estimate.
The replica generator alone is about 12,800 cells, of which each velocity's NCO takes about 2,000 and its prefetch buffer about 770.
The top stays under its sign-off ceiling (1.5 times 22,000), but its strip has to grow.

Outline
-------

Synthesis gives 298,500 um2 of partition cells without ABC's buffers, and scan adds 43,700 um2.
With 15 to 20% growth for the tree and repair, 52% utilization of the core less the two banks needs a partition of
1,623.36 x 684.18 um (multiples of 9.12 um and 3.78 um), against the plan's 1,550 x 650 um.
The top's own cells (451,000 um2 after scan) then need a strip of 359 um, against the plan's 280 um, and the die comes
to 3,500.16 x 1,750.14 um, still exactly 2:1.
