# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout of release 2.0](runs/layout-2.0.png)

**Release 2.0** (commit 076066f and the record commits after it). **Status: signed off.** Release 2.0 is a new full build
of changed RTL in the locked outline. Every unit's registers stand behind a clock gate of their own, with enables taken
from registers, so that between the correlator's dumps only the port stages, the bridge and the clock trunk toggle
(doc/plan.rst, "Clock gating"). The gates stand at the clock root, each driving its unit's own subtree, and the scan
chains are stitched by clock-tree leaf. The flow itself ties in the layout revision (`ID[7:0]` = 0x03), places 70
spare clusters and closes hold on the sign-off's own extraction of the detailed routes, so no ECO is needed
(doc/plan.rst, "Revision, spares and hold in the flow"). The RTL keeps `ID` at 0x43505401, which the locked testbench
reads; the sign-off judges the layout against a copy made by `flow/revision.patch`, which changes only the two ID
constants. signoff-6, a fresh clone of commit 076066f with empty build and home folders, ran `make signoff SIGNOFF_OPTIONS=--record` as one command in 37 minutes and ended with status 0 and `SIGNOFF PASS cpt: 29 passed`; the release run on that build (`signoff run signoff/cpt.toml --release`) ended `SIGNOFF PASS cpt: 30 passed`, with the lock and the record judged (runs/release-2.0.rst). Later commits add records and documents, the power windows' goal checks and the hold goal of `signoff/cpt.toml` (at least 0.05 ns), which runs on the same layout judged afterwards (runs/release-2.0.rst).

**Release 1.1** (commit c1b5f49, ECO 1 on release 1.0's routed database) and **release 1.0** (commit f93c193) are
rebuilt from their commits: at commit 14d3163, the last with ECO 1 on main, `make signoff` builds release 1.0 through
the flow, then ECO 1, and signs off both (runs/signoff-5.rst: every figure and the 1.1 GDS byte for byte as
released). Main's `make signoff` builds release 2.0.

## Targets and results

Release 2.0's figures come from signoff-6 (runs/signoff-6.rst): a fresh clone of commit 076066f with empty build and
home folders ran `make signoff SIGNOFF_OPTIONS=--record` as one command, which also ran the power windows, the gating
check and the final reports. Release 1.0's come from signoff-3, 1.1's from signoff-4 and signoff-5.

| Target | Specification | 1.0 | 1.1 | 2.0 | From (2.0) |
| --- | --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | +0.712 ns | +0.712 ns | +0.620 ns | signoff-6 |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | +8.478 ns | +8.478 ns | +8.837 ns | report-final (signoff-6) |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns; the project's goal at least 0.05 ns | +0.034 ns | +0.123 ns | +0.060 ns | signoff-6 |
| Scan shift | 25 MHz | met | met | setup +5.810 ns, hold +0.060 ns; 16 chains shift their full length | signoff-6, `make check-scan` |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met, port skew 0.115 ns | met | met, port skew 0.119 ns | signoff-6 |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 | 1,536 | 1,536 | bench run `workload` |
| Carrier latency | at most 25 cycles | 18 | 18 | 18 | bench run `workload` |
| Static IR drop | at most 2.5% per rail | 0.082% | 0.082% | 0.091% | signoff-6 (block alone, ideal supply at its TopMetal1 pins) |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um | the same | the same, 4,372,820 um2 | goals |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | met | routing check, `make check-abstract` |
| Cells | about 115,000 (estimate) | 89,263 synthesized, 102,934 placed | 89,218, 106,642 | 89,109 synthesized, 105,664 placed | signoff-6 |
| Hold cells added by the flow's repairs | | 2,350 by ECO 1 for 410 endpoints (1.1) | | 186 (78 at the tree, 74 at global route, 34 in the hold stage) | signoff-6 build logs |
| Power, workload run (back-to-back dumps, typical corner) | | 124.2 mW | 124.4 mW | 113.0 mW | signoff-6 |
| Power over dumps (dumps window); the project's goal at most 159.5 mW | | 159.3 mW | 159.5 mW | 153.1 mW | power windows (signoff-6) |
| Power between dumps; the project's goal at most 11.56 mW | | 36.6 mW | 36.6 mW | 6.63 mW | power windows (signoff-6) |
| Power at the 1 ms epoch; the project's target at most 12 mW | | 37.0 mW | 37.0 mW | 7.06 mW | doc/integration.rst, "Power" |
| Clock insertion, `clk_core`, slow / fast | | mean 1.836 / 0.810 ns, skew 0.236 / 0.156 ns | 1.837 / 0.810, 0.239 / 0.156 | mean 1.839 / 0.855 ns, skew 0.258 / 0.229 ns | report-final (signoff-6) |
| Clock insertion, `clk_fabric`, slow / fast | | mean 0.360 / 0.175 ns | the same | mean 0.374 / 0.180 ns | report-final (signoff-6) |
| Density of the unfilled block | kit's density rules | minimums fail on Metal1 to Metal5, TopMetal1 | the same | the same rules fail (Metal2 17.36%, Metal5 14.57% global) | runs/release-2.0.rst |
| Kit's extra DRC rules | no marker | not run | no marker | no marker (3,176 s) | runs/release-2.0.rst |

The power goals are the project's own, in the power-window configurations (`signoff/cpt_power_busy.toml`,
`signoff/cpt_power_idle.toml`): with the dumps window at most 159.5 mW, a window between dumps at most 11.56 mW keeps
the epoch average at 12 mW or below.

Register file (`u_loop_state`), from `make report-final` on each sign-off run's parasitics: 245,699 um2 placed in 1.0
and 1.1, 245,474 um2 in 2.0.

| Read port | Setup, slow, 1.0 / 1.1 / 2.0 | Hold, fast, 1.0 / 1.1 / 2.0 |
| --- | --- | --- |
| R0, residual phase to the input sequencer | +3.327 / +3.327 / +3.122 ns | +0.407 / +0.408 / +0.527 ns |
| R1, loop filter | +3.856 / +3.848 / +3.238 ns | +0.321 / +0.326 / +0.385 ns |
| R2, unwrap | +3.562 / +3.564 / +3.348 ns | +0.360 / +0.361 / +0.503 ns |
| R3, capture for software | +4.642 / +4.648 / +3.892 ns | +0.162 / +0.164 / +0.255 ns |

The start and end point of each of these paths are in runs/signoff-6.rst (2.0) and runs/signoff-3.rst (1.0).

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
| `tb/` | self-checking top-level testbench and bit-exact reference model (locked) |
| `model/` | lane arithmetic and loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, placement, clock tree, scan, revision and spares, routing, hold, extraction, reports, streaming and view scripts, and the revision patch |
| `scripts/` | own checks, the hand-off SDC writer, the abstract fix and the path summary |
| `tests/` | the lockstep bench against release 1.0, the peak bench, the gating check, the reset and scan checks, and the bad inputs that each own check must fail on |
| `tools/` | the tool layer: synthesis script, make include, hooks, tool versions and which tool runs each step |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, OpenSTA (`sta`), OpenROAD (extraction and pictures), Verilator,
KLayout with its Python module, Python 3, tclsh, git, make and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every
result and can be deleted at any time.

The test command, run by CI on a clean checkout:

    make ci

It makes the revision copy of the RTL, runs the sign-off command's function checks (lock, design, bench, coverage,
mutants, with the peak bench as an extra bench), the lockstep bench against release 1.0's RTL and the peak bench with
their bad inputs, the flow at full size through detailed routing and the hold stage with its checks (`check-flow`
fails on router violations, unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies,
unrouted nets or negative slack not in `signoff/pending`), the equivalence proof of the routed netlist against the
revision copy, the sign-off's early check on the placed layout, the floorplan, clock-gate and scan target check, the
reset and scan shift simulations, the register-file and clock-tree reports, the hand-off constraint check and the
abstract check. Each own check is also run on a kept bad input and must fail there, the equivalence proof's too
(`make equivalence-case`, a netlist copy with one revision bit on the other tie, found different in 5 minutes on the
2.0 layout; runs/release-2.0.rst).

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `spares`,
`route`, `gds`, `views`, `equivalence`, `revision-source`, `revision-synth`, `lockstep`, `peak-bench`, `gating` (after
`make power-idle`), `check-handoff`, `check-abstract`, `compare-models`, `report-regfile`, `report-clock-tree`,
`report-final` and `report-hold` (on the parasitics of the last sign-off run), `make -j 3 power-windows`, and `make
signoff`, which deletes the flow's results, rebuilds everything to GDS and views, runs the own checks, the whole
sign-off, the final reports, the power windows and the gating check (`SIGNOFF_OPTIONS=--record` renews
`runs/signoff.csv`).

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded. Release 2.0 changes the RTL again,
for power: the 1.1 power windows (runs/signoff-5.rst) showed 36.6 mW between dumps, 99.7% of each epoch, almost all of
it in the 4,489 free-running flip-flops and the clock tree. The gating changes no port's behaviour (the lockstep bench
against release 1.0's RTL, doc/verification.rst), and the outline stays as locked.

## Closed and open

Closed in release 2.0: the clock-gating plan and its review before the RTL (doc/design_review.rst, G1 to G5); the
gated RTL with the locked testbench passing on the RTL, the synthesized and the final netlist; the gates at the clock
root and the chains by leaf; the revision ties, spares and hold closure in the flow; the whole sign-off of release 2.0 (signoff-6) and its release run; the power windows with the epoch average at 7.06 mW against 37.0 mW; the gating check (22 gates closed between dumps); the lockstep bench against release 1.0 (40 seeds passed); the peak bench that kills the surviving peak mutant; the equivalence proof of the routed netlist against the revision copy; the hand-off views and their checks.

Open, none of them a sign-off failure:
- The block is delivered without metal fill, and its GDS fails the kit's density minimums on Metal1 to Metal5,
  TopMetal1 and TopMetal2 (doc/integration.rst, "Fill and density", says what the chip's fill must do over it). The
  density rules are not part of the block's sign-off configuration.
- `signoff/pending` lists one own item: the hand-off SDC reads 6 ps more hold at the slow corner (+0.3069 ns) than the
  flow's two-corner session (+0.301 ns), over the hand-off check's 1 ps; its cause is not found (runs/signoff-6.rst).
  The sign-off reads +0.295 ns there, and the binding hold at the fast corner agrees to 1 ps.
- The power windows of signoff-6 ran with `--only power`, so their power goals were judged on the working copy's build
  of the same layout (runs/release-2.0.rst), not in that run; `make power-windows` now judges them. The hold goal of
  `signoff/cpt.toml` joined after signoff-6 and was likewise judged by a later run on the same layout.
- Between dumps the clock tree draws 3.52 mW, nearly twice the plan's estimate, because the free trunk still reaches
  the port stages, the bridge, the SRAMs and the 120 finer gates, which the tree builder will not put behind their
  unit gates (doc/plan.rst, "Clock gating").
- Gates at the root cost setup: +0.620 ns against 1.1's +0.712 ns, since paths between units share only the trunk.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Three mutants of the 2.0 draw survive with no port-visible effect (doc/verification.rst); one of them, the unwrap
  read gate's enable held high, changes only power, which the gating check covers for every read gate but with a kept
  bad input on a unit gate. At a release, where the peak bench does not count, 26 of 30 are caught (the bar is 85%).
- The lockstep bench compares RTL at zero delay; it cannot see a glitch on a gated clock, and the record ring never
  fills in it.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics.
