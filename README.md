# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout of release 1.1](runs/layout-1.1.png)

**Release 1.1** (commit c1b5f49 and the record commits after it). **Status: signed off.** Release 1.1 is ECO 1 on
release 1.0's routed database: the layout revision in `ID[7:0]` (0x02), 70 clusters of spare cells, and hold repaired
on the sign-off's own fast-corner parasitics (doc/plan.rst, "ECO 1 and release 1.1"). The 1.0 RTL and flow are
unchanged; the ECO is `eco/eco1.tcl` with the RTL and testbench patch `eco/eco1.patch`, and its sign-off
configuration `signoff/cpt_eco1.toml` holds a `[frozen]` table on the 1.0 layout and the ECO's own goals. `make
signoff` on a fresh clone of commit 5d0933f, with empty build and home folders and `SIGNOFF_OPTIONS=--record`, built
1.0 and then the ECO, and both configurations ended `SIGNOFF PASS` (`cpt` 28 passed, `cpt_eco1` 29 passed; lock not
applicable there, since that clone stood outside the project's usual folder). Commit c1b5f49 differs from 5d0933f in
documents, records, pictures, extra configurations and a report target. The release run on the ECO configuration is
recorded in runs/release-1.1.rst, and the ECO's record is runs/eco1-1.rst. On a replaced machine, a fresh clone of
commit 518d626 ran `make signoff` again without `--record` (signoff-5, runs/signoff-5.rst): `cpt` 30 passed and
`cpt_eco1` 31 passed, with the lock and the record judged, the same figures, and the 1.1 GDS and views byte for byte.

**Release 1.0** (commit f93c193) stays buildable: `make route gds views` rebuilds it, and its sign-off and release runs
are in runs/signoff-3.rst and runs/release-1.0.rst.

## Targets and results

Release 1.0's figures come from the sign-off run signoff-3 (commit 180a9ad), which the 1.0 half of signoff-4
repeated exactly, and where the last column says so from `make report-final` on that layout with that run's
parasitics, or from the testbench. Release 1.1's come from the ECO half of signoff-4 (`make signoff` on a fresh clone
of commit 5d0933f, runs/eco1-1.rst gives the same figures from the working copy). Where the 1.1 column says "not run",
no report was made on the ECO layout. Figures marked signoff-5 come from `make eco-report-final` and `make
power-windows` on the build of signoff-5.

| Target | Specification | 1.0 | 1.1 | From |
| --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | setup slack +0.712 ns | +0.712 ns (ECO goal at least +0.65) | signoff-3, signoff-4 |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | setup slack +8.478 ns | +8.478 ns | report-final, eco-report-final (signoff-5) |
| Clock crossing (AHB bridge) | one core period, 7.6368 ns | +5.906 ns core to fabric, +6.429 ns fabric to core | shift-mode bound +5.905 ns | report-final, signoff-4 |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns | +0.034 ns | +0.123 ns (ECO goal at least +0.05) | signoff-3, signoff-4 |
| Scan shift | 25 MHz | setup +5.906 ns (the bridge bound), hold +0.034 ns; 16 chains shift their full length | setup +5.905 ns, hold +0.123 ns | signoff-3, signoff-4, `make check-scan` (1.0) |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met; port skew 0.115 ns | met | signoff-3, signoff-4 |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 (epoch_cycles 384, lanes 4) | 1,536 | bench run `workload` |
| Carrier latency | at most 25 cycles | 18 cycles | 18 cycles | bench run `workload` |
| Static IR drop | at most 2.5% per rail | 0.082% (block alone, ideal supply at its TopMetal1 pins) | 0.082% | signoff-3, signoff-4 |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner; 4,372,000 to 4,373,000 um2 | 2559.36 x 1708.56 um, 4,372,820 um2 | the same (frozen) | goals |
| Utilization at placement start | 62% | 61.9% of the frozen cell area | the same placement | runs/place-1.rst |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | routing check, `make check-abstract` |
| Cells | about 115,000 (estimate) | 89,263 synthesized, 102,934 routed | 89,218 synthesized (patched RTL), 106,642 routed, of which 1,330 spares | signoff-3, signoff-4 |
| ECO frozen figures | | | 3,638 cells added, 0 removed, 0 resized, 0 moved, 5,622 nets rerouted | signoff-4 |
| Clock insertion delay, `clk_core` | | mean 1.836 ns slow, 0.810 ns fast; skew 0.236 / 0.156 ns | mean 1.837 / 0.810 ns; skew 0.239 / 0.156 ns (tree frozen) | report-final, eco-report-final (signoff-5) |
| Clock insertion delay, `clk_fabric` | | mean 0.360 ns slow, 0.175 ns fast; skew 0.013 / 0.018 ns | mean 0.359 / 0.175 ns; skew 0.013 / 0.018 ns | report-final, eco-report-final (signoff-5) |
| Register file | area and worst read-path slack at both corners | see below | see below | report-final, eco-report-final (signoff-5) |
| Power, workload run (back-to-back dumps, typical corner) | | 124.2 mW | 124.4 mW | signoff-3, signoff-4 |
| Power at the 1 ms epoch | | 37.0 mW (159.3 mW over dumps, 36.6 mW between them) | 37.0 mW (159.5 / 36.6 mW) | `make power-windows` (signoff-5), doc/integration.rst |
| Density of the unfilled block | kit's density rules | Metal1 to Metal5 and TopMetal1 below their minimums | the same (Metal2 16.94%, Metal5 13.19% global) | doc/integration.rst, runs/release-1.1.rst |
| Kit's extra DRC rules | no marker | not run | no marker (2,095 s) | runs/release-1.1.rst |

The workload figure is for the testbench's 12 back-to-back dumps, which keep the lanes busy for 35 of its 48 us. At
the specified 1 ms epoch the lanes work 384 of 130,944 cycles, and the average from two power windows of the sign-off's
power check is 37.0 mW on either layout (doc/integration.rst, "Power"; runs/signoff-5.rst).

Register file (`u_loop_state`), from `make report-final` on the 1.0 layout (signoff-3) and `make eco-report-final` on
the 1.1 layout (signoff-5): 245,699 um2 placed in both.

| Read port | Setup, slow, 1.0 / 1.1 | Hold, fast, 1.0 / 1.1 |
| --- | --- | --- |
| R0, residual phase to the input sequencer | +3.327 / +3.327 ns | +0.407 / +0.408 ns |
| R1, loop filter | +3.856 / +3.848 ns | +0.321 / +0.326 ns |
| R2, unwrap | +3.562 / +3.564 ns | +0.360 / +0.361 ns |
| R3, capture for software | +4.642 / +4.648 ns | +0.162 / +0.164 ns |

The start and end point of each of these paths, the three worst paths in each mode and corner and what limits them
are in runs/signoff-3.rst.

## Hand-off views

`make views` builds the views for chip integration from the routed layout into `build/flow/views/`: the abstract
`cpt.lef`, timing models `cpt_slow.lib` and `cpt_fast.lib`, the netlist `cpt.v`, parasitics `cpt.spef`, and the
constraints `cpt_func.sdc` and `cpt_shift.sdc` as plain SDC with every value resolved. `make gds` writes the layout
`build/flow/final/final.gds`. doc/integration.rst says what each view holds and leaves out, and how the block is
placed, supplied, clocked, reset and tested at the top.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cpt.sv` is the top |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `model/` | lane arithmetic and loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `eco/` | ECO 1: its script, settings, the RTL and testbench patch, and the spare picture's DEF filter |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, reports, streaming and view scripts |
| `scripts/` | own checks, the hand-off SDC writer, the abstract fix and the path summary |
| `tests/` | testbenches of the reset and scan checks, and the bad inputs that each own check must fail on |
| `tools/` | the tool layer: synthesis script, make include, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, OpenSTA (`sta`), Verilator, OpenROAD, KLayout with its Python module,
Python 3, tclsh, make and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can be deleted at any
time.

The test command, run by CI on a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow at full size
through detailed routing with its checks (`check-flow` fails on router violations, unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies, unrouted nets or negative slack not in `signoff/pending`), the
equivalence proof of the routed netlist against the RTL, the sign-off's early check on the placed layout, the
floorplan and scan target check, the reset and scan shift simulations, the hand-off constraint check (a fresh timer
session per mode and corner) and the abstract check. It then builds ECO 1 from the sign-off command's extraction of
the routed 1.0 layout (`--only slack`), proves the ECO netlist equal to the patched RTL, and makes and checks the
ECO's views. Each own check is also run on a kept bad input and must fail there. The equivalence proof's bad input
(`make eco-equivalence-case`, a netlist copy with one revision bit on the other tie of its pair) takes about 25
minutes to be found different, so CI leaves it out; it was run once (runs/signoff-5.rst).

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `route`,
`gds`, `views`, `equivalence`, `check-handoff`, `check-abstract`, `compare-models` (the timing models against flat
timing), `report-regfile`, `report-final` (worst paths, clock arrivals, SRAM reads and register file of the layout
that the last sign-off run judged, on that run's parasitics), and `make signoff`, which deletes the flow's results,
rebuilds everything to GDS and views, runs the own checks, the whole sign-off and `report-final`
(`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). After the 1.0 sign-off it builds ECO 1 (`make eco`: the
patched RTL's synthesis, the ECO on the 1.0 database with the 1.0 run's parasitics, GDS and pictures), proves its netlist against the patched RTL (`make eco-equivalence`), makes its views and
checks (`make eco-views`, into `build/eco1/views/`), runs the whole sign-off of `signoff/cpt_eco1.toml` and
`make report-hold` (hold by endpoint class before and after the ECO). After it, `make eco-report-final` gives the
final report of the ECO layout, and `make -j 3 power-windows` the power windows of both layouts (doc/integration.rst,
"Power").

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded, so that the equivalence proof
needs no freedom on the RTL's unknown values. Synthesis then gave 89,271 cells against 88,808; the outline stayed.

## Closed and open

Closed: the full-size RTL and testbench, with every case of the design review covered (doc/design_review.rst);
synthesis, scan, floorplan, grid, placement, clock tree, routing, GDS and views; the whole sign-off of release 1.0
(signoff-3, repeated by signoff-4) and of release 1.1 (signoff-4, then the release run); ECO 1 as a scripted stage on
the 1.0 database, with its `[frozen]` table (pins, pin order, outline, placement, ports and clock tree kept), hold at
+0.123 ns on the sign-off's own fast extraction, 70 spare clusters and the layout revision; the kit's extra DRC rules
on the 1.1 GDS, with no marker; the hand-off constraints, abstract and timing models checked against each layout
(`make check-handoff`, `make check-abstract`, also on the ECO with `make eco-views`); the equivalence proof of 1.0
with the RTL's unknown values free, and of the ECO netlist against the patched RTL (`make eco-equivalence`, in CI
too); power at the 1 ms epoch, clock insertion, fabric-clock and register-file figures
of the 1.1 layout (signoff-5).

Open, none of them a sign-off failure (`signoff/pending` is empty):
- The block is delivered without metal fill, and its GDS fails the kit's density minimums on Metal1 to Metal5 and
  TopMetal1 (doc/integration.rst, "Fill and density", says what the chip's fill must do over it). The density rules
  are not part of the block's sign-off configuration.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Three mutants of the sign-off draw survive with no port-visible effect, worked through in doc/verification.rst.
  The bridge's payload-address mutant is not caught by the `ahb_pipeline` run that was added for it, because the
  payload register loads the slave's own request address, which does not change while a request stands.
- 1,760 of 44,137 compare points of the sign-off's RTL check rest on 20,000 random cycles, not on proof (the
  CORDIC's pipeline registers among them).
- The 1.1 hold repair used 2,350 buffers and delay cells for 410 endpoints; ordering the scan chains by clock leaf in
  a later full build would remove most of them (doc/plan.rst).
- The README commit was not itself rebuilt by `make signoff`. Its figures come from signoff-4 (commit 5d0933f), the
  release run (commit c1b5f49) and signoff-5 (commit 518d626, with the power windows and the ECO's final report at
  commit 5d82506, and the ECO's equivalence proof and CI run at commit 7fc3e81); later commits change documents and
  records only.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics.
