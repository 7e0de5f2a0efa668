# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed on its area map](runs/img/cor_top_release_route.png)

The design is **not signed off** at its release. `make signoff` from a clean checkout at commit `4e8de7f` ran to its
end: SIGNOFF PASS for the partition `cor_chan` (29 checks), and SIGNOFF FAIL for the top `cor_top` on one hold
endpoint at the fast corner, 1.3 ps short, with every other check passed (DRC, LVS, antenna, electrical, IR, setup
+0.484 ns at slow). The hold ECO on that run's routed top closed the miss with one buffer, and sign-off of the ECO's
database passed every check (run record *Release runs*, section Hold ECO); `make signoff` now runs that ECO, but
has not yet been run from a clean checkout with it. Every open item stands with its figure in `signoff/pending`.

## Release

Release 1.0 is commit `4e8de7f`, on which `make signoff` ran from a clean checkout to its end in 110 minutes with
every step's status recorded ([release runs](runs/release.rst)). At this release the top misses hold by 1.3 ps at
one endpoint, flat timing across both levels misses hold at fast by 35 ps on the same path, the routed floorplan
check fails on density at both levels, and the integration tables' step stopped for want of a run name. The
ECO and the step's run name are in later commits.

## Targets and measured results

Figures come from the release run (`make signoff` from a clean checkout at commit `4e8de7f`, recorded in
[release runs](runs/release.rst)) unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | release run, `4e8de7f` |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +2.037 / +3.345 / +3.629 ns (shift +16.06 ns at slow) | release run, `4e8de7f` |
| Partition hold, slow / typ / fast | slack >= 0 | +0.153 / +0.076 / +0.032 ns | release run, `4e8de7f` |
| Partition port-register skew | at most 0.5 ns | 0.493 ns | release run, `4e8de7f` |
| Partition outline | die at most 1,087,000 um2 | 1,623.36 x 669.06 um, 1,086,125 um2 | release run, `4e8de7f` |
| Partition utilization | 52% | 51.9% routed (388,737 um2), 49.0% placed; densest bin 59.0% placed, 66.4% routed (limit 65%) | release run, `4e8de7f` |
| Partition power, IR | 1.5% a level | 36.3 mW; 0.064% (VDD), 0.045% (VSS) | release run, `4e8de7f` |
| Top sign-off | SIGNOFF PASS | FAIL on slack alone (hold, fast, -0.0013 ns at 1 of 9,470 endpoints); after the hold ECO, every check passes | release run, `4e8de7f`; hold ECO, `520ce04` |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.484 / +1.784 / +2.485 ns (shift +16.139 ns at slow); TNS 0 | release run, `4e8de7f` |
| Top hold, slow / typ / fast | slack >= 0 | +0.105 / +0.068 / -0.0013 ns; +0.034 ns at fast after the hold ECO | release run, `4e8de7f`; hold ECO, `520ce04` |
| Flat timing across levels, fast hold | slack >= 0 | top -0.035 ns (the same scan hop), partition +0.008 ns; setup +0.371 ns at slow | release run, `4e8de7f` |
| Top global-route overflow | none | 0 | release run, `4e8de7f` |
| Top outline | 2:1, die at most 6,126,000 um2 | 3,484.80 x 1,742.58 um, 6,072,543 um2; 589,121 um2 of cells | release run, `4e8de7f` |
| Top antennas | none at sign-off | 0 (58 diodes, then 1, after detailed routing) | release run, `4e8de7f` |
| Flow against sign-off slack | within 0.2 ns at the worst 100 paths | mean 0.072 ns, largest 0.163 ns | release run, `4e8de7f` |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.956, 0.943, 0.948 ns at the tree; partition banks in window (sign-off clocks pass) | release run, `4e8de7f` |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | release run, `4e8de7f` |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_pass_latency`) | release run, `4e8de7f` |
| Hold buffers | under 8% of cell area | 0.43% partition, 1.95% top | release run, `4e8de7f` |
| Static IR drop | 3% a rail, 1.5% a level | top 0.172% / 0.222%, with the partition 0.236% / 0.266% (VDD / VSS) | release run, `4e8de7f` |
| Power, slow corner activity of the bench | | top 188.8 mW (partition power from its Liberty view), partition 36.3 mW | release run, `4e8de7f` |
| Scan test time at 25 MHz | | 1,996 cycles, 79.84 us a pattern (longest chain 1,995) | release run, `4e8de7f`; *Dipladenia-COR interface*, Scan test time |

## What is closed and what is open

- Closed: the partition on its 177-row outline with SIGNOFF PASS from a clean checkout; the top on its area map
  through GDS from a clean checkout, with DRC, LVS, antennas, electrical checks, IR and setup passed at sign-off;
  antennas repaired after detailed routing by one diode a violating gate and an incremental reroute (10 minutes,
  where the flow's own repair rerouted the whole top and did not converge); the SRAM clock leads in their window;
  the flow-to-sign-off slack agreement (0.163 ns at worst over the worst 100 paths); hold-buffer share, IR and scan
  shift of both levels; the three mutant survivors (two proofs, one bench run); the hold ECO as a scripted stage.
- Open: everything in `signoff/pending`; `make signoff` from a clean checkout with the hold ECO in it; flat timing
  across levels at fast (-0.035 ns before the ECO); densest bins of the routed partition (66.4%) and of the top's
  strip (88.7%).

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
sign-off of both levels and the floorplan check. It takes about ten minutes.

`make signoff` rebuilds both levels to GDS, runs the top's hold ECO, signs off both levels and runs the project's own
checks, the hand-off views (`make views`, written to `build/views/`) and the integration tables; at 8 threads it took
110 minutes without the ECO (release run), and runs outside CI.
`make formal` runs the mutant proofs (about 15 minutes) and also stays outside CI.
