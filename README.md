# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed on its area map](runs/img/cor_top_92ecb50_route.png)

Release 1.2 refuses a map whose code still has a word on its way to the code SRAM at its map start, and makes that
change on release 1.1's routed top in the metal layers alone, on nine of the top's spare cells. Both levels are signed off at release 1.2: `make signoff` from a clean checkout at commit `0697e79`, resumed
from its base check at `dd50483`, rebuilt release 1.1 exactly, ran the ECO and ended with SIGNOFF PASS for the
partition `cor_chan` (29 checks) and for the ECO'd top `cor_top` (31 checks, `frozen` among them). The equivalence
proof of the ECO's netlist against the changed RTL passed, and the XOR found no base layer changed. Three items stay
in `signoff/pending` with their figures and causes: the top's densest bin, the east FIFO bank's clock lead and the
flow-to-sign-off slack correlation, none of which a metal-only change can move.

## Release

Release 1.2 is commit `dd50483`. `make signoff NUM_CORES=11 CPUS=0-10 SIDE_CPUS=11-14` ran from a clean checkout of `0697e79`
through the partition, its sign-off, the top's flow and the top's hold ECO. That commit still held an early ECO
stage, so the run was stopped when its base check began and resumed at `dd50483` with `make signoff-eco`, the
release 1.2 steps ([release runs](runs/release.rst), Run at 0697e79 and dd50483).

- The change: a map is refused, like a map whose code is not loaded, when a word of its code waits in the generator's
  write buffer at its map start and the port does not take it in that cycle (no pass runs, `MAP_REFUSE_COUNT`
  increments and the map sequence does not step). It is specified in
  [Dipladenia-COR specification](doc/specification.rst), Replica SRAM bandwidth, and
  [Dipladenia-COR interface](doc/interface.rst), Shared resources, row code SRAM.
- Masks: Metal1 to Metal5 and Via1 to Via4, nine masks, from the XOR of the ECO's GDS against the base (every
  other layer of the kit's layer properties XORs empty). TopMetal1, TopMetal2 and the top vias are unchanged.
- Spare cells: nine of the top's 264 spare gates and flops, in six of its 44 groups (the inverters of groups
  x1524_y0771, x1629_y0771 and x1733_y0771, the muxes of x1629_y0771 and x1629_y0960, the NANDs of x1420_y0771 and
  x1629_y0960, the NORs of x1629_y0771 and x1733_y0960); 255 stay free, and all 29 groups of the partition stay
  free. The views' `<level>_spares.txt` marks each spare used or free.
- ECO nets: 27 pins reconnected, 9 nets made, and the 23 nets whose pins changed rerouted with 3,430 um of wire; every
  other net keeps its wires, and no cell is added, removed, resized or moved.
- The base: the routed top after its hold ECO, rebuilt from committed files at release 1.1's thread counts (11 for
  the flow, 14 for the hold ECO), equals release 1.1's build layer by layer, and so do the partition's GDS and views.

The figures of release 1.2 are in the table below; [metal-only ECO](runs/metal_eco.rst) has the change, the trials
and the run's reports.

Release 1.1 is commit `c996596`. `make signoff NUM_CORES=11 CPUS=0-10 SIDE_CPUS=11-14` ran at `92ecb50` from a clean
checkout through routing, stopped in the hold ECO on a name clash of its antenna diodes, and ran from the ECO to its
end at `c996596`, which changes only those names ([release runs](runs/release.rst), Run at 92ecb50 and c996596). It keeps the RTL and the targets
of release 1.0 and changes the floorplan, the clock tree, the flow and their scripts:

- spare groups for metal-only changes at both levels, about 1% of each level's cell area, inputs tied and outputs
  open ([Dipladenia-COR floorplan](doc/floorplan.rst), Spare cells);
- the partition's register branches balanced after the tree, which removed the capture unit's hold chains, and the
  SRAM clock leads aimed at the routed window ([clock branches](runs/clock_branches.rst));
- the partition's timing views written without the clock port's driving cell, and flat timing and the correlation
  check read the cells' Liberty that sign-off reads, which closed the 30 ps gap between flat timing and sign-off on
  the top's worst hold path;
- hand-off views that name their files relative to the views folder, with a read-back that fails on a machine path.

Both levels were signed off at release 1.1: `make signoff` from a clean checkout at commit `92ecb50`, resumed from the
hold ECO at `c996596`, ended with SIGNOFF PASS for the partition `cor_chan` (29 checks) and for the top `cor_top` (30
checks). Every own check of that run passed but two: the routed floorplan check's density at the top (90.4% in the
densest 100 um bin against 65%) and the correlation of the flow's slack with sign-off's (0.312 ns against 0.2 ns). The
east FIFO bank's routed clock lead also stays below its window (0.883 ns against 0.9 to 1.0 ns). These items stand with
their figures and causes in `signoff/pending`.

An earlier run at `27f7d16` stopped in the partition's clock tree step and was fixed in `92ecb50`. Six area maps of
the top were placed and none was taken ([area map trials](runs/area_map_trials.rst)).

Release 1.0 is commit `a9d7645`, on which `make signoff` ran from a clean checkout to its end in 177 minutes with
every step's status and wall time recorded ([release runs](runs/release.rst), Run at a9d7645). Its one failed step is
the routed floorplan check. At that commit the check also misjudged two items of the top (the pass-through stages'
aim and the antenna diodes at the partitions' scan pins), fixed in `903606e`; run again on the release databases
with the fix, it fails on density alone. An earlier run at `4e8de7f` ran to its end as well, with the top 1.3 ps
short of hold at one endpoint; the ECO in `make signoff` closed that.

## Targets and measured results

Figures come from the release 1.2 run (`make signoff` from a clean checkout at commit `0697e79`, resumed at `dd50483`,
recorded in [release runs](runs/release.rst)) unless the row names another run. The flow's figures (overflow,
antennas, spare cells, clock leads) are those of the rebuilt base, which equals release 1.1's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | release 1.2 run, `dd50483` |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +1.883 / +3.341 / +3.627 ns (shift +16.357 ns at slow); TNS 0 | release 1.2 run, `dd50483` |
| Partition hold, slow / typ / fast | slack >= 0 | +0.184 / +0.087 / +0.020 ns, both modes; TNS 0 | release 1.2 run, `dd50483` |
| Partition port-register skew | at most 0.5 ns | 0.260 ns | release 1.2 run, `dd50483` |
| Partition outline | die at most 1,087,000 um2 | 1,623.36 x 669.06 um, 1,086,125 um2 | release 1.2 run, `dd50483` |
| Partition utilization | 52% | 52.2% routed (391,488 um2 with 3,895 um2 of spare cells); densest 100 um bin 58.8% placed, 63.4% routed (floorplan check's limits 59.1% and 65%) | release 1.2 run, `dd50483` |
| Partition power, IR | 1.5% a level | 36.2 mW; 0.058% (VDD), 0.048% (VSS) | release 1.2 run, `dd50483` |
| Top sign-off | SIGNOFF PASS | PASS, 31 checks (`frozen`: 0 cells added, removed, resized or moved, 23 nets rerouted) | release 1.2 run, `dd50483` |
| Metal-only ECO | base layers unchanged | XOR of every base layer empty; Metal1 to Metal5 and Via1 to Via4 changed; 9 spare cells, 23 nets, 3,430 um of wire | release 1.2 run, `dd50483` |
| ECO netlist against the changed RTL | proved in full | 6,550 points proven, 0 unproven; 4,328 registers matched by name (`make equivalence`, 432 s) | release 1.2 run, `dd50483` |
| ECO paths, flat timing | slack >= 0 | setup +3.773 ns at slow, hold +0.433 ns at fast, both at `u_sequencer/map_code_ready` | release 1.2 run, `dd50483` |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.640 / +1.832 / +2.515 ns (shift +16.295 ns at slow); TNS 0 | release 1.2 run, `dd50483` |
| Top hold, slow / typ / fast | slack >= 0 | +0.126 / +0.086 / +0.048 ns, both modes; TNS 0 | release 1.2 run, `dd50483` |
| Flat timing across levels | slack >= 0 | top setup +0.703 ns at slow, hold +0.038 ns at fast; partition +1.883 ns, +0.020 ns | release 1.2 run, `dd50483` |
| Top global-route overflow | none | 0 (26.6% of the resources used) | release 1.2 run, `dd50483` |
| Top outline | 2:1, die at most 6,126,000 um2 | 3,484.80 x 1,742.58 um, 6,072,543 um2; 594,319 um2 of cells, 54.1% of the rows; densest bin 87.9% placed, 90.4% routed (floorplan check's limits 59.1% and 65%) | release 1.2 run, `dd50483` |
| Top antennas | none at sign-off | 0 (54 diodes in two rounds after detailed routing, 4 more in the ECO) | release 1.2 run, `dd50483` |
| Flow against sign-off slack | within 0.2 ns at the worst 100 paths | mean 0.213 ns, largest 0.306 ns (flow pessimistic); missed, cause traced to the flow's port budgets and global-route estimate (`signoff/pending`) | release 1.2 run, `dd50483` |
| SRAM clock lead, slow | 0.9 to 1.0 ns | routed: top 0.938, 0.909, 0.883 ns (code SRAM, west bank, east bank); partition banks 0.942, 0.942 ns; the east bank misses | release 1.2 run, `dd50483` |
| Spare cells | about 1% of cell area | partition 29 groups, 261 cells, 3,895 um2 (0.99%); top 44 groups, 396 cells, 5,908 um2 (0.99%) | release 1.2 run, `dd50483` |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | release 1.2 run, `dd50483` |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_pass_latency`) | release 1.2 run, `dd50483` |
| Hold buffers | under 8% of cell area | 0.17% partition (73), 1.80% top (1,176) | release 1.2 run, `dd50483` |
| Static IR drop | 3% a rail, 1.5% a level | top 0.170% / 0.209%, with the partition 0.229% / 0.257% (VDD / VSS) | release 1.2 run, `dd50483` |
| Power, slow corner activity of the bench | | top 188.4 mW (partition power from its Liberty view), partition 36.2 mW | release 1.2 run, `dd50483` |
| Scan test time at 25 MHz | | 1,996 cycles, 79.84 us a pattern (longest chain 1,995) | release 1.2 run, `dd50483`; *Dipladenia-COR interface*, Scan test time |

## What is closed and what is open

- Closed: the change of release 1.2 in the RTL, the model, the testbench (case `late_code`) and the documents,
  and on release 1.1's routed top as a metal-only ECO: base rebuilt and compared layer by layer, nine spares taken,
  only the 23 changed nets rerouted, the ECO's netlist proved equal to the changed RTL, the base layers XORed empty,
  both levels signed off with the top's `frozen` check, and flat timing, IR, hold share, scan shift, audit and the
  views run on the ECO'd top. From release 1.1: spare groups at both levels, the partition's balanced register
  branches and routed density within the floorplan check, flat timing reading what sign-off reads, views free of
  machine paths, the hold ECO as a scripted stage and antennas repaired after routing.
- Open: everything in `signoff/pending`: the top's densest bin (90.4% routed, six area maps placed and none taken),
  the east FIFO bank's routed clock lead (0.883 ns; its own paths all have margin, the least +0.158 ns of data hold
  at fast) and the flow-to-sign-off slack correlation (0.306 ns; traced to the port budgets' reference register and
  the global-route estimate, with the fix written for a release that may change base layers).

## RTL changes since the freeze

The RTL was frozen at commit `6890886`. Two changes followed, the first for timing with its report line and the
second, release 1.2, for function:

- `rtl/cor_pkt_decoder.sv`: the read-back select is registered ahead of the reply queue (report line
  `u_decoder/address[2] -> u_decoder/queue[100]`, setup -2.066 ns, func, slow, sign-off of the first full pass). A
  reply's first beat leaves one cycle later (t + 5); the specification, the interface and the bench follow, and the
  bench still measures a latency of 11 cycles and 16,384 cycles a map.
- `rtl/cor_replica.sv`, `rtl/cor_sequencer.sv`, `rtl/cor_top.sv` (release 1.2): a map whose code still has a word on
  its way to the code SRAM at its map start is refused, like a map whose code is not loaded. This post-freeze change
  follows a change request, because such a map's preload read an old code word and the map was tagged as good with
  nothing on the ports to show it. The rule and its cycles are in
  [Dipladenia-COR specification](doc/specification.rst), Replica SRAM bandwidth, and
  [Dipladenia-COR interface](doc/interface.rst), Shared resources. The top's layout flow still reads release 1.1's
  copies of the three files in `flow/cor_top/base_rtl/`, so that it rebuilds release 1.1's top as the base of a
  metal-only change.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file. `LAGS_PER_PASS` is 4; 2 is also legal.
- `tb/`: the self-checking top-level testbench. `model/`: the bit-exact reference model and the generator of
  `tests/cases/`. `formal/`: equivalence proofs of the mutants that survive sign-off's mutation step.
- `flow/`: ORFS configurations and Tcl hooks for both levels, the fitted layer parasitics, the top's area map
  (`flow/cor_top/floorplan.tcl`), the timing ECO and the constraints by mode (`func.sdc`, `shift.sdc`).
- `scripts/`: the approved cell list and audit, the floorplan check, the parasitics fit, the hand-off views and the
  project's own checks (flat timing, hold share, IR maps, scan shift, four-state reset simulation, correlation of the
  flow's slack with sign-off's, clock report).
- `signoff/`: the sign-off configurations, the specification's limits and the pending items. `doc/`: specification,
  interface, floorplan, integration notes, design review. `runs/`: the run table and records.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, SymbiYosys (for `make formal`) and Python 3 with NumPy. `build/` holds every generated file and is
not committed.

## Tests

The test command, run by CI:

    make ci

It runs the reference model's self-test, the elaboration check of `LAGS_PER_PASS`, the expected failures of the cell
audit, the parasitics fit, the views' read-back and the own checks, `signoff run signoff/cor_top.toml --only
lock,design,bench,coverage,mutants`, the partition flow through placement with the placed-design check, early
sign-off of both levels and the floorplan check. It took 12.5 minutes from a clean clone at release 1.0 at 8 threads,
24 minutes at `92ecb50` on four cores beside a running `make signoff`, 16 minutes at `a24a745` (release 1.2's
bench) on three cores beside one, and 14.6 minutes at `308e1c2` at 8 threads.

`make signoff` rebuilds both levels to GDS, runs the top's hold ECO, signs off both levels and runs the project's own
checks, the hand-off views (`make views`, written to `build/views/`) and the integration tables; at 8 threads it took
177 minutes with the ECO at release 1.0, and at 11 threads about 3 hours at release 1.1 (each stage's time is in the
run records), and runs outside CI.
`make formal` runs the mutant proofs (about 15 minutes) and also stays outside CI.

Since release 1.2, `make signoff` rebuilds release 1.1's top as the base, compares it layer by layer with release
1.1's digests (`make base-check`), runs the metal-only ECO (`make metal-eco-cor_top`), signs the ECO'd top off, and
adds the equivalence proof of its netlist against the RTL (`make equivalence`) and the XOR of its GDS against the
base (`make base-xor`). `make signoff-eco` runs those steps alone on a build whose base steps have ended. Four tests
need a routed build and run by hand, each expected to fail on its bad input: `make metal-eco-test` (a change list
that names a cell that is not a spare), `make gds-test` (a partition GDS with one cell moved by a site and a stray
layer, rejected by the digest and the XOR), `make equivalence-test` (release 1.1's netlist against the changed RTL,
unproven at `u_sequencer/map_code_ready`) and `make floorplan-top-check-test`.
