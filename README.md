# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 for a core clock of 130.944 MHz and, from release 3.0, 147.312 MHz. Each 1 ms epoch it
takes the correlator bank's dump of 32 channels of 48 complex lags, counter-rotates and measures every lag in four
lanes, picks each channel's peak lag, unwraps phase around it with slip detection, closes an aided second-order
carrier loop per channel and returns the next carrier. Phase records, accumulated lag power and rotated waveforms
leave on a 64-bit downlink; configuration and loop state are reached over AHB-Lite.

![Routed and filled layout of release 3.1](runs/layout-3.1.png)

**Release 3.1** (signed off from a fresh clone of commit 9e71364, whose flow and configurations are those of commit
c69ea9d, with the records and documents of the commits after it) is release 3.0's 147.312 MHz speed grade with the AHB
bridge's answer to a transfer that meets a core reset mended: a write could be answered ERROR and still be carried out
after a short core reset. Now a transfer that meets a core reset is either carried out and answered as usual, or
answered ERROR with nothing changed (doc/interface.rst, "Clocks and resets"). It is a new full build at a core period
of 6.7883 ns, in 2.2's outline, keep-out and pins, signed off at both clocks, with `ID` 0x43505407.

**Status: signed off at both grades** by the sign-off command, with the misses below listed. signoff-21, a fresh clone
of commit 9e71364 with empty build and home folders and nothing else running, ran `make signoff
SIGNOFF_OPTIONS=--record` as one command in 107.0 minutes and ended with status 0: `SIGNOFF PASS cpt147: 29 passed` at
147.312 MHz, `SIGNOFF PASS cpt: 29 passed` at 130.944 MHz, and every script step passed (runs/signoff-21.rst). Its GDS
and every view are byte-equal to those of signoff-20 (commit b113144) and signoff-19. On signoff-20's build the
release runs ended `SIGNOFF PASS cpt147: 30 passed` and `SIGNOFF PASS cpt: 30 passed`, the kit's extra rules found no
marker, and its density rules failed only the two global rules that `signoff/pending` lists, Activ (33.70%) and
TopMetal2 (runs/release-3.1.rst). With the fill as grounded metal every setup, hold, slew, capacitance and fanout
limit is met; the project's own hold goal of 0.05 ns is missed by 2 ps with fill on the clock nets only (+0.048 ns)
and stands in `signoff/pending`.

Release 3.1's RTL is the committed RTL, whose bridge (`rtl/cpt_bridge.sv`) changed for this release, with the lock
rule's line of release 2.2 (`eco/lock_rule.patch`) and the layout revision's patch (`flow/revision.patch`), applied
by the build to a copy, because the locked testbench and its model are release 1.0's. The bridge is tested by a bench
of its own (`make bridge-reset`, doc/verification.rst, "Core reset across a transfer, release 3.1"), and its plan was
reviewed twice (doc/design_review.rst, B1 to B9 and C1 to C10). The flow is release 3.0's: synthesis, placement,
clock tree, repair and routing run to 6.7883 ns, setup repair aims 0.2 ns past 0 to leave room for the fill, hold
repair on the extracted routes aims 0.07 ns, a scripted ECO on the routed database sizes up the drivers of nets that
the fill would push over a slew or capacitance limit, and release 2.1's fill stage draws the block's own fill. Three
things of the flow changed for this layout: the tree stage's buffer distance is 450 um, and it raises the registers'
target when no tap brings an SRAM 1 ns ahead of them (runs/tree-1.rst); the scan stitcher looks through inverters
to find a synchronizer's first stage; and the route stage gives a port a buffer back after its repairs
(runs/signoff-17.rst, runs/signoff-18.rst). No ECO script or patch of 3.0 falls out of the build. `signoff/cpt147.toml`
signs the layout off with the speed grade's locked limits (`signoff/cpt147.limits.toml`), and `signoff/cpt.toml` signs
off the same layout with the specification's (`signoff/cpt.limits.toml`), with the core period set to 7.6368 ns.

**Earlier releases.** Release 3.0 (`ID` 0x43505406) is rebuilt and signed off by `make signoff` at commit a1b0dc1,
whose README describes it (signoff-15 and signoff-16, runs/release-3.0.rst). Release 2.2 (a functional metal-only
change of 2.1, `ID` 0x43505405), release 2.1 (the block's
own metal fill, 0x04) and release 2.0 (clock gating, 0x03) are rebuilt and signed off by `make signoff` at commit
f980852, which copied the speed grade's limits and changed nothing else: signoff-12, a fresh clone of that commit,
ended with status 0 and `SIGNOFF PASS` for all three, with their GDS and 2.2's views byte-equal to their release
records (runs/signoff-12.rst). Releases 1.1 (ECO 1 on 1.0's routed database) and 1.0 are rebuilt by `make signoff` at
commit 14d3163 (runs/signoff-5.rst). The README of each of those commits describes its releases. The sign-off's lock
check of such a rebuild compares the locked files of that commit's time, so an older commit lacks the files that were
locked after it, such as the speed grade's limits at 14d3163.

## Targets and results

Release 3.1's figures come from signoff-21, a fresh clone of commit 9e71364 (runs/signoff-21.rst): the whole sign-offs
of `signoff/cpt147.toml` and `signoff/cpt.toml` in its `make signoff`, the power windows, and the flow's timing and
power with the fill as grounded metal (`make check-fill-timing`, `make grade-paths`); signoff-20 (commit b113144) and
signoff-19 (commit c69ea9d) gave the same layout and the same figures. The kit's density and extra rules ran on
signoff-20's GDS, byte-equal to signoff-21's (runs/release-3.1.rst). The sign-off's extraction leaves fill out, so its
columns are the layout without fill. The same layout serves both grades. Release 3.0's column is signoff-15's (commit
824fd7b).

| Target | Specification | 3.1 at 147.312 MHz | 3.1 at 130.944 MHz | 3.1 with fill, 147.312 MHz | 3.0 at 147.312 MHz |
| --- | --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 6.7883 ns at the speed grade, 7.6368 ns; setup uncertainty 0.23 ns | +0.248 ns | +1.096 ns | +0.096 ns | +0.261 ns (+0.052 with fill) |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | +8.849 ns | +8.849 ns | | +8.730 ns |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns; the project's goal at least 0.05 ns | +0.071 ns | +0.071 ns | +0.068 ns; clock nets with fill and other nets without +0.048 ns, listed | +0.075 ns (+0.061 with fill) |
| Scan shift | 25 MHz | setup +5.226 ns, hold +0.071 ns | setup +6.074 ns, hold +0.071 ns | setup +5.204 ns, hold +0.068 ns | setup +5.146 ns, hold +0.075 ns |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met, port skew 0.083 ns | met, port skew 0.083 ns | | met, port skew 0.155 ns |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 | 1,536 | | 1,536 |
| Carrier latency | at most 25 cycles | 18 (122.2 ns) | 18 (137.5 ns) | | 18 |
| Static IR drop | at most 2.5% per rail | 0.103% | 0.092% | | 0.064% |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um, 2.2's pins | the same | | the same |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met, fill on Metal1 to Metal5 and TopMetal1 | the same | | the same |
| Cells | about 115,000 (estimate) | 90,300 synthesized, 106,927 placed | the same | | 90,238, 107,693 |
| Power, workload run (typical corner) | | 124.5 mW | 112.4 mW | | 124.2 mW |
| Power over dumps; the project's goal 179.4 mW at 147.312 MHz, 159.5 mW at 130.944 MHz | | 171.4 mW | 152.4 mW | 173.0 mW (171.2 without fill in the same session) | 170.9 mW |
| Power between dumps; the project's goal at most 11.56 mW | | 7.26 mW | 6.49 mW | 7.32 mW (7.26 without fill) | 7.25 mW |
| Power at the 1 ms epoch; the project's target at most 12 mW | | 7.69 mW | 6.92 mW | | 7.67 mW |
| Power over a power frame | | 26.1 mW | 23.3 mW | | 26.1 mW |
| Kit's density rules | global and 800 um windows | pass on every filled layer; Activ (AFil.g, 33.70%) and TopMetal2 (TM2.c) listed; sweep's lowest window Metal5 28.69% | | | pass on every filled layer; Activ (AFil.g, 33.64%) and TopMetal2 (TM2.c) listed |
| Kit's extra DRC rules | no marker | no marker (862 rules, 5,995 s) | | | no marker (3,429 s) |

Power is the sign-off's, at the typical corner on the workload and windows of the bench runs. At 147.312 MHz the
lanes work 384 of 147,312 cycles of a 1 ms epoch, so the epoch averages 0.0026 x 171.4 + 0.9974 x 7.26 = 7.69 mW; the
goals of the speed grade's windows scale the 130.944 MHz goals by 1.125 and keep the epoch at 12 mW or below
(doc/integration.rst, "Power"). Mutants: 27 of 30 caught (90%) at both grades; in control logic 17 or 18 of 20,
since the loop filter's `w0_valid` mutant is judged differently from run to run (signoff-21: a survivor in
`signoff/cpt.toml`'s run, set aside in `signoff/cpt147.toml`'s; doc/verification.rst). The two other control
survivors are in the bridge, and the core-reset bench fails on both (they are its bad inputs). Coverage 99.4% of lines
and 98.5% of branches by the locked testbench (signoff-21).

Worst setup paths at 6.7883 ns with fill, by class (`make grade-paths` in signoff-21, endpoints within 0.3 ns, one
path each):

| Start unit | End unit | Endpoints | Worst (ns) | Logic depth | Worst path |
| --- | --- | --- | --- | --- | --- |
| `u_input` | `g_lane[1]` | 13 | +0.096 | 34 | `u_input.lane_cosine[2] -> g_lane[1].u_lane.u_rotator.q_cosine[26]` |
| `g_lane[3]` | `g_lane[3]` | 19 | +0.137 | 28 | `g_lane[3].u_lane.lag_q[2] -> g_lane[3].u_lane.u_rotator.q_cosine[27]` |
| `g_lane[1]` | `g_lane[1]` | 11 | +0.162 | 29 | `g_lane[1].u_lane.u_cordic.stage_q[5][35] -> g_lane[1].u_lane.u_cordic.phase[15]` |
| `u_input` | `g_lane[2]` | 13 | +0.176 | 30 | `u_input.lane_sine[5] -> g_lane[2].u_lane.u_rotator.q_sine[23]` |
| `u_input` | `g_lane[3]` | 3 | +0.210 | 34 | `u_input.lane_cosine[1] -> g_lane[3].u_lane.u_rotator.i_cosine[23]` |
| (port) | `u_downlink` | 8 | +0.214 | 10 | `dl_ready -> u_downlink.dl_data[49]` |
| `u_input` | `g_lane[0]` | 4 | +0.230 | 29 | `u_input.lane_cosine[1] -> g_lane[0].u_lane.u_rotator.i_cosine[28]` |
| `g_lane[0]` | `g_lane[0]` | 3 | +0.241 | 31 | `g_lane[0].u_lane.u_cordic.stage_q[0][35] -> g_lane[0].u_lane.u_cordic.stage_q[1][35]` |
| `u_unwrap_unit` | `u_loop_filter` | 1 | +0.251 | 10 | `u_unwrap_unit.unw_valid -> u_loop_filter.u_unit_gate.u_gate` |
| `u_input` | `u_input` | 1 | +0.280 | 12 | `u_input.in_channel[2] -> u_input.aided[5]` |

76 endpoints lie within 0.3 ns of the period with fill, and none misses. The carrier registers of `u_input` into the
rotators are again the worst class, then the lanes' own rotator and CORDIC stages.

### Register file

The register file `u_loop_state` of release 3.1 holds 245,615 um2 of placed cells. Its worst read paths, from `make
report-final-fill` (147.312 MHz) and `make report-final-130` (130.944 MHz) on the sign-off's parasitics of signoff-21
(the same as signoff-19's):

| Read port | Setup, slow, 147.312 MHz | Setup, slow, 130.944 MHz | Hold, fast |
| --- | --- | --- | --- |
| R0, residual phase to the input sequencer | +2.824 ns | +3.672 ns | +0.489 ns |
| R1, loop filter | +2.777 ns | +3.626 ns | +0.279 ns |
| R2, unwrap | +2.796 ns | +3.644 ns | +0.436 ns |
| R3, capture for software | +3.518 ns | +4.367 ns | +0.216 ns |

No read path carries a timing exception. runs/signoff-19.rst gives the start and end point of each path. Hold does not
depend on the period, so both grades give the same hold figures.

### Releases 1.0 to 2.2

Release 2.2's figures come from the sign-off of run eco2-1's build (runs/eco2-1.rst), repeated by signoff-10 and
signoff-12, and the column "2.2 with fill" from the flow's timing and power with the fill as grounded metal in run
eco2-1. Release 2.1's and 2.0's come from signoff-8 and signoff-9, 1.0's from signoff-3 and 1.1's from signoff-4 and
signoff-5.

| Target | Specification | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 | 2.2 with fill |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | +0.712 ns | +0.712 ns | +0.620 ns | +0.620 ns | +0.620 ns | +0.462 ns |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | +8.478 ns | +8.478 ns | +8.837 ns | +8.837 ns | +8.837 ns | +8.761 ns |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns; the project's goal at least 0.05 ns | +0.034 ns | +0.123 ns | +0.060 ns | +0.060 ns | +0.060 ns | +0.058 ns (clock nets with fill, other nets without: +0.056 ns) |
| Scan shift | 25 MHz | met | met | setup +5.810 ns, hold +0.060 ns | the same | the same | setup +5.790 ns, hold +0.058 ns |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met, port skew 0.115 ns | met | met, port skew 0.119 ns | met | met, port skew 0.121 ns | |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 | 1,536 | 1,536 | 1,536 | 1,536 | |
| Carrier latency | at most 25 cycles | 18 | 18 | 18 | 18 | 18 | |
| Static IR drop | at most 2.5% per rail | 0.082% | 0.082% | 0.091% | 0.091% | 0.091% | |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um | the same | the same | the same | the same | |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | met | met, fill on Metal1 to Metal5 and TopMetal1 | the same | |
| Cells | about 115,000 (estimate) | 89,263 synthesized, 102,934 placed | 89,218, 106,642 | 89,109, 105,664 | 89,380 synthesized (revision copy), 105,664 placed | 88,712 synthesized (2.2 copy), 105,664 placed | |
| Power, workload run (typical corner) | | 124.2 mW | 124.4 mW | 113.0 mW | 113.0 mW | 113.0 mW | |
| Power over dumps; the project's goal at most 159.5 mW | | 159.3 mW | 159.5 mW | 153.1 mW | 153.1 mW | 153.1 mW | 154.5 mW (152.99 without fill in the same session) |
| Power between dumps; the project's goal at most 11.56 mW | | 36.6 mW | 36.6 mW | 6.63 mW | 6.63 mW | 6.63 mW | 6.69 mW (6.63 without fill) |
| Power at the 1 ms epoch; the project's target at most 12 mW | | 37.0 mW | 37.0 mW | 7.06 mW | 7.06 mW | 7.06 mW | 7.12 mW |
| Power over a power frame | | | | | | 23.6 mW | |
| New paths of the lock change, slow setup / fast hold | | | | | | | +1.782 / +0.316 ns |
| Kit's density rules | global and 800 um windows | minimums fail | the same | minimums fail on Metal1 to Metal5, TopMetal1, TopMetal2 and Activ | pass on every filled layer; Activ (AFil.g) and TopMetal2 (TM2.c) listed | the same (2.2 density run, 1,283 s) | |
| Kit's extra DRC rules | no marker | not run | no marker | no marker (3,176 s) | no marker (7,035 s, runs/release-2.1.rst) | no marker (3,724 s, runs/eco2-1.rst) | |

The power goals of releases 2.0 to 2.2 are the project's own, in their power-window configurations at commit f980852:
with the dumps window at most 159.5 mW, a window between dumps at most 11.56 mW keeps the epoch average at 12 mW or
below (doc/integration.rst, "Power", gives the formula). Files that this section and the documents' sections on
releases 1.1 to 2.2 name, such as the 2.x configurations, stages and patches, are kept at the commits that rebuild
those releases (14d3163 and f980852).

Density of the block's GDS in %, global from the kit's density rules (signoff-density for 2.0, fill-2 for 2.1, the 2.2 density run of run eco2-1
for 2.2), and the lowest 800 x 800 um window over 64 offsets of the chip's window grid (`make density-sweep` and
`make density-sweep-2.2`):

| Layer | Global rule | 2.0, global | 2.1, global | 2.2, global | 2.1, lowest window (rule 25) | 2.2, lowest window |
| --- | --- | --- | --- | --- | --- | --- |
| Activ (base layer, not filled) | 35 to 55 | 33.66 | 33.66 | 33.66 | 28.86 | 28.86 |
| GatPoly (base layer, not filled) | at least 15 | 19.32 | 19.32 | 19.32 | | |
| Metal1 | 35 to 60 | 29.26 | 46.42 | 46.42 | 40.74 | 40.74 |
| Metal2 | 35 to 60 | 17.36 | 39.21 | 39.21 | 29.04 | 29.04 |
| Metal3 | 35 to 60 | 22.10 | 39.44 | 39.44 | 28.97 | 28.97 |
| Metal4 | 35 to 60 | 20.76 | 42.13 | 42.13 | 26.45 | 26.45 |
| Metal5 | 35 to 60 | 14.57 | 49.22 | 49.22 | 25.94 | 25.92 |
| TopMetal1 | 25 to 70 | 11.95 | 35.85 | 35.85 | | |
| TopMetal2 (the top level's) | 25 to 70 | 0 | 0 | 0 | | |

Register file (`u_loop_state`) of releases 1.0 to 2.1, from `make report-final` on each sign-off run's parasitics:
245,699 um2 placed in 1.0 and 1.1, 245,474 um2 in 2.0 and 2.1. Releases 2.1, 2.2 and 3.0 have no read-port figures
here.

| Read port | Setup, slow, 1.0 / 1.1 / 2.0 | Hold, fast, 1.0 / 1.1 / 2.0 |
| --- | --- | --- |
| R0, residual phase to the input sequencer | +3.327 / +3.327 / +3.122 ns | +0.407 / +0.408 / +0.527 ns |
| R1, loop filter | +3.856 / +3.848 / +3.238 ns | +0.321 / +0.326 / +0.385 ns |
| R2, unwrap | +3.562 / +3.564 / +3.348 ns | +0.360 / +0.361 / +0.503 ns |
| R3, capture for software | +4.642 / +4.648 / +3.892 ns | +0.162 / +0.164 / +0.255 ns |

The start and end point of each of these paths are in runs/signoff-6.rst (2.0) and runs/signoff-3.rst (1.0).

## Hand-off views

`make fill views` builds release 3.1's layout and views: the GDS with the fill `build/fill/final/final.gds`, and in
`build/fill/views/` the abstract `cpt.lef`, the timing models `cpt_slow.lib` and `cpt_fast.lib` (mode `func` at
147.312 MHz), the netlist `cpt.v`, the parasitics `cpt.spef`, and the constraints `cpt_func.sdc` (147.312 MHz),
`cpt_func_130.sdc` (130.944 MHz) and `cpt_shift.sdc` as plain SDC with every value resolved. The parasitics and timing
models come from the extraction with the fill as grounded metal, and the SPEF's `*DATE` line holds a fixed date, so
that every view repeats byte for byte on a rebuild. `check-handoff` (all three SDC files), `check-abstract`,
`compare-models` and `check-pins` (every pin's name, direction, layer and shape, and the size, against release 2.2's
abstract) pass on them in signoff-21. doc/integration.rst says what each view holds, what an integrator sees change
from 3.0, the spare cells left, what the chip still must do about fill and density, and how the block is placed,
supplied, clocked, reset and tested at the top. runs/signoff-20.rst gives the SHA-256 of each view.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cpt.sv` is the top |
| `tb/` | self-checking top-level testbench and bit-exact reference model (locked) |
| `model/` | lane arithmetic and loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, placement, clock tree, scan, revision and spares, routing, hold, extraction, fill, reports, streaming and view scripts, and the layout revision patch |
| `eco/` | the lock rule's RTL line of release 2.2 (`eco/lock_rule.patch`), which the build applies to its copy of the RTL |
| `mk/` | the steps of `make signoff` and their order, and the register-by-register proof |
| `scripts/` | own checks (hand-off, abstract, pins, fill timing, floorplan, flow, models), the hand-off SDC writer, the abstract fix, the path summaries, the density sweep, the lock-gate case of the paired proof, and the step timer and memory sampler of `make signoff` |
| `tests/` | the core-reset bench, the lockstep bench against release 1.0, the peak bench, the gating check, the reset and scan checks, and the bad inputs that each own check must fail on |
| `tools/` | the tool layer: synthesis script, make include, hooks, tool versions and which tool runs each step |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, OpenSTA (`sta`), OpenROAD (extraction and pictures), Verilator,
KLayout with its Python module, Python 3, tclsh, git, make, GNU time (`/usr/bin/time`, for `make signoff`'s step
record) and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can be deleted at any time.

The test command, run by CI on a clean checkout:

    make ci

It makes the RTL copy of release 3.1, runs the sign-off command's function checks on it (lock, design, bench,
coverage, mutants, with the peak bench as an extra bench), the lockstep bench against release 1.0's RTL and the peak
bench with their bad inputs, the core-reset bench (`make bridge-reset`, doc/verification.rst) with its five bad inputs, the lock bench (`make lock-bench`: every run passes on the copy, and the copy without the
lock rule's RTL line fails on the lock bit alone), the flow at full size through detailed routing and the hold stage with its checks
(`check-flow` fails on router violations, unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, unrouted nets or negative slack not in `signoff/pending`), the sign-off's early check on the placed layout,
the ECO ahead of the fill and the fill, the equivalence proof of the filled layout's netlist against its copy with its bad input (revision bit 0 on
the other tie), the floorplan, clock-gate and scan target check, the reset and scan shift simulations, the
register-file and clock-tree reports, and the hand-off constraint check, the abstract check and the pin comparison
with release 2.2's abstract. Each own check is also run on a kept bad input and must fail there.

`make signoff` deletes every result and rebuilds release 3.1: the flow, the ECO ahead of the fill, the fill and the
views, then runs the own
checks, the whole sign-offs of `signoff/cpt147.toml` (147.312 MHz) and `signoff/cpt.toml` (130.944 MHz) on the same
layout, the final reports at both grades, the power windows at both grades and the gating check, the timing and power with fill
(`make power-fill`, `make check-fill-timing`) and the density sweep, each with its bad input, the worst paths by class
(`make grade-paths`) and the proofs from reset and register by register, each with its bad input
(`SIGNOFF_OPTIONS=--record` renews
`runs/signoff.csv`). It runs them as steps (`mk/signoff.mk`) that make starts side by side as soon as the steps whose
results they read have passed, at most four at once: the two whole sign-offs take turns in one lane, and the power
windows of each grade in a lane of their own, because a whole sign-off beside other large runs was stopped by the
kernel when memory ran out (signoff-7, release-2.1 and eco2-1). Each step's time and peak memory and the machine's
memory every 5 s go to `build/steps/`, and `build/steps/steps.rst` tabulates them. The kit's density rules and extra
rules are sign-off runs of their own, outside `make signoff`:

    signoff run signoff/cpt147_density.toml -j 4 --only drc --out build/signoff-density
    signoff run signoff/cpt147_extra_rules.toml -j 4 --only drc --out build/signoff-extra-rules

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `spares`,
`route`, `gds`, `fill`, `fill-timing`, `views`, `equivalence`, `equivalence-case`, `equivalence-paired`,
`equivalence-paired-case`, `revision-source`, `revision-synth`, `lockstep`, `peak-bench`,
`grade-paths`, `spare-inventory`, `gating` (after the speed grade's idle window), `check-handoff`, `check-abstract`,
`check-pins`, `compare-models`, `report-regfile`, `report-clock-tree`, `report-final-fill` and `report-hold` (on the
parasitics of the last sign-off run of `signoff/cpt147.toml`), `report-final-130` (on those of `signoff/cpt.toml`),
`bridge-reset`, `bridge-reset-cases`, `density-sweep`, and `make -j 3 power-windows`.

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded. Release 2.0 changes the RTL again,
for power: the 1.1 power windows (runs/signoff-5.rst) showed 36.6 mW between dumps, 99.7% of each epoch, almost all of
it in the 4,489 free-running flip-flops and the clock tree. The gating changes no port's behaviour (the lockstep bench
against release 1.0's RTL, doc/verification.rst), and the outline stays as locked. Release 2.1 keeps 2.0's RTL, and
release 2.2 changes one line of it by the patch `eco/lock_rule.patch` on a build copy, made in the layout by metal
only. Release 3.0 builds that copy anew. Release 3.1 changes the committed RTL of the AHB bridge (`rtl/cpt_bridge.sv`)
so that the bus response and the core's action agree across a core reset, and builds the copy anew again.

## Closed and open

Closed in release 3.1:
- The bridge's answer to a transfer that meets a core reset: the bus response and the core's action agree for writes,
  reads, `LS_CAPTURE` and `LS_COMMIT`, for a reset at any phase of the transfer and during the core's own access, and
  a transfer is held through a core reset only while `clk_core` is stopped. The core-reset bench passes at both core
  periods (12,826 and 12,403 trials) and its five bad inputs fail, one of them the fault of release 3.0 and two the
  control mutants that the sign-off's draw leaves alive in the bridge; the locked
  testbench, the lockstep bench (with the working bridge in its reference), the reset check and the proofs pass
  (doc/verification.rst; runs/bridge-1.rst). The plan was reviewed in two rounds (B1 to B9, C1 to C10).
- The interface specification states each outcome at the ports, the edges at which it is certain, the 16 cycles of
  `clk_core` after a core reset's assertion, the 1 ns reset width and the power-up rule, and eight points of the ports,
  registers, power accumulation, aiding and downlink order that a reader had to guess, each checked by a probe
  simulation outside the repository (commit 777740a).
- The layout at `ID` 0x43505407, signed off at both grades by a clean rebuild: signoff-21's `make signoff`, a fresh
  clone of commit 9e71364 run alone with empty build and home folders, ended with status 0, with `SIGNOFF PASS cpt147:
  29 passed` and `SIGNOFF PASS cpt: 29 passed` and every script step passing: the timing and power with fill, the
  power windows at both grades, the gating check, the density sweep, the proofs from reset and register by register
  with their bad inputs, the hand-off views and their checks. signoff-20 (commit b113144, whose home folder held
  leftovers of earlier runs) gave the same. On signoff-20's build, whose GDS is byte-equal, the release runs at both
  grades passed (30 passed each), the kit's extra rules found no marker, and its density rules failed only AFil.g and
  TM2.c, which `signoff/pending` lists (runs/release-3.1.rst).
- The register file's placed area and read-port slacks of the delivered layout at both grades (above).

Open:
- The close-transfer trials of the core-reset bench have not been seen to fail on a bad input: two of the bad inputs
  stop at the bench's limit of 200 failing trials before them, and the third fails only in the stopped-clock trials.
  The bench does not run in Verilator or on a netlist, and its response-time bounds are its own.
- The third version of the bridge (the fabric half's ERROR that needs no acknowledge) was not reviewed again.
- Software cannot tell that a short core reset that the fabric side never saw has cleared staged loop state (review
  finding B8); a fabric reset asserted at the edge that loads a write can tear its held data (C8). Neither is mended.
- The tree stage's buffer distance went from 400 to 450 um, because 400 um stopped the tree builder on this placement
  (CTS-0900); the registers' target is raised by the latest SRAM's miss (0.39 ns here), which costs clock power in
  every cycle (runs/tree-1.rst).
- The register-by-register proof's bad input is found only as the checker reports it in this mode: it names the
  register whose next state differs and gives no verdict (INCONCLUSIVE); the wrapper counts that reason, and only that,
  as a difference at the named register (runs/paired-1.rst). The proof and its case run in `make signoff`, not in CI.
- The ECO ahead of the fill leaves nets that would break a slew or capacitance limit if the fill doubled their wire
  capacitance, because their drivers are registers, have no larger size or are dont_touch; the fill guard keeps fill
  from the worst of them, and `make check-fill-timing` judges the layout with the fill drawn (nothing over a limit).
- Two of the kit's global density rules fail on the block alone and stand in `signoff/pending`: Activ (AFil.g) and
  TopMetal2 (TM2.c), which the top level routes and fills (doc/integration.rst, "Fill and density").
- The sign-off's extraction leaves fill out; the figures with fill come from the flow's own extraction, with the fill
  as grounded metal, so they are pessimistic.
- The bench runs at the design's 7.6368 ns in the sign-off's function checks; the power windows and the gating check
  run it at 6.7883 ns.
- Between dumps the clock tree draws 3.78 mW at 147.312 MHz (3.37 mW at 130.944 MHz), about twice the plan's estimate
  of release 2.0 (doc/plan.rst, "Clock gating").
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Mutants: three of the 30 survive with no port-visible effect (doc/verification.rst). The sign-off's mutant check
  does not run the core-reset bench, so the two bridge mutants that this bench catches count as survivors there. The
  loop filter's `w0_valid` mutant (a gate enable held open, only power changes) is judged three ways in runs of one
  draw on the same build copy: proved equivalent, survived, or set aside by rule (signoff-20, signoff-21,
  release-3.1); why was not looked into.
- The lockstep bench compares RTL at zero delay; it cannot see a glitch on a gated clock, and the record ring never
  fills in it. It runs the committed RTL, not the build copy.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics, scaled
  per corner.
- `make signoff` took 107.0 minutes alone in signoff-21 and 99.8 in signoff-20 (61 minutes alone for release 3.0 in
  signoff-16). It was not run on the slower machine that cut release 2.1.
- CI: the CI run of commit 87276b1 passed in 2,488 s (41 minutes) on this machine, against an aim of 30 minutes
  (release 3.0's took 30 minutes alone). Whether other runs shared the machine with it is not on record.
- Release 2.2's frozen check counts 10 rerouted nets where the comparison of the DEF's wires finds 9 (signoff-12);
  the tenth net was not found.

The figures in this file come from signoff-21 (commit 9e71364) and the run records that each paragraph names for
release 3.1, and for earlier releases from the runs that each row or paragraph names.
