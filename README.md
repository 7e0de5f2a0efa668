# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed on its area map](runs/img/cor_top_92ecb50_route.png)

The macro handed off is release 1.2: release 1.1's routed top with one change made in the metal layers alone, which
refuses a map whose code still has a word on its way to the code SRAM at its map start. The partition `cor_chan`,
the frozen top `cor_top` (release 1.1) and the ECO `cor_top_eco` (release 1.2) all end with SIGNOFF PASS in the run
of commit `37f376b`, `make signoff-eco` resumed on release 1.2's build, whose base has the same inputs and equals
release 1.1 layer by layer ([release runs](runs/release.rst), Run at 37f376b).

## Which tree builds which release

- `rtl/`, `tb/`, `model/`, `tests/cases/` and `flow/` are release 1.1, the frozen design. `make signoff` rebuilds it
  from them, and `signoff/cor_top.toml` signs off its routed top.
- `eco/release_1_2/` turns it into release 1.2: `rtl.patch` and `test.patch` (the bench's case `late_code`, the
  model's refusal and the case generator), which `make eco-tree` applies to a copy in `build/eco/release_1_2/`, and
  `changes.eco`, the spare cells and pins that `eco/metal_eco.tcl` changes on the routed top.
  `signoff/cor_top_eco.toml` signs off the result, with a `[frozen]` table on the base and the ECO's own targets.
- Its layer digests hold the rebuilt base to release 1.1, and the ECO'd top and its views to release 1.2.

## Targets and measured results

Figures come from the run of `37f376b`. Top figures are the ECO'd top's; the frozen top's worst slacks differ by 1.2 ps at most.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS: `cor_chan` 29 checks, `cor_top` (frozen) 30, `cor_top_eco` 31 |
| ECO: cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (sign-off `frozen` and `goals`) |
| ECO: nets rerouted | the 23 that the change list moves | 23; every other net keeps its wires |
| ECO: masks | base layers unchanged | XOR of every base layer empty; Metal1 to Metal5 and Via1 to Via4 changed |
| ECO netlist against the RTL | proved | sign-off `rtl`: 236 of 236 outputs and 4,406 of 4,406 registers' next states proved equal to the RTL; `equiv`: 4,332 of 4,332 to the changed RTL's netlist; none rests on random cycles |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +1.883 / +3.341 / +3.627 ns (shift +16.357 ns); TNS 0 |
| Partition hold, slow / typ / fast | slack >= 0 | +0.184 / +0.087 / +0.020 ns; TNS 0 |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.640 / +1.832 / +2.515 ns (shift +16.295 ns); TNS 0 |
| Top hold, slow / typ / fast | slack >= 0 | +0.126 / +0.086 / +0.048 ns; TNS 0 |
| Flat timing across levels | slack >= 0 | top +0.703 ns setup, +0.038 ns hold; through the ECO's nets +3.773 ns and +0.433 ns |
| Port-register skew, partition | at most 0.5 ns | 0.260 ns |
| Outline | 2:1; partition 52% | top 3,484.80 x 1,742.58 um; partition 1,623.36 x 669.06 um at 52.2% routed |
| Densest 100 um bin, routed | 65% (own floorplan check) | partition 63.4%; top 90.4%, missed |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.938, 0.909, 0.883 ns (east bank missed); partition 0.942 ns |
| Flow against sign-off slack | within 0.2 ns at the worst 100 paths | mean 0.213 ns, largest 0.312 ns (flow pessimistic), missed |
| Map rate; latency | 16,384 cycles; at most 13 | 16,384; 11 cycles |
| Hold buffers | under 8% of cell area | 0.17% partition, 1.80% top |
| Static IR drop | 3% a rail, 1.5% a level | 0.229% VDD, 0.257% VSS (top with partition) |
| Spare cells | about 1% of cell area | 0.99% at each level; 9 of the top's 264 used by release 1.2 |

## What is closed and what is open

Closed: both releases signed off from one build, the base equal to release 1.1 and the ECO'd top and its views equal
to release 1.2 (`make eco-check` passed at `5b823c6`, once a SPEF's date line was left out of the digest), and the
own checks (flat timing, hold share, IR, scan shift, reset simulation, audit).
Open in `signoff/pending`, with figures and causes: the top's densest bin, the east FIFO bank's clock lead and the
flow-to-sign-off correlation. Like the seventeen spare pins under release 1.1's wires, they wait for a release that
may change base layers.

## Tests

The test command, run by CI:

    make ci

It runs the model's self-test, the elaboration check, the expected failures of the own checks,
`signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants` on release 1.1, the model's self-test
and `--only lock,design,bench` on release 1.2's patched copy, the partition's flow through placement with the
placed-design check, early sign-off of both levels and the floorplan check. From a clean clone with an empty HOME
it took 14.8 minutes at `d0e5895` at 8 threads.

`make signoff` (about five hours at 11 threads, outside CI) rebuilds both levels and the hold ECO, checks the base
against release 1.1, signs off the partition and the frozen top, runs and signs off release 1.2's ECO, and runs the
own checks, the views, the comparison with release 1.2 and the integration tables. `make signoff-eco` runs the steps
from the base check on. By hand on a routed build, `make metal-eco-test`, `make gds-test` and
`make floorplan-top-check-test` show their checks fail on bad inputs; `make formal` runs the mutant proofs.

## Tools

The installed `signoff` command (only its SIGNOFF PASS counts), ORFS at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE`), GNU patch, SymbiYosys and
Python 3 with NumPy. `build/` holds every generated file and is not committed.
