# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed, release 1.3](runs/img/cor_top_71580a8_route.png)

## Release 1.3

Release 1.3 is commit `71580a8`, built and signed off by one `make signoff NUM_CORES=11 CPUS=0-10 SIDE_CPUS=11-14`
from a clean clone with an empty `build/` ([release runs](runs/release.rst), Release 1.3), in 3 hours 34 minutes. Its RTL
refuses a map whose code still has a word on its way to the code SRAM at its map start, the change that release 1.2
made in the metal layers alone. Its flow reads the constraints again on the final clock tree, fits the global-route
estimate to sign-off's extraction, aims each SRAM's clock lead at its own routed shift, keeps other nets' wires off
every spare cell's pin while it routes, and buffers SRAM inputs short of 0.18 ns of hold in the top's timing ECO.
Release 1.2.1's column is the run of `37f376b`.

| Target | Specification | Release 1.3 | Release 1.2.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, `cor_chan` 29 checks, `cor_top` 30 | PASS, 29 and 30 checks |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +1.861 / +3.388 / +3.640 ns | +1.883 / +3.341 / +3.627 ns |
| Partition hold, slow / typ / fast | slack >= 0 | +0.215 / +0.112 / +0.036 ns | +0.184 / +0.087 / +0.020 ns |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.431 / +1.713 / +2.430 ns | +0.640 / +1.832 / +2.515 ns |
| Top hold, slow / typ / fast | slack >= 0 | +0.109 / +0.076 / +0.050 ns | +0.126 / +0.086 / +0.048 ns |
| Top setup, shift, slow | slack >= 0 | +16.086 ns | +16.295 ns |
| Densest 100 um bin, routed | 65% (own floorplan check) | partition 63.4%, top 87.8% | 63.4%, 90.4% |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.956, 0.935, 0.971 ns; partition 0.946 ns | top 0.938, 0.909, 0.883 ns; partition 0.942 ns |
| East bank data hold, slow / fast | no less than release 1.1 | +0.545 / +0.184 ns | +0.349 / +0.158 ns |
| Flow against sign-off slack | within 0.2 ns at the worst 100 | top 0.145 ns, partition 0.120 ns (`make correlation`) | top 0.312 ns |
| Spare pins under other nets' wires | none | 0 of 1,012 top, 0 of 667 partition | 117 top, 89 partition |
| IR drop, both levels, VDD / VSS | 3% | 0.207% / 0.293% | 0.229% / 0.257% |
| Top cells; cell area | | 34,727; 591,449 um2 | 35,043; 594,319 um2 |
| Outline | 2:1; partition 52% | top 3,484.80 x 1,742.58 um; partition 1,623.36 x 669.06 um at 52.2% | same |
| Map rate; latency | 16,384 cycles; at most 13 | 16,384; 11 cycles | same |
| Coverage; mutants | | 99.756% lines, 99.422% branches; 26 of 30 caught, the rest proved in `formal/` | |

## Earlier releases

Commit `40be866` builds releases 1.1 and 1.2: `make signoff` there rebuilds release 1.1 and makes release 1.2's
metal-only change on its routed top, from the patches and change list in its `eco/release_1_2/`. Release 1.1 alone is
commit `c996596`.

## Release 1.4 changes

Release 1.3 stays the signed-off release until the release 1.4 run. Since then the partition places a diode beside
every gate on an input port's net, and its abstract gives each pin the gate, diffusion and metal areas of the routed
partition, so the top's antenna check and sign-off's see the gates behind its pins. The top places a diode beside
every one of its own gates on a net that crosses a partition's edge, before global routing. `make antenna-strict` runs
the stricter antenna deck of `signoff help closing` on the top's GDS as a step of `make signoff`, and stands in for
sign-off, whose antenna and drc checks do not see these antennas. The top's timing ECO judges the SRAM inputs' hold a
second time on sign-off's extraction of its own routed wires. The trial of these changes, its figures and what it did
not run are in [antennas](runs/antennas.rst).

## What is closed and what is open

Open in `signoff/pending`, with figures and causes: the top's densest bin (87.8% in the release 1.3 run against the
check's 65%), and the strict antenna deck, under `tool:`. On the trial's top no gate behind a partition pin is over a
ratio of 200 any more (release 1.3: 290.1, 249.9 and 220.9), but two top scan inputs on nets into the partitions read
645.3 and 544.6 (220 may stand). Diodes beside such gates, added after routing, brought the deck to no gate over
220 but cost 2 ns of setup. With them placed before global routing, as the flow now does, the routed top clears the
scan inputs but two partition input hold buffers read 370.4 and 343.2, so the partition's input diodes must still be
brought nearer their gates. The code SRAM's
address hold margin is closed by the ECO's second round: every SRAM input of the trial's top holds by +0.184 ns or more
at fast.

## Tests

The test command, run by CI:

    make ci

It runs the model's self-test, the elaboration check, the expected failures of the own checks (the spare pin check
and `make antenna-strict` among them), `signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`, the partition's flow
through placement with the placed-design check, early sign-off of both levels and the floorplan check. From a clean
clone with an empty HOME it passed at `6bceb9f` in 19.6 minutes with the make defaults (8 threads), beside a 14-thread
route and a strict antenna run, and at `71580a8` in 14.3 minutes on the idle machine.

`make signoff` (hours at 11 threads, outside CI) builds both levels, signs them off and runs the own checks, the
views and the integration tables. It ends with status 1 while the top's density item of the routed floorplan check
fails; its step list says which step failed. `make signoff-checks` runs the sign-off and check steps again on a built tree.

## Tools

The installed `signoff` command (only its SIGNOFF PASS counts), ORFS at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE`), SymbiYosys and Python 3
with NumPy. `build/` holds every generated file and is not committed.
