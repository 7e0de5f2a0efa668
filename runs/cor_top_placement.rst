Top placement
=============

.. image:: img/cor_top_placed_standin.png

The top went through floorplan and global placement on 4 threads with a stand-in abstract of the partition
(``flow/cor_top/standin_chan.py``, the partition's outline and pin region, no timing arcs), the real top RTL, the
three top SRAMs and the ``func`` constraints.
The picture shows the plan's arrangement: partitions 2 x 2 in R0, MY, MX and R180, the 50 um channels at the centre
line, the FIFO banks against the strip's north edge one in each half, the code SRAM against the south edge in the
west half, the two pass-through stage fences (orange) and the partitions' pin regions (yellow) next to the centre line.

- Die 3,500.16 x 1,750.14 um, strip 359.10 um high, channels 49.92 um.
- Placed top cells: 497,218 of 1,026,203 um2 of rows, 48.5%.
- VDD and VSS each pass ``check_power_grid``. 44 VDD and 46 VSS feed points sit at both ends of the TopMetal2 straps.
- Scan: top chains of 1,890 and 1,889 flip-flops on ``clk_core`` and 342 on ``clk_pt``.

The floorplan check (``scripts/check_floorplan.tcl``) passes every item but one:

::

    density  FAIL  densest bin 65.7% against 59.1% at placement

The crowded bins are at the strip's centre, where the replica generator and the packet decoder sit.
A taller strip (61.5%) and placement without timing drive (64.4%) did not clear it.
The cause is the top's size, about twice the plan's estimate, concentrated in the replica.
The next step is to spread the replica's four velocity slices along the strip by region, or to shrink the NCOs.

Timing after placement
----------------------

We time the placed top at the slow corner with placement parasitics, ideal clocks and the ``func`` constraints in a
session of our own, because the flow's report at this stage leaves ``scan_en`` free and times it from ``clk_pt``
into ``clk_core`` registers (-7.43 ns, a path that ``func`` holds at 0).
The first placement missed on five endpoints, all in the replica generator:

::

    u_replica/g_velocity[0].u_nco/zero[3]            -1.43
    u_replica/g_velocity[0].u_nco/step_3[0]          -0.79
    u_replica/g_velocity[0].u_nco/step_3[1]          -0.44
    u_replica/g_velocity[1].u_prefetch/words[157]    -0.34
    u_replica/g_velocity[0].u_nco/zero[1]            -0.26

The ``zero[3]`` path ran about 30 cells deep through the per-sample high-half sum and its zero detect.
We moved the advances of samples 2 and 3 a stage earlier, replaced the high-half zero tests by a carry-free
three-operand compare and let each prefetch slot form both next values before the pop selects one.
The outputs are unchanged (the bench, and a sequential equivalence proof of both modules against the old RTL).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Densest bin
   * - before the NCO change
     - -1.43
     - -3.27
     - 5
     - 65.7%
   * - after the NCO change
     - -0.42
     - -0.90
     - 4 (prefetch words and one precomputed advance)
     - 64.1%

The placed top is now within 5% of the period (-0.43 ns), before any timing repair.
The replica grew from 12,908 to 13,734 cells.

The one global route tried was on an earlier, over-packed placement and showed 787 overflows (294 on Metal3, 425 on
Metal5). The final placement has not been routed.
Stand-in placement also had to work round two tool faults: placement blockages made the global placer diverge when
fences exist, so rows are cut round the SRAMs instead, and the placement check crashed with a fence present, so the
fences are released after global placement.
