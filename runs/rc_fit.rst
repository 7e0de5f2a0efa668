Layer parasitics fitted to sign-off's extraction
================================================

The first routed top read +0.02 ns of setup slack at global routing and -2.07 ns at sign-off (231 endpoints).
The flow estimates wires from the platform's layer and via values, which were correlated on other designs.
On our top they put the nets above 300 um at 45% to 61% of their extracted capacitance, and the vias at a
tenth of the cut resistance that sign-off uses. We replaced them with values fitted to sign-off's own
extraction of the routed top and partition. ``make rc-fit`` runs ``scripts/rc_fit.py`` and writes
``flow/common/layer_rc.tcl``, which the flow reads as ``LAYER_PARASITICS_FILE`` in place of the platform's file.

The fit
-------

Inputs are the routed DEF of each level (base variant of the top, and the partition) and sign-off's SPEF at the
three corners: the extraction that the timing ECO reads for the top, and the partition's sign-off run. For each
net the script sums the routed length per layer from the DEF wires (patches and via enclosures are not counted)
and the vias per cut layer (an array of n cuts counts as 1/n). From the SPEF it takes the ``*D_NET`` total, which
includes coupling capacitance, and the sum of the ``*RES`` entries. The units come from the header. The three
corners differ only in ``*C_UNIT`` (1.12, 1.0 and 0.88 pF), so the fitted capacitance scales with it and the
resistance does not change.

- Nets: routed signal nets only. Clock nets (non-default rule) and supplies are left out of the fit, and the
  clock nets are used as a further check.
- Coupling: kept in each net's total and treated as grounded, as the flow's estimate and sign-off's timing both
  do. It is 45% of a signal net's capacitance on the top and 31% in the partition.
- Sample: stratified by routed length (bins at 10, 30, 100, 300 and 1,000 um) and by dominant layer, at most
  16 nets a stratum, with a fixed seed. A second, disjoint draw from the same strata is held out.
  The top gives 343 fitted and 314 held-out nets, the partition 295 and 271.
- Model: C of a net is the sum of C per um times length over layers, and R the same plus R per cut times the
  cut count. Both are fitted by non-negative least squares on the absolute error. Weighting by relative error
  was tried first and left the partition's nets above 1 mm 19% short.
- Layers with less than 500 um in the sample (Metal1 and TopMetal1, which no signal wire uses) and cut layers
  with fewer than 50 vias take the LEF's sheet and cut values. The platform leaves TopMetal1 at zero.

One fit for both levels was rejected. On the held-out nets at typical, the joint fit reads the top's
capacitance 3.6% low and the partition's 24.8% high, against +1.5% and -2.1% for each level's own fit. The
generated file therefore selects the values by ``DESIGN_NAME`` and stops with an error for any other design.
The ``typ`` block applies only when ``CORNERS`` names it, because ``set_layer_rc -corner`` refuses an
undefined corner (STA-0107). ``report_layer_rc`` after sourcing the file reads back kohm/um and pF/um, the
units of the platform's file.

``set_wire_rc`` (placement and clock tree estimates) is the layer values weighted by each level's routed
length per layer, signal nets for ``-signal`` and clock nets for ``-clock``.

Values at the slow corner
-------------------------

C in fF/um, R in ohm/um, via R in ohm per cut. The typical values are the slow C divided by 1.12.

.. list-table::
   :header-rows: 1

   * - Layer
     - C stock
     - C top
     - C partition
     - R stock
     - R top
     - R partition
   * - Metal2
     - 0.169
     - 0.156
     - 0.137
     - 2.54
     - 0.438
     - 0.435
   * - Metal3
     - 0.183
     - 0.245
     - 0.177
     - 1.54
     - 0.442
     - 0.429
   * - Metal4
     - 0.166
     - 0.207
     - 0.117
     - 0.631
     - 0.440
     - 0.422
   * - Metal5
     - 0.086
     - 0.255
     - 0.211
     - 0.684
     - 0.441
     - 0.443
   * - Via1 to Via4
     -
     -
     -
     - 2.0
     - 20.0 to 20.1
     - 20.0 to 20.4
   * - Metal1 (LEF)
     - 0.000
     - 0.069
     - 0.069
     - 8.55
     - 0.844
     - 0.844
   * - TopMetal1 (LEF)
     - 0
     - 0.111
     - 0.111
     - 0
     - 0.013
     - 0.013

Metal5 carries the strip's long wires between dense neighbours, and its stock value was three times too low.
The fitted via resistance equals the 20 ohm per cut that sign-off's extraction sets.

Residuals
---------

Predicted minus extracted, relative to extracted, at the slow corner (``make rc-fit``).

.. list-table::
   :header-rows: 1

   * - Nets
     - C mean
     - C RMS
     - C worst
     - C RMS (fF)
     - R mean
     - R RMS
   * - top, fitted (343)
     - +1.3%
     - 18.1%
     - +93%
     - 12.8
     - 0.0%
     - 0.4%
   * - top, held out (314)
     - +1.5%
     - 19.6%
     - +130%
     - 19.1
     - +0.4%
     - 6.9%
   * - top, clock (1,007)
     - +0.2%
     - 15.9%
     - +90%
     - 5.3
     - 0.0%
     - 0.4%
   * - partition, fitted (295)
     - -2.5%
     - 23.4%
     - +107%
     - 10.9
     - +0.1%
     - 1.2%
   * - partition, held out (271)
     - -2.1%
     - 25.3%
     - +109%
     - 12.6
     - 0.0%
     - 0.8%
   * - partition, clock (726)
     - -1.8%
     - 15.9%
     - +77%
     - 3.7
     - +0.1%
     - 0.5%

By length, the top's held-out C has a mean error within 7% in every bin (RMS 13% from 100 to 300 um and above
1 mm, 27% from 300 to 1,000 um). The partition's held-out nets read 9% to 11% low below 30 um, probably
because pin shapes and via enclosures, which the DEF lengths leave out, carry capacitance there. The one large
R outlier (``smp_data[47]``, +121%) is one of 4 signal nets in 31,551 whose R is off by more than 10%.

The per-net scatter of about 20% is what a per-layer model cannot capture: capacitance depends on the
neighbours. Along the path into ``u_decoder/queue[21]`` the fit reads every net of 200 to 600 um 4% to 11% below its
extraction, while on the path into the replica's ``g_velocity[3].u_prefetch/words[88]`` it reads the long nets
6% to 28% above theirs.

Global route against detailed route
-----------------------------------

We compared each net's global-route length (``report_wire_length -global_route`` on ``5_1_grt.odb``) with its
routed length in ``6_final.def``, and the flow's global-route capacitance with the fitted values against the
SPEF (slow corner).

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Signal nets
     - Routed / global length
     - Global estimate / SPEF, stock
     - Global estimate / SPEF, fitted
   * - below 10
     - 6,959
     - 0.34
     - 2.40
     - 2.48
   * - 10 to 30
     - 7,366
     - 0.58
     - 1.27
     - 1.36
   * - 30 to 100
     - 5,710
     - 0.72
     - 0.98
     - 1.11
   * - 100 to 300
     - 4,212
     - 0.82
     - 0.83
     - 1.03
   * - 300 to 1,000
     - 2,872
     - 0.94
     - 0.61
     - 1.02
   * - above 1,000
     - 590
     - 0.98
     - 0.45
     - 1.01

Global routing does not underestimate length on this top. Its gcell-centre routes overstate short nets, and
above 300 um the two lengths agree within 6%. The fit is therefore made against routed length and does not
absorb the ratio, since lowering the layer values for the short nets would take the long strip nets below
their extraction again. Clock nets of 100 to 300 um read 8% high for the same reason.

Timing against sign-off
-----------------------

The check loads ``5_1_grt.odb`` with the flow's slow and fast Liberty files and ``5_1_grt.sdc``, propagates the
clocks, and runs ``estimate_parasitics -global_routing`` (the guides are stored in the database, so no new global
route is needed) once with the platform's file and once with ``layer_rc.tcl``. A session with the same
libraries on sign-off's exported database, its slow SPEF and ``6_final.sdc`` reproduces sign-off's slack at all of
the worst 100 endpoints to 1 ps, so the differences below are parasitics alone. The placement rows come from
``estimate_parasitics -placement`` on the same database. Figures are flow minus sign-off at sign-off's worst 100
setup endpoints (func, slow), positive where the flow is optimistic.

.. list-table::
   :header-rows: 1

   * - Estimate
     - WNS (ns)
     - Mean
     - Median
     - 95th percentile
     - Range
     - Within 0.2 ns
   * - sign-off
     - -2.07
     -
     -
     -
     -
     -
   * - global route, stock
     - +0.02
     - +1.98
     - +1.88
     - +2.74
     - +1.45 to +3.19
     - 0
   * - global route, fitted
     - -1.94
     - -0.15
     - +0.09
     - +0.39
     - -0.84 to +0.63
     - 22
   * - placement, stock
     - +0.17
     - +1.76
     - +1.83
     - +2.32
     - +1.27 to +2.40
     - 0
   * - placement, fitted
     - -1.21
     - +0.52
     - +0.56
     - +1.01
     - +0.15 to +1.07
     - 3

The fit removes the 2 ns bias, but the target of 0.2 ns on every one of the worst 100 is not met. The error splits
by region: the 60 decoder endpoints read 0.24 ns optimistic on average (up to 0.63 ns) and the 40 replica
endpoints 0.74 ns pessimistic. The flow now reports 365 violating endpoints at global route against sign-off's
231, so repair will also work on replica paths that sign-off passes. The placement estimate remains optimistic,
because Steiner lengths are shorter than routed ones.

In the partition, whose worst paths are short, the flow's global-route slack at sign-off's worst 100 endpoints
(+2.33 to +2.49 ns) is within 0.04 ns of sign-off with either file.

Setup margin
------------

We take the margin from the 95th percentile of the flow's optimism at global route, 0.39 ns, and recommend a
``SETUP_SLACK_MARGIN`` of 0.4 ns for the repair after global routing. The same margin is short by about
0.6 ns at the repair after the clock tree, where the 95th percentile is 1.01 ns. That stage needs either a
larger margin or a ``set_wire_rc`` scaled for the Steiner-to-route length ratio, which we have not measured.

Not done
--------

- ``LAYER_PARASITICS_FILE`` is not yet set in the flow's configuration, so no build has used the fitted file.
- The margin was derived on one database. It must be checked again on the next routed top, whose repair will
  have used the new values.
- Hold and the fast corner were not compared. The fast values follow from the same fit scaled by the corner's
  capacitance unit.
- A value per region (the decoder mouth against the replica slices) cannot be expressed in ``set_layer_rc``.
