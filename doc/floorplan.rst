Floorplan
=========

``cor_top`` is a 2:1 die with the four ``cor_chan`` partitions in a 2 x 2 array around a central horizontal strip of top logic.
The partitions' pin edges face the strip, and every core interface of the top meets at the strip's centre.
This note gives the outline, the places of the SRAMs and the area map by which the top's own logic is placed.
The flow draws all of it in ``flow/cor_top/floorplan.tcl`` from the netlist.
The outline's figures below come from its log on the closure run, and the area map's from the trial named with them.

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
* The east FIFO bank (256x48) lies against the north edge as far east as the far replica slice and the second pass-through stage leave room for, at x = 2,418.72 um, clear of ``u_chan3``'s pins.
* The west FIFO bank lies against the north edge west of the code SRAM, at x = 469.44 um.

Between the west bank and the code SRAM the strip's horizontal wires change level, since they pass below the bank and above the code SRAM, and the two leave only 124 um of straight strip between their keep-outs.
Global routing of the first area map, with the bank 20 um from the code SRAM, overflowed at 104 places, all in that bend.
The west bank therefore keeps up to 150 um from the code SRAM, as far west as the far replica slice and the first pass-through stage leave room for, which gives 85.6 um.
These are the two places where the floorplan leaves an SRAM further from the centre than the x-range rule alone would.
The east bank's place widens the centre range (see *Area map*).
Standard cells keep 10 um from every SRAM.

Area map
--------

Each unit of the top gets one rectangle of the strip, sized from its cell area after synthesis at a stated density.
Units are found by what they connect to (the packet, sample and result ports, the code SRAM and the pass-through ports), not by name.
The global placer keeps each unit inside its rectangle, and the rectangles are released once global placement ends, so that repair and clock buffers go beside their loads.
Each unit has one rectangle because the placer treats a region as its bounding box.

The map is sized from what each rectangle gained after synthesis in the run at ``a9d7645``, read by cell on its placed, clock-tree and routed databases (``3_place.odb``, ``4_cts.odb``, ``6_final.odb``).

.. list-table:: Cell area in each rectangle of the previous map, run at ``a9d7645`` (um2)
   :header-rows: 1

   * - Rectangle
     - Synthesis
     - Placed
     - Routed
     - Routed over placed
   * - decoder
     - 105,157
     - 127,420
     - 136,427
     - +7.1%
   * - result buffer
     - 22,825
     - 27,889
     - 31,182
     - +11.8%
   * - sequencer
     - 19,098
     - 23,616
     - 27,261
     - +15.4%
   * - replica's own logic and glue
     - 18,657
     - 23,246
     - 26,646
     - +14.6%
   * - replica slices 0 to 3
     - 66,291 each
     - 72,030 to 80,129
     - 74,575 to 83,845
     - +3.5 to +4.6%
   * - pass-through stage 1
     - 10,796
     - 12,091
     - 16,616
     - +37.4%
   * - pass-through stage 2
     - 10,796
     - 11,587
     - 12,169
     - +5.0%
   * - whole top
     - 463,566
     - 547,858
     - 589,257
     - +7.6%

From placement to routing the top gained 11,648 um2 of hold buffers, about half of them beside stage 1 on the ``pt_in`` inputs and most of the rest at the sample mouth, 21,900 um2 of clock buffers spread through the slices, and 4,594 um2 of antenna diodes beside the partitions' pins, all in the bins along the strip's edges between x 1,420 and 2,020 um.
The densest bin, at the north mouth (x 1,820, y 1,011 um, the 51 um of strip below the north edge), read 88.7% at placement: the decoder's own cells took 2,912 um2 of its 4,536 um2, and 26 repeaters on the result outputs into the channel and on the decoder's nets to slice 3 took 613 um2.
The strip east of slice 3 held almost nothing, and the placer's target of 0.58 let each unit gather at that density beside its ports wherever its rectangle was filled below it.

The map therefore changes in four ways.

* The east bank moves east as far as slice 3 and stage 2 allow, which widens the centre range from 1,010 to 1,332 um and uses the strip's east end.
  The decoder, the sequencer, the result buffer and the replica's own logic then fill the centre to 0.44 and less.
* Along both strip edges of the centre range six rows (``EDGE_ROWS``, 22.7 um) hold no unit.
  They take what placement and routing add at the mouths and the partitions' pins: port buffers, repeaters into the channels, input hold buffers and the antenna diodes.
* The floorplan buffers the ports itself and puts each buffer in the rectangle of the unit it serves, so the flow's own port buffering is off (``DONT_BUFFER_PORTS``).
  Left outside every rectangle, the global placer spread these buffers over whatever free rows the map left: in the trial ``map_b`` the buffer of ``pt_in[0]`` lay at x 2,892 um with four repeaters each way, and in ``map_e`` (the map below with the flow's port buffering) such round trips took the top to 610,526 um2 at placement.
  The scan ports stay unbuffered, since scan stitching after the first global placement needs them on their own nets.
* The pass-through stages keep 20 um from the core's edges instead of 10 um, for the bus's port wires.

The slices keep their density of 0.50 on the far side and their places beside the banks, since the west bank cannot move east without narrowing the bend to the code SRAM, and a lower density there would push it.
The placer's target stays at 0.58, since the global placer's area of the far slices comes to 0.56 of their rectangles, and with a target of 0.52 (trial ``map_a``) it diverged and left the slices unspread.

.. list-table:: The area map, trial ``map_f`` (placement figures)
   :header-rows: 1

   * - Rectangle
     - Cells
     - x (um)
     - y (um)
     - Fill
   * - decoder, beside the packet ports at the north mouth
     - 4,906
     - 1,076.16 to 2,408.64
     - 861.84 to 1,039.50
     - 0.44
   * - code SRAM wrapper and its read register, along the SRAM's pins
     - 81
     - 1,151.52 to 1,388.16
     - 808.92 to 824.04
     - 0.42
   * - replica's own logic (weight select) and glue, beside the code SRAM
     - 924
     - 1,398.72 to 1,709.28
     - 703.08 to 861.84
     - 0.38
   * - sequencer, at the sample mouth
     - 672
     - 1,709.76 to 2,028.00
     - 703.08 to 861.84
     - 0.38
   * - result buffer (collect, pointers, output), between the sequencer and the east bank
     - 1,273
     - 2,028.48 to 2,408.64
     - 703.08 to 861.84
     - 0.38
   * - west and east banks' output registers and the ties of their unused inputs, along their pins
     - 302, 254
     - under each bank
     - 914.76 to 933.66
     - 0.44, 0.45
   * - replica slice 0, under the west bank
     - 4,191
     - 459.84 to 1,075.68
     - 680.40 to 914.76
     - 0.46
   * - replica slice 1, full height
     - 4,197
     - 112.32 to 459.36
     - 680.40 to 1,062.18
     - 0.50
   * - replica slice 2, under the east bank
     - 4,197
     - 2,409.12 to 3,024.96
     - 680.40 to 914.76
     - 0.46
   * - replica slice 3, full height
     - 4,197
     - 3,025.44 to 3,373.92
     - 680.40 to 1,062.18
     - 0.50
   * - pass-through stage 1, at the west end
     - 170
     - 40.32 to 110.40
     - full height
     - 0.40
   * - pass-through stage 2, at the east end
     - 170
     - 3,374.40 to 3,444.48
     - full height
     - 0.40

Every path between two rectangles starts and ends at a register, except the replica's prefetch arbitration, whose request from each slice reaches the arbiter in the replica's own logic and returns as a grant to all four slices in one cycle, and the windows from each slice to the weight select.
The code SRAM's read data is registered at the SRAM's pins, and the register then drives all four slices.
The pass-through bus's repeaters, one about every 800 um of each bit, are staggered along the bus by up to 105 um by bit, so that they do not stand in one column.

Placed in the trial ``map_f`` (synthesis, floorplan and placement of this map on the partition's views of the run at ``a9d7645``), the top holds 553,893 um2, 50.4% of its rows.
The densest bin reads 77.7% at x 1,620, y 811 um, between the glue and the sequencer, against 88.7% for the previous map, and the bins along the north mouth read 37% and less.
The check's placement limit of 59.1% is still not met, since the centre's bins read 48 to 78% and the slices' 50 to 67% (placement figures).
The worst setup path at placement runs from the ``res_ready`` input to ``u_result/res_data[22]`` at -0.30 ns, against +0.19 ns for the previous map, since the result buffer now begins 160 um further east.
