Spare cells
===========

Spare groups for metal-only changes were added at both levels by ``flow/common/spare_cells.tcl`` after global placement (*Dipladenia-COR floorplan*, Spare cells).
The partition was run with them from synthesis to finish at commit ``09b46d3`` (the spare-cell run), at 4 threads, and the top placed against the release run's partition views.

.. list-table:: Spare-cell run at ``09b46d3``
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the cell area
     - Utilization
   * - ``cor_chan``, routed
     - 30
     - 270
     - 4,028
     - 1.03% of 391,783 um2
     - 52.3% of the core less the banks
   * - ``cor_top``, placed
     - 44
     - 396
     - 5,908
     - 1.07% of 553,766 um2
     - 50.4% of the rows

On the routed partition the floorplan check passed every item, with the densest 100 um bin at 64.7% (release run 66.4%).
``signoff run signoff/cor_chan.toml --only gatesim,logic,layout,lvs,timing`` passed all 22 checks, among them equivalence, LVS and IR, with setup +2.108 ns at slow and hold +0.055 ns at fast; DRC was not run.
The audit passed on the netlist and the DEF, scan shift counted 3,012 of 3,012 flops in the four chains with 30 spare flops left out, hold buffers took 0.26% of the cell area, and the placed-design check found no unconstrained endpoint in either mode.
The top's placement passed the check's spares and scan items and failed density as the release run did (88.5%, against 88.7%).

At placement, however, the partition's densest bin (x 1,009, y 308 um, in the fanout band) read 60.0% against the check's 59.1%, where the release run read 59.0% at its densest.
The bin held no group, and after global placement it read 59.3% in both runs.
It ended 182 um2 fuller in fanout cells than in the release run, with groups standing just below and above it (y 245.70 and 412.02 um at x 1,043.04 um), whose cells detailed placement had pushed aside.

Two placements from the same floorplan with the placer's overflow target lowered, to spread the band further, changed little:

.. list-table:: Partition placement, densest bin (limit 59.1%)
   :header-rows: 1

   * - Trial
     - Change
     - Densest bin
   * - spare-cell run
     - overflow 0.03
     - 60.0% at 1009 308
   * - B
     - overflow 0.025
     - 59.8% at 1009 308
   * - A
     - overflow 0.02
     - 59.7% at 1009 308 (and 1109 308)
   * - C
     - overflow 0.03, no group where global placement fills the rows beyond ``PLACE_DENSITY``
     - 58.8% at 809 108, check passed

Trial C's rule is in the script at ``27f7d16``: a group in a crowded place pushes its cells into the next bin, and a later change needs room there anyway.
It placed 29 groups, in columns that skip the fanout band.
