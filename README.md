# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout](runs/layout.png)

**Release 1.0** (commit f93c193). **Status: signed off.** The whole sign-off run `make signoff` on a fresh clone of commit
180a9ad, with an empty build folder and an empty home folder, ended `SIGNOFF PASS` (runs/signoff-3.rst), and so did
a release run (`signoff run signoff/cpt.toml --release`) on the layout that it built. `signoff/pending` is empty. The
release commit differs from 180a9ad in documents, run records, tool notes and the GDS writer, which no longer stamps
write times into the file. The release run and a clean rebuild by `make signoff` from a fresh clone of the release
commit, with the views' sizes and checksums, are recorded after that commit in runs/release-1.0.rst: both ended
`SIGNOFF PASS` with the figures below. The rebuilt views equal those of signoff-3 byte for byte, except the GDS, which
signoff-3's writer still stamped with write times; the GDS of two builds of the release is the same file.

## Targets and results

Figures from the sign-off run signoff-3 (commit 180a9ad) and, where the last column says so, from `make report-final`
on the same layout with the parasitics that run extracted, or from the testbench.

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), OCV 5% | 7.6368 ns, setup uncertainty 0.23 ns | setup slack +0.712 ns | signoff-3 |
| Fabric clock, slow corner | 20 ns, setup uncertainty 0.40 ns | setup slack +8.478 ns | report-final |
| Clock crossing (AHB bridge) | one core period, 7.6368 ns | +5.906 ns core to fabric, +6.429 ns fabric to core | report-final |
| Hold, fast corner (1.32 V, -40 C) | not negative, uncertainty 0.05 ns | +0.034 ns | signoff-3 |
| Scan shift | 25 MHz | setup +5.906 ns (the bridge bound; shift paths have more), hold +0.034 ns; 16 chains shift their full length | signoff-3, `make check-scan` |
| Port budgets | 3.1 / 3.8 / 4.2 / 9.0 ns from the mean clock arrival | met; port skew 0.115 ns | signoff-3 |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 (epoch_cycles 384, lanes 4) | bench run `workload` |
| Carrier latency | at most 25 cycles | 18 cycles | bench run `workload` |
| Static IR drop | at most 2.5% per rail | 0.082% (block alone, ideal supply at its TopMetal1 pins) | signoff-3 |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner; 4,372,000 to 4,373,000 um2 | 2559.36 x 1708.56 um, 4,372,820 um2 | signoff-3 goals |
| Utilization at placement start | 62% | 61.9% of the frozen cell area | runs/place-1.rst |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | met | signoff-3 routing check, `make check-abstract` |
| Cells | about 115,000 (estimate) | 89,263 synthesized, 102,934 routed | signoff-3 |
| Clock insertion delay, `clk_core` | | mean 1.836 ns slow, 0.810 ns fast; skew 0.236 / 0.156 ns | report-final |
| Clock insertion delay, `clk_fabric` | | mean 0.360 ns slow, 0.175 ns fast; skew 0.013 / 0.018 ns | report-final |
| Register file | area and worst read-path slack at both corners | see below | report-final |
| Power | | 124.2 mW on the workload run | signoff-3 |

Register file (`u_loop_state`), from `make report-final` on the signed-off layout: 245,699 um2 placed.

| Read port | Setup, slow | Hold, fast |
| --- | --- | --- |
| R0, residual phase to the input sequencer | +3.327 ns | +0.407 ns |
| R1, loop filter | +3.856 ns | +0.321 ns |
| R2, unwrap | +3.562 ns | +0.360 ns |
| R3, capture for software | +4.642 ns | +0.162 ns |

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
session per mode and corner) and the abstract check. Each own check is also run on a kept bad input and must fail
there.

Other targets: `make bench` (the testbench in the simulator), `make synth`, `floorplan`, `place`, `cts`, `route`,
`gds`, `views`, `equivalence`, `check-handoff`, `check-abstract`, `compare-models` (the timing models against flat
timing), `report-regfile`, `report-final` (worst paths, clock arrivals, SRAM reads and register file of the layout
that the last sign-off run judged, on that run's parasitics), and `make signoff`, which deletes the flow's results,
rebuilds everything to GDS and views, runs the own checks, the whole sign-off and `report-final`
(`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`).

## RTL freeze

The RTL was frozen at commit 7db1b59. The synthesized cell area at freeze, 1,395,905 um2, is fixed in
`flow/settings.tcl`, and with the 1,149,174 um2 of macros at 62% it gives the die of 2559.36 x 1708.56 um with the
300 x 300 um keep-out, which the specification's limits now hold as a goal. One change followed, at commit c4af516:
two array reads that could index past the end in unreachable states were bounded, so that the equivalence proof
needs no freedom on the RTL's unknown values. Synthesis then gave 89,271 cells against 88,808; the outline stayed.

## Closed and open

Closed: the full-size RTL and testbench, with every case of the design review covered (doc/design_review.rst);
synthesis, scan, floorplan, grid, placement, clock tree, routing, GDS and views; the whole sign-off (SIGNOFF PASS,
signoff-3); the hand-off constraints, abstract and timing models checked against the layout (runs/views-1.rst,
`make check-handoff`, `make check-abstract`); the equivalence proof with the RTL's unknown values free.

Open, none of them a sign-off failure (`signoff/pending` is empty):
- The sign-off ran the kit's main DRC rules, not its extra rules or density; a release run leaves the extra rules
  out above 10,000 cells.
- The IR figure assumes an ideal supply at every TopMetal1 pin of the block; the top level's drop adds to it.
- Three mutants of the sign-off draw survive with no port-visible effect, worked through in doc/verification.rst.
  The bridge's payload-address mutant is not caught by the `ahb_pipeline` run that was added for it, because the
  payload register loads the slave's own request address, which does not change while a request stands.
- 1,760 of 44,137 compare points of the sign-off's RTL check rest on 20,000 random cycles, not on proof (the
  CORDIC's pipeline registers among them).
- Fast-corner hold is +0.034 ns, on scan links in the aiding table where the capture clock arrives 0.17 ns late.
- No top level has placed or routed to the abstract yet, so pin access through its openings is untested.
- The extraction rules have one corner, so the hand-off SPEF and both timing models use the same parasitics.
