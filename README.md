# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout of release 2.1](runs/layout-2.1.png)

**Release 2.1** (the flow and configurations of commit 416eb21, with the records, documents, pending list and CI fix of the commits up to ed7f31e, the commit that signoff-9 and the release run built). **Status: signed off** by the sign-off command
(`SIGNOFF PASS cpt_2_1`), with the kit's density rules open on two layers that the block does not fill (below).
Release 2.1 is a metal-only change of release 2.0: the cells, their places, the clock tree, the pins and the outline
stay as 2.0 built them, and only metal and via shapes change. It carries the block's own metal fill on Metal1 to
Metal5 and TopMetal1 and the layout revision 0x04 (`ID` reads 0x43505404), and one spare buffer wired in to hold a
long net's capacitance limit with fill (doc/plan.rst, "Metal fill"). The stage runs after 2.0's flow (`make fill`),
and `signoff/cpt_2_1.toml` signs it off with a frozen section that holds 2.0's base layers, placement, clock tree,
ports, pins, pin order and outline. signoff-9, a fresh clone of commit ed7f31e with empty build and home folders, ran
`make signoff SIGNOFF_OPTIONS=--record` as one command with no other run on the machine, which built and signed off
2.0 and then 2.1 with every output byte-equal to signoff-8's (runs/signoff-9.rst, runs/signoff-8.rst). The release
run on signoff-9's build (`signoff run signoff/cpt_2_1.toml -j 8 --release`) ended with `SIGNOFF PASS cpt_2_1: 31
passed` (runs/release-2.1.rst).

![Fill in a 60 x 40 um window over the lanes, Metal3 drawn and fill](runs/fill-2.1.png)

**Release 2.0** (commit 076066f and its record commits) is main's flow without the metal-only stage, and `make
signoff` on main rebuilds and signs it off before 2.1 (signoff-8 and signoff-9: the same GDS, SHA-256
`40fde0b434d35206`, and every figure as released; runs/release-2.0.rst). It gated every unit's clock and closed hold in the flow. **Release 1.1**
(commit c1b5f49, ECO 1 on release 1.0's routed database) and **release 1.0** (commit f93c193) are rebuilt at commit
14d3163, where `make signoff` builds release 1.0 through the flow, then ECO 1, and signs off both (runs/signoff-5.rst:
every figure and the 1.1 GDS byte for byte as released).

The RTL keeps `ID` at 0x43505401, which the locked testbench reads. Each release's sign-off judges its layout against
a build copy whose two ID constants a committed patch changes (`flow/revision.patch` for 0x43505403,
`flow/revision_2_1.patch` for 0x43505404), and the equivalence proof of each routed netlist runs against that copy.

## Targets and results

Release 2.1's and 2.0's figures come from signoff-8 (runs/signoff-8.rst), in which a fresh clone of commit 416eb21 ran
`make signoff SIGNOFF_OPTIONS=--record` as one command; signoff-9 (commit ed7f31e) repeated every figure and output. The sign-off's extraction leaves fill out, so its figures for
2.1 are those of the layout without fill; the column "2.1 with fill" is the flow's timing and power on parasitics
extracted with the fill as grounded metal (doc/plan.rst, "Metal fill"), from the same run. Release 1.0's figures come
from signoff-3, 1.1's from signoff-4 and signoff-5.

| Target | Specification | 1.0 | 1.1 | 2.0 | 2.1 | 2.1 with fill |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | +0.712 ns | +0.712 ns | +0.620 ns | +0.620 ns | +0.462 ns |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | +8.478 ns | +8.478 ns | +8.837 ns | +8.837 ns | +8.761 ns |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns; the project's goal at least 0.05 ns | +0.034 ns | +0.123 ns | +0.060 ns | +0.060 ns | +0.059 ns (clock nets with fill, other nets without: +0.057 ns) |
| Scan shift | 25 MHz | met | met | setup +5.810 ns, hold +0.060 ns | the same | setup +5.790 ns, hold +0.059 ns |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met, port skew 0.115 ns | met | met, port skew 0.119 ns | met | |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 | 1,536 | 1,536 | 1,536 | |
| Carrier latency | at most 25 cycles | 18 | 18 | 18 | 18 | |
| Static IR drop | at most 2.5% per rail | 0.082% | 0.082% | 0.091% | 0.091% | |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um | the same | the same | the same | |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | met | met | met, fill on Metal1 to Metal5 and TopMetal1 | |
| Cells | about 115,000 (estimate) | 89,263 synthesized, 102,934 placed | 89,218, 106,642 | 89,109, 105,664 | 89,380 synthesized (revision copy), 105,664 placed | |
| Power, workload run (typical corner) | | 124.2 mW | 124.4 mW | 113.0 mW | 113.0 mW | |
| Power over dumps; the project's goal at most 159.5 mW | | 159.3 mW | 159.5 mW | 153.1 mW | 153.1 mW | 154.5 mW (152.99 without fill in the same session) |
| Power between dumps; the project's goal at most 11.56 mW | | 36.6 mW | 36.6 mW | 6.63 mW | 6.63 mW | 6.69 mW (6.63 without fill) |
| Power at the 1 ms epoch; the project's target at most 12 mW | | 37.0 mW | 37.0 mW | 7.06 mW | 7.06 mW | 7.12 mW |
| Clock insertion, `clk_core`, slow / fast | | mean 1.836 / 0.810 ns, skew 0.236 / 0.156 ns | 1.837 / 0.810, 0.239 / 0.156 | mean 1.839 / 0.855 ns, skew 0.258 / 0.229 ns | the same | mean 1.858 / 0.862 ns, skew 0.230 / 0.218 ns |
| Clock insertion, `clk_fabric`, slow / fast | | mean 0.360 / 0.175 ns | the same | mean 0.374 / 0.180 ns | the same | mean 0.381 / 0.182 ns |
| Kit's density rules | global and 800 um windows | minimums fail | the same | minimums fail on Metal1 to Metal5, TopMetal1, TopMetal2 and Activ | pass on every filled layer; Activ (AFil.g) and TopMetal2 (TM2.c) listed | |
| Kit's extra DRC rules | no marker | not run | no marker | no marker (3,176 s) | no marker (7,035 s, runs/release-2.1.rst) | |

The power goals are the project's own, in the power-window configurations (`signoff/cpt_2_1_power_busy.toml`,
`signoff/cpt_2_1_power_idle.toml`, and 2.0's): with the dumps window at most 159.5 mW, a window between dumps at most
11.56 mW keeps the epoch average at 12 mW or below (doc/integration.rst, "Power", gives the formula).

Density of the block's GDS in %, global from the kit's density rules (signoff-density for 2.0, fill-2 for 2.1), and
the lowest 800 x 800 um window of 2.1 over 64 offsets of the chip's window grid (`make density-sweep`, fill-2):

| Layer | Global rule | 2.0, global | 2.1, global | 2.1, lowest window (rule 25) |
| --- | --- | --- | --- | --- |
| Activ (base layer, not filled) | 35 to 55 | 33.66 | 33.66 | 28.86 |
| GatPoly (base layer, not filled) | at least 15 | 19.32 | 19.32 | |
| Metal1 | 35 to 60 | 29.26 | 46.42 | 40.74 |
| Metal2 | 35 to 60 | 17.36 | 39.21 | 29.04 |
| Metal3 | 35 to 60 | 22.10 | 39.44 | 28.97 |
| Metal4 | 35 to 60 | 20.76 | 42.13 | 26.45 |
| Metal5 | 35 to 60 | 14.57 | 49.22 | 25.94 |
| TopMetal1 | 25 to 70 | 11.95 | 35.85 | |
| TopMetal2 (the top level's) | 25 to 70 | 0 | 0 | |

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

`make fill views-2.1` builds release 2.1's layout and views from release 2.0's routed database: the GDS with the fill
`build/fill/final/final.gds`, and in `build/fill/views/` the abstract `cpt.lef` (equal to 2.0's byte for byte, `make
check-abstract-unchanged`), the timing models `cpt_slow.lib` and `cpt_fast.lib`, the netlist `cpt.v`, the parasitics
`cpt.spef` and the constraints `cpt_func.sdc` and `cpt_shift.sdc` as plain SDC with every value resolved. The 2.1
parasitics and timing models come from the extraction with the fill as grounded metal. `make views` and `make gds`
build release 2.0's into `build/flow/views/` and `build/flow/final/final.gds`. The SPEF's `*DATE` line holds a fixed
date, so that every view repeats byte for byte on a rebuild. doc/integration.rst says what each view holds and leaves
out, what the chip still must do about fill and density, and how the block is placed, supplied, clocked, reset and
tested at the top.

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

It makes the revision copies of the RTL for 2.0 and 2.1, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants, with the peak bench as an extra bench), the lockstep bench against release 1.0's RTL and the
peak bench with their bad inputs, the flow at full size through detailed routing and the hold stage with its checks
(`check-flow` fails on router violations, unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, unrouted nets or negative slack not in `signoff/pending`), release 2.1's metal-only stage with its fill, the
equivalence proof of the 2.1 routed netlist against its revision copy and the proof's bad input (a revision tie on the
wrong side, which must be found different), the sign-off's early check on the placed layout, the floorplan, clock-gate
and scan target check, the reset and scan shift simulations, the register-file and clock-tree reports, and release
2.1's hand-off constraint check and abstract check. Each own check is also run on a kept bad input and must fail
there. On this machine CI on commit 9d26133 ran 73 minutes to the 2.1 hand-off check, which then failed because CI had
not timed the layout with fill; with that step added (commit e68303b) the rest passed in the same clone in 6 minutes.
Both ran beside sign-off runs, and CI is over its aim of 30 minutes but within its limit.

`make signoff` deletes the flow's results and rebuilds release 2.0 through the flow and release 2.1 from its routed
database, then runs the own checks of both, the whole sign-off of `signoff/cpt.toml` and `signoff/cpt_2_1.toml`, the
final reports, the power windows and the gating check of each release, and the checks with fill: the power of the 2.1
windows with fill (`make power-fill`), `make check-fill-timing`, which fails on negative setup, hold under 0.05 ns, a
broken slew, capacitance or fanout limit or a power goal missed with fill, and `make density-sweep`, each with its bad
input (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). The kit's density rules and extra rules are sign-off runs
of their own, outside `make signoff`:

    signoff run signoff/cpt_2_1_density.toml -j 4 --only drc --out build/signoff-2.1-density
    signoff run signoff/cpt_2_1_extra_rules.toml -j 4 --only drc --out build/signoff-2.1-extra-rules

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `spares`,
`route`, `gds`, `views`, `equivalence`, `fill`, `fill-timing`, `views-2.1`, `equivalence-2.1`, `revision-source`,
`revision-synth`, `revision-2.1-source`, `revision-2.1-synth`, `lockstep`, `peak-bench`, `gating` and `gating-2.1`
(after the power windows), `check-handoff`, `check-abstract`, `compare-models` and their `-2.1` forms,
`report-regfile`, `report-clock-tree`, `report-final`, `report-final-2.1` and `report-hold` (on the parasitics of the
last sign-off run), and `make -j 3 power-windows` or `power-windows-2.1`.

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded. Release 2.0 changes the RTL again,
for power: the 1.1 power windows (runs/signoff-5.rst) showed 36.6 mW between dumps, 99.7% of each epoch, almost all of
it in the 4,489 free-running flip-flops and the clock tree. The gating changes no port's behaviour (the lockstep bench
against release 1.0's RTL, doc/verification.rst), and the outline stays as locked. Release 2.1 keeps 2.0's RTL.

## Closed and open

Closed in release 2.1: the fill plan and its review before the fill script (doc/design_review.rst, "Metal fill of
release 2.1", F1 to F6); the metal-only stage on 2.0's routed database with the revision ties, the spare buffer and
the fill; the whole sign-off of 2.1 with its frozen section (signoff-8, signoff-9) and its release run (`SIGNOFF PASS
cpt_2_1: 31 passed`, on signoff-9's build); the equivalence proof of
the 2.1 netlist against the copy with ID 0x43505404 and its bad input found different; the kit's density rules on
every filled layer and the 800 um windows at 64 offsets; the kit's extra rules with no marker (fill-2); the timing,
limits and power windows with fill (`make check-fill-timing`); the hand-off views of 2.1 and their checks, with the
abstract unchanged from 2.0; the fixed `*DATE` line of the SPEF view, with which every view of the release record
repeated byte for byte on signoff-9's rebuild. Release 2.0 is rebuilt and signed off by the
same command with its released GDS.

Open, none of them a sign-off failure of the block:
- Two of the kit's global density rules fail on the block alone and stand in `signoff/pending`: Activ at 33.66%
  against 35% (AFil.g), a base layer that a metal-only release keeps, and TopMetal2 at 0% against 25% (TM2.c), which
  the top level routes and fills (doc/integration.rst, "Fill and density").
- The lowest 800 um windows of Metal4 (26.45%) and Metal5 (25.94%), over the hub, stay below the plan's aim of 27% and
  above the rule's 25%.
- The sign-off's extraction leaves fill out, so the sign-off's timing and power of 2.1 are those of the block without
  fill. The figures with fill come from the flow's own extraction with the fill as grounded metal, which the extractor
  cannot float, so they are pessimistic for setup, and hold is also timed with fill on the clock nets only.
- `signoff/pending` lists the hand-off check's 6 ps of slow-corner hold between the hand-off SDC's OpenSTA session
  (+0.3069 ns) and the flow's timer (+0.301 ns). The cause is named there: the two timers treat an output delay's
  `-reference_pin` differently for hold. The sign-off reads +0.295 ns there, and the binding hold at the fast corner
  agrees to 1 ps.
- Between dumps the clock tree draws 3.52 mW, nearly twice the plan's estimate, because the free trunk still reaches
  the port stages, the bridge, the SRAMs and the 120 finer gates (doc/plan.rst, "Clock gating").
- Gates at the root cost setup: +0.620 ns against 1.1's +0.712 ns, since paths between units share only the trunk.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Three mutants of the 2.0 draw survive with no port-visible effect (doc/verification.rst). At a release, where the
  peak bench does not count, 26 of 30 are caught (the bar is 85%). In signoff-9 and the 2.1 release run, one of 20
  control mutants also survives (`w0_valid` inverted in the loop filter's clock enable, which leaves the gate open);
  the gating check's bad input with that gate's enable tied high stands for it and fails as it must.
- The lockstep bench compares RTL at zero delay; it cannot see a glitch on a gated clock, and the record ring never
  fills in it.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics, scaled
  per corner.
- A whole `make signoff` took 164 minutes alone in signoff-9, against 69 minutes in signoff-7 on the earlier machine;
  the cause was not looked into. CI (`make ci`) took 64 minutes on commit ed7f31e, inside its 180-minute limit but over
  the 30-minute aim, since it routes the block.
- signoff-7, the first build of 2.1, ended with status 2 because of a recipe fault in `make power-fill`, fixed since;
  its fill failed the kit's extra rules and was redrawn (runs/signoff-7.rst, runs/fill-2.rst).

The figures in this file come from runs signoff-8 (commit 416eb21) and signoff-9 (commit ed7f31e), which gave the same
outputs byte for byte, fill-2 (commit d4eb936, the same fill) and release-2.1 (on signoff-9's build), and for earlier releases
from the runs that each row names.
