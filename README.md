# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout](runs/layout.png)

**Status: signed off.** The whole sign-off run on the routed layout ended `SIGNOFF PASS` (runs/signoff-1.rst), and so
did the same run on a clean rebuild from a fresh clone of commit 5c971f0 (runs/signoff-2.rst), with the project's own
checks passing. The RTL is frozen (see below).

## Targets and results

Figures from the sign-off run signoff-1 (layout of commit fb355ed, configuration of commit 5ef624b), repeated exactly
by the clean rebuild signoff-2 (commit 5c971f0), unless the last column names another run.

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | setup slack +0.595 ns | signoff-1 |
| Fabric clock | 20 ns, setup uncertainty 0.40 ns | met (slack check passed in both modes) | signoff-1 |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns | +0.080 ns | signoff-1 |
| Scan shift | 25 MHz | setup +5.84 ns, hold +0.080 ns; 16 chains shift their full length | signoff-1, `make check-scan` |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns | met; port skew 0.199 ns | signoff-1 |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 (epoch_cycles 384, lanes 4) | bench run `workload` |
| Carrier latency | at most 25 cycles | 18 cycles | bench run `workload` |
| Static IR drop | at most 2.5% per rail | 0.059% (block alone, ideal supply at its TopMetal1 pins) | signoff-1 |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um | floorplan, runs/place-1.rst |
| Utilization at placement start | 62% | 61.9% | runs/place-1.rst |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | signoff-1 routing check |
| Cells | about 115,000 (estimate) | 88,808 synthesized, 101,810 placed | runs/synth-1.rst, signoff-1 |
| Register file | area and worst read-path slack at both corners | 244,441 um2; setup +3.81 / +5.96 ns, hold +0.575 / +0.202 ns (slow / fast) | `make report-regfile` on route-1 |
| Power | | 126.5 mW on the workload run | signoff-1 |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cpt.sv` is the top |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `model/` | lane arithmetic and loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, streaming and view scripts |
| `scripts/` | floorplan and flow checks |
| `tests/` | testbenches of the reset and scan checks, and the bad inputs that each own check must fail on |
| `tools/` | the tool layer: synthesis script, make include, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3, make and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and can be deleted at any time.

The test command, run by CI on a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow at full size
through detailed routing with its checks (`check-flow` fails on router violations, unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies, unrouted nets or negative slack not in `signoff/pending`), the
equivalence proof of the routed netlist against the RTL, the sign-off's early check on the placed layout, the
floorplan and scan target check, and the reset and scan shift simulations. Each own check is also run on a kept bad
input and must fail there.

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `route`,
`gds`, `views` (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for integration, see
doc/integration.rst), `equivalence`, `report-regfile`, and `make signoff`, which deletes the flow's results, rebuilds
everything to GDS and views, runs the own checks and then the whole sign-off.

## RTL freeze

The RTL is frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out. Later RTL changes need a reason from a report, a review or a failing test.

## Closed and open

Closed: the full-size RTL and testbench, with every case of the design review covered (doc/design_review.rst);
synthesis, scan, floorplan, grid, placement, clock tree, routing, GDS and views; the whole sign-off (SIGNOFF PASS).

Open, none of them a sign-off failure (`signoff/pending` is empty):
- The sign-off ran the kit's main DRC rules, not its extra rules or density; a release run includes the extra rules
  only below 10,000 cells.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Three mutants survive with no port-visible effect (doc/verification.rst); one power-frame case (a newer power frame
  replacing an unsent older one) is specified but not yet exercised by the bench.
- The equivalence proof takes the RTL's unknown values as free, because two array reads in the RTL can index past
  the end in states that the logic never reaches.
- Flat timing across a hierarchy does not apply: the block is one flat level.
