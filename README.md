# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 for a core clock of 130.944 MHz and, from release 3.0, 147.312 MHz. Each 1 ms epoch it
takes the correlator bank's dump of 32 channels of 48 complex lags, counter-rotates and measures every lag in four
lanes, picks each channel's peak lag, unwraps phase around it with slip detection, closes an aided second-order
carrier loop per channel and returns the next carrier. Phase records, accumulated lag power and rotated waveforms
leave on a 64-bit downlink; configuration and loop state are reached over AHB-Lite.

![Routed and filled layout of release 3.0](runs/layout-3.0.png)

**Release 3.0** (the flow and configurations of commit 824fd7b, signed off from a clone of that commit, with the
paired proof's bad input of 823e4b8 and the records and documents of the commits after it) is the block's 147.312 MHz
speed grade: release 2.2's function built anew for a core period of 6.7883 ns, in 2.2's outline, keep-out and pins,
and signed off at both clocks.

**Status: signed off at both grades** by the sign-off command. signoff-15, a fresh clone of commit 824fd7b with empty
build and home folders, ran `make signoff SIGNOFF_OPTIONS=--record` as one command in 65 minutes
and ended with status 0: `SIGNOFF PASS cpt147: 29 passed` and `SIGNOFF PASS cpt: 29 passed` (runs/signoff-15.rst);
signoff-16, a fresh clone of commit 4110d89, repeated it byte for byte with the paired proof's bad input as a step.
The release runs on its build ended with `SIGNOFF PASS cpt147: 30 passed` and `SIGNOFF PASS cpt: 30 passed`
(runs/release-3.0.rst). With the fill as grounded metal every setup, hold, slew, capacitance and fanout limit is met
too (`make check-fill-timing`, nothing listed).

Release 3.0 has release 2.2's function: the committed RTL with the lock rule's line (`eco/lock_rule.patch`) and the
layout revision's patch (`flow/revision.patch`, `ID` 0x43505406), applied by the build to a copy, since the committed
RTL and testbench stay as release 1.0 locked them. No RTL change was needed for the clock. Synthesis, placement,
clock tree, repair and routing run to 6.7883 ns, setup repair aims 0.2 ns past 0 to leave room for the fill, and hold
repair on the extracted routes aims 0.07 ns (doc/plan.rst, "Speed grade"; runs/grade-1.rst). A scripted ECO on the
routed database then sizes up the drivers of nets that would break a slew or capacitance limit if the fill doubled
their wire capacitance (231 cells, no cell added; doc/plan.rst, "Electrical ECO ahead of the fill"), and the block's
own fill is drawn on that layout by release 2.1's fill stage. `signoff/cpt147.toml` signs the layout off with the speed
grade's locked limits (`signoff/cpt147.limits.toml`), and `signoff/cpt.toml` signs off the same layout with the
specification's (`signoff/cpt.limits.toml`), with the constraints' core period set to 7.6368 ns.

**Earlier releases.** Release 2.2 (a functional metal-only change of 2.1, `ID` 0x43505405), release 2.1 (the block's
own metal fill, 0x04) and release 2.0 (clock gating, 0x03) are rebuilt and signed off by `make signoff` at commit
f980852, which copied the speed grade's limits and changed nothing else: signoff-12, a fresh clone of that commit,
ended with status 0 and `SIGNOFF PASS` for all three, with their GDS and 2.2's views byte-equal to their release
records (runs/signoff-12.rst). Releases 1.1 (ECO 1 on 1.0's routed database) and 1.0 are rebuilt by `make signoff` at
commit 14d3163 (runs/signoff-5.rst). The README of each of those commits describes its releases. The sign-off's lock
check of such a rebuild compares the locked files of that commit's time, so an older commit lacks the files that were
locked after it, such as the speed grade's limits at 14d3163.

## Targets and results

Release 3.0's figures come from signoff-15, a fresh clone of commit 824fd7b (runs/signoff-15.rst): the whole
sign-offs of `signoff/cpt147.toml` and `signoff/cpt.toml`, the power windows, and the flow's timing and power with the
fill as grounded metal (`make check-fill-timing`, `make grade-paths`). The sign-off's extraction leaves fill out, so
its columns are the layout without fill. The same layout serves both grades.

| Target | Specification | 3.0 at 147.312 MHz | 3.0 at 130.944 MHz | 3.0 with fill, 147.312 MHz | 2.2 (130.944 MHz) |
| --- | --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 6.7883 ns at the speed grade, 7.6368 ns; setup uncertainty 0.23 ns | +0.261 ns | +1.110 ns | +0.052 ns | +0.620 ns (+0.462 with fill) |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | +8.730 ns | +8.730 ns | | +8.837 ns |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns; the project's goal at least 0.05 ns | +0.075 ns | +0.075 ns | +0.061 ns (clock nets with fill, other nets without: +0.054 ns) | +0.060 ns (+0.058 with fill) |
| Scan shift | 25 MHz | setup +5.146 ns, hold +0.075 ns | setup +5.995 ns, hold +0.075 ns | setup +5.125 ns, hold +0.061 ns | setup +5.810 ns, hold +0.060 ns |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met, port skew 0.155 ns | met | | met, port skew 0.121 ns |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 | 1,536 | | 1,536 |
| Carrier latency | at most 25 cycles | 18 (122.2 ns) | 18 (137.5 ns) | | 18 |
| Static IR drop | at most 2.5% per rail | 0.064% | 0.057% | | 0.091% |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um, 2.2's pins | the same | | the same |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met, fill on Metal1 to Metal5 and TopMetal1 | the same | | the same |
| Cells | about 115,000 (estimate) | 90,238 synthesized, 107,693 placed | the same | | 88,712, 105,664 |
| Power, workload run (typical corner) | | 124.2 mW | 112.1 mW | | 113.0 mW |
| Power over dumps; the project's goal 179.4 mW at 147.312 MHz, 159.5 mW at 130.944 MHz | | 170.9 mW | 152.0 mW | 172.5 mW (170.8 without fill in the same session) | 153.1 mW |
| Power between dumps; the project's goal at most 11.56 mW | | 7.25 mW | 6.48 mW | 7.31 mW (7.25 without fill) | 6.63 mW |
| Power at the 1 ms epoch; the project's target at most 12 mW | | 7.67 mW | 6.91 mW | | 7.06 mW |
| Power over a power frame | | 26.1 mW | 23.3 mW | | 23.6 mW |
| Kit's density rules | global and 800 um windows | pass on every filled layer; Activ (AFil.g, 33.64%) and TopMetal2 (TM2.c) listed | | | pass on every filled layer; AFil.g and TM2.c listed |
| Kit's extra DRC rules | no marker | no marker (3,429 s, runs/release-3.0.rst) | | | no marker |

Power is the sign-off's, at the typical corner on the workload and windows of the bench runs. At 147.312 MHz the
lanes work 384 of 147,312 cycles of a 1 ms epoch, so the epoch averages 0.0026 x 170.9 + 0.9974 x 7.25 = 7.67 mW; the
goals of the speed grade's windows scale the 130.944 MHz goals by 1.125 and keep the epoch at 12 mW or below
(doc/integration.rst, "Power"). Mutants: 27 of 30 caught (90%) and 20 of 20 in control logic; coverage 99.6% of lines
and 98.7% of branches (signoff-15, `signoff/cpt147.toml`); 26 of 30 (86.7%) at the release, where the peak bench
does not count.

Worst setup paths at 6.7883 ns with fill, by class (`make grade-paths`, endpoints within 0.3 ns, one path each):

| Start unit | End unit | Endpoints | Worst (ns) | Logic depth | Worst path |
| --- | --- | --- | --- | --- | --- |
| `u_input` | `g_lane[3]` | 20 | +0.052 | 30 | `u_input.lane_sine[0] -> g_lane[3].u_lane.u_rotator.q_sine[28]` |
| `u_input` | `g_lane[1]` | 16 | +0.081 | 32 | `u_input.lane_sine[3] -> g_lane[1].u_lane.u_rotator.q_sine[28]` |
| `u_input` | `g_lane[2]` | 18 | +0.122 | 31 | `u_input.lane_sine[0] -> g_lane[2].u_lane.u_rotator.q_sine[28]` |
| `g_lane[2]` | `g_lane[2]` | 9 | +0.158 | 33 | `g_lane[2].u_lane.u_cordic.stage_q[5][35] -> g_lane[2].u_lane.u_cordic.phase[15]` |
| `u_input` | `u_phase_buffer` | 3 | +0.196 | 22 | `u_input.tag_position[93] -> u_phase_buffer.win_phase[7]` |
| `u_phase_buffer` | `u_loop_filter` | 1 | +0.207 | 26 | `u_phase_buffer.pk_channel[0] -> u_loop_filter.s1_ki_high[21]` |
| `g_lane[1]` | `g_lane[1]` | 10 | +0.213 | 24 | `g_lane[1].u_lane.u_rotator.rotated_i[2] -> g_lane[1].u_lane.u_cordic.stage_q[0][34]` |
| `g_lane[0]` | `g_lane[0]` | 13 | +0.214 | 27 | `g_lane[0].u_lane.u_cordic.stage_q[2][29] -> g_lane[0].u_lane.u_cordic.stage_q[3][35]` |
| `g_lane[3]` | `g_lane[3]` | 7 | +0.232 | 30 | `g_lane[3].u_lane.u_cordic.stage_q[0][35] -> g_lane[3].u_lane.u_cordic.stage_q[1][34]` |
| `u_unwrap_unit` | `u_unwrap_unit` | 2 | +0.243 | 26 | `u_unwrap_unit.delay_channel[1][0] -> u_unwrap_unit.step_low[15]` |

104 endpoints lie within 0.3 ns of the period with fill, and none misses. The carrier registers of `u_input` into the
rotators' products of all four lanes are the worst class, as in release 2.2's timing at this period, then the CORDIC
stages. Release 2.0's known worst paths, the aiding table's carrier propagation add and the unwrap's SRAM read into
the step, keep more than 0.3 ns each.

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

Register file (`u_loop_state`), from `make report-final` on each sign-off run's parasitics: 245,699 um2 placed in 1.0
and 1.1, 245,474 um2 in 2.0 and 2.1.

| Read port | Setup, slow, 1.0 / 1.1 / 2.0 | Hold, fast, 1.0 / 1.1 / 2.0 |
| --- | --- | --- |
| R0, residual phase to the input sequencer | +3.327 / +3.327 / +3.122 ns | +0.407 / +0.408 / +0.527 ns |
| R1, loop filter | +3.856 / +3.848 / +3.238 ns | +0.321 / +0.326 / +0.385 ns |
| R2, unwrap | +3.562 / +3.564 / +3.348 ns | +0.360 / +0.361 / +0.503 ns |
| R3, capture for software | +4.642 / +4.648 / +3.892 ns | +0.162 / +0.164 / +0.255 ns |

The start and end point of each of these paths are in runs/signoff-6.rst (2.0) and runs/signoff-3.rst (1.0).

## Hand-off views

`make fill views` builds release 3.0's layout and views: the GDS with the fill `build/fill/final/final.gds`, and in
`build/fill/views/` the abstract `cpt.lef`, the timing models `cpt_slow.lib` and `cpt_fast.lib` (mode `func` at
147.312 MHz), the netlist `cpt.v`, the parasitics `cpt.spef`, and the constraints `cpt_func.sdc` (147.312 MHz),
`cpt_func_130.sdc` (130.944 MHz) and `cpt_shift.sdc` as plain SDC with every value resolved. The parasitics and timing
models come from the extraction with the fill as grounded metal, and the SPEF's `*DATE` line holds a fixed date, so
that every view repeats byte for byte on a rebuild. `check-handoff` (all three SDC files), `check-abstract`,
`compare-models` and `check-pins` (every pin's name, direction, layer and shape, and the size, against release 2.2's
abstract) pass on them. doc/integration.rst says what each view holds, what an integrator sees change from 2.2, the
spare cells left, what the chip still must do about fill and density, and how the block is placed, supplied, clocked,
reset and tested at the top.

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
| `tests/` | the lockstep bench against release 1.0, the peak bench, the gating check, the reset and scan checks, and the bad inputs that each own check must fail on |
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

It makes the RTL copy of release 3.0, runs the sign-off command's function checks on it (lock, design, bench,
coverage, mutants, with the peak bench as an extra bench), the lockstep bench against release 1.0's RTL and the peak
bench with their bad inputs, the lock bench (`make lock-bench`: every run passes on the copy, and the copy without the
lock rule's RTL line fails on the lock bit alone), the flow at full size through detailed routing and the hold stage with its checks
(`check-flow` fails on router violations, unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, unrouted nets or negative slack not in `signoff/pending`), the sign-off's early check on the placed layout,
the ECO ahead of the fill and the fill, the equivalence proof of the filled layout's netlist against its copy with its bad input (revision bit 0 on
the other tie), the floorplan, clock-gate and scan target check, the reset and scan shift simulations, the
register-file and clock-tree reports, and the hand-off constraint check, the abstract check and the pin comparison
with release 2.2's abstract. Each own check is also run on a kept bad input and must fail there.

`make signoff` deletes every result and rebuilds release 3.0: the flow, the ECO ahead of the fill, the fill and the
views, then runs the own
checks, the whole sign-offs of `signoff/cpt147.toml` (147.312 MHz) and `signoff/cpt.toml` (130.944 MHz) on the same
layout, the final reports, the power windows at both grades and the gating check, the timing and power with fill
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
parasitics of the last sign-off run of `signoff/cpt147.toml`), `density-sweep`, and `make -j 3 power-windows`.

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded. Release 2.0 changes the RTL again,
for power: the 1.1 power windows (runs/signoff-5.rst) showed 36.6 mW between dumps, 99.7% of each epoch, almost all of
it in the 4,489 free-running flip-flops and the clock tree. The gating changes no port's behaviour (the lockstep bench
against release 1.0's RTL, doc/verification.rst), and the outline stays as locked. Release 2.1 keeps 2.0's RTL, and
release 2.2 changes one line of it by the patch `eco/lock_rule.patch` on a build copy, made in the layout by metal
only.

## Closed and open

Closed in release 3.0: the speed grade's limits copied unchanged, and releases 2.0 to 2.2 rebuilt and signed off at
that commit (signoff-12, with the lock check run beside it); the plan of the speed grade with release 2.2's failing
endpoints at 6.7883 ns by class, reviewed before any RTL change (doc/design_review.rst, S1 to S14); the flow at
6.7883 ns with setup repair past the fill's cost and hold repair to 0.07 ns, with no RTL change, in 2.2's outline and
pins (`make check-pins` against 2.2's abstract, with its bad input); the electrical ECO ahead of the fill, a scripted
stage on the routed database, which cleared the one capacitance limit that the first 3.0 layout reached with fill
(max_cap24023/X, 0.3020 against 0.3000 pF, signoff-13) and left every slew, capacitance and fanout limit met with
fill (fill-eco-1, signoff-15); the fill by 2.1's fill stage; the whole sign-offs at 147.312 MHz and 130.944 MHz
(`SIGNOFF PASS cpt147: 29 passed` and `SIGNOFF PASS cpt: 29 passed`, signoff-15); the release runs at both grades
(`SIGNOFF PASS cpt147: 30 passed` and `SIGNOFF PASS cpt: 30 passed`, release-3.0); the kit's extra rules (no marker); the timing and power with fill at 6.7883 ns (`make
check-fill-timing`, nothing listed); the power windows at both grades and the gating check; the density sweep; the
proof of the filled layout's netlist from reset (EQUIVALENT, and its bad input found different) and register by
register (EQUIVALENT, and its bad input, two inputs of an `o21ai` in the lock bit's data cone exchanged, found
different at `u_loop_filter.w0_data[78]`, paired-1); the lock bench on the 3.0 copy; the hand-off views with the
constraints of both grades and their checks; the worst paths by class; `make signoff` for 3.0 as steps side by side
(65 minutes, status 0, machine peak 35.16 GiB, signoff-15; 61 minutes and 41 steps with the paired proof's bad input,
status 0, outputs byte-equal, signoff-16 at commit 4110d89).

Open:
- The register-by-register proof's bad input is found only as the checker reports it in this mode: it names the
  register whose next state differs and gives no verdict ("unmatched-registers u_loop_filter.w0_data[78]:data differs,
  with registers that no name pairs", INCONCLUSIVE), also when every register pairs by name and for a copy with one
  flop's `D` inverted (runs/paired-1.rst). The wrapper counts that reason, and only that, as a difference at the named
  register, and the case passes only when the named register is the one that the case changed. The proof and its
  case run in `make signoff` (signoff-16), not in CI.
- The setup margin with fill at 6.7883 ns is small: +0.052 ns at the slow corner on the flow's extraction with the fill
  as grounded metal, which the extractor cannot float, so the figure is pessimistic. The fill took 0.21 ns from the
  layout, more than the 0.2 ns that repair kept in hand. The worst class is the carrier registers of `u_input` into
  the rotators of all four lanes; per-lane copies were tried and cost setup (runs/grade-1.rst).
- The ECO ahead of the fill leaves 113 nets that would break a slew or capacitance limit if the fill doubled their
  wire capacitance, because their drivers are registers (92), have no larger size (19) or are dont_touch (2). The
  fill guard keeps fill from those that break with 40% more; on this layout none of the others breaks with the fill
  that was drawn, but a later layout must be judged again by `make check-fill-timing`.
- Two of the kit's global density rules fail on the block alone and stand in `signoff/pending`: Activ at 33.64%
  against 35% (AFil.g), a base layer drawn by the cells, and TopMetal2 at 0% against 25% (TM2.c), which the top level
  routes and fills (doc/integration.rst, "Fill and density").
- The sign-off's extraction leaves fill out, so its timing and power are those of the block without fill; the figures
  with fill come from the flow's own extraction.
- The bench runs at the design's 7.6368 ns in the sign-off's function checks; only the power windows and the gating
  check run it at 6.7883 ns.
- Between dumps the clock tree draws 3.78 mW at 147.312 MHz (3.37 mW at 130.944 MHz), about twice the plan's estimate of
  release 2.0, because the free trunk still reaches the port stages, the bridge, the SRAMs and the 120 finer gates
  (doc/plan.rst, "Clock gating").
- The clock tree of 3.0 is 0.41 ns longer at the slow corner than 2.0's (2.248 against 1.839 ns mean). What was read:
  the tree stage pads every gated group to the latest one, and the register mean rose from 1.791 ns on the tree
  stage's estimate to 2.190 ns on the routed extraction; 2.0's tree log was not kept, so the two were not compared
  stage by stage (doc/integration.rst, "Clocks").
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Mutants: three of the 30 survive with no port-visible effect (doc/verification.rst).
- The lockstep bench compares RTL at zero delay; it cannot see a glitch on a gated clock, and the record ring never
  fills in it. It runs the committed RTL, not the 3.0 copy.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics, scaled
  per corner.
- `make signoff` took 61 minutes here in signoff-16 (65 in signoff-15, 58 in signoff-14), with the two whole sign-offs in one lane and
  at most four steps at once; at the slower machine's pace that is about two hours and a quarter. It was not run on
  the slower machine that cut release 2.1.
- CI: `.ci/run` in a fresh clone of commit 45eb779 with an empty home folder ended with status 0 in 30 minutes on
  this machine with no other run (34 minutes for commit 93b9a7e beside a release run and the kit's extra rules); it
  routes, fills and proves the block. It aims at 30 minutes and has no margin on it. An earlier CI run of 8483fa4 failed after 600 s
  because the machine's disk was full (old build folders of this machine's runs); they were deleted.
- Release 2.2's frozen check counts 10 rerouted nets where the comparison of the DEF's wires finds 9 (signoff-12 repeats
  the figure); the sign-off's own summaries of the start and final layouts are equal line for line, so the tenth net
  was not found.
- In signoff-12 the clone was made away from the folder that holds the specification's locked files, so its sign-offs
  read the lock check as not applicable; the check was run again beside it and passed (runs/signoff-12.rst).

The figures in this file come from signoff-15 (commit 824fd7b), repeated byte for byte by signoff-16 (commit 4110d89),
fill-eco-1, paired-1 and release-3.0 for release 3.0, and for earlier releases from the runs that each
row or paragraph names.
