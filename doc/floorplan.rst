Floorplan
=========

``cor_top`` is a 2:1 die with the four ``cor_chan`` partitions in a 2 x 2 array around a central horizontal strip of top logic.
The partitions' pin edges face the strip, and every core interface of the top meets at the strip's centre.
This note gives the outline, the places of the SRAMs and the area map by which the top's own logic is placed.
The flow draws all of it in ``flow/cor_top/floorplan.tcl`` from the netlist, and the figures below come from its log on the closure run.

Outline
-------

The partition is 1,623.36 x 669.06 um (177 rows of 3.78 um), with its two 512x64 banks in its west corners and its pins within the 300 um of its north edge next to its east end.
Its cells fill 51.9% of the core less the banks after routing, against the specification's 52%.

The top's own logic synthesizes to about 25,500 cells (460,000 um2 with scan), twice the early estimate of about 11,000, because the replica generator alone takes 16,800 of them in its four velocity slices (run record *Trial synthesis*).
The top's strip is sized for these cells after buffering, clock tree and repair, taken as 1.26 times the 460,000 um2.
The 1.26 is measured in this flow: 18% from synthesis to placement with the fitted parasitics and the long-wire buffering, and 6% from placement to routing.
At 52% of the rows beside the SRAMs that needs a 381.78 um strip (101 rows), which makes the die 3,484.80 x 1,742.58 um, 6,073,000 um2 against the limit of 6,126,000 um2.
The die's sides stay on the 0.48 um site grid and the 3.78 um row grid, which hold 2:1 to within one site (0.36 um).
The vertical channels between the partitions are 49.92 um wide and carry only wires.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - ``u_chan0`` (R0), ``u_chan2`` (MX)
     - 94.08 to 1,717.44
     - 11.34 to 680.40, 1,062.18 to 1,731.24
   * - ``u_chan1`` (MY), ``u_chan3`` (R180)
     - 1,767.36 to 3,390.72
     - as the west pair
   * - strip
     - 20.16 to 3,464.64 (core)
     - 680.40 to 1,062.18
   * - channels
     - 1,717.44 to 1,767.36
     - outside the strip

Ports
-----

Samples enter at the south mouth of the lower channel, and packets, results, ``clk_core`` and ``rst_core_n`` at the north mouth of the upper channel.
The pass-through bus enters on the west edge and leaves on the east edge within 100 um of the strip's mid-height, with ``clk_pt`` and ``rst_pt_n`` beside ``pt_in`` and the scan ports on the west edge below them.

SRAMs
-----

Each top SRAM lies against a strip edge, outside the partitions' pin regions, with its pins facing into the strip, and no two share an x range.

* The code SRAM (256x16) lies against the south edge just west of ``u_chan0``'s pins, at x = 1,151.52 um.
* The east FIFO bank (256x48) lies against the north edge just east of ``u_chan3``'s pins, at x = 2,096.16 um.
* The west FIFO bank lies against the north edge west of the code SRAM, at x = 469.44 um.

Between the west bank and the code SRAM the strip's horizontal wires change level, since they pass below the bank and above the code SRAM, and the two leave only 124 um of straight strip between their keep-outs.
Global routing of the first area map, with the bank 20 um from the code SRAM, overflowed at 104 places, all in that bend.
The west bank therefore keeps up to 150 um from the code SRAM, as far west as the far replica slice and the first pass-through stage leave room for, which gives 85.6 um.
This is the one place where the floorplan leaves an SRAM further from the centre than the x-range rule alone would.
Standard cells keep 10 um from every SRAM.

Area map
--------

Each unit of the top gets one rectangle of the strip, sized from its cell area after synthesis at a stated density.
Units are found by what they connect to (the packet, sample and result ports, the code SRAM and the pass-through ports), not by name.
The global placer keeps each unit inside its rectangle, and the rectangles are released once global placement ends, so that repair and clock buffers go beside their loads.
Each unit has one rectangle because the placer treats a region as its bounding box.

The centre range between the two FIFO banks (1,076 to 2,086 um) must hold the decoder, the sequencer, the result buffer and the replica's own logic, 168,000 um2 in 324,000 um2 beside the code SRAM (0.52 overall), so no rectangle there is filled above 0.55.
Elsewhere no rectangle is filled above 0.50, and where an SRAM bounds a rectangle its fill comes out lower.
The pass-through stages' fences are filled to 0.40, which leaves room for their hold buffers.
The bus repeaters between the stages lie outside the fences and are counted in the strip's growth.

.. list-table::
   :header-rows: 1

   * - Rectangle
     - Cells
     - x (um)
     - y (um)
     - Fill
   * - decoder, beside the packet ports at the north mouth
     - 4,906
     - 1,076.16 to 2,086.08
     - 869.40 to 1,062.18
     - 0.54
   * - code SRAM wrapper and its read register, along the SRAM's pins
     - 81
     - 1,151.52 to 1,388.16
     - 808.92 to 824.04
     - 0.42
   * - replica's own logic (weight select) and glue, beside the code SRAM
     - 924
     - 1,398.72 to 1,660.32
     - 680.40 to 869.40
     - 0.38
   * - sequencer, at the sample mouth
     - 672
     - 1,660.80 to 1,844.16
     - 680.40 to 869.40
     - 0.55
   * - result buffer (collect, pointers, output), between the mouth and the east bank
     - 1,589
     - 1,844.64 to 2,086.08
     - 680.40 to 869.40
     - 0.55
   * - west and east banks' output registers and the ties of their unused inputs, along their pins
     - 144, 96 (registers and their gates), and 158 ties a bank
     - under each bank
     - 918.54 to 933.66
     - 0.43
   * - replica slice 0, under the west bank
     - 4,191
     - 459.84 to 1,075.68
     - 680.40 to 918.54
     - 0.45
   * - replica slice 1, full height
     - 4,197
     - 112.32 to 459.36
     - 680.40 to 1,062.18
     - 0.50
   * - replica slice 2, under the east bank
     - 4,197
     - 2,086.56 to 2,702.40
     - 680.40 to 918.54
     - 0.45
   * - replica slice 3, full height
     - 4,197
     - 2,702.88 to 3,049.44
     - 680.40 to 1,062.18
     - 0.50
   * - pass-through stage 1, at the west end
     - 170
     - 30.24 to 100.80
     - full height
     - 0.40
   * - pass-through stage 2, at the east end
     - 170
     - 3,384.00 to 3,454.56
     - full height
     - 0.40

Every path between two rectangles starts and ends at a register, except the replica's prefetch arbitration, whose request from each slice reaches the arbiter in the replica's own logic and returns as a grant to all four slices in one cycle, and the windows from each slice to the weight select.
The code SRAM's read data is registered at the SRAM's pins, and the register then drives all four slices.
The pass-through bus's repeaters, one about every 800 um of each bit, are staggered along the bus by up to 105 um by bit, so that they do not stand in one column.

The strip east of slice 3 (3,049 to 3,384 um) and the gap south of the decoder beside the code SRAM (1,076 to 1,141 um) hold no unit.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes.
``flow/common/spare_cells.tcl`` places them once global placement ends, as the partition's ``POST_GLOBAL_PLACE_TCL`` and at the end of the top's ``flow/cor_top/release_fences.tcl``.
Each group holds the cells below in two rows, 18.72 um wide, 134.3 um2 in all.
Every input is tied and every output is left open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - scan flop, the design's own type
     - all five on a tie-low cell of its own, so that it is held in reset and gets no clock
   * - ``sg13g2_nand2_1``
     - NAND
     - on a tie-high cell
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_mux2_1``
     - NOR, inverter, buffer, multiplexer
     - seven inputs on a tie-low cell

We place them as follows.

* The groups take 1% of the final cell area. ``SPARE_CELL_GROWTH`` in each level's ``config.mk`` is the growth of the cell area from global placement to routing in the release 1.0 run, 1.06 at the partition and 1.26 at the top.
* They stand on a regular grid of columns and lines over the rows. A grid point takes a group only where global placement has filled between a quarter of the rows around it and the placer's target density (``PLACE_DENSITY``), so the top's empty strip east of the last replica slice gets none, and neither do crowded places such as the partition's fanout band, whose cells the group would push into the next bin. The rows already leave out the banks' and SRAMs' keep-outs, the partitions and the channels.
* Each group moves to the nearest site where both its rows exist and it touches no fixed cell, macro or blockage, and is placed FIRM, so that detailed placement moves the other cells around it.
* The gates and their tie cells are dont_touch. The flop and its tie cell are not, since a dont_touch flop stops the clock tree builder (ODB-0370).
* A group is named by its lower-left corner in microns, for example ``spare_x1043_y0246_nand``. The flow lists every spare cell with its place in ``spares.txt`` in the level's results folder, and ``make views`` copies that list to ``<level>_spares.txt``.

The table gives the groups of the release 1.1 run (``make signoff`` at ``92ecb50``, resumed from the ECO at ``c996596``, *Release runs*); the spare-cell run that tried them first is recorded in *Spare cells* of the runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the routed cell area
   * - ``cor_chan``
     - 29
     - 261
     - 3,895
     - 0.99% of 391,488 um2
   * - ``cor_top``
     - 44
     - 396
     - 5,908
     - 0.99% of 594,319 um2

The floorplan check's ``spares`` item and ``scripts/scan_shift`` leave a spare flop out of the chain count only if its name starts with ``spare_``, its clock comes from a tie cell and its output is open.
A flop named as a spare that is clocked or loaded fails both (``tests/cases/wake_spare.tcl`` and ``tests/cases/scan_shift_spare.v``).
