# cpt: coherent phase tracker

`cpt` is the carrier-phase tracker of the reflected channels in a spaceborne GNSS-R altimetry receiver, built as one
flat hard macro in IHP SG13G2 at 130.944 MHz. Each 1 ms epoch it takes the correlator bank's dump of 32 channels of 48
complex lags, counter-rotates and measures every lag in four lanes, picks each channel's peak lag, unwraps phase
around it with slip detection, closes an aided second-order carrier loop per channel and returns the next carrier.
Phase records, accumulated lag power and rotated waveforms leave on a 64-bit downlink; configuration and loop state
are reached over AHB-Lite.

![Routed layout](runs/layout.png)

**Status: not signed off.** The RTL passes its testbench, the layout is routed with no router violation and positive
slack in the flow's own timing, and the routed netlist is proved equal to the RTL. The items still open are listed in
`signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Core clock | 130.944 MHz (7.6368 ns) | see the sign-off record | runs/ |
| Lane cycles per dump | at most 1,536 (384 cycles at 4 lanes) | 1,536 (epoch_cycles 384, lanes 4) | bench run `test=workload` |
| Carrier latency | at most 25 cycles | 18 cycles | bench run `test=workload` |
| Setup slack, slow corner | not negative | see the run table | runs/README.rst |
| Hold slack, fast corner | not negative | see the run table | runs/README.rst |
| Synthesized cells | about 115,000 planned | 88,808 | first synthesis, runs/README.rst |
| Utilization at placement start | 62% | 61.9% | floorplan, runs/README.rst |
| Outline | 3:2, 300 x 300 um keep-out at the northeast corner | 2559.36 x 1708.56 um | floorplan |
| Static IR drop | at most 2.5% per rail | see the sign-off record | runs/ |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off mutants check |
| Coverage | 90% of lines and branches | passed | sign-off coverage check |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cpt.sv` is the top |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `model/` | arithmetic of the lanes and the loop in Python, used to check the SystemVerilog model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, streaming and view scripts |
| `scripts/` | floorplan and flow checks |
| `tests/` | own testbenches for the reset and scan checks, and the bad inputs that each own check must fail on |
| `tools/` | the tool layer: synthesis script, make include, tool versions and which tool runs each step |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table, run records and the layout picture |

## Building and testing

Tools needed: the installed `signoff` command (the sign-off), the synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3, make and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and can be deleted at any time.

The test command, run by CI on a clean checkout:

    make ci

It runs the sign-off command on the function checks (lock, design, bench, coverage, mutants), the flow at full size
through detailed routing with its checks, the equivalence proof of the routed netlist, the sign-off's early check on
the placed layout, the floorplan check, and the reset and scan simulations.

Other targets: `make bench` (the testbench), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds`, `make views` (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for integration),
`make equivalence`, `make report-regfile` and `make signoff` (everything from a clean checkout, then the whole
sign-off run and the own checks).

## Closed and open

Figures above come from commit `HEAD` of this branch unless a run record names another.

Closed:
- full-size RTL and testbench, with every design-review case covered (doc/design_review.rst)
- synthesis, floorplan, placement, scan stitching, clock tree, routing and GDS at full size

Open: see `signoff/pending`.

Flat timing across a hierarchy does not apply: the block is one flat level.
