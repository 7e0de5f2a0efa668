# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top placed on its area map](runs/img/cor_top_closure_place.png)

The design is **not signed off**. `make signoff` from a clean checkout at commit `9fffd46` gave SIGNOFF PASS for the
partition `cor_chan` (29 checks). The top `cor_top`, laid out on its new area map, routed globally with no overflow
and +0.403 ns of setup in the flow with the fitted parasitics, and its detailed routing reached 0 violations; the
route after the flow's antenna repair was still running when the session ended, so the top has no sign-off run on this
layout. Every open item stands with its figure in `signoff/pending`.

## Release

No release has been made. A release is the commit on which `make signoff` ran from a clean checkout to its end
with every step's status recorded. The run at commit `9fffd46` ([release run](runs/release.rst)) signed off the
partition but stopped in the top's detailed routing, so it does not make one. Pending, with their figures in
`signoff/pending`: the top's sign-off on the area-map layout, the flow-to-sign-off slack agreement (0.2 ns asked,
0.39 ns at the 95th percentile after the fit), the top's densest placement bin (88.7% against 59.1%), the routed
partition's densest bin (66.4% against 65%) and the east FIFO bank's clock lead (1.035 ns against 1.0 ns at the
tree).

## Targets and measured results

Figures come from `make signoff` run from a clean checkout (an empty `build/` link) at commit `9fffd46`, recorded
in [the release run](runs/release.rst), unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | release run, `9fffd46` |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +2.037 / +3.345 / +3.629 ns (shift +16.06 ns at slow) | release run, `9fffd46` |
| Partition hold, slow / typ / fast | slack >= 0 | +0.153 / +0.076 / +0.032 ns | release run, `9fffd46` |
| Partition port-register skew | at most 0.5 ns | 0.493 ns | release run, `9fffd46` |
| Partition outline | die at most 1,087,000 um2 | 1,623.36 x 669.06 um, 1,086,125 um2 | release run, `9fffd46` |
| Partition utilization | 52% | 51.9% routed (388,737 um2), 49.0% placed; densest bin 59.0% placed, 66.4% routed (limit 65%) | release run, `9fffd46` |
| Partition power, IR | 1.5% a level | 36.3 mW; 0.064% | release run, `9fffd46` |
| Top sign-off | SIGNOFF PASS | not run on the area-map layout (routing unfinished); first full pass FAIL | release run, `9fffd46`; [first full pass](runs/first_full_pass.rst) |
| Top setup, func, slow | slack >= 0 | +0.403 ns in the flow at global route with the fitted parasitics; first full pass -2.066 ns at sign-off | release run, `9fffd46` |
| Top global-route overflow | none | 0 | release run, `9fffd46` |
| Top outline | 2:1, die at most 6,126,000 um2 | 3,484.80 x 1,742.58 um, 6,072,543 um2 | release run, `9fffd46` |
| Flow against sign-off slack | within 0.2 ns at the worst 100 paths | 95th percentile 0.39 ns, mean -0.15 ns (first-pass top after the fit) | [parasitics fit](runs/rc_fit.rst), `84d90f6` |
| SRAM clock lead, slow | 0.9 to 1.0 ns | partition banks in window (sign-off clocks pass); top 0.972, 0.961, 1.035 ns at the tree | release run, `9fffd46` |
| Map rate | 16,384 cycles a map | 16,384 (`bench_map_cycles`) | release run, `9fffd46` |
| Latency, last read to first result | 13 cycles at most | 11 (`bench_pass_latency`) | release run, `9fffd46` |
| Hold buffers | under 8% of cell area | not measured on the release layout; first full pass 0.87% and 0.96% | [first full pass](runs/first_full_pass.rst) |
| Static IR drop | 3% a rail, 1.5% a level | partition 0.064%; top not measured on the release layout (first full pass 0.190% and 0.209%) | release run; [first full pass](runs/first_full_pass.rst) |
| Scan test time at 25 MHz | | 1,971 cycles, 78.84 us a pattern (longest chain 1,970) | *Dipladenia-COR interface*, Scan test time |

## What is closed and what is open

- Closed: the partition on its 177-row outline through GDS with SIGNOFF PASS from a clean checkout; the fit of the
  flow's parasitics to sign-off's extraction; the repair margins derived from it; the top's area map, reviewed
  (*Design review*, FR-1 to FR-7); the registered read-back select; the exact bench checks of the FIFO threshold,
  map running, the code overlap, counter wraps and resets; formal proofs of seven mutant survivors; the interface's
  outcomes where requests meet; `make views` and the integration notes.
- Open: everything in `signoff/pending`; the top's own checks (flat timing, hold share, IR, scan shift, audit) on the
  area-map layout, which need its routing; two mutant survivors of the new draw and one old one (runs/mutants.rst);
  the integration tables, still from the first full pass.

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

`make signoff` rebuilds both levels to GDS, signs off both levels and runs the project's own checks, the hand-off
views (`make views`) and the integration tables; it takes about two and a half hours and runs outside CI.
`make formal` runs the mutant proofs (about 15 minutes) and also stays outside CI.
