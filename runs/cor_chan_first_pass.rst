Partition first pass
====================

.. image:: img/cor_chan_first_route.png

The partition went from RTL to GDS in the project's ORFS flow (``flow/cor_chan``) on 8 threads, with scan flops
replaced after the floorplan, four chains stitched by location after global placement, the two banks in the west
corners facing each other across the capture band, and the pins on the north edge next to the east end.
The whole run took about 37 minutes (synthesis 1, floorplan 2, placement 5, clock tree 9, routing 9, finish 10).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
     - Utilization (plan's definition)
   * - global placement
     - +1.108
     - -0.521 (before repair)
     - 365,393
     - 47.2%
   * - clock tree
     - +0.417
     - -2.156 (before repair)
     - 384,696
     - 49.7%
   * - global route
     - +0.113
     - +0.051
     - 388,421
     - 50.2%
   * - final
     - +0.340
     - +0.030
     - 391,337
     - 50.6%

The router reported no violation (``5_route_drc.rpt`` is empty) and no global-route overflow.
The flow's slack is lower than sign-off's because the flow leaves ``scan_en`` free, so the path from ``scan_en`` to
the clock gates' test pins is timed. Sign-off reads ``scan_en`` at 0 in ``func``.

Sign-off timing on this database (``signoff run signoff/cor_chan.toml --only timing``) passed every item of
parasitics, corners, electrical, slack, constrained, clocks, exceptions and sdc, with:

::

    figures: period_ns=8.695 setup_slack_ns=2.0985 hold_slack_ns=0.020191 timed_endpoints=15464 exceptions=3

The project's own checks on the same database gave:

- hold buffers: 373 ``sg13g2_buf_2`` cells, 3,384 um2, 0.87% of cell area (target under 8%)
- scan shift: four chains of 753 flip-flops, each shifted intact
- flat timing of the partition alone: +2.225 ns at slow and +3.510 ns at fast in ``func``, hold +0.069 and +0.001 ns
  (one SPEF from the flow stands in for both corners, so the fast figures are estimates)
- static IR drop, an estimate from ``analyze_power_grid`` at the typical corner with an input activity of 0.1
  (70.9 mW): 2.64 mV on VDD and 2.66 mV on VSS, 0.22% of 1.2 V

Not run on this pass: the rest of sign-off (function on netlists, equivalence, crossings, layout, DRC and LVS), the
SRAM clock lead of 0.9 to 1.0 ns, and the partition's timing views for the top.
The worst fast-corner hold path (+1 ps) enters at ``rep_weight`` into the weight input register, so it must be
watched when the top is timed flat.
