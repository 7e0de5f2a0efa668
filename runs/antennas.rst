Antennas across the partition's edge
=====================================

Release 1.3 passed sign-off's ``antenna`` and ``drc`` checks at both levels, but a stricter copy of the kit's antenna
deck found partition input buffers over the ratio limit in its top GDS. This record gives the case, its cause, the fix
that went into release 1.4's flow, and the trial that judged it.

The failing case
----------------

The stricter deck is the kit's ``antenna.drc`` with the substitution that ``signoff help closing`` gives (section
ihp-sg13g2). It counts a diode only where the metal up to the layer being judged joins it to the gate, whereas the
kit's deck counts any diode on the net. A ratio up to 220 may stand against the limit of 200. On release 1.3's top GDS
(``make signoff`` at ``71580a8``) it ran by hand for 23 minutes on one thread. ``make antenna-strict`` gave the same
report on the same GDS (21.6 minutes, exit 1, ``antenna-strict FAIL: 3 gates over 220``):

.. list-table::
   :header-rows: 1

   * - Ratio
     - Layer
     - Gate
     - Net
   * - 290.1
     - Metal3, cumulative
     - ``u_chan2/hold6977``
     - ``rep_weight[47]``
   * - 249.9
     - Metal3, cumulative
     - ``u_chan3/input574``
     - ``rep_weight[96]``
   * - 220.9
     - Metal4, cumulative
     - ``u_chan1/input466``
     - ``rep_weight[113]``
   * - 204.8
     - Metal4, cumulative
     - ``u_bank0/u_sram`` pin ``A_DIN[49]``, in every partition
     - ``net5358``
   * - 200.3
     - Metal3, cumulative
     - ``u_capture/_0779_`` pin ``A_N``, in every partition
     - ``bank1_word[56]``

Cause
-----

OpenROAD's abstract of the partition carries no antenna figures, so neither the top's antenna repair nor sign-off's
``antenna`` check (``check_antennas`` on the routed database) knows that a gate sits behind a partition input pin. The
top placed its own diode beside each partition input before global routing, but the top is dense along the partition
edges, and detailed placement moved those 640 diodes a median 20.8 um from their pins (90% within 40 um, the farthest
320.8 um). On ``net3750``, which carries ``rep_weight[96]`` to ``u_chan3``, the Metal3 run that reaches the pin joins
the driver and the nearest diode, ``boundary_antenna_828`` 49 um south of the pin, only through Metal4, so nothing
protects the buffer while Metal3 is etched.

The kit's SRAM LEFs are not affected. They give every input pin an ``ANTENNAGATEAREA`` and every output an
``ANTENNADIFFAREA``, and ``check_antennas -verbose`` on the net into the code SRAM's ``A_ADDR[7]`` judges that pin at
every layer (cumulative Metal3 ratio 22.5). No run-time copy of them was needed.

Fix
---

* ``scripts/views/chan_antennas.py`` runs in ``make views-cor_chan`` after the flow's abstract step. It gives each pin
  of ``cor_chan.lef`` the gate area that its net reaches inside the routed partition, the diffusion area of its
  drivers and diodes, and the partition's own metal on that net by layer.
* The partition places a diode beside every gate on an input port's net after global routing
  (``flow/cor_chan/post_global_route.tcl``), with every other cell locked. The clock input is left out, since its net
  is a clock net by then, and ``scan_mode`` reaches no gate.
* The top no longer places diodes beside the partition's input pins. Before global routing it places a diode beside
  every one of its own gates on a net that crosses a partition's edge (``flow/cor_top/boundary_antennas.tcl``), where
  release 1.3 covered only the gates that a partition output drives.

Three points decided the partition diodes, beyond the abstract's figures alone:

* With the figures, sign-off's ``antenna`` check on release 1.3's routed top finds exactly the three nets over 220,
  so the top's post-route repair would see them too. But that repair places its diode at the top's side, beside the
  pin, where the release 1.3 diodes landed tens of microns away.
* OpenROAD 26Q2 does not read ``ANTENNAPARTIALMETALAREA`` on a block's pin. With that figure raised from 0.52 to
  500 um2 on ``rep_weight[96]``, the pin's cumulative Metal3 ratio stayed at 245.78, so the partition's own metal on an
  input net is not counted at the top.
* A diode beside the gate inside the partition protects it from whatever metal the top brings to the pin, which is the
  usual practice for a hardened block.

The rule for the top's own gates came from the trial below. OpenROAD 26Q2 also ignores the layer of a block pin's
``ANTENNADIFFAREA``: with the diode of ``cap_index[9]`` moved to TopMetal1 in the abstract, the top's check still
counted it at Metal4. It therefore credits the partition's inside diodes to every top gate on the net from the pin's
own layer, although the partition joins them only through its own route, which on ``cap_index[9]`` runs on Metal4 and
Metal5. The top's gates on such nets must be protected at the top.

Sign-off's check with the new abstract
--------------------------------------

``make views-cor_chan``'s new step was run on release 1.3's routed partition, and the top was read again from
release 1.3's routed DEF with that abstract. ``signoff run signoff/cor_top.toml --only antenna`` with
``-D top_results`` and ``-D chan_views`` pointing at those files failed in 58 s::

    FAIL  antenna      0 of 1 items passed, 58 s
            fail nets: 3 nets break an antenna rule: net3750 on Metal3 at u_chan3/rep_weight[96] (ratio 245.78,
            at most 200.00), rep_weight[113] on Metal4 at u_chan1/rep_weight[113] (ratio 206.86, at most 200.00),
            rep_weight[47] on Metal3 at u_chan2/rep_weight[47] (ratio 268.98, at most 200.00)

Release 1.3's own sign-off run, with the abstract as it was, passed the same check.

Trial
-----

The trial ran from a clean ``build/`` of ``12570d4``: ``make views-cor_chan`` and ``make final-cor_top`` at 11
threads (05:29 to 07:31), then ``make eco-cor_top`` at 14 threads from ``f2003e8``, which had changed only the ECO's
second round and the make steps (07:31 to 08:07). Sign-off's figures below come from ``signoff run --only antenna``
and ``--only slack`` on the trial's files, each with its own ``--out``, and the strict deck from ``make
antenna-strict``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 run
     - Trial
   * - Partition flow and views
     - about 25 min
     - 29 min
   * - Top flow; timing ECO
     - 90 min; 16 min
     - 93 min; 36 min
   * - Diodes in the partition
     - 34
     - 198 (166 beside input gates, the farthest 29.7 um away)
   * - Diodes in the top
     - 913 (844 at the edges before global routing, 6 at global routing, 63 after detailed routing and in the ECO)
     - 263 (176 beside top gates that a partition drives, 3 at global routing, 84 after detailed routing and in the ECO)
   * - Router violations, top route and ECO
     - 0, 0
     - 0, 0 and 0
   * - Sign-off ``antenna``, partition / top
     - PASS / PASS
     - PASS (46 s) / PASS (41 s)
   * - Strict deck, gates over 200 / over 220
     - 11 / 3 (partition input buffers)
     - 11 / 2 (top scan inputs)
   * - Top setup, func, slow / typ / fast (ns)
     - +0.431 / +1.713 / +2.430
     - +0.440 / +1.793 / +2.485
   * - Top hold, slow / typ / fast (ns)
     - +0.109 / +0.076 / +0.050
     - +0.111 / +0.066 / +0.052
   * - Top setup, shift, slow (ns)
     - +16.086
     - +16.095
   * - Top cells; cell area
     - 34,727; 591,449 um2
     - 34,126; 588,247 um2

TNS was 0 at every corner, and no setup or hold figure moved by more than 0.05 ns. The strict deck on the trial's
top (20.7 minutes) no longer lists a partition input: every gate behind a partition pin is under 200. It lists the
two gates inside every partition that release 1.3 had (204.6 at ``A_DIN[49]``, 200.3 at ``_0779_``), a top buffer at
200.1, and two top gates over 220::

    645.3  Ant.b_Metal4 (cumulative Metal4)  u_replica/weight\[71\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) pin SCD  net net3456
    544.6  Ant.b_Metal3 (cumulative Metal3)  u_replica/weight\[79\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) pin SCD  net net3758
    antenna-strict FAIL: 2 gates over 220

Both scan inputs sit on nets that feed partition inputs: ``net3456`` carries ``cap_index[9]`` to ``u_chan0`` and
``u_chan2``, ``net3758`` carries ``rep_weight[107]`` to three partitions. Release 1.3 protected them with its diodes at
the partition pins, which the trial's flow no longer placed. Sign-off's check passes them for the reason given above:
OpenROAD credits the partition's inside diodes at the pin's layer, and on ``cap_index[9]`` the partition's own route
runs 21 um2 of Metal4 and 61 um2 of Metal5 that the top cannot count.

SRAM input hold
---------------

The ECO's second round judges every SRAM input on sign-off's extraction of the first round's routed top. On release
1.3's ECO'd top it buffered one input, the code SRAM's ``A_ADDR[7]`` (+0.1795 ns at fast before), rerouted 4 nets to 0
violations in 16 minutes at 4 threads, and ``make sram-paths`` then read the code SRAM's address hold at +0.215 ns at
fast. In the trial it buffered 4 inputs and rerouted 7 nets in 7.5 minutes, after the first round's 44 buffers and 612
rerouted nets. ``make sram-paths`` on the trial's top gave these least slacks at fast (ns):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Address hold
     - Data hold
     - Least input hold
     - Least input setup, slow
   * - Code SRAM
     - +0.190
     - +0.188
     - +0.188
     - +5.968
   * - West FIFO bank
     - +0.420
     - +0.264
     - +0.264
     - +1.771
   * - East FIFO bank
     - +0.245
     - +0.184
     - +0.184
     - +2.516

Every SRAM input of the top holds by at least the ECO's 0.18 ns aim. The SRAM clock leads at slow were 0.956, 0.946
and 0.986 ns.

Top gates on nets across the edge
---------------------------------

The first remedy placed the diodes after detailed routing. ``6407cc1`` gave every top gate on a net that crosses a
partition's edge, without a diode of that net within 10 um, a diode beside it in the route stage's antenna rounds, and
was run once on the trial's ECO'd top as a variant of the timing ECO with no repair. It placed 312 diodes (the farthest
92.5 um from its gate), routed to 0 violations in two rounds, and sign-off's ``antenna`` check passed. The strict deck
on that top (26.0 minutes) passed::

    antenna-strict PASS: no gate over 220, 9 over 200

and listed only the partition's two inner gates in every copy (204.6 and 200.3) and ``fanout4720`` (200.1). The two
scan inputs were no longer over 200. But the nets
rerouted around the routed strip: ``rep_weight[61]`` grew from 520 um to 5,627 um of wire, and func setup at slow fell
from +0.440 to -1.575 ns (``u_replica/weight[61]`` to ``u_chan3``, with 1,344 fF on the register's output).

``6bceb9f`` therefore places these diodes before global routing, beside every top gate on a net that crosses a
partition's edge, as the top already did for the gates that a partition output drives, and takes the post-route step
out. It was judged at global routing only, from the trial's clock-tree database at 11 threads:

.. list-table::
   :header-rows: 1

   * - Global route
     - Trial
     - With the edge rule
   * - Diodes before global routing
     - 176
     - 468, on 460 nets
   * - Diode to its gate: median / 90% / over 10 um
     - 4.6 / 9.6 um / 12
     - 5.5 / 29.6 um / 110
   * - Setup, slow (flow)
     - +0.458 ns
     - +0.448 ns
   * - Hold (flow)
     - +0.045 ns
     - +0.036 ns

The rule, routed
----------------

The same global-route database was then routed, filled and written to GDS at 14 threads (``do-5_2_route`` to
``do-gds``), without the timing ECO. Detailed routing ended with 0 violations after two antenna rounds (64 and 4
diodes), and the top holds 543 diodes. Sign-off's ``antenna`` and ``slack`` passed: func setup +0.491 / +1.838 /
+2.514 ns and hold +0.054 / +0.029 / +0.020 ns at slow / typ / fast, before the ECO's hold repair. The strict deck
(26 minutes) failed::

    370.4  Ant.b_Metal3 (cumulative Metal3)  u_chan2/hold7025 (sg13g2_buf_2) pin A  net rep_weight[63]
    343.2  Ant.b_Metal3 (cumulative Metal3)  u_chan0/hold7008 (sg13g2_buf_2) pin A  net rep_weight[53]
    antenna-strict FAIL: 2 gates over 220

The two scan inputs are cleared, but two partition input hold buffers are over 220 again, where the trial's top
had them under 200. Each has a diode inside the partition, placed up to 30 um from its gate in the crowded band behind
the pins, so that diode too may join the gate only above Metal3. The deck also listed 206.1 at the west FIFO bank's
``A_ADDR[5]`` and 200.1 at ``u_decoder/_5276_``, besides the partition's two inner gates. These nets were not traced.
The next step is to place each partition input's diode where the router joins it below Metal3, beside the pin and
its first gate, and check the join layer in the routed partition.

Diodes beside their gates
-------------------------

``scripts/diode_joins.py`` reads a routed partition's wires and, for each gate on an input port's net, finds the
lowest metal through which the gate meets the pin and the lowest through which it meets a diode, counting every
cell's pin shapes as conductors, since the router joins wires through them. On the trial's routed partition
(``12570d4``) it found the cause that the section above supposed on 28 of the 166 gates: the diode joined the
gate only above the metal on which the gate met its pin, all 28 only through Metal4, and it listed 4 more whose
diode joined them one layer above the pin's own. ``rep_weight[63]`` is one of the 28::

    pin on Metal2 -> Metal3 -> Metal2 -> hold7025/A         diode input_antenna_119, 19 um south, through Metal4

The partition's hook (``51aad6a``) now pads each such gate by its diodes' width, legalises the placement around the
padding and sets the diodes into the gap. Routed again at 14 threads from the trial's clock-tree database
(``do-5_1_grt`` and ``do-5_2_route``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Trial (``12570d4``)
     - Diodes beside their gates (``51aad6a``)
   * - Gates whose diode joins above their pin's metal
     - 28 of 166
     - 0 of 166
   * - Listed: diode joins one layer above the pin's own, where the gate meets the pin
     - 4
     - 1 (``hold7018``, Metal3 against Metal2)
   * - Farthest diode from its gate pin
     - 29.7 um
     - 5.2 um
   * - Largest move in the hook's legalisation
     - 29.7 um, a diode (every other cell locked)
     - 22.4 um, a gate's neighbour (average 0.1 um)
   * - Global-route slack, slow
     - +0.449 ns
     - +0.449 ns
   * - Router violations; total wire length
     - 0; 1,215,541 um
     - 0; 1,215,649 um

``make diode-joins`` runs the check on the routed partition before its views are written, so a partition whose
gates are joined late stops ``make signoff`` there; ``make diode-joins-test`` in ``make ci`` shows it fail on a
written case whose diode joins only through Metal4. The release 1.4 run's partition gave the same figures as the
routed trial above (166 gates, 0 late, ``hold7018`` listed).

The release run
---------------

``make signoff`` from a clean clone of ``51aad6a`` (*Release runs*, section Release 1.4) built both levels with the
diodes beside their gates, the top's edge rule of ``6bceb9f`` and the timing ECO with its SRAM round. ``make
antenna-strict`` on its top GDS passed: no gate over 220, and four over 200, the partition SRAM's ``A_DIN[49]`` at
204.8 (cumulative Metal4) in each copy. No gate behind a partition pin and no top gate is over 200. Sign-off's
``antenna`` check passed at both levels. The partition holds 199 diodes and the top 572.

The input diodes' room
----------------------

The release 1.4 run's routed partition failed the floorplan check's densest 100 um bin: 65.9% at x 1409, y 608 um
against 65% (release 1.3: 63.4%). The bin is the top row of bins behind the north-edge pins, 54 um tall. Counting the
cells of that bin in the run's own databases (centres in the bin, as the check counts them; placed cell area, um2):

.. list-table::
   :header-rows: 1

   * - Cells
     - Placed (``3_5_place_dp.odb``)
     - Routed (``6_final.odb``)
   * - Hold buffers, each the first gate on a port's net
     - 0
     - 417 (44)
   * - Input diodes
     - 0
     - 376 (69 of the 166)
   * - Clock tree cells
     - 0
     - 120
   * - Port buffers and the rest
     - 2,629
     - 2,574
   * - Bin density
     - 49.7%
     - 65.9%

The bin stands well below global placement's target (0.545 after its timing-driven repair) when the band is placed,
and grows by 16 points afterwards, from the hold buffers that the flow's hold repair puts on the ports' nets, right
behind the pins, and from the diodes beside every first gate on a port's net, these hold buffers among them.

Diodes' room reserved in global placement (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stand-in diode on each port's net before global placement, replaced by the diode beside its gate after global
routing, was tried on release 1.4's partition from its pin placement (``3_2_place_iop.odb``), at 7 threads:

* **Stand-ins joining the ports' nets before global placement**, the ports buffered in the same hook and their
  buffers held ``dont_touch`` through placement so that the timing-driven placement would not remove them. The stand-in
  area went into the band's free room: the top bin read 52.7% at placement against release 1.4's 49.7%, so nothing
  was moved out for it, since the band lies below the target. Global placement's routability loop also took another
  path: its first congestion reading, 1.0055, met its target where release 1.4's, 1.0147, did not, so it stopped after
  one round instead of five and finished at iteration 538 instead of 1117. The placed partition then failed the
  floorplan check at placement, 62.5% at x 1009, y 308 um against 59.1% (release 1.4: 58.8% at x 809, y 108 um).
* The same with a placement overflow target of 0.02 in place of 0.03: 59.5% at x 1509, y 508 um, also over 59.1%.
  Targets of 0.015 and 0.01 did not converge (the wire length grew elevenfold by iteration 1,600) and were stopped.
* **Stand-ins joining the ports' nets before the flow's buffering**: the timing-driven placement stopped with
  ``RSZ-2008`` (no wire step for a port buffer's net).
* **Stand-ins beside the gates after the flow's global placement, and placement run again from there** (not
  timing-driven; the flow's own placement is release 1.4's to the iteration): 61.8% at x 1009, y 308 um.

None of these reserves room that the band does not already have, and each moves global placement's result elsewhere
past the placement check's limit, so none went on to routing and the partition's placement stays as in release 1.4.
The growth after placement has to stay out of the top row instead.

Hold buffers off the ports' nets (adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4, 53 of the partition's 67 hold buffers stood on an input port's own net, in front of the port's
buffer and right behind the pin, and each of them, as the first gate on the net, took the port's diode beside it.
``6d8186d`` holds the input ports' nets ``dont_touch`` while the tree step repairs hold (``HOLD_OFF_PORT_NETS`` in
``flow/cor_chan/config.mk``, read by ``flow/common/post_cts.tcl``), so the repair puts its buffers behind the ports'
buffers, towards the registers; the port's buffer is again the first gate and takes the diode. The partition was
routed again from release 1.4's placement (``3_place.odb``) through the tree, global and detailed routing and the
final report, at 8 threads, and timed with ``signoff run signoff/cor_chan.toml --only slack`` and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.4 run (``51aad6a``)
     - Hold buffers off the ports' nets
   * - Densest 100 um bin, routed (limit 65%)
     - **65.9%** at x 1409, y 608 um
     - **63.6%** at x 1009, y 508 um
   * - Top row behind the pins, x 1409, y 608 um
     - 65.9% (hold buffers 417 um2, diodes 376 um2)
     - 60.9% (hold buffers 36 um2, diodes 435 um2)
   * - Hold buffers; of them on an input port's net
     - 67; 53
     - 67; 0
   * - ``make diode-joins``: gates late; listed on the pin's own layer
     - 0 of 166; 1
     - 0 of 166; 4 (``input491``, ``input561``, ``input568``, ``input581``)
   * - Farthest input diode from its gate pin
     - 5.2 um
     - 5.2 um
   * - Diodes in the partition
     - 199
     - 198
   * - Global-route slack, slow (flow)
     - +0.449 ns
     - +0.437 ns
   * - Router violations
     - 0
     - 0
   * - Sign-off setup, func, slow / typ / fast
     - +1.868 / +3.312 / +3.606 ns
     - +1.899 / +3.364 / +3.640 ns
   * - Sign-off hold, slow / typ / fast
     - +0.211 / +0.115 / +0.039 ns
     - +0.212 / +0.116 / +0.047 ns

The trial ran a first wording of the same change; ``6d8186d``'s tree step, run again on the same placement at the
same 8 threads, wrote the same ``4_1_cts.odb`` byte for byte. The routed partition is
``runs/img/cor_chan_hold_off_ports_route.png``. The densest bin is now a bin of the
partition's interior that release 1.4 already had at 63.6%; the band's bins are 60.9% or less. The trial did not run
the partition's views, its sign-off checks other than ``slack``, or the top with its new views. The row
``floorplan_density_chan`` of ``signoff/pending`` stays open until a release run confirms it.

What the trials did not run
---------------------------

* The timing ECO and the SRAM hold round on the top routed with ``6bceb9f``'s rule.
* Full sign-off of either level on the trial's files. Only ``antenna`` and ``slack`` ran.
* A diode inside the partition for ``clk_core``, whose net is a clock net when the diodes are placed. The top's check
  judges that pin from the abstract's gate area alone.

Sign-off's antenna check without the top's edge diodes
------------------------------------------------------

With signoff 1.6d still installed, we tried its ``antenna`` check again against a top that the strict deck fails.
The top was the release 1.5 run's routed top before its timing ECO (``6_routed.odb``), with its 469 diodes beside top
gates on nets across the partitions' edges taken out by ``runs/antenna_trial/strip_boundary_diodes.py``. Its GDS was
merged by the flow's ``do-gds`` in a work folder of its own, and ``scripts/antenna_strict.py`` checked it at one
thread in 20.7 minutes. ``signoff run signoff/cor_top.toml --only antenna -D top_results=<the stripped files>``
failed in 39 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gate pin, net
     - Strict deck
     - Sign-off
     - Diode taken out
   * - ``u_result/_1767_/A2``, ``acc_data[2]``
     - 381.8
     - not listed
     - yes
   * - ``u_replica/active`` ``SCD``, ``rep_weight[121]``
     - 330.5
     - 328.04
     - yes
   * - ``u_result/_1635_/A2``, ``acc_data[22]``
     - 295.5
     - 294.91
     - yes
   * - ``output913/A``, partition 2 ``scan_out[2]``
     - 281.1
     - 280.43
     - yes
   * - ``output925/A``, partition 1 ``scan_out[0]``
     - 261.5
     - 260.79
     - yes
   * - ``u_result/_1886_/B``, ``u_result/pin_word[34]``
     - 247.6
     - 247.13
     - no
   * - ``u_sequencer/cap_data[38]`` ``SCD``, ``cap_data[33]``
     - 204.1
     - 201.64
     - yes

Sign-off now sees most of these antennas, but it still passes the worst one, 381.8 at a result-buffer gate on a net
that partition 0 drives. Its ``antenna`` check counts the partition's driver at the pin's own layer, while the top
joins the gate to the pin only on a higher metal. So the ``tool:`` row stays, and ``make antenna-strict`` stands in.
``pin_word[34]`` is not a net across an edge. The flow's own ``check_antennas`` lists it on the same layout with its
diodes in place, and the timing ECO's reroute of the layout is what sign-off judges.
