Top sign-off on the area map
============================

The release run at ``9fffd46`` signed off the partition and stopped in the top's routing, after the flow's antenna repair.
This record covers the runs that took the top from there to sign-off: the routed area-map top without that repair (``top_a1``), its antenna, electrical and clock fixes, the trials on the partition's densest bin, and the first sign-off of the area-map top.
Flow runs were made at 8 threads, trials at 4 where marked, all on the partition's views of the release run.

Antennas
--------

The release run at ``9fffd46`` routed the top to 0 violations in 17 passes (41 minutes at 8 threads) and then stopped in the flow's own antenna repair.
We routed the same global-route database again without that repair (``top_a1``; the router is deterministic and repeated the release run's passes to the violation) and read the antenna report of the routed top:

::

    [INFO ANT-0002] Found 84 net violations.
    [INFO ANT-0001] Found 84 pin violations.

.. list-table::
   :header-rows: 1

   * - Class
     - Gate pins
     - Ratio (limit 200)
     - Layer of the violation
   * - strip nets between units (the decoder's rate and drift words to the replica's oscillators, replica prefetch)
     - 56
     - 203 to 1,429
     - Metal4 31, Metal3 20, Metal5 5
   * - input port to its hold buffer (``smp_data``)
     - 14
     - 675 to 714
     - Metal4
   * - pass-through stage inputs
     - 11
     - 411 to 577
     - Metal3 10, Metal4 1
   * - output port buffers
     - 3
     - 204 to 238
     - Metal4

Every violation is of the cumulative area ratio, on a long wire that reaches a single small gate before any diode or higher layer joins it.
The global router's own check had found 201 nets at global route and repaired them to 0, and a second repair there with a 30% margin below each limit found none, so its estimate misses these nets altogether rather than by a margin.
We did not find why, and dropped the margin repair.

The flow's repair after detailed routing (release run) inserted 102 diodes, legalized them by moving 35 placed cells, and then routed the whole top again from its guides (track assignment over all 250,000 wires).
That route went from 8,677 violations to 150 in 9 passes and then sat 24 minutes in one worker of its 10th pass, when the session ended.
The last violations of the first route, and the place where the first full pass's ECO route had stalled too, lie along the code SRAM's pin row.

The fix is a hook after detailed routing (``flow/cor_top/post_detail_route.tcl``, in place of the flow's repair): each violating gate pin gets one diode at its own location, all other cells are locked while the diodes are legalized, and only the diodes' nets lose their wires and are routed again, incrementally.
On ``top_a1`` this placed 84 diodes, none farther than 51.4 um from its gate, moved no other cell, and routed clean in 8 passes (6,698 violations after the first); two pins were still over their limit (``smp_data[60]`` at 510, a pass-through input at 407), and a second round of two diodes cleared them.
The two rounds took 941 s; the release run's figures are below.

Electrical
----------

Sign-off of ``top_a1`` failed the electrical check on 105 pins at slow (113 at typ, 122 at fast):

::

    fail slew/func/slow_1p08V_125C: 105 pins over; worst u_result/g_bank[0].u_ram/u_sram/A_BIST_ADDR[5] 3.867 ns (at most 0.5952)

Ninety-seven were inputs of the west FIFO bank held by tie cells (BIST inputs and bit masks).
The ties carry the result buffer's name, so the area map had put them in the result buffer's rectangle, 1,000 um east of the bank's pins.
They now join their bank's pin band with the pin registers (``flow/cor_top/floorplan.tcl``), which puts each within 20 um of its pin.
The other eight pins were on ``scan_mode`` (2.6 ns against 2.507 ns): the port is held by case analysis, and repair skips a constant net, so twelve loads (four partition pins with their diodes, the reset synchronizers' gates) hung on 1,779 um of wire from the port.
Ports named in ``HELD_INPUTS`` are now repaired once with their case analysis lifted (``flow/common/post_resize.tcl``), which put ``scan_mode`` behind a tree of ``sg13g2_buf_8``.

SRAM clock lead
---------------

After the tree the east FIFO bank led the registers by 1.035 ns at slow, over the 0.9 to 1.0 ns window, since no other tree net and no buffer size came nearer.
A branch still ahead of the window now gets one ``sg13g2_buf_2`` in series at the SRAM's clock pin, kept only if the lead then lies in the window (``flow/common/post_cts.tcl``).
On the release run's placement (trial ``top_ct``, 4 threads) this gave 0.931 ns before and 0.927 ns after the repair, with the other leads and the mean arrival (3.726 ns) unchanged.

Partition density
-----------------

The routed partition's densest 100 um bin is 66.4% against the floorplan check's 65%, below bank 1's east end (bin at x 409, y 408 um), where the band between the bank's pins and the next bin holds 5,292 um2 of rows.
At placement the bin held under 55%; sixteen buffers of the clock tree's upper levels (``clkbuf_0`` to ``clkbuf_4`` of the gated fanout and capture clocks) and 18 repair cells of the capture unit added the rest.
Two trials with a partial placement blockage made it worse: over that bin at 40%, the next bin east rose to 62.3% at placement; over the whole band under bank 1 at 50%, the band's cells moved one bin row down, which rose to 74.0%.
We kept the partition as signed off.
Its routing shows no harm at that bin: global routing had no overflow, detailed routing ended with 0 violations, sign-off's routing and DRC checks pass, and the hottest area of the congestion map is the middle of the capture band, not the bin.
The floorplan check's routed density item stays failed and listed.

Sign-off of the routed top
--------------------------

``signoff run signoff/cor_top.toml`` on ``top_a1`` (before the fixes above, in a checkout beside the project without the limits' lock) gave:

::

    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   13 of 19 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row cor_top:slack: remove the row
    ERROR lvs          12 of 13 items passed
            error inside/cor_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Every timing item passed, so the pending row of the top's slack went.
The LVS error comes from the checkout, which held no sign-off of the partition; ``make signoff`` signs the partition off first.
The DRC step was stopped after 95 minutes, once the release run had started its own.

.. list-table:: Worst slack at sign-off, ``top_a1`` (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.409
     - +1.691
     - +2.414
     - +0.040
     - +0.037
     - +0.020
   * - shift
     - +16.118
     - +17.545
     - +18.349
     - +0.040
     - +0.037
     - +0.020

The worst setup paths at slow are the packet port's ``pkt_valid`` into the decoder's entry registers (+0.409 ns), inside the port's budget; the worst register paths lie further down.
