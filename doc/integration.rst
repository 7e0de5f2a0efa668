Dipladenia-COR integration notes
================================

``cor_top`` is the range correlator of a four-channel 77 GHz PMCW radar receiver, delivered as one hard macro on IHP SG13G2.
It holds four copies of the hardened partition ``cor_chan`` (``u_chan0`` to ``u_chan3``), one per receive channel, and three SRAMs of its own.
It runs on ``clk_core`` at 115 MHz and on ``clk_pt`` at 125 MHz, which never meet, and it has one supply pair, ``VDD`` and ``VSS``.
Its function, registers and port timing are specified in *Dipladenia-COR specification* and *Dipladenia-COR interface*.
These notes give what the chip needs to place, connect, time, test and power the macro.

The macro is release 1.5, built and signed off by one ``make signoff`` from the release commit ``8880bf2`` (run record *Release runs*, section Release 1.5).
Its RTL frees a finished map's code at the map's last weight word, so a ``CODE_WRITE`` to it is accepted from the next cycle even when the next interval starts late (*Dipladenia-COR interface*, section Codes).
The partition's layout is release 1.4.1's, and release 1.4 gave both levels their antenna protection (*Antennas across the partition's edge*).
Every figure from a run in the tables below is written by ``make integration-tables RUN=...`` into a generated file, and each caption names the run and the verdicts of the sign-off runs behind it.
The tables come from the release 1.5 run, ``make-signoff-8880bf2``, which signed off both levels and left open the routed floorplan check's density item at the top and the top's correlation of the flow's slack with sign-off's (section Known limits).

Pins
----

The pins sit where the data flow meets the die edge:

* samples on the south edge, at the mouth of the channel between ``u_chan0`` and ``u_chan1``
* packets, results, ``clk_core`` and ``rst_core_n`` on the north edge, at the mouth of the channel between ``u_chan2`` and ``u_chan3``
* the pass-through bus in on the west edge and out on the east edge of the central strip, with ``clk_pt`` and ``rst_pt_n`` beside ``pt_in``
* the scan ports on the west edge of the strip, beside ``pt_in``

A budget is the delay outside the macro that the constraints allow.
It counts from the mean clock arrival at the macro's registers, which the Liberty model carries as the insertion delay of its clock pin.
Minimum delays are 0.
The constraints drive every input with ``sg13g2_buf_4`` and load every output with 15 fF.
Ports without a budget of their own (scan, and every port in the ``shift`` mode) take half the period of their clock.
Positions along an edge are measured from the die's south-west corner.

.. include:: integration_tables.rst
   :start-after: .. begin pins-top
   :end-before: .. end pins-top

The partition's pins all lie on its north edge in its own frame.
Its budgets are the share of the top's wires between the strip registers and the partition pins, and they matter only where ``cor_chan`` is placed again.

.. include:: integration_tables.rst
   :start-after: .. begin pins-chan
   :end-before: .. end pins-chan

Clocks
------

There is no generated or divided clock.
``clk_core`` drives the top's registers, its SRAMs and the four partitions, and ``clk_pt`` drives only the pass-through stages and their reset synchronizer.
No path joins the two clocks, and the chip can treat them as asynchronous.

Each partition builds its own tree, and the top's tree is balanced to the partitions' insertion delay.
The Liberty models give the insertion delay of each clock pin as ``max_clock_tree_path``.

.. include:: integration_tables.rst
   :start-after: .. begin models
   :end-before: .. end models

``scripts/clock_report.tcl`` measures the clock arrival at every flip-flop of a level, one corner a session, on the routed netlist with sign-off's parasitics and the ``func`` constraints.
An arrival is taken midway between the early and the late arrival, as the port budgets count it.
The port registers are the flip-flops whose D input a data input port reaches through logic, and those that reach a data output port through logic (clocks, resets and scan ports aside).
They stay on ungated branches.
The offset is the largest distance of a port register from the level's mean arrival.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Every SRAM clock pin is fed from a shorter branch, so that it fires ahead of the registers.
The lead must lie between 0.9 and 1.0 ns at the slow corner (*Dipladenia-COR specification*, section SRAM read and hold), which gives the SRAM read path its margin and meets the SRAM input hold without buffer chains.

.. include:: integration_tables.rst
   :start-after: .. begin leads
   :end-before: .. end leads

Resets
------

Both resets are active low.
They assert asynchronously and are released through a two-stage synchronizer of their own domain in the top.
The core synchronizer also drives the partitions' ``rst_core_n`` through a timed reset tree.
Each reset acts on its own domain alone, because no transfer crosses between the domains.

.. list-table:: Resets at the ports of ``cor_top``
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Constraint at the port
   * - ``rst_core_n``
     - ``clk_core``
     - two cycles of ``clk_core``, with the clock running
     - at most 4.0 ns to the synchronizer's first stages, removal not checked
   * - ``rst_pt_n``
     - ``clk_pt``
     - two cycles of ``clk_pt``, with the clock running
     - at most 4.0 ns to the synchronizer's first stages, removal not checked

The length is measured at the port.
The first cycle in which each port accepts a transfer after a reset is given in *Dipladenia-COR specification*, section Resets.
The code SRAM's contents are undefined after a core reset, and the codes must be written again.
With ``scan_mode`` high the synchronizers are bypassed, and the ports drive the registers directly.

Scan
----

Scan is mux-D, with 19 chains that the flow stitches by placement.
The approved cells hold no lockup latch, so no chain crosses a clock domain or a level.
Chains 0 to 15 run through the partitions, chains 4k to 4k + 3 through partition k, while chains 16 and 17 hold the top's ``clk_core`` registers and chain 18 its ``clk_pt`` registers.
Each chain's length is traced through the netlists of the views, from its scan input port to its scan output port.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The tester shifts at 25 MHz in the ``shift`` mode.
``scan_en`` high selects every scan input and opens every clock gate, ``scan_mode`` high bypasses the reset synchronizers, and both resets are held released.
In the ``func`` mode the chip must hold ``scan_en`` and ``scan_mode`` at 0.

.. include:: integration_tables.rst
   :start-after: .. begin shift
   :end-before: .. end shift

Power
-----

The macro has one supply pair, with its pins on TopMetal2, where every TopMetal2 strap meets the west and the east edge of the die.
Sign-off feeds every strap at both ends, and the chip must do the same for the drop below to hold.
Inside, the partitions are fed where the top's TopMetal2 straps cross their TopMetal1 pins.

.. include:: integration_tables.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The partition grid is Metal1 rails with Metal5 and TopMetal1 straps.
The top adds its own Metal5 and TopMetal1 straps in the strip and the TopMetal2 straps across the die, and TopMetal2 carries nothing but power.

.. include:: integration_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

The static drop of a cell in a partition is the top's drop to the partition pins plus the partition's own drop, since the two add.
The specification's 3% a rail is therefore split into 1.5% for the top and 1.5% for the partition.
Sign-off computes each level's drop at its workload power, fed at the level's own pins, and ``scripts/ir_map.py`` reads the worst drop from its voltage files.
The drop of the chip's grid up to the macro's pins comes on top of these figures.

.. include:: integration_tables.rst
   :start-after: .. begin ir
   :end-before: .. end ir

Outline and keep-outs
---------------------

The die is a 2:1 rectangle.
The partitions sit 2 x 2 around a central horizontal strip of top logic, each with its pin edge facing the strip.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

The abstract of ``cor_top`` obstructs all layers from Metal1 to TopMetal2 over the whole die.
The chip therefore routes nothing across the macro and reaches its pins at the edge.
The partition's abstract obstructs its core area on Metal1 to TopMetal1 and leaves the narrow margin outside the core open.

.. include:: integration_tables.rst
   :start-after: .. begin keepouts
   :end-before: .. end keepouts

Views
-----

``make views`` writes the views of both levels into ``build/views/cor_chan`` and ``build/views/cor_top`` (the folder is ``VIEWS_DIR``).
Each comes from the level's sign-off run and the database that this run read, which the script confirms from the run's own record of its inputs.

* The GDS is the flow's final layout, with the cells and macros merged in.
* The netlist and the SPEF are sign-off's own export and extraction, and their names agree.
  The netlist also holds the antenna diodes, which the flow's own final netlist leaves out.
* The Liberty models of ``cor_top`` are written with ``write_timing_model`` from that netlist, each corner's SPEF and the ``func`` constraints, one corner a session, because with several corners loaded every model takes the slow delays.
  The clock ports lose their driving cell for this, since the model would otherwise count it into every arc.
* The Liberty models and the abstract of ``cor_chan`` come from the flow's own abstract step, and the abstract of ``cor_top`` from ``write_abstract_lef`` on its final database.
* The SDC of each mode is the one that sign-off reads.

Every view is read back once by a tool that uses it.
OpenROAD reads the LEF and the Liberty files, and their pins must match the netlist's ports.
KLayout reads the GDS, whose top cell must carry the level's name and hold shapes, and whose size must equal the abstract's.
sta links the netlist with the cell and macro Liberty files of each corner and reads the SPEF and SDC, and every loaded net must carry parasitics and ``report_checks`` must give a slack.
A ``MANIFEST`` in each folder lists every file with its size, its SHA-256, the tool that read it back and the result.
The target fails, and names the view, when a view is missing, empty or unreadable.
``make views-test`` runs the same read-back on a broken set of views in ``tests/cases/views_broken`` and passes only when each fault is rejected with its own message.

.. include:: integration_tables.rst
   :start-after: .. begin views
   :end-before: .. end views

For flat timing of the whole macro, read the partition's netlist before the top's, link ``cor_top``, and read the partition's SPEF once for each instance with ``read_spef -path u_chanN``.
``scripts/flat_timing.tcl`` does this, one corner and mode a session.

Known limits
------------

* The release's verdicts, and every miss with its figure, are in the README's release section and in ``signoff/pending``.
  The table below is the slack of the views themselves.
* A packet sender must let the last word of a ``CODE_WRITE`` transfer at least 22 cycles before the map start that uses that code, or 7 when no earlier code word still waits for the code SRAM (*Dipladenia-COR interface*, section Shared resources, row code SRAM).
  A map that starts sooner is refused when that word still waits for the code SRAM at its map start.
  The sender then sees no pass of that map on the result stream, ``MAP_REFUSE_COUNT`` (and bits [7:0] of the status beat) one higher, and a map sequence that does not step, so the next map's tags carry the number that the refused map would have had.
  A loaded flag in the status beat does not show that a map on the code can run, because the flag is set before the code's last word reaches the SRAM.
* The SDC files source the sign-off tool's Tcl helper, ``/opt/signoff/sdc.tcl``, which places each port budget at the register nearest the mean clock arrival.
  A site without it must replace ``at_mean_arrival`` with a reference pin or a latency of its own.
* The models of ``cor_chan`` were written from the flow's own extraction and constraints, not from sign-off's, and the top's sign-off times the partitions through them.
  The clock port's driving cell is taken out of those constraints for the models, since the chip drives the pin with its own tree.
  Flat timing across both levels (``make flat-timing``) is the reference for paths that cross the partition boundary.
* The kit has no -40 C view of the SRAMs, and the fast corner times them with their -55 C view.
* The SRAM clock leads are set when the clock tree is built, on placement parasitics, and the step aims each SRAM's lead at 0.95 ns less that SRAM's own shift from the tree's estimate to the routed layout, read on earlier release runs.
  The lead table gives the routed values at slow in the release 1.5 run, all five within 0.9 to 1.0 ns.
* The top's timing ECO buffers every SRAM input with less than 0.18 ns of hold on its own timing, and judges them again on sign-off's extraction of its own routed wires.
  On sign-off's extraction of the release 1.5 run, every SRAM input of the top holds by +0.179 ns or more at fast (east bank ``A_DIN``), and the least SRAM input setup is +1.917 ns at slow (west bank chip select).
* Both levels carry spare groups for metal-only changes (a scan flop, NAND, NOR, inverter, buffer and multiplexer, inputs tied, outputs open), listed with their places in ``<level>_spares.txt`` among the views.
* The partition's abstract gives each pin the gate area that its net reaches inside, the diffusion of its drivers and diodes, and the partition's own metal by layer; the top's abstract carries no antenna data, and the chip must rely on its full-chip antenna check at the macro's pins.
  Inside the partition every gate on an input port's net has a diode beside it, joined on a metal no higher than the one on which the gate meets its pin (``make diode-joins``), and the top puts a diode beside each of its gates on a net that crosses a partition's edge.
  A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins to the gate's net, finds no gate over 220 in the release 1.5 GDS and five over 200 (limit 200, 220 may stand), 204.0 at the partition SRAM's ``A_DIN[49]`` in each copy and 204.1 at the west FIFO bank's ``A_ADDR[5]`` (``make antenna-strict``); release 1.3 had 290.1, 249.9 and 220.9 at partition input buffers.
* Where the IR table says that there is no voltage file, the sign-off run that the views came from did not reach the IR check.

.. include:: integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing
