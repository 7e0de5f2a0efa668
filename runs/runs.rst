Runs
====

One row per run that decided something. Slack is at the slow corner in ``func``, from the flow's own report
unless the row says sign-off. Area is placed standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 298,500 (cor_chan, ABC buffers removed)
     - `Trial synthesis and sizing <trial_synthesis.rst>`_
   * - cor_chan first pass
     - cor_chan
     - GDS
     - +1.108 placed, +0.384 final
     - 0
     - +0.027 final
     - 0
     - 0
     - 388,421
     - `Partition first pass <cor_chan_first_pass.rst>`_
   * - cor_chan sign-off timing
     - cor_chan
     - sign-off timing on the first pass
     - +1.932 (sign-off, all modes and corners)
     - 0
     - +0.026 (sign-off)
     - n/a
     - n/a
     - n/a
     - `Partition first pass <cor_chan_first_pass.rst>`_
   * - cor_top placed, stand-in partition
     - cor_top
     - global placement
     - -1.43 (own placement timing)
     - -3.27
     - n/a
     - not routed
     - n/a
     - 497,218
     - `Top placement <cor_top_placement.rst>`_
   * - cor_top placed after the NCO change
     - cor_top
     - global placement
     - -0.42 (own placement timing)
     - -0.90
     - n/a
     - not routed
     - n/a
     - 519,622
     - `Top placement <cor_top_placement.rst>`_
   * - cor_chan whole sign-off
     - cor_chan
     - sign-off
     - +1.932 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 388,420
     - `Partition sign-off <cor_chan_signoff.rst>`_
   * - cor_chan whole sign-off with record
     - cor_chan
     - SIGNOFF PASS
     - +1.932 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 388,420
     - `Partition sign-off <cor_chan_signoff.rst>`_
   * - first full pass, partition
     - cor_chan
     - SIGNOFF PASS (29 passed)
     - +1.922 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0
     - 388,427
     - `First full pass <first_full_pass.rst>`_
   * - first full pass, top before the ECO
     - cor_top
     - GDS, SIGNOFF FAIL (21 passed)
     - -2.066 (sign-off); -1.32 (flow)
     - -158.3 (sign-off)
     - -0.038 (sign-off)
     - 0 (after 147 with the first reserves)
     - 0 (router and sign-off)
     - 550,340
     - `First full pass <first_full_pass.rst>`_
   * - first full pass, top after the timing ECO (not used)
     - cor_top
     - GDS; sign-off stopped after timing
     - -7.256 (sign-off)
     - -108.5 (sign-off)
     - met (sign-off)
     - n/a
     - 0 (router); 115 antenna nets
     - n/a
     - `First full pass <first_full_pass.rst>`_
   * - bench checks made exact
     - cor_top
     - bench step of sign-off, 11 runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench checks made exact <bench_checks.rst>`_
   * - layer parasitics fit
     - both
     - fit to sign-off's SPEF of the first pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Layer parasitics fit <rc_fit.rst>`_
   * - partition on 177 rows (``chan_new``, 4 threads)
     - cor_chan
     - GDS, sign-off
     - met (sign-off, every corner)
     - 0
     - met (sign-off)
     - 0
     - 0
     - 388,630 (51.9%)
     - `Closure <closure.rst>`_, Partition: clocks check failed, one port register 0.511 ns early
   * - top area map, first run (``top_r1``)
     - cor_top
     - global route, 104 overflows
     - n/a
     - n/a
     - n/a
     - 104
     - n/a
     - 546,082 placed
     - `Closure <closure.rst>`_, Top floorplan
   * - top area map, west bank moved (``top_r2``)
     - cor_top
     - global route, then detailed route
     - +0.390 at global route
     - 0
     - met at global route
     - 0
     - see record
     - 547,087 placed
     - `Closure <closure.rst>`_, Top floorplan
   * - partition with early-register buffers and 30% slew margin (``chan_s30``)
     - cor_chan
     - GDS, sign-off stopped after IR
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - not run
     - 388,615 (51.9%)
     - `Closure <closure.rst>`_, Partition: electrical and clocks pass; densest placement bin 59.9%
   * - make signoff from a clean checkout (``9fffd46``)
     - both
     - cor_chan SIGNOFF PASS; cor_top in detailed routing after antenna repair at the session's end
     - cor_chan +2.037 (sign-off); cor_top +0.403 at global route
     - 0
     - cor_chan +0.032 (sign-off)
     - 0
     - cor_chan 0; cor_top 0 before antenna repair
     - cor_chan 388,737
     - `Release run <release.rst>`_
   * - top route without the flow's antenna repair (``top_a1``, release run's global route)
     - cor_top
     - GDS, sign-off
     - +0.409 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0; 84 antenna nets
     - 547,003 placed
     - `Top sign-off <top_signoff.rst>`_, Antennas and Sign-off: electrical 105 pins, antenna 84 nets
   * - antenna hook on ``top_a1``
     - cor_top
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0; 84 then 2 diodes, 0 antenna nets, 941 s
     - n/a
     - `Top sign-off <top_signoff.rst>`_, Antennas
   * - SRAM trim on the release placement (``top_ct``, 4 threads)
     - cor_top
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Top sign-off <top_signoff.rst>`_, SRAM clock lead: east bank 1.035 to 0.927 ns
   * - partition placement blockage below bank 1 (``chan_d1``, two trials, 4 threads)
     - cor_chan
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 367,273 placed
     - `Top sign-off <top_signoff.rst>`_, Partition density: densest bin 62.3% and 74.0%, kept the signed-off partition
   * - ties in the pin bands, ``scan_mode`` repaired (``top_p2``)
     - cor_top
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 547,858 placed
     - `Top sign-off <top_signoff.rst>`_, Electrical: ties within 20 um of their pins
   * - make signoff from a clean checkout (``4e8de7f``)
     - both
     - cor_chan SIGNOFF PASS; cor_top SIGNOFF FAIL on one hold endpoint
     - cor_top +0.484 (sign-off)
     - 0
     - cor_top -0.0013 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 589,121
     - `Release runs <release.rst>`_
   * - hold ECO on the release run's routed top (``520ce04``)
     - cor_top
     - GDS, sign-off
     - +0.484 (sign-off)
     - 0
     - +0.034 at fast (sign-off)
     - n/a
     - 0 (sign-off DRC pass)
     - 1 hold buffer added
     - `Release runs <release.rst>`_, Hold ECO
   * - make signoff from a clean checkout (``a9d7645``), release 1.0
     - both
     - cor_chan SIGNOFF PASS; cor_top SIGNOFF PASS after the hold ECO; routed floorplan check FAIL on density
     - cor_top +0.482 (sign-off)
     - 0
     - cor_top +0.043 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 589,257
     - `Release runs <release.rst>`_, Run at a9d7645
   * - clock branches, partition from the release placement (``3ef7b39``)
     - cor_chan
     - GDS, sign-off slack and clocks
     - +1.896 (sign-off)
     - 0
     - +0.048 at fast (sign-off)
     - not read
     - not run
     - 81 hold buffers (735 um2)
     - `Clock branches and SRAM clock leads <clock_branches.rst>`_
   * - spare-cell run (``09b46d3``)
     - cor_chan; cor_top placed
     - cor_chan GDS and sign-off without DRC; placed partition FAIL on density (60.0%)
     - +2.108 (sign-off)
     - 0
     - +0.055 at fast (sign-off)
     - not read
     - not run
     - cor_chan 391,783
     - `Spare cells <spare_cells.rst>`_
   * - area map trials map_a to map_f
     - cor_top
     - placement
     - -0.30 (map_f)
     - n/a
     - n/a
     - n/a
     - n/a
     - 553,893 (map_f)
     - `Area map trials <area_map_trials.rst>`_
   * - make signoff from a clean checkout (``27f7d16``), stopped
     - cor_chan
     - placement; the tree step stopped (STA-2204 in the branch balance, on the spare flops)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Release runs <release.rst>`_, Run at 27f7d16
   * - make signoff from a clean checkout (``92ecb50``), resumed from the ECO (``c996596``), release 1.1
     - both
     - cor_chan SIGNOFF PASS; cor_top SIGNOFF PASS after the hold ECO; routed floorplan check FAIL on the top's density, correlation FAIL
     - cor_top +0.640 (sign-off)
     - 0
     - cor_top +0.048 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 594,319; cor_chan 391,488
     - `Release runs <release.rst>`_, Run at 92ecb50 and c996596
   * - metal-only ECO on release 1.1's routed top, three trials (build of ``c996596``)
     - cor_top
     - routed; the first rerouted 63 other nets, the second left two shorts and crashed, the third routed 23 nets clean with every other net held
     - +0.640 (sign-off, third trial)
     - 0
     - +0.048 at fast (sign-off, third trial)
     - n/a
     - 0
     - 594,319
     - `Metal-only ECO of release 1.2 <metal_eco.rst>`_, Trials on release 1.1's database
   * - make signoff from a clean checkout (``0697e79``), resumed from the base check (``dd50483``), release 1.2
     - both
     - base equal to release 1.1's; cor_chan SIGNOFF PASS; ECO'd cor_top SIGNOFF PASS (31, frozen among them); equivalence PASS; base-layer XOR empty; routed floorplan check FAIL on the top's density, correlation FAIL
     - cor_top +0.640 (sign-off)
     - 0
     - cor_top +0.048 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 594,319; cor_chan 391,488
     - `Release runs <release.rst>`_, Run at 0697e79 and dd50483
   * - make signoff-eco at ``37f376b`` on release 1.2's build (first attempt at ``a7546aa`` failed the frozen top's levels), release 1.2.1
     - both
     - base equal to release 1.1's; cor_chan SIGNOFF PASS (29); frozen cor_top SIGNOFF PASS (30); cor_top_eco SIGNOFF PASS (31, frozen and the ECO's goals among them); ECO'd top and views equal to release 1.2's; base-layer XOR empty; routed floorplan check FAIL on the top's density, correlation FAIL
     - cor_top +0.640 (sign-off, both configurations)
     - 0
     - cor_top +0.048 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 594,319; cor_chan 391,488
     - `Release runs <release.rst>`_, Run at 37f376b
   * - release 1.3 RTL and flow files of ``be63793`` to global route, top against release 1.1's partition views (6 threads), and the partition to GDS with the spare keepouts of ``ba5d081`` (8 threads)
     - both
     - global route; partition GDS
     - cor_top +0.450 (flow, global route)
     - 0
     - n/a
     - 0
     - partition 0 (router)
     - n/a
     - `Global-route timing against sign-off <correlation.rst>`_; `Spare pins under other nets <spare_pins.rst>`_
   * - make signoff from a clean clone of ``ba5d081``, release 1.3 rehearsal, stopped in the own checks
     - both
     - cor_chan SIGNOFF PASS (29); cor_top SIGNOFF PASS (30); correlation PASS; spare pins 0 at both levels
     - cor_chan +1.861, cor_top +0.425 (sign-off)
     - 0
     - cor_chan +0.036, cor_top +0.050 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 591,190; cor_chan 391,439
     - `Release runs <release.rst>`_, Rehearsal at ba5d081
   * - make signoff from a clean clone of ``71580a8``, release 1.3
     - both
     - cor_chan SIGNOFF PASS (29); cor_top SIGNOFF PASS (30); every own check passed but the top's density (87.8%)
     - cor_chan +1.861, cor_top +0.431 (sign-off)
     - 0
     - cor_chan +0.036, cor_top +0.050 at fast (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - cor_top 591,449; cor_chan 391,439
     - `Release runs <release.rst>`_, Release 1.3
   * - release 1.4 trial: partition and top flow from a clean build of ``12570d4``, timing ECO at ``f2003e8``
     - both
     - top ECO and GDS; sign-off antenna PASS at both levels; strict antenna deck FAIL (2 top gates over 220)
     - cor_top +0.440 (sign-off slack)
     - 0
     - cor_top +0.052 at fast (sign-off slack)
     - 0
     - 0 (router)
     - cor_top 588,247
     - `Antennas across the partition's edge <antennas.rst>`_
   * - diodes after detailed routing beside top gates on edge nets (``6407cc1``), on the trial's ECO'd top
     - cor_top
     - GDS; sign-off antenna PASS
     - cor_top -1.575 (sign-off slack)
     - not read
     - cor_top +0.048 at fast (sign-off slack)
     - n/a
     - 0 (router)
     - cor_top 589,967
     - `Antennas across the partition's edge <antennas.rst>`_
   * - diodes before global routing beside top gates on edge nets (``6bceb9f``), from the trial's clock tree
     - cor_top
     - global route
     - cor_top +0.448 (flow, global route)
     - 0
     - +0.036 (flow)
     - 0
     - n/a
     - n/a
     - `Antennas across the partition's edge <antennas.rst>`_
   * - the diodes of ``6bceb9f`` routed, from the same global route, without the timing ECO
     - cor_top
     - GDS; sign-off antenna and slack PASS; strict antenna deck FAIL (2 partition hold buffers over 220)
     - cor_top +0.491 (sign-off slack)
     - 0
     - cor_top +0.020 at fast (sign-off slack, before the ECO)
     - 0
     - 0 (router)
     - n/a
     - `Antennas across the partition's edge <antennas.rst>`_
   * - partition input diodes beside their gates (``51aad6a``), routed from the trial's clock tree
     - cor_chan
     - detailed route; ``make diode-joins`` 0 of 166 gates late
     - +0.449 (flow, global route)
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - `Antennas across the partition's edge <antennas.rst>`_, Diodes beside their gates
   * - make signoff from a clean clone of ``51aad6a``, release 1.4
     - both
     - SIGNOFF PASS at both levels; strict antenna deck PASS; correlation FAIL at the top, density FAIL at both
     - cor_chan +1.868, cor_top +0.142 (sign-off)
     - 0
     - cor_chan +0.039, cor_top +0.050 at fast (sign-off)
     - 0
     - 0
     - cor_chan 392,337; cor_top 591,278
     - `Release runs <release.rst>`_, Release 1.4
   * - fixed timing ECO (``9cd5fe1``) on release 1.4's routed top from before its ECO
     - cor_top
     - ECO, GDS and sign-off's ``slack``; ``make eco-agreement`` within 0.003 ns; correlation FAIL (0.234 ns)
     - +0.451 (sign-off)
     - 0
     - +0.042 at fast (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - `The timing ECO timed as sign-off times it <eco.rst>`_
   * - input diodes' room reserved in global placement, three variants on release 1.4's partition
     - cor_chan
     - detailed placement; floorplan check at placement FAIL (62.5%, 59.5%, 61.8% against 59.1%); not adopted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Antennas across the partition's edge <antennas.rst>`_, The input diodes' room
   * - partition hold buffers off the input ports' nets (``6d8186d``), routed from release 1.4's placement
     - cor_chan
     - final report and sign-off's ``slack``; densest bin 63.6% (65.9% before); ``make diode-joins`` 0 of 166 late
     - +1.899 (sign-off); +0.437 (flow, global route)
     - 0
     - +0.047 at fast (sign-off)
     - 0
     - 0 (router)
     - 392,331 (floorplan check)
     - `Antennas across the partition's edge <antennas.rst>`_, The input diodes' room
   * - control ports' nets at twice the spacing, release 1.4's top routed again from its clock tree
     - cor_top
     - detailed route and sign-off's ``slack``; correlation 0.146 ns (0.233 before); not adopted
     - +0.565 (sign-off, before an ECO)
     - 0
     - +0.036 at fast (sign-off, before an ECO)
     - 0
     - 3, then 11 after the antenna rounds (the rule's spacing at the pins)
     - n/a
     - `Global-route timing against sign-off <correlation.rst>`_, Spaced control ports
   * - make signoff from a clean clone of ``24bb692``, its timing ECO run again at ``f830590``, release 1.4.1
     - both
     - SIGNOFF PASS at both levels; strict antenna deck and correlation PASS; density FAIL at the top, the east bank's SRAM lead FAIL (1.001 ns)
     - cor_chan +1.899, cor_top +0.430 (sign-off)
     - 0
     - cor_chan +0.047, cor_top +0.032 at fast (sign-off)
     - 0
     - 0
     - cor_chan 392,331; cor_top 589,647
     - `Release runs <release.rst>`_, Release 1.4.1
   * - make signoff from a clean clone of ``8880bf2``, release 1.5
     - both
     - SIGNOFF PASS at both levels; strict antenna deck and every SRAM lead PASS; density FAIL and correlation FAIL (1.229 ns) at the top
     - cor_chan +1.899, cor_top +0.461 (sign-off)
     - 0
     - cor_chan +0.047, cor_top +0.017 at fast (sign-off)
     - 0
     - 0
     - cor_chan 392,331; cor_top 589,729
     - `Release runs <release.rst>`_, Release 1.5
   * - release 1.5's top before its ECO, the 469 edge diodes taken out
     - cor_top
     - sign-off's ``antenna`` FAIL on 6 nets; strict deck 6 gates over 220, the worst (381.8) passed by sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Antennas across the partition's edge <antennas.rst>`_, Sign-off's antenna check without the top's edge diodes
