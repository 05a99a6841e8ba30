# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout of release 2.2](runs/layout-2.2.png)

**Release 2.2** (the flow, stage and configurations of commit 3b152be, with the records and documents of the commits
after it). **Status: signed off** by the sign-off command (`SIGNOFF PASS cpt_2_2`), with the kit's density rules open
on the two layers that the block does not fill, as for 2.1. signoff-10, a fresh clone of commit 3b152be with empty
build and home folders, ran `make signoff SIGNOFF_OPTIONS=--record` as one command in 86 minutes and ended with status
0: `SIGNOFF PASS cpt: 29 passed`, `SIGNOFF PASS cpt_2_1: 30 passed` and `SIGNOFF PASS cpt_2_2: 30 passed`, with every
output byte-equal to run eco2-1's step-by-step build (runs/signoff-10.rst). The release run on its build
(`signoff run signoff/cpt_2_2.toml -j 8 --release`) ended with `SIGNOFF PASS cpt_2_2: 31 passed` (runs/release-2.2.rst).

Release 2.2 is the block's first functional change in metal only: on release 2.1's routed and filled
database, a spare `o21ai` and a spare inverter of one cluster make the new lock rule of doc/interface.rst, "Carrier
loop" (an update whose unwrap flags a slip clears lock), and revision bit 0 moves to the tie-high of its pair (`ID`
reads 0x43505405). No cell is added, moved, resized or removed, only the 9 nets that the change touches are routed
again, and 2.1's fill stays where it was except within 5.84 um of changed metal, where the fill script's parts on the
changed layout take its place (doc/plan.rst, "Lock after a slip"; runs/eco2-1.rst). The stage runs after 2.1's
(`make eco`), and `signoff/cpt_2_2.toml` signs it off with a frozen section that holds 2.1's base layers, placement,
clock tree, ports, pins, pin order and outline.

![The change of release 2.2: metal that differs from release 2.1 by layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 red), with the two spare cells, the merge nand2 and the drivers framed](runs/eco-2.2.png)

Only Metal2 to Metal5 and Via1 to Via4 differ from 2.1's GDS, with 275 um2 of wire and 531 um2 of fill on the four
metal layers, and every base layer, Metal1, TopVia1 and TopMetal1 are unchanged (`make eco-masks`).

**Release 2.1** (the flow and configurations of commit 416eb21, with the records up to ed7f31e) carries the block's
own metal fill and revision 0x04; signoff-8 and signoff-9 signed it off and its release run passed
(runs/release-2.1.rst). **Release 2.0** (commit 076066f) gated every unit's clock and closed hold in the flow. On main,
`make signoff` rebuilds 2.0 through the flow, 2.1 from 2.0's routed database and 2.2 from 2.1's, and signs off all
three; the 2.0 and 2.1 GDS and every 2.1 view came out byte-equal to their release records on this machine (run
eco2-1's build). **Release 1.1** (commit c1b5f49, ECO 1 on release 1.0's routed database) and **release 1.0** (commit
f93c193) are rebuilt at commit 14d3163, where `make signoff` builds release 1.0 through the flow, then ECO 1, and signs
off both (runs/signoff-5.rst).

The RTL keeps `ID` at 0x43505401 and release 2.0's lock rule, which the locked testbench reads. Each later release's
sign-off judges its layout against a build copy that committed patches make: `flow/revision.patch` (0x43505403),
`flow/revision_2_1.patch` (0x43505404), and for 2.2 `eco/lock_rule.patch` (the RTL line of the rule) with
`eco/revision_2_2.patch` (0x43505405 and the rule in the reference model and the Python model). The equivalence proof
of each routed netlist runs against that copy.

## Targets and results

Release 2.2's figures come from the sign-off of run eco2-1's build (runs/eco2-1.rst), and release 2.1's and 2.0's from
signoff-8 (runs/signoff-8.rst), repeated by signoff-9 (commit ed7f31e). The sign-off's extraction leaves fill out, so
its figures for 2.1 and 2.2 are those of the layout without fill; the column "2.2 with fill" is the flow's timing and
power on parasitics extracted with the fill as grounded metal (doc/plan.rst, "Metal fill"), from run eco2-1. 2.1 with
fill gave the same figures but hold (+0.059 ns, mixed +0.057 ns) and the Metal5 window (below). Release 1.0's figures
come from signoff-3, 1.1's from signoff-4 and signoff-5.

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

The power goals are the project's own, in the power-window configurations (`signoff/cpt_2_1_power_busy.toml`,
`signoff/cpt_2_1_power_idle.toml`, and 2.0's): with the dumps window at most 159.5 mW, a window between dumps at most
11.56 mW keeps the epoch average at 12 mW or below (doc/integration.rst, "Power", gives the formula).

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

`make eco views-2.2` builds release 2.2's layout and views from release 2.1's routed and filled database: the GDS with
the fill `build/eco/final/final.gds`, and in `build/eco/views/` the abstract `cpt.lef` (equal to 2.0's and 2.1's byte
for byte, `make check-abstract-unchanged`), the timing models `cpt_slow.lib` and `cpt_fast.lib`, the netlist `cpt.v`,
the parasitics `cpt.spef` and the constraints `cpt_func.sdc` and `cpt_shift.sdc` as plain SDC with every value
resolved. The 2.2 parasitics and timing models come from the extraction with the fill as grounded metal.
`check-handoff-2.2`, `check-abstract-2.2` and `compare-models-2.2` pass on them (run eco2-1). `make fill views-2.1`
and `make views` build release 2.1's and 2.0's the same way into `build/fill/` and `build/flow/`. The SPEF's `*DATE`
line holds a fixed date, so that every view repeats byte for byte on a rebuild. doc/integration.rst says what each
view holds, what an integrator sees change from 2.1 to 2.2 (`ID` 0x43505405, the lock rule, which views differ), the
spare cells left after 2.2 (`runs/spares-2.2.tsv`), what the chip still must do about fill and density, and how the
block is placed, supplied, clocked, reset and tested at the top.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cpt.sv` is the top |
| `tb/` | self-checking top-level testbench and bit-exact reference model (locked) |
| `model/` | lane arithmetic and loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, placement, clock tree, scan, revision and spares, routing, hold, extraction, reports, streaming and view scripts, the revision patches, the 2.1 fill stage and the 2.2 lock change |
| `eco/` | release 2.2's patches of the RTL, the testbench model and the Python model, which make applies to a build copy |
| `mk/` | the steps of `make signoff` and their order |
| `scripts/` | own checks, the hand-off SDC writer, the abstract fix, the path summary, the fill patch and mask comparison of a metal-only change, and the step timer and memory sampler of `make signoff` |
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

It makes the revision copies of the RTL for 2.0, 2.1 and 2.2, runs the sign-off command's function checks (lock,
design, bench, coverage, mutants, with the peak bench as an extra bench), the lockstep bench against release 1.0's RTL
and the peak bench with their bad inputs, the 2.2 bench check (`make eco-bench`: every run passes on the 2.2 copy and
the copy without the RTL line fails on the lock bit alone), the flow at full size through detailed routing and the
hold stage with its checks (`check-flow` fails on router violations, unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies, unrouted nets or negative slack not in `signoff/pending`), the metal-only stages
of 2.1 and 2.2 with their fill, the equivalence proof of the 2.2 routed netlist against its copy and the proof's bad
input (release 2.1's netlist), the 2.2 bench on the routed 2.2 netlist and its bad input (the new gate's inputs
exchanged), the sign-off's early check on the placed layout, the floorplan, clock-gate and scan target check, the
reset and scan shift simulations, the register-file and clock-tree reports, and release 2.2's hand-off constraint
check and abstract check. Each own check is also run on a kept bad input and must fail there.

`make signoff` deletes every result and rebuilds release 2.0 through the flow, 2.1 from 2.0's routed database and 2.2
from 2.1's, then runs the own checks, the whole sign-off of `signoff/cpt.toml`, `signoff/cpt_2_1.toml` and
`signoff/cpt_2_2.toml`, the final reports, the power windows and the gating check of each release, and the checks with
fill of 2.1 and 2.2 (`make power-fill`, `make check-fill-timing`, `make density-sweep` and their 2.2 forms), each with
its bad input (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). It runs them as steps (`mk/signoff.mk`) that make
starts side by side as soon as the steps whose results they read have passed, at most four at once: the whole
sign-offs take turns in one lane and the layout stages, then the power windows, in another, because a whole sign-off
beside other large runs was stopped by the kernel when memory ran out (signoff-7, release-2.1 and eco2-1). Each step's
time and peak memory and the machine's memory every 5 s go to `build/steps/`, and `build/steps/steps.rst` tabulates
them. The kit's density rules and extra rules are sign-off runs of their own, outside `make signoff`:

    signoff run signoff/cpt_2_2_density.toml -j 4 --only drc --out build/signoff-2.2-density
    signoff run signoff/cpt_2_2_extra_rules.toml -j 4 --only drc --out build/signoff-2.2-extra-rules

and the same with `cpt_2_1_` for release 2.1.

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `spares`,
`route`, `gds`, `views`, `equivalence`, `fill`, `fill-timing`, `eco`, `eco-timing`, `eco-paths` (the changed nets'
worst paths), `eco-masks` (the 2.2 GDS against 2.1's by layer), `spare-inventory`, `views-2.1`, `views-2.2`,
`equivalence-2.1`, `equivalence-2.2`, `equivalence-cases-2.2`, `revision-source`, `revision-synth` and their `-2.1` and
`-2.2` forms, `lockstep`, `peak-bench`, `eco-bench`, `gating`, `gating-2.1` and `gating-2.2` (after the power windows),
`check-handoff`, `check-abstract`, `compare-models` and their `-2.1` and `-2.2` forms, `report-regfile`,
`report-clock-tree`, `report-final` and its `-2.1` and `-2.2` forms and `report-hold` (on the parasitics of the last
sign-off run), and `make -j 3 power-windows`, `power-windows-2.1` or `power-windows-2.2`.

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

Closed in release 2.2: the lock rule in the interface specification and the gate-level plan of the change, reviewed
before the stage ran (doc/design_review.rst, "Lock after a slip, release 2.2", L1 to L5); the patches in `eco/` and the
bench check that the 2.2 copy passes every run and the copy without the RTL line fails on the lock bit alone in the
three runs that meet the rule (229 changed updates); the stage on 2.1's routed and filled database with two spare
cells, no cell added or moved, 9 nets routed again and no other wire moved, the fill kept except near the changed
metal; the per-layer comparison with 2.1 (base layers unchanged); the proof of the 2.2 netlist against its copy
(EQUIVALENT); the timing, limits and power with fill (`make check-fill-timing-2.2`); the density sweep; the power
windows and the gating check on 2.2; the hand-off views of 2.2 and their checks, with the abstract unchanged since 2.0;
the spare inventory after 2.2; the netlist bench of the three runs that meet the rule on the routed 2.2 netlist, with
its bad input; the whole sign-off of 2.2 (`SIGNOFF PASS cpt_2_2: 30 passed`, signoff-10) and its release run (`SIGNOFF PASS
cpt_2_2: 31 passed`, release-2.2); the kit's
extra rules on the 2.2 GDS with no marker (3,724 s, eco2-1); `make signoff` for 2.0, 2.1 and 2.2 as steps side by side
with each step's time and memory recorded (86 minutes, machine peak 33.15 GiB, signoff-10; 71 minutes beside CI with
the frame windows in a lane of their own, signoff-11).

Open:
- The proof's second bad input: the 2.2 netlist with the new gate's `A1` and `B1` exchanged gave no verdict from the
  proof within its budget (INCONCLUSIVE, run eco2-1), because the lock logic is reached from reset only through an
  AHB write, a dump and an update. It stays as `make equivalence-case-gate-2.2`, outside CI and `make signoff`, and
  the netlist bench (`make eco-netlist-bench-cases`) finds it. The first bad input, release 2.1's netlist, is found
  different at the ID bit, not at the lock. The lock difference itself is shown by simulation only: the bench on the
  copy without the RTL line and on the exchanged netlist.
- The bench never takes a loop-state capture in the cycle of an update, and a disabled channel whose unwrap flags a
  slip cannot occur, so neither case of the rule is simulated (doc/verification.rst).
- Two of the kit's global density rules fail on the block alone and stand in `signoff/pending` for 2.1 and 2.2:
  Activ at 33.66% against 35% (AFil.g), a base layer that a metal-only release keeps, and TopMetal2 at 0% against 25%
  (TM2.c), which the top level routes and fills (doc/integration.rst, "Fill and density").
- The lowest 800 um windows of Metal4 (26.45%) and Metal5 (25.92% in 2.2, 25.94% in 2.1), over the hub, stay below the
  plan's aim of 27% and above the rule's 25%.
- The sign-off's extraction leaves fill out, so the sign-off's timing and power of 2.1 and 2.2 are those of the block
  without fill. The figures with fill come from the flow's own extraction with the fill as grounded metal, which the
  extractor cannot float, so they are pessimistic for setup, and hold is also timed with fill on the clock nets only.
- `signoff/pending` lists the hand-off check's slow-corner hold difference between the hand-off SDC's OpenSTA session
  and the flow's timer (6 ps on 2.0; on 2.2 +0.3197 ns against the flow's +0.298 ns with fill). The cause is named
  there: the two timers treat an output delay's `-reference_pin` differently for hold. The binding hold at the fast
  corner agrees to 1 ps.
- The sign-off's frozen check counts 10 rerouted nets on 2.2, and the comparison of the DEF's wires finds 9; the
  difference was not looked into.
- Between dumps the clock tree draws 3.52 mW, nearly twice the plan's estimate, because the free trunk still reaches
  the port stages, the bridge, the SRAMs and the 120 finer gates (doc/plan.rst, "Clock gating").
- Gates at the root cost setup: +0.620 ns against 1.1's +0.712 ns, since paths between units share only the trunk.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Mutants: three of the 2.0 draw survive with no port-visible effect (doc/verification.rst). In signoff-9 and the 2.1
  release run one of 20 control mutants also survived (`w0_valid` inverted in the loop filter's clock enable); the
  gating check's bad input stands for it. On this machine the sign-offs of 2.0, 2.1 and 2.2 in signoff-10 caught 20 of
  20 in control logic; why the two machines differ was not looked into.
- The lockstep bench compares RTL at zero delay; it cannot see a glitch on a gated clock, and the record ring never
  fills in it. It runs the committed RTL, not the 2.2 copy.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics, scaled
  per corner.
- `make signoff` took 86.4 minutes here in signoff-10 (commit 3b152be), with the nine power windows in one lane after
  the last sign-off. With the frame windows in a lane of their own (commit e82bf82), signoff-11 took 71.3 minutes
  beside CI, status 0, with the same outputs byte for byte (runs/signoff-11.rst). At the 2.1 times of the machine that
  cut release 2.1 that is about 150 minutes, inside three hours, but it was not run there.
- CI: `.ci/run` in a fresh clone of commit 442539e with an empty home folder ended with status 0 in 51 minutes on
  this machine, beside a whole `make signoff` run; it aims at 30 minutes and routes the block and both metal-only
  stages. On commit ed7f31e it took 64 minutes on the machine that cut release 2.1.
- In eco2-1 a whole sign-off of 2.2 beside the extra rules, two proofs and a power window was stopped by the kernel
  when memory ran out, and an earlier one failed on the peak bench's model (runs/eco2-1.rst); both were run again.

The figures in this file come from run eco2-1 (the working copy's build of commit bb7806c, whose outputs signoff-10
repeated byte for byte), signoff-10 (commit 3b152be) and release-2.2 (on signoff-10's build) for release 2.2, from
signoff-8 (commit 416eb21) and signoff-9 (commit ed7f31e), which gave the same outputs byte for byte, fill-2 (commit d4eb936, the same fill) and release-2.1 (on signoff-9's
build) for release 2.1, and for earlier releases from the runs that each row names.
