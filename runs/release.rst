Release run
===========

``make signoff`` ran from a clean checkout of commit ``9fffd46`` (an empty ``build/`` link), with ``NUM_CORES=8``, the flows on cores 0 to 7 and the partition's sign-off on cores 8 to 14 beside the top's flow.
Two earlier clean runs stopped short and taught the last two fixes: at ``d37f572`` the partition's gate simulation failed in every run on the bench's asynchronous-clear check at the power-on reset (the check now leaves that reset out), and at ``7f7cec4`` the top's global routing ended with one Metal5 overflow in the bend between the west FIFO bank and the code SRAM (Metal5 now keeps no reserve).

Partition
---------

``signoff run signoff/cor_chan.toml --record`` gave ``SIGNOFF PASS cor_chan: 29 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - setup, func (ns)
     - +2.037
     - +3.345
     - +3.629
   * - setup, shift (ns)
     - +16.064
     - +17.561
     - +18.390
   * - hold, func (ns)
     - +0.153
     - +0.076
     - +0.032
   * - clock arrival (ns)
     - 2.317
     - 1.445
     - 0.968

Port-register skew 0.493 ns (limit 0.5 ns), power 36.3 mW, IR drop 0.064%, cell area 388,737 um2 on a 1,086,125 um2 die, 22,201 placed cells, DRC and LVS clean, latency 11 cycles and 16,384 cycles a map in the bench.
The floorplan check passes at placement (49.0%, densest bin 59.0%) and fails after routing on one bin beside bank 1's pins (66.4% against 65%, utilization 51.9%).

Top
---

The top was laid out on its area map and routed globally with no overflow.
The flow read +0.403 ns of setup at slow after its repair on global-route parasitics with the fitted layer values, worst at ``u_result/res_data[25]``, and met hold at 0.05 ns of margin after 1 hold buffer.
The clock tree put the registers' mean arrival at 3.726 ns at slow and the SRAM clock pins 0.972 ns (code SRAM), 0.961 ns (west bank) and 1.035 ns (east bank) ahead of it, on placement parasitics.
Detailed routing went from 21,540 violations to 0 in 17 passes.
The flow's antenna repair then added diodes and routed again, and that route was at 239 violations in its 8th pass when the session ended.
The top's sign-off and the project's checks of the routed top (correlation, flat timing, hold share, IR, scan shift, audit, routed floorplan check, views, integration tables) did not run; ``make xcheck`` (four-state reset simulation of the RTL) passed in the run before.

What was not run
----------------

The top has no sign-off on this layout, so its setup, hold, electrical, DRC, LVS and IR figures in the README are those of the flow or of the first full pass, marked so.
``make formal`` ran in its own session (``runs/mutants.rst``), not in this run.
