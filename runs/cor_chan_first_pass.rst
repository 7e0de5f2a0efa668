Partition first pass
====================

.. image:: img/cor_chan_first_route.png

The partition went from RTL to GDS in the project's ORFS flow (``flow/cor_chan``) on 8 threads, with scan flops
replaced after the floorplan, four chains stitched by location after global placement, the two banks in the west
corners facing each other across the capture band, and the pins on the north edge next to the east end.
The clock tree step gives the SRAM clock pins a shorter branch, 0.967 ns ahead of the registers at slow, and
limits clock wires to 400 um. The whole run takes about 15 minutes on 8 threads (placement 5, clock tree to final 8).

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
     - +0.384
     - +0.027
     - 388,421
     - 50.2%

The router reported no violation (``5_route_drc.rpt`` is empty) and no global-route overflow.
The flow's slack is lower than sign-off's because the flow leaves ``scan_en`` free, so the path from ``scan_en`` to
the clock gates' test pins is timed. Sign-off reads ``scan_en`` at 0 in ``func``.

Sign-off timing on this database (``signoff run signoff/cor_chan.toml --only timing``) passed every item of
parasitics, corners, electrical, slack, constrained, clocks, exceptions and sdc, with:

::

    setup_slack_func_slow_1p08V_125C_ns 1.932   hold_slack_func_fast_1p32V_m40C_ns 0.026
    clock_latency_ns 2.272   port_skew_ns 0.398   clock_slew_ps 88.9   timed_endpoints 15464

The project's own checks on the same database gave:

- hold buffers: 371 ``sg13g2_buf_2`` cells, about 0.9% of cell area (target under 8%)
- scan shift: four chains of 753 flip-flops, each shifted intact
- flat timing of the partition alone, on the run before the clock lead was added: +2.225 ns at slow and +3.510 ns at
  fast in ``func``, hold +0.069 and +0.001 ns (one SPEF from the flow stands in for both corners, so the fast figures
  are estimates)
- static IR drop, an estimate from ``analyze_power_grid`` at the typical corner with an input activity of 0.1
  (70.9 mW): 2.64 mV on VDD and 2.66 mV on VSS, 0.22% of 1.2 V

Not run on this pass: the rest of sign-off (function on netlists, equivalence, crossings, layout, DRC and LVS) and
the partition's timing views for the top.
The final utilization is 50.2%, under the 52% target, because the back end grew the cells by 13.5% against the 17.5%
the outline was sized for. The placed partition's densest 100 um bin is 58.2%, around ``u_fanout`` and unit 11.
The worst fast-corner hold path (+1 ps) enters at ``rep_weight`` into the weight input register, so it must be
watched when the top is timed flat.
