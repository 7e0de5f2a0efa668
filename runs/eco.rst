The timing ECO timed as sign-off times it
=========================================

Release 1.4 (``make signoff`` at ``51aad6a``, *Release runs*, section Release 1.4) signed off both levels, but its
timing ECO inserted 80 hold buffers where release 1.3's had inserted 18. Two of them, ``hold7487`` and ``hold7488``
(0.487 ns at slow), sit on ``res_ready``'s path: they took the top's func setup at slow from +0.452 ns (the routed top
before the ECO) to +0.142 ns, and failed ``make correlation`` at the top, since global routing never saw them. This
record traces the ECO's hold figure to its cause, gives the fix, and gives the trial of the fixed ECO on release 1.4's
routed top. The partition's densest bin, the other miss of that run, has its own section at the end.

The trace
---------

Both sides were read on release 1.4's routed top from before the ECO (``6_routed.odb`` of the kept build of that
run) and on sign-off's extraction of it (``signoff run --only parasitics``, as the ECO itself reads it).

* **The ECO's side**: ``runs/eco_trace/eco_probe.tcl``, which repeats ``flow/cor_top/eco.tcl`` at ``51aad6a`` up to
  its first report, run as an ORFS step of the top as the ECO runs (slow and fast loaded, two threads), with one
  factor switched at a time. It writes the worst 100 hold endpoints at fast and setup endpoints at slow.
* **The one-corner session**: ``scripts/correlation.tcl``, now also able to compare hold (``CHECK=hold``) at any
  corner. It reads sign-off's database and extraction of the same top in openroad, as sign-off does, one corner
  loaded, with the functional SDC and the scan enable held low, and reads each endpoint's slack there.

The probes, each adding one change to the one above it (ns; the ECO's worst slack, and the largest difference
from the one-corner session over the worst 100 endpoints):

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Hold, fast
     - Hold differences, worst 100
     - Setup, slow
     - Setup differences, worst 100
   * - v0
     - none: the ECO at ``51aad6a``
     - -0.040
     - -0.171 (85), -0.111 (14), -0.060 (1)
     - +0.623
     - +0.171 (all 100)
   * - v1
     - extraction read before the SDC
     - +0.029
     - -0.100 (78), -0.102 (10), 0.000 (12)
     - +0.452
     - 0.000
   * - v2
     - scan enable held low
     - +0.029
     - as v1
     - +0.452
     - 0.000
   * - v3
     - no input hold margin
     - +0.042
     - 0.000 (all 100)
     - +0.452
     - 0.000
   * - v4
     - the fast corner alone loaded
     - +0.042
     - 0.000 (all 100)
     - n/a
     - n/a

``runs/eco_trace/hold_fast.txt`` lists v0's worst 100 hold endpoints with both sides' slack. Its first lines::

    endpoint                                                                   flow  signoff difference
    u_sequencer/sample_data[54]$_DFF_PN0_/D                                  -0.040    0.131   -0.171
    u_sequencer/sample_data[38]$_DFF_PN0_/D                                  -0.025    0.146   -0.171
    u_decoder/entry[40]$_DFFE_PN0P_/D                                        -0.022    0.148   -0.171
    ...
    cor_top, hold at fast_1p32V_m40C, 100 endpoints: mean difference -0.161 ns, largest 0.171 ns, limit 0.01 ns

**The cause.** Two items make the difference, both on paths from input ports; the register-to-register endpoints
agree to the picosecond in every probe.

1. **The SDC was read before the extraction.** Its port budgets count from the register nearest the mean clock
   arrival (``at_mean_arrival``), which it picks when it is read. Read over the database alone, it picked
   ``u_decoder/stage_drift[32]``; read after the extraction, ``u_decoder/rate[94]``, as the one-corner session
   does. The first sat 0.071 ns off the extracted mean at fast for ``clk_core`` (0.011 ns for ``clk_pt``) and
   0.171 ns at slow, so the ECO read every ``clk_core`` input's hold 0.071 ns worse and every port path's setup at
   slow 0.171 ns better than sign-off. The probes print the picks::

       v0  PROBE reference clk_core,u_decoder/stage_drift[32]$_DFFE_PN0P_/CLK
       v1  PROBE reference clk_core,u_decoder/rate[94]$_DFFE_PN0P_/CLK

2. **The flow's input margin** (``FLOW_INPUT_HOLD_MARGIN``, 0.1 ns) stood on top of ``ECO_HOLD_MARGIN`` (0.05 ns),
   and both had one reason: flat timing's budgets counting from another mean arrival.

So the ECO aimed every ``clk_core`` input at 0.22 ns of hold by sign-off's figure. ``res_ready`` held by +0.168 ns,
so it got two buffers, and the 0.171 ns of setup that the ECO believed the port paths had kept its hold repair from
seeing what they cost. The free scan enable changed none of the worst 100 endpoints at fast (v2), nor did the
second corner (v4): v1's 10 endpoints at -0.102 ns are ``clk_pt`` inputs, whose reference register the two corners
pick 2 ps apart.

Shift mode, timed the same way on the same top in a one-corner session at fast (``flow/cor_top/shift.sdc``), held
by +0.042 ns, the functional mode's worst path (``u_sequencer/timer_tag[7]``), and sign-off's ``slack`` on that top
(``signoff run --only slack``, every mode and corner) read func setup +0.452 / +1.727 / +2.443 ns and hold +0.097 /
+0.058 / +0.042 ns at slow / typ / fast, shift hold the same. The routed top before the ECO met hold everywhere.

The fix
-------

``flow/cor_top/eco.tcl`` now times each round as sign-off times that round's mode:

* sign-off's extraction is read first, then the mode's SDC, then the extraction again (its loads reach the reduced
  models only then);
* the scan enable is held as the mode holds it (``SCAN_EN_FREE`` is cleared), and shift mode gets a round of its own
  with ``flow/cor_top/shift.sdc``, before the functional round, since one session cannot hold both SDCs;
* each round writes its worst 100 hold endpoints at fast and setup endpoints at slow in sign-off's terms
  (``7_eco*_hold_fast.rpt``, ``7_eco*_setup_slow.rpt``), and ``make eco-agreement`` (a step of ``make signoff``)
  holds them to a one-corner session on the extraction that the round read, within 0.01 ns.

The rounds are now shift hold, then func hold and SRAM input hold, then SRAM input hold again, each on sign-off's
extraction of its own input (one extraction more than before, about 2 minutes). The margins, each with a reason
from release 1.4 (``flow/cor_top/config.mk``):

.. list-table::
   :header-rows: 1

   * - Margin
     - Was
     - Now
     - Reason
   * - ``ECO_HOLD_MARGIN``, every endpoint
     - 0.05 ns
     - 0.01 ns
     - The old reason, flat timing reading a scan input 34 ps worse, now belongs to the input margin. What stays is
       what the ECO's own moves and reroute do to paths it leaves alone: in release 1.4, endpoints it did not repair
       lost up to 6.4 ps at fast (``u_sequencer/unload_tag[2]``, +0.056 to +0.050 ns); and the 0.01 ns agreement.
   * - Input ports, on top of it
     - 0.1 ns (``FLOW_INPUT_HOLD_MARGIN``)
     - 0.05 ns (``ECO_INPUT_HOLD_MARGIN``)
     - Flat timing counts the budgets from every register's mean arrival, the partitions' too: 1.437 ns against the
       top's 1.482 ns for ``clk_core`` at fast in release 1.4, so it reads the top's input hold 0.044 ns worse than
       sign-off (``smp_data[59]``, +0.135 ns flat). The flow's own 0.1 ns stays before routing, where it also covers
       the estimate.
   * - Setup kept by hold repair (``-setup_margin``)
     - none
     - 0.4 ns (``ECO_HOLD_SETUP_MARGIN``)
     - No hold buffer may take a path below 0.4 ns of setup at slow before the reroute, so that the top's func setup
       stays within 0.05 ns of release 1.3's +0.431 ns with 0.02 ns left for the reroute.

The trial
---------

The fixed ECO (``9cd5fe1``) ran on release 1.4's routed top from before the ECO, in a copy of that run's build with
its partition views, as ``make eco-cor_top NUM_CORES=8 CPUS=0-7``: all three rounds, each on sign-off's extraction of
its own input, then the final report and GDS (49 minutes at 8 threads). Its result was timed with ``signoff run
signoff/cor_top.toml --only slack`` and its own ``--out`` (every mode and corner), and the same command on the top
before the ECO gave the first column.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.4 run (``51aad6a``)
     - Before the ECO (same top)
     - Trial of the fixed ECO
   * - Hold buffers from the ECO's hold repair
     - 80
     - n/a
     - 0 (shift round 0, func round 0)
   * - SRAM input buffers, first and second round
     - 43 and 3
     - n/a
     - 43 and 2
   * - Nets rerouted, by round
     - 1,647 and 10
     - n/a
     - 0 (shift), 105 (func), 9 (SRAM)
   * - Router violations
     - 0
     - n/a
     - 0 in each round; 2 antenna diodes in the func round
   * - Func setup, slow / typ / fast (ns)
     - +0.142 / +1.695 / +2.478
     - +0.452 / +1.727 / +2.443
     - **+0.451** / +1.726 / +2.443
   * - Hold, slow / typ / fast, func and shift (ns)
     - +0.099 / +0.059 / +0.050
     - +0.097 / +0.058 / +0.042
     - +0.099 / +0.060 / +0.042
   * - Shift setup, slow (ns)
     - +15.797
     - +16.194
     - +16.195
   * - TNS
     - 0
     - 0
     - 0
   * - ``make eco-agreement``, largest difference (ns)
     - 0.171 (v0 above)
     - n/a
     - shift hold 0.002; func hold 0.002, setup 0.000; SRAM round hold 0.003, setup 0.002
   * - ``make correlation`` at the top, mean / largest (ns)
     - 0.235 / 0.420
     - 0.048 / 0.233
     - 0.047 / **0.234** (fail)
   * - SRAM inputs' least hold at fast: code, west, east bank (ns)
     - +0.18 or more
     - +0.105, +0.267, +0.114
     - +0.188, +0.268, +0.181
   * - SRAM clock leads at slow: code, west, east bank (ns)
     - 0.961, 0.923, 0.959
     - 0.959, 0.922, 0.957
     - 0.959, 0.921, 0.957

The functional round read the top at +0.452 ns of setup and +0.042 ns of hold, as sign-off reads it, found no hold
endpoint below its aim and inserted no hold buffer, so its 0.4 ns setup margin for hold repair was not exercised. On
``res_ready`` it inserted nothing: the port's worst hold at fast is +0.168 ns in sign-off's terms, above its aim of
0.06 ns (0.01 ns everywhere and 0.05 ns at inputs). Every SRAM input holds by the ECO's 0.18 ns or more at fast; the
east bank's least is +0.181 ns. The SRAM leads stay in their window (``scripts/sram_paths.tcl`` on the trial's
sign-off files, one session per SRAM and corner).

``make correlation`` still fails on the trial's top, and it failed on the top before the ECO too (0.233 ns): release
1.4's ECO had hidden the cause. All 34 endpoints beyond 0.15 ns are ``u_decoder/entry`` registers behind
``pkt_valid``, whose port net runs 820 um from its pin to its buffer, 688 um of it on Metal2 beside ``pkt_data[28]``.
Sign-off's extraction puts 53 fF of coupling between the two and 188 fF on ``pkt_valid`` in all, which global
routing's estimate does not count. Release 1.4's ECO moved ``pkt_data[28]``'s buffer with its hold buffers and
rerouted its net away (747 um, 727 um of it on Metal4), which left 136 fF on ``pkt_valid`` and the correlation at
0.127 ns on these endpoints. The pending row ``correlation_top`` keeps the miss with this cause.

The trial's routed top (``runs/img/cor_top_eco_trial_route.png``, written by ``scripts/layout_image.tcl``) shows the
strip and the two port channels as release 1.4's does.

What the trial did not run: the flow before the ECO (it started from release 1.4's routed top), sign-off's checks
other than ``slack``, and the own checks other than ``make eco-agreement``, ``make correlation`` and
``scripts/sram_paths.tcl``.

The partition's densest bin
---------------------------

The other miss of release 1.4, the partition's densest bin (65.9% against 65%), is traced in *Antennas across the
partition's edge*, section The input diodes' room: the top row of bins behind the pins filled after placement with
hold buffers on the ports' own nets and their diodes. Room for the diodes reserved in global placement did not help
and was not adopted; holding the ports' nets during the tree step's hold repair (``6d8186d``) took the routed
partition's densest bin to 63.6%, with ``make diode-joins`` passing, the farthest diode at 5.2 um, global-route slack
+0.437 ns and no router violation.

The port budgets' reference in two corners
------------------------------------------

The release 1.4.1 run (*Release runs*, Release 1.4.1) failed ``make eco-agreement`` on one of its five comparisons:
the func round's setup at slow read all 100 endpoints 0.0097 to 0.0104 ns below the one-corner session, one of them
past the 0.01 ns limit. All 100 start at input ports. The ECO loads both corners, and with several corners loaded the
SDC helper's ``at_mean_arrival`` takes the register nearest the mean clock arrival at every corner at once, where
sign-off, one corner a session, takes the one nearest that corner's own mean. On that round's input the ECO's
``clk_core`` budgets counted from ``u_replica/g_velocity[3].u_prefetch/words[46]``, 0.0098 ns after sign-off's
register at slow and 0.0098 ns before sign-off's at fast; the ``clk_pt`` references were 0.0013 and 0.0008 ns apart.
The trial above, on release 1.4's top, read within 0.003 ns; its references' offsets were not logged.

``f830590`` keeps the ECO's repair as it was and puts the offset where it belongs: the ECO logs each reference's
offset from sign-off's one-corner pick (``FLW-0944``), takes it out of the endpoint reports for paths from input ports,
and stops (``FLW-0945``) if the offset at fast exceeds the input hold margin of 0.05 ns, since that margin is what
keeps the inputs' hold repair on sign-off's side of the offset. On the run's func round input, read again with the fix
before the run resumed, the setup comparison at slow and the hold comparison at fast both read 0.001 ns at most.
