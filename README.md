# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed on its area map](runs/img/cor_top_a9d7645_route.png)

Both levels are signed off at release 1.0: `make signoff` from a clean checkout at commit `a9d7645` ran to its end
with SIGNOFF PASS for the partition `cor_chan` (29 checks) and for the top `cor_top` (30 checks, after the hold ECO
that the run makes). Every own check of that run passed but the routed floorplan check, which fails on density at
both levels: the densest 100 um bin of the partition reads 66.4% and of the top 91.0%, against the check's 65%.
Those two items stand with their figures and causes in `signoff/pending`.

## Release

Release 1.0 is commit `a9d7645`, on which `make signoff` ran from a clean checkout to its end in 177 minutes with
every step's status and wall time recorded ([release runs](runs/release.rst), Run at a9d7645). Its one failed step is
the routed floorplan check. At that commit the check also misjudged two items of the top (the pass-through stages'
aim and the antenna diodes at the partitions' scan pins), fixed in `903606e`; run again on the release databases
with the fix, it fails on density alone. An earlier run at `4e8de7f` ran to its end as well, with the top 1.3 ps
short of hold at one endpoint; the ECO in `make signoff` closed that.

## Targets and measured results

Figures come from the release run (`make signoff` from a clean checkout at commit `a9d7645`, recorded in
[release runs](runs/release.rst)) unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | release run, `a9d7645` |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +2.037 / +3.345 / +3.629 ns (shift +16.064 ns at slow); TNS 0 | release run, `a9d7645` |
| Partition hold, slow / typ / fast | slack >= 0 | +0.153 / +0.076 / +0.032 ns, both modes; TNS 0 | release run, `a9d7645` |
| Partition port-register skew | at most 0.5 ns | 0.493 ns (not read again in the release run) | run at `9fffd46` |
| Partition outline | die at most 1,087,000 um2 | 1,623.36 x 669.06 um, 1,086,125 um2 | release run, `a9d7645` |
| Partition utilization | 52% | 51.9% routed (388,737 um2); densest bin 66.4% routed (floorplan check's limit 65%) | release run, `a9d7645` |
| Partition power, IR | 1.5% a level | 36.3 mW; 0.064% (VDD), 0.045% (VSS) | release run, `a9d7645` |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | release run, `a9d7645` |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.482 / +1.783 / +2.484 ns (shift +16.137 ns at slow); TNS 0 | release run, `a9d7645` |
| Top hold, slow / typ / fast | slack >= 0 | +0.105 / +0.067 / +0.043 ns, both modes; TNS 0 | release run, `a9d7645` |
| Flat timing across levels | slack >= 0 | top setup +0.371 ns at slow, hold +0.008 ns at fast; partition +1.985 ns, +0.008 ns | release run, `a9d7645` |
| Top global-route overflow | none | 0 (26.6% of the resources used) | release run, `a9d7645` |
| Top outline | 2:1, die at most 6,126,000 um2 | 3,484.80 x 1,742.58 um, 6,072,543 um2; 589,257 um2 of cells, 53.6% of the rows; densest bin 91.0% routed (floorplan check's limit 65%) | release run, `a9d7645` |
| Top antennas | none at sign-off | 0 (58 diodes, then 1, after detailed routing) | release run, `a9d7645` |
| Flow against sign-off slack | within 0.2 ns at the worst 100 paths | mean 0.073 ns, largest 0.163 ns | release run, `a9d7645` |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.956, 0.943, 0.948 ns at the tree; routed 0.940, 0.904, 0.871 ns, partition banks 1.023, 1.025 ns (bank paths keep over 1.7 ns of setup and 0.14 ns of hold) | release run, `a9d7645` |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | release run, `a9d7645` |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_pass_latency`) | release run, `a9d7645` |
| Hold buffers | under 8% of cell area | 0.43% partition, 1.98% top | release run, `a9d7645` |
| Static IR drop | 3% a rail, 1.5% a level | top 0.172% / 0.222%, with the partition 0.236% / 0.266% (VDD / VSS) | release run, `a9d7645` |
| Power, slow corner activity of the bench | | top 188.8 mW (partition power from its Liberty view), partition 36.3 mW | release run, `a9d7645` |
| Scan test time at 25 MHz | | 1,996 cycles, 79.84 us a pattern (longest chain 1,995) | release run, `a9d7645`; *Dipladenia-COR interface*, Scan test time |

## What is closed and what is open

- Closed: both levels signed off from a clean checkout, the top on its area map after the hold ECO as a scripted
  stage (8 hold buffers, 80 nets rerouted, 14 minutes); antennas repaired after detailed routing by one diode a
  violating gate and an incremental reroute, where the flow's own repair rerouted the whole top and did not
  converge; flat timing across both levels in both modes; the flow-to-sign-off slack agreement; hold-buffer share,
  IR, scan shift, audit and four-state reset simulation of both levels; the three mutant survivors (two proofs, one
  bench run).
- Open: everything in `signoff/pending`, the densest bins of the routed partition (66.4%) and of the top (91.0%)
  against the floorplan check's 65%.

## RTL changes since the freeze

The RTL was frozen at commit `6890886`. One change followed, with its report line:

- `rtl/cor_pkt_decoder.sv`: the read-back select is registered ahead of the reply queue (report line
  `u_decoder/address[2] -> u_decoder/queue[100]`, setup -2.066 ns, func, slow, sign-off of the first full pass). A
  reply's first beat leaves one cycle later (t + 5); the specification, the interface and the bench follow, and the
  bench still measures a latency of 11 cycles and 16,384 cycles a map.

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
sign-off of both levels and the floorplan check. It took 12.5 minutes from a clean clone at release 1.0.

`make signoff` rebuilds both levels to GDS, runs the top's hold ECO, signs off both levels and runs the project's own
checks, the hand-off views (`make views`, written to `build/views/`) and the integration tables; at 8 threads it took
177 minutes with the ECO (release run, with each stage's time in its record), and runs outside CI.
`make formal` runs the mutant proofs (about 15 minutes) and also stays outside CI.
