# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top after routing and the timing ECO](runs/img/cor_top_final_route.png)

The design is **not signed off**. The partition `cor_chan` gives SIGNOFF PASS on its routed layout; the top
`cor_top` is routed to GDS with DRC and LVS clean and misses sign-off as listed below and in `signoff/pending`
([first full pass](runs/first_full_pass.rst)). A scripted timing ECO on the routed top (`make eco-cor_top`) exists; its first working run made setup worse and is not used yet.

## Targets and measured results

Figures come from the first full pass (both levels from RTL to GDS in one session) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 8.695 ns, slack >= 0 | cor_chan +1.922 ns (sign-off, every mode and corner); cor_top -2.066 ns at slow in func before the timing ECO (231 endpoints); the ECO is recorded in the run | [first full pass](runs/first_full_pass.rst) |
| Hold at slow and fast | slack >= 0 | cor_chan +0.031 ns (sign-off); cor_top -0.038 ns at fast on 9 sample inputs (sign-off, before the ECO) | [first full pass](runs/first_full_pass.rst) |
| Pass-through clock | 8.0 ns | met in sign-off timing of the top (clk_pt paths) | [first full pass](runs/first_full_pass.rst) |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | bench, workload run |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_max_pass_latency`, every run) | bench |
| Partition utilization | 52% | 50.2% by the plan's definition, densest 100 um bin 64.3% (limit 65%) | [first full pass](runs/first_full_pass.rst) |
| Hold buffers | under 8% of cell area | cor_chan 0.87%; cor_top cor_top 0.96% (585 buffers, before the ECO) | [first full pass](runs/first_full_pass.rst) |
| Static IR drop | 3% a rail, 1.5% a level | cor_chan 0.061% (VDD); cor_top cor_top 0.190% VDD, 0.209% VSS; top plus partition 0.251% and 0.252% (sign-off voltage files) | [first full pass](runs/first_full_pass.rst) |
| Approved cells only | every routed netlist | cor_chan routed netlist and DEF pass the audit; cor_top routed netlist and DEF (before the ECO) pass; DRC and LVS clean at sign-off | `make audit` |
| Outline | 2:1 | 3,500.16 x 1,750.14 um | [trial synthesis](runs/trial_synthesis.rst) |
| Cells | about 17,500 a partition, 11,000 top | 18,383 cor_chan (`logic_cells`); top about 24,860 own logic cells, twice the plan | [trial synthesis](runs/trial_synthesis.rst) |

## RTL freeze

The RTL is frozen at commit `6890886` (the last change to `rtl/`, the replica's earlier sample advances). Both
levels of the first full pass were built from it. Coverage in CI is 99.75% of lines and 99.41% of branches, and
the mutants check passes. From here an RTL change needs a reason from a report, a review or a failing test.
Changes to the bench, the constraints and the flow go on.

## What is closed and what is open

- Closed: RTL of every unit (frozen), reference model, self-checking bench (eleven runs, all pass, its exact
  checks and their planted faults in [bench checks](runs/bench_checks.rst)), the partition
  through GDS with SIGNOFF PASS, the top through routing, ECO and GDS with DRC and LVS clean.
- Open, each with its figure in `signoff/pending`: the top's setup and hold (sign-off before the ECO: -2.066 and -0.038 ns), slew and capacitance on the long strip nets, the top's densest placement bin (61.9% against 59.1%), the code SRAM's clock lead (1.024 ns against 1.0), and a run of `make signoff` from a clean checkout.
- The project's own flat timing of both levels, hold share and IR sum are in the
  [first full pass](runs/first_full_pass.rst).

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
`make signoff` rebuilds both levels to GDS and runs the whole sign-off of both levels with
the project's own checks; it takes about three hours and runs outside CI. It has not yet been run from a clean
checkout.
