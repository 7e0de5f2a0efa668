Metal-only ECO of release 1.2
=============================

Release 1.2 refuses a map whose code still has a word in the generator's write buffer at its map start, and makes
that change on release 1.1's routed top in the metal layers alone. The base layers, every cell and every net that
the change does not reconnect stay as release 1.1 built them.

The change
----------

At the map start the sequencer's ``map_code_ready`` takes ``code_loaded[code_sel]`` when the code is loaded. In
release 1.1's netlist the o21ai ``u_sequencer/_825_`` drives that register's D input, and its input B1
(``u_sequencer/_397_``) is low exactly when the map start copies a loaded code. The change moves B1 to
``_397_ | late`` with ``late = write_pending & reading & (write_address[7:6] == code_sel)``, where
``u_replica/_0656_`` is the port's ``reading``. Nine spare cells make it:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Output net
   * - ``spare_x1524_y0771_inverter``
     - ``~write_address[7]``
     - ``eco_write_code_inverse_1``
   * - ``spare_x1629_y0771_inverter``
     - ``~write_address[6]``
     - ``eco_write_code_inverse_0``
   * - ``spare_x1629_y0771_mux``
     - ``write_address[7] == code_sel[1]``
     - ``eco_code_match_1``
   * - ``spare_x1629_y0960_mux``
     - ``write_address[6] == code_sel[0]``
     - ``eco_code_match_0``
   * - ``spare_x1629_y0960_nand``
     - codes differ
     - ``eco_code_differs``
   * - ``spare_x1420_y0771_nand``
     - no word held in the buffer
     - ``eco_word_not_held``
   * - ``spare_x1629_y0771_nor``
     - late word
     - ``eco_code_late``
   * - ``spare_x1733_y0960_nor``
     - ``~(_397_ | late)``
     - ``eco_ready_select_inverse``
   * - ``spare_x1733_y0771_inverter``
     - ``_397_ | late``, to ``_825_`` B1
     - ``eco_ready_select``

The change list is ``eco/release_1_2/changes.eco`` (``flow/cor_top/release_1_2.eco`` at release 1.2), and the stage
is ``eco/metal_eco.tcl`` (then in ``flow/cor_top/``). It takes only spares whose
outputs are open and whose inputs are on their group's ties, lets a cell that is not a spare move only its inputs,
and stops if any cell's master, place, orientation or status changed. ``make metal-eco-test`` gives it a list that
names ``u_replica/_1129_`` as a spare, and it stops with ``FLW-0960 ... u_replica/_1129_ is not a spare cell of
this level``.

Trials on release 1.1's database
--------------------------------

We ran the stage three times on a copy of release 1.1's routed top (build of ``c996596``) at 8 threads before the
release run.

* Plain incremental routing (global route of the 22 reconnected nets, then ``detailed_route``) routed clean and
  without antenna violations, but ``scripts/eco_nets.py`` found 63 other nets with other wires: clock trunks
  (``clknet_0_clk_core``, whose tapers moved), delay-chain nets of the core clock and about 30 signal nets beside
  the new ones.
* Holding every other routed net as special wiring of its own shapes left the router two Metal2 shorts that it
  could not clear, between ``eco_write_code_inverse_1`` and ``u_decoder/_1924_``, whose wire runs over the output
  pin of the inverter in group ``x1524_y0960``. The router then stopped with a segmentation fault in
  ``dbITerm::setAccessPoint`` while writing its access points.
* With the spares moved to pins that no wire of release 1.1 covers, and the router told to keep the access points
  that the flow's route stored (``-no_pin_access``), the 23 reconnected nets routed with no violation in five
  iterations, ``check_antennas`` found none, and every other net kept its wires. The stage took 5.5 minutes.

Before choosing the spares, we listed every spare pin near the cells that a Metal2 wire or a via of another net
covers. Seventeen pins of the groups between x 1315 and 1837 um are covered, among them the inverters of groups
``x1524_y0960``, ``x1629_y0960`` and ``x1420_y0960``.

On that trial database, ``signoff run --only frozen,equiv,rtl,slack,electrical,antenna,routing`` passed all seven:
``equiv`` against the changed RTL's netlist, ``rtl`` against the changed RTL, and ``frozen`` with base layers,
placement, ports, pins and outline kept. Setup slack was +0.640 ns and hold +0.048 ns, as in release 1.1.
``make base-xor`` found no difference on any base layer and reported Metal1 to Metal5 and Via1 to Via4 as changed.

The release run
---------------

``make signoff`` rebuilt release 1.1's top and ran the stage at 11 threads (run record *Release runs*, Run at
0697e79 and dd50483). It took 283 s and gave the same routing as the last trial: 23 nets with 3,429.6 um of wire,
every other net with its own wires. The reconnected nets and their lengths, from
``reports/.../metal/8_metal_wires.txt``:

::

    net                                                 base um     ECO um
    code_sel[0]                                           102.1      182.2
    code_sel[1]                                           347.6      432.2
    eco_code_differs                                        0.0      193.9
    eco_code_late                                           0.0      302.9
    eco_code_match_0                                        0.0       13.8
    eco_code_match_1                                        0.0      205.1
    eco_ready_select                                        0.0       83.5
    eco_ready_select_inverse                                0.0      198.0
    eco_word_not_held                                       0.0      219.1
    eco_write_code_inverse_0                                0.0      197.8
    eco_write_code_inverse_1                                0.0      121.3
    spare_x1420_y0771_high                                 17.5        0.0
    spare_x1629_y0960_high                                 16.7        0.0
    u_replica/_0656_                                       73.1      133.9
    u_replica/write_address[6]                             70.2      540.1
    u_replica/write_address[7]                             71.2      287.6
    u_replica/write_pending                                20.5      109.2
    u_sequencer/_397_                                       7.3      134.9
    (and five tie-low nets of the groups, 12.6 to 17.6 um each)
    wire of the reconnected nets                                    3429.6

Two tie-high nets lost every load and keep no wire. ``code_sel[1]`` and ``write_address[6]`` grew the most, since
their new loads sit 100 to 200 um from their old ones.

Checks seen to fail
-------------------

* ``make metal-eco-test``: the change list ``tests/cases/eco_not_spare.eco`` stops the stage with
  ``FLW-0960 ... u_replica/_1129_ is not a spare cell of this level`` (on the trial database, 15 s).
* ``make own-checks-quick-test`` includes ``scripts/eco_nets.py`` on ``tests/cases/eco_nets``, where a net that the
  list does not name has other wires: ``FAIL: 1 nets that the ECO did not reconnect have other wires: held``.
* ``make gds-test`` moves one logic cell of release 1.1's partition GDS by a site and adds a shape on a layer outside
  the kit. The digest fails on 10 layers, and the XOR fails on Activ, GatPoly, Cont, pSD and the stray layer, with
  Metal1 reported as changed.
* ``make equivalence-test``, removed at release 1.2.1 with the proof, proved release 1.1's routed netlist against the changed RTL, which fails with one point
  unproven (``UNPROVEN u_sequencer/map_code_ready``), and a copy of it with one flop renamed and one pass-through flop
  moved to the core clock, which fails on the unmatched registers and the clock. Release 1.1's netlist against
  release 1.1's RTL proves in full (6,550 points, 401 s).

These ran on release 1.1's build of ``c996596`` and on the trial database, not in the release run.

At release 1.2.1, ``scripts/eco_tree.py`` given the RTL patch twice stops with ``FAIL: eco/release_1_2/rtl.patch does
not apply`` (run by hand at ``d400aa2``, not a make target).

What is not checked
-------------------

* Sign-off's ``equiv`` and ``rtl`` checks compare only with ``scan_en`` and ``scan_mode`` at 0, and leave the scan
  outputs out. Power pins are not compared.
* The XOR compares texts by string and position, not by orientation or size.
* The router's own antenna check found no violation on the ECO's nets, and sign-off's ``antenna`` check passed; the
  stricter antenna deck was not run on the ECO's GDS.
