Partition sign-off
==================

We ran ``signoff run signoff/cor_chan.toml`` in full on the partition's routed database of the first pass (the run
with the SRAM clock lead). It took 21 minutes on 7 cores. The verdict was FAIL on two checks and 27 passed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    ERROR record       0 of 1 items passed
    PASS  drc 3 of 3, lvs 10 of 10, gatesim 18 of 18, equiv 6 of 6, rtl 6 of 6, slack 36 of 36, ir 2 of 2, ...

- ``structure``: the partition keeps ``scan_mode`` on its port list although nothing inside reads it, because it has
  no reset synchronizer. It is now listed under ``[[allow]]`` with that reason.
- ``record``: no ``runs/signoff.csv`` existed yet. A run with ``--record`` writes it.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and three corners
     - +1.932 ns (``func``, slow)
   * - hold slack, worst
     - +0.026 ns (``func`` and ``shift``, fast)
   * - power on the workload run
     - 35.8 mW (clock 7.1, SRAMs 9.3)
   * - static IR drop, worst rail, fed at the partition's TopMetal1 pins
     - 0.061% (0.73 mV), against the partition's 1.5%
   * - DRC and LVS
     - 0 violations, clean
   * - coverage
     - 98.9% of lines, 98.4% of branches (partition RTL)
   * - mutants
     - 86.7% of 30, 80% of 20 in control logic
   * - logic cells, placed cells
     - 18,383, 22,314
   * - utilization, sign-off's definition with macros
     - 64.1% (50.2% by the plan's definition)

The IR figure counts the partition alone. The top's grid adds its own drop, and the sum per rail is checked by
``scripts/ir_map.py sum`` once the top is routed.

Second whole run
----------------

With ``scan_mode`` listed and ``--record`` given, the same database gave:

::

    SIGNOFF PASS cor_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its main figures are recorded in ``runs/signoff.csv`` (setup +1.932 ns, hold +0.026 ns, 35.8 mW), and the later
runs' ``record`` check compares with them.
