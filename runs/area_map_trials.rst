Area map trials
===============

The routed floorplan check of the release run at ``a9d7645`` read the top's densest 100 um bin at 91.0% (88.7% at placement) at the north mouth, x 1,820, y 1,011 um, against 65% routed and 59.1% placed.
We read the release run's placed, clock-tree and routed databases by cell, and then placed six area maps of the top against the release run's partition views.
None was routed.
The best map is not in the release flow, since it trades the density for setup and leaves the routed check failing all the same.
Its code is commit ``67ff21c``, kept in the history of main without its changes.

Growth by rectangle
-------------------

.. list-table:: Cell area in each rectangle, run at ``a9d7645`` (um2)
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

From placement to routing the top gained 11,648 um2 of hold buffers (about half beside stage 1 on ``pt_in``, most of the rest at the sample mouth), 21,900 um2 of clock buffers spread through the slices and 4,594 um2 of antenna diodes along the strip's edges between x 1,420 and 2,020 um.
The ECO added 8 buffers.

The mouth bin was full at placement, and routing added only 107 um2 to it.
It is a half-height bin with 4,536 um2 of rows, of which the decoder's own cells took 2,912 um2 and 26 ``sg13g2_buf_8`` repeaters (on ``res_data`` into the channel and on decoder nets to slice 3) took 613 um2.
With a placer target of 0.58 each unit gathers at that density beside its ports wherever its rectangle is filled below it.

Trials
------

.. list-table:: Placement of each map, ``scripts/check_floorplan.tcl`` at ``STAGE=placed``
   :header-rows: 1

   * - Trial
     - Change against the release map
     - Densest bin
     - Worst setup, flow
   * - release
     - none
     - 88.7% at 1820 1011
     - +0.19 ns
   * - map_a
     - result buffer and slices 2 and 3 moved east, placer target 0.52
     - 98.6% at 2920 711 (placer diverged)
     - -1.35 ns
   * - map_b
     - as map_a, target 0.56
     - 87.8% at 2220 811
     - -0.46 ns
   * - map_c
     - east bank moved east, target 0.56
     - 88.0% at 2620 811
     - -0.98 ns
   * - map_d6, map_d0
     - target 0.58, six or no free rows along the strip's edges
     - 88.2%, 89.5%
     - -1.43 ns (map_d0)
   * - map_e
     - 20 um columns beside the pass-through stages
     - 89.1% at 2620 811
     - -0.65 ns
   * - map_f
     - ports buffered in the floorplan into their units' rectangles, east bank at x 2,418.72 um, centre units at 0.44 and less, six free rows along the centre's edges
     - 77.7% at 1620 811
     - -0.30 ns (``res_ready`` to ``u_result/res_data[22]``)

Two causes held the trials back.

- The global placer counts the far replica slices at 0.56 of their rectangles, so any target below about 0.58 diverges. The west bank cannot move east to relieve them without narrowing the bend to the code SRAM, which overflowed at 20 um in an earlier map.
- The flow's port buffers lie outside every rectangle. Once the east end held units, the placer spread them along the strip (in map_b the buffer of ``pt_in[0]`` lay at x 2,892 um with four repeaters each way, about 60,000 um2 of repeaters in all). Buffering the ports in the floorplan, as map_f does, removed that.

Map_f clears the north mouth (its edge rows read 37% or less, against 61 to 89%) and halves the bins at 65% or more (13 against 26), but its densest bins move into the centre and slice 2 (77.7%, 75.0%, 72.8%, 72.6%).
From the release run's growth of 4 to 5 points in the interior centre bins, we expect about 82% routed, still over the 65% limit.
It also costs 0.49 ns of setup at placement on the ``res_ready`` input, since the result buffer starts 160 um further east, and leaves the scan ports unbuffered, which no sign-off has read.
We kept the release map for release 1.1.
To go further a map needs the result buffer at the north mouth and room for slice 1 at its 0.50, which is what holds the placer's target at 0.58.

.. image:: img/cor_top_map_f_place.png
