=================
Integration notes
=================

``cpt`` is delivered as one flat hard macro. Release 3.1 is the current one: release 3.0's speed grade of release
2.2's function, for a core clock of 147.312 MHz and also signed off at 130.944 MHz, with the AHB bridge's answer to a
transfer that meets a core reset mended. ``make fill views`` builds its layout and views into ``build/fill/final/`` and
``build/fill/views/``. None of them is committed, and the run records in ``runs/`` name the layout they come from.
Release 3.1 is a new full build in release 2.2's outline, keep-out and pins, so a top that was placed against releases
1.0 to 3.0 takes it without moving the block (``make check-pins`` compares every pin's name, direction, layer and
shape, and the size, with release 2.2's abstract). Release 3.0 is rebuilt by ``make signoff`` at commit a1b0dc1,
releases 2.0 to 2.2 at commit f980852 (their views by ``make views``, ``make fill views-2.1`` and ``make eco views-2.2``
there), and releases 1.0 and 1.1 at commit 14d3163.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/fill/final/final.gds``
     - cells and SRAMs streamed from the kit's GDS; pins and labels on the kit's pin datatypes; the metal fill on
       datatype 22 in the top cell
   * - Abstract
     - ``cpt.lef``
     - 2559.36 x 1708.56 um, CLASS BLOCK; the OVERLAP shape is the die less the keep-out; obstructions on Metal1 to
       TopMetal1 with every pin left open, none on TopMetal2
   * - Timing
     - ``cpt_slow.lib``, ``cpt_fast.lib``
     - slow 1.08 V 125 C and fast 1.32 V -40 C, each written in a session with that corner alone, from an SDC without
       driving cells
   * - Netlist
     - ``cpt.v``
     - routed netlist with scan chains, clock tree and fill-free cells
   * - Parasitics
     - ``cpt.spef``
     - the routed layout's extraction, the one that the flow's final timing and the timing models read; its rules
       have one corner, so it serves both. It holds the fill as grounded metal (`Fill and density`_)
   * - Constraints
     - ``cpt_func.sdc``, ``cpt_func_130.sdc``, ``cpt_shift.sdc``
     - the block's modes in plain SDC, with every value resolved on the routed layout: ``func`` at 147.312 MHz and at
       130.944 MHz, and ``shift``

Release 3.1 against 3.0
=======================

Release 3.1 changes how the AHB side answers a transfer that meets a core reset, and nothing else of the function:

- ``ID`` reads 0x43505407.
- A transfer that meets a core reset is either carried out and answered as usual, or answered ERROR with nothing
  changed. Release 3.0 could answer ERROR to a write around a short core reset and carry it out after the reset.
  A transfer that the block had already passed to the core domain when the fabric side saw the reset is answered by
  the core domain, within a few ``clk_core`` cycles, so ``clk_core`` must run for at least 16 cycles after
  ``rst_core_n`` falls (`Resets`_). Each reset pin must stay low for at least 1 ns.
- The ports, their timing budgets in ns, the latencies in cycles, the record layout and the AHB map are 3.0's. The
  abstract keeps 2.2's outline, keep-out, pins, pin layers and pin shapes (``make check-pins``). The GDS, netlist, SPEF
  and both timing models are new files.

Release 3.0 against 2.2
=======================

Release 3.0 is a speed grade: the same function as release 2.2, built anew for a core clock of up to 147.312 MHz, and
signed off at 147.312 MHz (``signoff/cpt147.toml``) and at 130.944 MHz (``signoff/cpt.toml``). What an integrator sees
change from 2.2:

- ``ID`` reads 0x43505406. The lock rule, the record layout, the AHB map, the ports and their timing budgets in ns are
  as in 2.2.
- Every latency in cycles is 2.2's: the carrier leaves 18 cycles after the channel's last lag is accepted (122.2 ns at
  147.312 MHz, 137.5 ns at 130.944 MHz), a dump takes 384 cycles at four lanes, and the AHB side, which runs on
  ``clk_fabric``, is unchanged.
- The abstract keeps 2.2's outline, keep-out, pins, pin layers and pin shapes (``make check-pins``), so a top placed
  against 2.2 takes 3.0 in place. It differs from 2.2's LEF only in the pins' antenna figures, which follow the new
  netlist. The GDS, netlist, SPEF and both timing models are new files. The timing models are written for mode ``func``
  at 147.312 MHz, and ``cpt_func_130.sdc`` gives the constraints of the 130.944 MHz grade, which differ from
  ``cpt_func.sdc`` only in the core period and in the bridge's and the core reset's bounds of one core period.
- Power rises with the clock. `Power`_ gives the windows at both grades.
- The spare clusters are placed anew, and every spare cell of 3.0 is free (`Layout revision and spare cells`_).

Release 2.2 against 2.1
=======================

Release 2.2 changes one rule of the function and the layout revision, in metal only:

- ``ID`` reads 0x43505405.
- Lock follows doc/interface.rst, "Carrier loop": an update whose unwrap flags a slip clears lock, in the loop state
  (``LS_WORD2[14]``) and in the record (bit 44), however small the phase error. Software that read a record with a
  nonzero slip mask as locked under 2.1 reads it as unlocked under 2.2. Every other field, the record layout, the AHB
  map, the ports and their timing budgets are as in 2.1.
- The abstract (``cpt.lef``) is 2.1's and 2.0's byte for byte. The GDS differs from 2.1's only on Metal2 to Metal5 and
  Via1 to Via4 along about 1.2 mm of new wire, and in the fill beside it (``make eco-masks``). The netlist, the SPEF,
  both timing models and both SDC files are new files, because the netlist has the two spares wired in and the
  extraction sees the new wires. No number in the two timing models' tables moves by more than 0.0013 at the slow
corner or 0.0003 at the fast corner against 2.1's (ns for delays and slews), since the change has no path to a port
but through the loop state and the records.

Placement at the top
====================

The macro is placed in its drawn orientation (N, R0) only. Every other orientation moves an interface or the keep-out
off the side that the specification gives it: a mirror about the vertical axis puts the keep-out in the northwest
corner and the correlator pins on the east edge, a mirror about the horizontal axis puts the keep-out in the southeast
corner and the direct tracker's pins on the north edge, and a turn by 90 degrees also lays the supply stripes
horizontally. The 300 x 300 um keep-out at the northeast corner is reserved for the SoC's process and total-dose
monitor; the block draws nothing there. The correlator bank sits to the west, the direct tracker to the south and the
payload data handler to the east.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge and layer
   * - ``corr_*``, ``car_*``
     - west, Metal3; slot s of ``corr_data`` at the height of lane s, the carrier at mid-height
   * - ``dir_*``
     - south, Metal4, east of ``u_wave1``
   * - ``dl_*``, ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
     - east, Metal3, between ``u_records`` and the keep-out
   * - ``clk_core``, ``rst_core_n``, ``scan_*``
     - south, Metal4

Supplies and grid
=================

``VDD`` and ``VSS`` are vertical TopMetal1 stripes, 3.2 um wide, across the core: 50 pin shapes for each net, one
pair every 50.4 um. The block uses Metal1 to Metal5 for signals and draws nothing on TopMetal2. The top level connects
every TopMetal1 stripe of the block from TopMetal2, with vias on every stripe at a pitch no coarser than that of its
own TopMetal2 grid, because the block's drop figure assumes an ideal supply at each of those pin shapes. The sign-off
run of runs/signoff-3.rst measured a static drop of 0.071% on ``VDD`` and 0.082% on ``VSS`` (0.98 mV) on the workload
run, which is the block's share of the specification's 2.5% per rail; the top level's drop from the bumps to the
stripes adds to it.

Power
=====

Power comes from the sign-off's power check (mode ``func``, the typical corner at 1.20 V and 25 C, clocks at their
specified periods, activity of a zero-delay simulation of the final netlist, so glitch power is not included). On the
whole workload run, whose 12 dumps come back to back so that the lanes work for most of it, release 3.1 draws
124.5 mW at 147.312 MHz and 112.4 mW at 130.944 MHz (release 3.0: 124.2 and 112.1 mW; release 2.0: 113.0 mW). In flight the lanes work 384 cycles of a
1 ms epoch, so the block's power is given by windows of the bench runs, each a configuration of its own that adds a
``[power]`` window: ``signoff/cpt147_power_*.toml`` at 147.312 MHz, whose workloads run the bench at 6.7883 ns, and
``signoff/cpt_power_*.toml`` at 130.944 MHz (``make -j 3 power-windows``, output in ``build/signoff-power147-WINDOW``
and ``build/signoff-power-WINDOW``). At 6.7883 ns the start-up's AHB accesses, which run on the 20 ns fabric clock,
take more core cycles, so the dumps start 35 cycles later and the speed grade's windows are placed on the same events.

.. list-table:: Power in windows of the bench runs, release 3.1 at 147.312 MHz (at 130.944 MHz in brackets), mW (signoff-19)
   :header-rows: 1

   * - Window
     - Run and time (ns) at 147.312 MHz
     - Macros
     - Flip-flops
     - Clock tree and gates
     - Combinational
     - Total
   * - dumps
     - ``test=workload``, 5,024.9 to 31,159.3
     - 74.44 (66.17)
     - 51.89 (46.16)
     - 19.80 (17.61)
     - 25.24 (22.44)
     - 171.37 (152.38)
   * - between dumps
     - ``test=power``, 24,520 to 30,741
     - 0.79 (0.70)
     - 2.68 (2.41)
     - 3.78 (3.37)
     - 0.01 (0.01)
     - 7.26 (6.49)
   * - power frame
     - ``test=workload``, 33,928.9 to 39,040.3
     - 11.35 (10.09)
     - 7.62 (6.80)
     - 5.68 (5.06)
     - 1.47 (1.31)
     - 26.11 (23.25)

The dump window runs from the first beat of the second dump to that of the twelfth. It holds ten dumps of 385 cycles,
because the testbench leaves one cycle between dumps, and each carries the loop updates, carriers, aiding transfers and
record frame of one epoch. The two power frames that the next dump truncates are sent inside it as filler. The window
between dumps lies in the 1,000-cycle gap that the power run leaves after its third dump, once that dump's record frame
has been sent; no port transfer and no AHB access happens in it. There every unit's clock gate and every SRAM read
gate is closed (``make gating``, doc/verification.rst), and the power is that of the free-running part of the clock
tree, the 484 flip-flops that stay on the free clock (the correlator and direct-tracker port stages, the configuration
samples, the bridge, the AHB slave and the reset synchronizers; doc/plan.rst, "Clock gating"), the 142 gates' own
clock pins and the SRAM macros' idle clock pins.

At a 1 ms epoch the lanes work d = 384 / 147,312 = 0.261% of the cycles at 147.312 MHz (384 / 130,944 = 0.293% at
130.944 MHz), and the average power is

::

    P = d x P_dumps + (1 - d) x P_between = 0.00261 x 171.37 + 0.99739 x 7.26 = 7.69 mW   (147.312 MHz)
    P = 0.00293 x 152.38 + 0.99707 x 6.49 = 6.92 mW                                     (130.944 MHz)

against 7.67 and 6.91 mW for release 3.0, 7.06 mW for release 2.0 and 37.0 mW for releases 1.0 and 1.1. The project's target is at most 12 mW, held by two goals of the window
configurations: at most 159.5 mW over dumps (1.1's figure) and at most 11.56 mW between them at 130.944 MHz, and at
147.312 MHz the dumps goal scaled by the clock ratio, 179.4 mW, with 11.56 mW between dumps, which together give
12 mW at most. The work that every epoch adds outside the lanes (32 loop updates with their carriers and
aiding, and one record frame) is counted with the dumps. In release 2.0 a complete power frame added 17.0 mW above the idle level for
its 770 cycles, so power frames every N epochs add 0.100 / N mW more; waveform frames, sent only on request, were not
measured. Over dumps the gated tree costs more clock power than release 1.1's, since the inverter chains that balance
the gates' subtrees switch with them, and the flip-flops cost less, since the units' registers stop between channels.

Clocks
======

The clocks reach the registers with the insertion delays below, measured on the signed-off layout over every
flip-flop with the sign-off's parasitics (``make report-final``; doc/plan.rst gives min, max and skew). The Liberty views carry the insertion delay
of each clock pin, so the top's clock tree is balanced against them.

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C), 1.0 / 1.1 / 2.0 / 3.0 / 3.1
     - Fast (1.32 V, -40 C), 1.0 / 1.1 / 2.0 / 3.0 / 3.1
   * - ``clk_core``
     - 1.836 / 1.837 / 1.839 / 2.248 / 2.069
     - 0.810 / 0.810 / 0.855 / 1.001 / 0.942
   * - ``clk_fabric``
     - 0.360 / 0.359 / 0.374 / 0.355 / 0.348
     - 0.175 / 0.175 / 0.180 / 0.173 / 0.166

The 3.1 figures come from ``make report-final-fill`` in signoff-19 on the sign-off's parasitics, over 13,763
``clk_core`` registers: skew 0.219 ns at slow and 0.147 ns at fast. Its tree stage raised the register groups' target
by 0.39 ns so that the SRAM macros of the north row keep their lead of 1 ns (doc/plan.rst, "Clock tree"), and the SRAM
clock pins lie 1.03 to 1.46 ns ahead of the register mean at slow on the flow's extraction. The 3.0 figures come from
``make report-final-fill`` in signoff-15 on the sign-off's parasitics, over 13,763
``clk_core`` registers (the 72 spare flops have their clock pins tied low): skew 0.342 ns at slow and 0.181 ns at fast,
SRAM clock pins 1.10 to 1.44 ns ahead of the register mean at slow. The tree of 3.0 is 0.41 ns longer at slow than
2.0's, and the Liberty views carry the new insertion delays. What was read of the cause: the tree stage pads every
gated group with inverter pairs to the latest one (up to 15 pairs in 3.0, the latest group being ``g_lane[1]``'s unit
gate), and the register mean of 3.0 rose from 1.791 ns on the tree stage's placement estimate to 2.190 ns on the
routed extraction (``build/flow/cts/cts.log``, ``build/flow/reports/clock_tree.txt``). 2.0's tree-stage log was not
kept, so the two trees were not compared stage by stage. The 2.0 figures come from
``make report-final`` in signoff-6 (runs/signoff-6.rst), with skew 0.258 ns at slow and 0.229 ns at fast, and the 1.1
figures from the ECO layout (runs/signoff-5.rst).

Timing model
============

The two Liberty views model the block as one cell in mode ``func``. Each input that reaches a register has setup and
hold arcs against its clock, each output has clock-to-output arcs (the earliest in the arcs with an ``sdf_cond``, the
latest in the others), and each clock pin has a least and a most clock tree path, the insertion delay. The tables run
over the clock and data transitions and over the output load. The setup and hold arcs already hold the block's 5%
derates, early and late, and the clock-to-output arcs and insertion delays hold none. The top level must therefore
derate the model's delay arcs like those of its own cells and leave the check arcs as they are. It then sees the
block's flat timing with OCV at every port. The run records views-1 (an earlier layout) and release-1.0 (the released
one) compare both views port by port with flat timing on the routed SPEF. For release 2.0, ``make compare-models``
ran in signoff-6 and passed, with its table in that build's ``build/checks/models/table.rst``; the insertion delays
below are release 1.0's, and the 2.0 register arrivals are in `Clocks`_.

.. list-table:: Insertion delays of the 1.0 models, from the clock port, ideal edge, no derate
   :header-rows: 1

   * - Clock
     - Slow, least
     - Slow, most
     - Fast, least
     - Fast, most
   * - ``clk_core``
     - 0.425 ns
     - 1.694 ns
     - 0.198 ns
     - 0.751 ns
   * - ``clk_fabric``
     - 0.273 ns
     - 0.281 ns
     - 0.129 ns
     - 0.133 ns

The 1.1 models (``make eco-views`` at commit 14d3163, runs/signoff-5.rst) gave the same figures to the picosecond but one: the most
insertion of ``clk_core`` at the slow corner is 1.697 ns against 1.694 ns, from wires that the ECO's router moved
beside the clock tree. The least figure is the earliest clock pin inside the block, the most figure the one that the
top's tree is balanced against. The models and ``cpt.spef`` carry the flow's nominal extraction, so their insertion delays lie below the
sign-off figures of `Clocks`_, which the sign-off's maximum RC gives at the slow corner. The mean register arrival
that the port budgets count from is not in the model. It stands in the hand-off constraints.

Release 2.1's models and ``cpt.spef`` come from the extraction with the fill as grounded metal, which the sign-off
does not read, so they carry the fill's capacitance that the block's sign-off leaves out. ``make compare-models-2.1``
compares them with flat timing on that same SPEF.

The model leaves out:

- every path inside the block, register to register and through the SRAMs, which the block's own sign-off covers;
- the bridge between ``clk_core`` and ``clk_fabric``, whose bound of one core period has no arc, so that the top sees
  no path between the two clocks through the block;
- mode ``shift``. ``scan_in``, ``scan_en`` and ``scan_mode`` have no arc, and the arcs to ``scan_out`` are those of
  ``func``, where the last register of each chain drives it as in shift. The top times scan with the netlist and
  ``cpt_shift.sdc``;
- the reset inputs' bound. ``rst_core_n`` and ``rst_fabric_n`` appear as setup checks of the release against their
  clocks, while the block bounds each by one period without clock latency and with no hold check, as
  ``cpt_func.sdc`` gives;
- the inputs that the logic never reads (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``,
  ``ahb_hmastlock``), which have pins but no arcs.

Exceptions given with ``-to`` or ``-through`` are not carried into the model, so ``scan_out`` keeps its arcs although
``func`` does not time it.

Hand-off constraints
====================

``cpt_func.sdc`` and ``cpt_shift.sdc`` hold the block's modes as the top level must time it: clocks, uncertainty,
derates, case analysis, driving cells and loads, port delays, and each exception with the reason that the block's own
constraints give. They are plain SDC, with no variable, procedure or sourced file. They are written by ``make views``
from the routed layout and belong to that layout alone.

Port delays count from the mean clock arrival at the block's registers. In the hand-off files that mean is resolved to
one register's clock pin, given with ``-reference_pin``: the register nearest the mean at both corners, taken with the
parasitics and the driving cell of the clock port. A comment above the port delays gives each clock's mean and the
register's distance from it.

.. list-table:: Reference registers of the released layout
   :header-rows: 1

   * - Clock
     - Register clock pin
     - Mean arrival, slow / fast
     - Distance from the mean, slow / fast
   * - ``clk_core``
     - ``u_unwrap_unit.context_threshold[1][2]$_DFFE_PP_/CLK``
     - 1.6906 / 0.7494 ns
     - 0.0002 / 0.0001 ns
   * - ``clk_fabric``
     - ``u_ahb.request_addr[2]$_DFFE_PP0P_/CLK``
     - 0.3353 / 0.1530 ns
     - 0.0004 / 0.0007 ns

Port budgets were set from that mean: correlator and carrier 3.1 ns, direct tracker 3.8 ns, downlink 4.2 ns and AHB
9.0 ns on the 20 ns fabric clock, with a minimum of 0. In mode ``shift`` every port has 0 to 10 ns. ``dl_ready`` and
``car_ready`` drive a small amount of logic before their registers (the output registers' load enables), which the
budgets include. The two clocks are asynchronous. The AHB bridge inside the block is the only crossing.

``make check-handoff`` reads the routed netlist, ``cpt.spef``, the kit's Liberty of one corner and one hand-off file in
a fresh OpenSTA session for each mode and corner. It fails on any warning or error, on a line that is not plain SDC,
and on a worst setup or hold slack more than 1 ps from the flow's final report. ``make check-handoff-cases`` shows it
failing on the bad inputs in ``tests/cases/``. On the released layout it passes on all eight figures (run record
release-1.0). On the layout of views-1 it failed on two of them, because the flow's final report then read the
constraints before the routed parasitics and counted its port delays from other reference registers; the final
timing now has a session of its own that reads the parasitics first.

On releases 2.0 and 2.1 the check differs from the flow by 6 ps on slow-corner hold, which ``signoff/pending`` lists
with its cause. The layout tool's timer and OpenSTA read an output delay given with ``-reference_pin`` differently in
a hold check: the first takes the reference register's clock as a capture clock, with the late derate and credit for
the common clock path, and OpenSTA takes its early arrival with no credit. On 2.0, ``dl_data[10]`` has +0.3010 ns of
slow-corner hold in the flow and +0.4508 ns in the hand-off SDC's OpenSTA session, so OpenSTA's worst there is another
path. A top timed in OpenSTA therefore reads the block's output ports' hold about 0.15 ns more optimistically than the
block's flow does; the fast-corner hold that binds agrees to 1 ps.

Abstract
========

``cpt.lef`` is the block's abstract for placement and routing at the top. ``make check-abstract`` holds it to the
netlist, the pin plan and the GDS, and passes on the current layout:

- 473 signal pins with the names and directions of the netlist's ports, ``clk_core`` and ``clk_fabric`` with USE
  CLOCK and the others with USE SIGNAL;
- each signal pin at the die edge and on the layer that `Placement at the top`_ gives;
- ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) as 51 TopMetal1 stripes each;
- obstructions over the whole block on Metal1 to TopMetal1, less each pin shape grown by one routing pitch of its
  layer (0.42 um on Metal3, 0.48 um on Metal4, 2.28 um on TopMetal1), so that the top reaches every pin on its own
  layer;
- nothing on TopMetal2, in the abstract or in the GDS;
- an OVERLAP shape that is the die less the 300 x 300 um keep-out, and no pin or obstruction in the keep-out;
- a size of 2559.36 x 1708.56 um at origin 0 0, equal to the GDS's placement boundary.

The abstract writer left the clock pins as signals and covered every pin with its layer's obstruction. The views step
corrects both after it. ``make check-abstract-cases`` shows the check failing on the bad abstracts in
``tests/cases/``. No top level has yet placed or routed to the abstract.

Resets
======

Both resets are asynchronous in assertion and released through two-flop synchronizers inside the block, so either may
be asserted and released in any order, within the limits given at the end of this paragraph. After a core reset the
block leaves reset at the second rising edge of ``clk_core`` after ``rst_core_n`` rises; ``corr_ready``,
``dir_ready``, ``car_valid`` and ``dl_valid`` stay low until then, and AHB transfers are answered with ERROR until the
released core reset has crossed into the fabric domain, so software polls ``ID`` until it reads back OKAY. A transfer
that meets a core reset is either carried out and answered as usual or answered ERROR with nothing changed. After a
fabric reset the AHB slave leaves reset at the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises;
``hreadyout`` is high until then, and a transfer whose address phase is sampled at the third rising edge or later is
served. A fabric reset alone leaves tracking, the downlink and a pending loop-state commit running. The interface
specification gives each reset's effect at every port. The chip must keep ``clk_core`` running for at least 16 cycles
after it asserts ``rst_core_n``, because the block answers the transfers that it had already passed to the core domain
on that clock; stopped earlier, such a transfer holds the bus until the clock runs again. Each reset pin must stay low
for at least 1 ns, and at power-up and after scan shift both resets are asserted, with ``clk_core`` running for at
least three edges while ``rst_fabric_n`` is low.

Scan
====

Every flop is on one of 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk_core`` and hold 916 or 917 flops each; chain 15 is clocked by ``clk_fabric`` and holds 100. No chain crosses a
clock domain, so no lockup latch is needed. Shift runs at 25 MHz on both clocks, with ``scan_en`` and ``scan_mode``
both at 1. ``scan_en`` selects the scan input of every flop and opens every clock gate (the test input of
``sg13g2_slgcp_1``); ``scan_mode`` passes ``rst_core_n`` and ``rst_fabric_n`` straight to the flops' reset pins,
bypassing the synchronizers, so the tester controls the resets directly and must hold them high while shifting. The
shift constraints give every port an input and output budget of 10 ns of the 40 ns period, from the mean clock
arrival at the registers. In mode ``func`` both scan controls must be tied to 0, and ``scan_out`` is undefined.

SRAM test and delay inputs
==========================

The eight SRAM macros' BIST ports are tied off inside their wrappers (``A_BIST_EN`` and ``B_BIST_EN`` at 0, the other
BIST inputs at 0), and their ``A_DLY`` and ``B_DLY`` inputs are tied to 1, as the macro datasheet asks. None of them is
a port of the block, so the macros cannot be tested through BIST from the top level; scan covers the logic around
them but not the arrays.

Layout revision and spare cells
===============================

``ID[7:0]`` gives the layout revision (0x03 for release 2.0, 0x04 for release 2.1, 0x05 for release 2.2, 0x06 for
release 3.0, 0x07 for release 3.1). Each bit comes from its own pair of tie cells (``revision_high_N`` and ``revision_low_N``) through a mux
(``revision_mux_N``) in front of the response register, so a later revision changes only Metal1 to Metal3 and their
vias near the pair. The flow places them (doc/plan.rst, "Revision, spares and hold in the flow").

Release 3.1 carries 71 clusters of spare cells for later metal-only fixes, 1,278 cells in all, named
``spare_C_CELL_N``, with the count and mix derived by the flow from 3.1's 99,474 design cells. Each cluster holds three
``sg13g2_inv_1``, two ``sg13g2_a22oi_1``, one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``,
``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, one
``sg13g2_tiehi``, and four ``sg13g2_tielo`` that tie every input low. The clusters stand in proportion to the logic of
each of 8 x 6 tiles of the core, at the tile's cell centroid, and around the loop-state register file. Their outputs
are open, the spare flops' clocks are tied low and they are on no scan chain. To use a spare, disconnect its input
from the tie cell, connect it and its output by metal, and keep the cluster's other inputs tied.

Every one of 3.1's 994 spares (the logic cells, flops and ``tiehi`` of the 71 clusters) is free, beside the 284
``tielo`` cells that hold their inputs. ``make spare-inventory`` lists every cluster with its place, its free cells and
its used ones, and ``runs/spares-3.1.tsv`` is that list for release 3.1, from which the next change starts. Release
3.0 carried 72 clusters (``runs/spares-3.0.tsv``), all free. Releases 2.0 to 2.2 carried 70 clusters, of which 2.1 used one ``buf_4`` of cluster 58 and 2.2 an ``o21ai`` and an inverter of
cluster 59 (``runs/spares-2.2.tsv``).

Fill and density
================

Release 2.1 carries its own metal fill on Metal1 to Metal5 and TopMetal1 inside the outline (doc/plan.rst, "Metal
fill"). The fill is drawn on datatype 22 of each layer, connects to no net and floats. It stands in the database's
fill shapes, the DEF's FILLS section and the GDS, so ``final.def``, ``final.gds`` and the database of release 2.1 hold
the same 642,424 rectangles of fill. The fill keeps 0.42 um from every shape of its own layer, 2 um from clock wires on its
layer and 0.6 um beyond them on the layers above and below, 2 um and 1 um from the wires of 53 nets near a slew or
capacitance limit, 3 um from the die edge and from the keep-out, and stays off the SRAM macros below Metal5. Each
fill part is at least 1 um wide (5 um on TopMetal1) and 0.42 um (3 um) from every other part, and may be written as
several abutting rectangles that merge into it. Release 2.0 is delivered unfilled, as before.

.. list-table:: Density of the 2.0 and 2.1 GDS (%), the kit's density rules
   :header-rows: 1

   * - Layer
     - 2.0, global
     - 2.1, global
     - Global rule
     - 2.1, lowest and highest window over 64 chip offsets
     - Window rule
   * - Activ
     - 33.66
     - 33.66
     - 35 to 55
     - 28.86 to 38.12
     - 25 to 65
   * - GatPoly
     - 19.32
     - 19.32
     - at least 15
     -
     - none
   * - Metal1
     - 29.26
     - 46.42
     - 35 to 60
     - 40.74 to 49.18
     - 25 to 75
   * - Metal2
     - 17.36
     - 39.21
     - 35 to 60
     - 29.04 to 43.75
     - 25 to 75
   * - Metal3
     - 22.10
     - 39.44
     - 35 to 60
     - 28.97 to 45.99
     - 25 to 75
   * - Metal4
     - 20.76
     - 42.13
     - 35 to 60
     - 26.45 to 52.44
     - 25 to 75
   * - Metal5
     - 14.57
     - 49.22
     - 35 to 60
     - 25.94 to 63.80
     - 25 to 75
   * - TopMetal1
     - 11.95
     - 35.85
     - 25 to 70
     -
     - none
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     -
     - none

The global figures of 2.0 and 2.1 are the kit's density rules on each GDS (runs ``build/signoff-density`` and
``build/signoff-2.1-density``). The windows are ``make density-sweep`` on the 2.1 GDS: every 800 x 800 um window that
lies wholly inside the block, stepped by 400 um from each of 64 offsets (0 to 350 um in 50 um steps in x and y), so
that a chip whose window grid cuts the block at any of those offsets sees one of them. The lowest windows lie over the
hub: Metal5 at 25.94% and Metal4 at 26.45%, below the plan's aim of 27% and above the rule's 25%. A chip whose
windows over the hub must have more margin than that cannot get it from the block as delivered.

On the block alone, two of the kit's global rules still fail, both on layers that the block does not fill, and both
stand in ``signoff/pending``:

- Activ at 33.70% against 35% (AFil.g) in release 3.1's GDS (33.66% in 2.0 to 2.2, 33.64% in 3.0). Activ is a base
  layer that the cells draw, and the rows are full of cells. The chip needs about 56,800 um2 of Activ beyond 35% of its
  own area outside the block to make up the 1.30 points over the block's 4.37 mm2.
- TopMetal2 at 0% against 25% (TM2.c). TopMetal2 belongs to the top level, which routes and fills it over the block.

The chip draws no fill inside the block's outline on Metal1 to Metal5 or TopMetal1: the block's own fill covers those
layers, and the abstract obstructs them over the whole outline except the pins. The chip still must:

- fill TopMetal2 over the block and elsewhere to the chip's density rules;
- decide the fill of the 300 x 300 um keep-out at the northeast corner, which the block leaves empty on every layer and
  which the process and total-dose monitor owns;
- meet the global Activ rule with the rest of the chip, as above;
- run the kit's density rules on the merged chip GDS, since global densities average over the whole chip and its
  windows cross the block's edges.

The hand-off parasitics and timing models of release 2.1 come from the extraction with the fill as grounded metal
(`Timing model`_); the sign-off's own timing and power read the block without fill.
