# Dipladenia-COR

Dipladenia-COR is the range correlator of a four-channel 77 GHz PMCW radar receiver. Each channel presums its samples
over the repetitions of a 1,024-chip code into one 512x64 SRAM bank while the other bank is correlated against
stretched replicas of the code, for 128 lags and four velocity hypotheses a map. It is built on IHP SG13G2 with the
restricted cell list at 115 MHz, as a top level `cor_top` with four hardened partitions `cor_chan` and 11 SRAMs.

![cor_top routed, release 1.5](runs/img/cor_top_8880bf2_route.png)

## Release 1.5

Release 1.5 is commit `8880bf2`, built and signed off by one `make signoff NUM_CORES=11 CPUS=0-10 SIDE_CPUS=11-14`
from a clean clone with an empty `build/` in 3 hours 34 minutes ([release runs](runs/release.rst), Release 1.5). Its
RTL frees a finished map's code at the map's last weight word, so a `CODE_WRITE` to that code is accepted from the
next cycle even when the next interval starts late. The hold-buffer share counts every buffer inserted for hold, the
timing ECO's in front of SRAM inputs included. The partition's layout is release 1.4.1's.

| Target | Specification | Release 1.5 | Release 1.4.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, `cor_chan` 29 checks, `cor_top` 30 | PASS, 29 and 30 checks |
| Partition setup, func, slow / typ / fast | slack >= 0 at 8.695 ns | +1.899 / +3.403 / +3.642 ns | +1.899 / +3.364 / +3.640 ns |
| Partition hold, slow / typ / fast | slack >= 0 | +0.212 / +0.116 / +0.047 ns | same |
| Top setup, func, slow / typ / fast | slack >= 0 | +0.461 / +1.746 / +2.466 ns | +0.430 / +1.710 / +2.425 ns |
| Top hold, slow / typ / fast | slack >= 0 | +0.046 / +0.026 / +0.017 ns | +0.117 / +0.068 / +0.032 ns |
| Top setup, shift, slow | slack >= 0 | +16.116 ns | +16.160 ns |
| Strict antenna deck, top GDS | no gate over 220 | none; 5 over 200 (204.1) | none; 4 over 200 (204.0) |
| Densest 100 um bin, routed | 65% (own floorplan check) | partition 63.6%, top 88.2% | 63.6%, 88.9% |
| SRAM clock lead, slow | 0.9 to 1.0 ns | top 0.962, 0.944, 0.966 ns; partition 0.942 ns | top 0.966, 0.941, 1.001 ns; partition 0.942 ns |
| SRAM input hold, fast, top | 0.18 ns (ECO aim) | +0.179 ns or more | +0.183 ns or more |
| Flow against sign-off slack | within 0.2 ns at the worst 100 | top 1.229 ns (FAIL), partition 0.085 ns | top 0.113 ns, partition 0.085 ns |
| Spare pins under other nets' wires | none | 0 of 1,012 top, 0 of 667 partition | same |
| IR drop, both levels, VDD / VSS | 3% | 0.233% / 0.260% | 0.291% / 0.227% |
| Hold buffers, all kinds; the ECO's hold repair and SRAM input hold | 8% of cell area | top 1,161, 1.79%; partition 67, 0.15%; ECO 0 and 40 | top 1,187, 1.82%; partition 67; ECO 0 and 47 |
| Top cells; cell area | | 34,478; 589,729 um2 | 34,373; 589,647 um2 |
| Outline | 2:1; partition 52% | top 3,484.80 x 1,742.58 um; partition 1,623.36 x 669.06 um at 52.3% | same |
| Map rate; latency | 16,384 cycles; at most 13 | 16,384; 11 cycles | same |
| Coverage, top | | 99.758% lines, 99.424% branches | 99.756%, 99.422% |

Release 1.4.1's hold-buffer figures above count its ECO's SRAM input hold buffers, which its own record left out.

## Earlier releases

Release 1.4.1 is commit `f830590`, release 1.4 commit `51aad6a`, release 1.3 commit `71580a8`. Commit `40be866` builds
releases 1.1 and 1.2: `make signoff` there rebuilds release 1.1 and makes release 1.2's metal-only change on its routed
top. Release 1.1 alone is commit `c996596`.

## What is open

Listed in `signoff/pending`, with figures and causes:

- the top's densest bin, 88.2% against the floorplan check's 65%;
- `make correlation` at the top: the flow's global-route estimate reads seven replica endpoints 0.32 to 1.23 ns worse
  than sign-off, because it loads long lone Metal5 window wires behind weak cells more heavily than extraction does.
  Sign-off has +1.16 ns or more on the weight paths;
- the strict antenna deck, under `tool:`: sign-off's antenna check passes a top gate that a partition drives through
  top metal alone (381.8 in a trial without the top's edge diodes), so `make antenna-strict` stands in for it. It
  passed in the release run.

## Tests

The test command, run by CI:

    make ci

It runs the model's self-test, the elaboration check, the expected failures of the own checks (the spare pin check,
`make antenna-strict` and `make diode-joins` among them), `signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants`, the partition's flow
through placement with the placed-design check, early sign-off of both levels and the floorplan check. From a clean
clone with an empty HOME it passed at `4e4e1d4` (release 1.5 with its record) in 11.9 minutes with the make defaults
(8 threads on cores 0 to 7), and at `a58ee2a` in 18.4 minutes on 4 cores (11 to 14) beside the release run.

`make signoff` (hours at 11 threads, outside CI) builds both levels, signs them off and runs the own checks, the
views and the integration tables. It ends with status 1 while an own check fails (in release 1.5, the routed
floorplan check's density item and the top's correlation); its step list says which step failed. `make signoff-checks` runs the sign-off and check steps again on a built tree.

## Tools

The installed `signoff` command (only its SIGNOFF PASS counts), ORFS at `$FLOW_HOME`, the IHP SG13G2 kit at
`$PDK_ROOT`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE`), SymbiYosys and Python 3
with NumPy. `build/` holds every generated file and is not committed.
