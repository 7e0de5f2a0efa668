# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed, release 1.4.1](runs/img/cor_top_24bb692_route.png)

## Release 1.4.1

Release 1.4.1 is commit `f830590`, built and signed off by one `make signoff NUM_CORES=11 CPUS=0-10 SIDE_CPUS=11-14`
from a clean clone of `24bb692` with an empty `build/` in 4 hours 9 minutes, with its timing ECO run again at
`f830590` after a fix to its endpoint reports ([release runs](runs/release.rst), Release 1.4.1). Its RTL is release
1.3's and its layout protection release 1.4's. The top's timing ECO now times each mode as sign-off times it, with its
margins stated, and `make eco-agreement` holds its figures to a one-corner session within 0.01 ns
([the timing ECO](runs/eco.rst)); it inserted no hold buffer. The partition's hold repair leaves the input ports' own
nets alone, which took its densest routed bin from 65.9% to 63.6%.

| Target | Specification | Release 1.4.1 | Release 1.4 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, `cor_chan` 29 checks, `cor_top` 30 | PASS, 29 and 30 checks |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +1.899 / +3.364 / +3.640 ns | +1.868 / +3.312 / +3.606 ns |
| Partition hold, slow / typ / fast | slack >= 0 | +0.212 / +0.116 / +0.047 ns | +0.211 / +0.115 / +0.039 ns |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.430 / +1.710 / +2.425 ns | +0.142 / +1.695 / +2.478 ns |
| Top hold, slow / typ / fast | slack >= 0 | +0.117 / +0.068 / +0.032 ns | +0.099 / +0.059 / +0.050 ns |
| Top setup, shift, slow | slack >= 0 | +16.160 ns | +15.797 ns |
| Strict antenna deck, top GDS | no gate over 220 | none; 4 over 200 (204.0) | none; 4 over 200 (204.8) |
| Densest 100 um bin, routed | 65% (own floorplan check) | partition 63.6%, top 88.9% | 65.9%, 88.8% |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.966, 0.941, 1.001 ns; partition 0.942 ns | top 0.961, 0.923, 0.959 ns; partition 0.948 ns |
| SRAM input hold, fast, top | 0.18 ns (ECO aim) | +0.183 ns or more | +0.181 ns or more |
| Flow against sign-off slack | within 0.2 ns at the worst 100 | top 0.113 ns, partition 0.085 ns | top 0.420 ns (FAIL), partition 0.105 ns |
| Spare pins under other nets' wires | none | 0 of 1,012 top, 0 of 667 partition | same |
| IR drop, both levels, VDD / VSS | 3% | 0.291% / 0.227% | 0.201% / 0.245% |
| Hold buffers, top; the ECO's | 8% of cell area | 1,140, 1.75%; 0 | 1,294, 1.99%; 80 |
| Top cells; cell area | | 34,373; 589,647 um2 | 34,568; 591,278 um2 |
| Outline | 2:1; partition 52% | top 3,484.80 x 1,742.58 um; partition 1,623.36 x 669.06 um at 52.3% | same, 52.2% |
| Map rate; latency | 16,384 cycles; at most 13 | 16,384; 11 cycles | same |
| Coverage, top | | 99.756% lines, 99.422% branches | same |

## Earlier releases

Release 1.4 is commit `51aad6a`, release 1.3 commit `71580a8`. Commit `40be866` builds releases 1.1 and 1.2: `make
signoff` there rebuilds release 1.1 and makes release 1.2's metal-only change on its routed top. Release 1.1 alone is
commit `c996596`.

## What is open

Listed in `signoff/pending`, with figures and causes:

- the top's densest bin, 88.9% against the floorplan check's 65%;
- the top's east result bank leads its registers by 1.001 ns at slow, 1 ps past the window: the clock tree step's
  estimate of its routed shift was 0.039 ns too large (0.031 ns in release 1.4). Its inputs keep +0.183 ns of hold at
  fast and +2.567 ns of setup at slow;
- the strict antenna deck, under `tool:`: sign-off's antenna and drc checks do not see antennas behind a hardened
  block's pins, so `make antenna-strict` stands in for it. It passed in the release run.

## Tests

The test command, run by CI:

    make ci

It runs the model's self-test, the elaboration check, the expected failures of the own checks (the spare pin check,
`make antenna-strict` and `make diode-joins` among them), `signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`, the partition's flow
through placement with the placed-design check, early sign-off of both levels and the floorplan check. From a clean
clone with an empty HOME it passed at `16977d1` (release 1.4.1 with its record) in 15.3 minutes with the make
defaults (8 threads on cores 0 to 7), and at `24bb692` in 22.4 minutes on 4 cores (11 to 14) beside the release run.

`make signoff` (hours at 11 threads, outside CI) builds both levels, signs them off and runs the own checks, the
views and the integration tables. It ends with status 1 while an own check fails (in release 1.4.1, the routed
floorplan check's density item and the east bank's clock lead); its step list says which step failed. `make signoff-checks` runs the sign-off and check steps again on a built tree.

## Tools

The installed `signoff` command (only its SIGNOFF PASS counts), ORFS at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE`), SymbiYosys and Python 3
with NumPy. `build/` holds every generated file and is not committed.
