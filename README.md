# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_chan after routing](runs/img/cor_chan_first_route.png)

The design is **not signed off**. The partition `cor_chan` gives SIGNOFF PASS on its routed layout
([partition sign-off](runs/cor_chan_signoff.rst)); the top has been placed and is not routed yet. The open items are listed below and in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 8.695 ns, slack >= 0 | cor_chan +1.932 ns (sign-off timing, every mode and corner); cor_chan placed +1.108 ns; cor_top placed -0.42 ns, TNS -0.90 ns, in the replica (estimate, placement parasitics) | [partition first pass](runs/cor_chan_first_pass.rst), [top placement](runs/cor_top_placement.rst) |
| Hold at slow and fast | slack >= 0 | cor_chan +0.026 ns (sign-off timing); top not timed after a tree | [partition first pass](runs/cor_chan_first_pass.rst) |
| Pass-through clock | 8.0 ns | top placed, clk_pt paths met (estimate) | [top placement](runs/cor_top_placement.rst) |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | bench, workload run |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_max_pass_latency`, every run) | bench |
| Partition utilization | 52% | 50.2% final, 47.2% placed (standard cells over core less macros) | [partition first pass](runs/cor_chan_first_pass.rst) |
| Hold buffers | under 8% of cell area | cor_chan about 0.9% | [partition first pass](runs/cor_chan_first_pass.rst) |
| Static IR drop | 3% a rail, 1.5% a level | cor_chan 0.061% (sign-off, workload activity, fed at its TopMetal1 pins); top not run | [partition sign-off](runs/cor_chan_signoff.rst) |
| Approved cells only | every routed netlist | cor_chan synthesized and routed netlists pass the audit; DRC and LVS clean at sign-off | `make audit`, [partition sign-off](runs/cor_chan_signoff.rst) |
| Outline | 2:1 | 3,500.16 x 1,750.14 um | [trial synthesis](runs/trial_synthesis.rst) |
| Cells | about 17,500 a partition, 11,000 top | 18,383 cor_chan (`logic_cells`), about 24,860 top own logic (buffers and ties aside) | [trial synthesis](runs/trial_synthesis.rst) |

## What is closed and what is open

- Closed: RTL of every unit, reference model, self-checking bench (nine runs, all pass), coverage 99.75% of lines and
  99.41% of branches, mutants 27 of 30 and 15 of 20 caught (eight survivors, each argued unobservable at the ports in
  [runs/mutants.rst](runs/mutants.rst)), early sign-off of both levels, the partition through GDS with SIGNOFF PASS.
- Open: four replica paths of the placed top (-0.42 ns before repair), the top's densest placement bin (64.1%), the
  top's clock tree balanced to the partitions' insertion delay, the top's routing, GDS and sign-off run, flat timing
  across both levels, and RTL freeze.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file. `LAGS_PER_PASS` is 4; 2 is also legal.
- `tb/`: the self-checking top-level testbench. `model/`: the bit-exact reference model and the generator of
  `tests/cases/`.
- `flow/`: ORFS configurations and Tcl hooks for both levels, and the constraints by mode (`func.sdc`, `shift.sdc`).
- `scripts/`: the approved cell list and audit, the floorplan check, and the project's own checks (flat timing, hold
  share, IR maps, scan shift, four-state reset simulation).
- `signoff/`: the sign-off configurations and the specification's limits. `doc/`: specification, interface, design
  review. `runs/`: the run table and records.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `build/` holds every generated file and is not committed.

## Tests

The test command, run by CI:

    make ci

It runs the reference model's self-test, the elaboration check of `LAGS_PER_PASS`, the cell audit's and the own
checks' expected failures, `signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`, the partition
flow through global placement with the placed-design check, early sign-off of both levels and the floorplan check.
`make signoff` rebuilds both levels to GDS and runs the whole sign-off with the own checks; it takes hours and runs
outside CI.
