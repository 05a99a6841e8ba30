=================
Integration notes
=================

``cpt`` is delivered as one flat hard macro. ``make views`` builds the views below from the routed database into
``build/flow/views/``; none of them is committed, and the run records in ``runs/`` name the layout they come from.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/flow/final/final.gds``
     - cells and SRAMs streamed from the kit's GDS; pins and labels on the kit's pin datatypes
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
       have one corner, so it serves both
   * - Constraints
     - ``cpt_func.sdc``, ``cpt_shift.sdc``
     - the block's modes in plain SDC, with every value resolved on the routed layout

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

The workload run of the testbench (``test=workload``, mode ``func``, the typical corner at 1.20 V and 25 C, clocks at
their specified periods, 47,973 ns) gives 124.2 mW in the sign-off run of runs/signoff-3.rst.

.. list-table:: Power on the workload run (mW)
   :header-rows: 1

   * - Part
     - Power
   * - SRAM macros
     - 46.6
   * - flip-flops and latches
     - 46.2
   * - clock tree
     - 15.1
   * - combinational logic
     - 16.3
   * - total (internal 98.6, switching 25.6, leakage 0.02)
     - 124.2

The activity comes from a zero-delay simulation, so glitch power is not included.

Clocks
======

The clocks reach the registers with the insertion delays below, measured on the signed-off layout over every
flip-flop with the sign-off's parasitics (``make report-final``; doc/plan.rst gives min, max and skew). The Liberty views carry the insertion delay
of each clock pin, so the top's clock tree is balanced against them.

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_core``
     - 1.836
     - 0.810
   * - ``clk_fabric``
     - 0.360
     - 0.175

Timing model
============

The two Liberty views model the block as one cell in mode ``func``. Each input that reaches a register has setup and
hold arcs against its clock, each output has clock-to-output arcs (the earliest in the arcs with an ``sdf_cond``, the
latest in the others), and each clock pin has a least and a most clock tree path, the insertion delay. The tables run
over the clock and data transitions and over the output load. The setup and hold arcs already hold the block's 5%
derates, early and late, and the clock-to-output arcs and insertion delays hold none. The top level must therefore
derate the model's delay arcs like those of its own cells and leave the check arcs as they are. It then sees the
block's flat timing with OCV at every port. The run records views-1 (an earlier layout) and release-1.0 (the released
one) compare both views port by port with flat timing on the routed SPEF.

.. list-table:: Insertion delays of the released layout's models, from the clock port, ideal edge, no derate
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

The least figure is the earliest clock pin inside the block, the most figure the one that the top's tree is balanced
against. The models and ``cpt.spef`` carry the flow's nominal extraction, so their insertion delays lie below the
sign-off figures of `Clocks`_, which the sign-off's maximum RC gives at the slow corner. The mean register arrival
that the port budgets count from is not in the model. It stands in the hand-off constraints.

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

Both resets are asynchronous in assertion and released through two-flop synchronizers inside the block, so either
may be asserted and released in any order and at any time. After a core reset the block leaves reset at the second
rising edge of ``clk_core`` after ``rst_core_n`` rises; ``corr_ready``, ``dir_ready``, ``car_valid`` and ``dl_valid``
stay low until then, and AHB transfers are answered with ERROR until the released core reset has crossed into the
fabric domain, so software polls ``ID`` until it reads back OKAY. After a fabric reset the AHB slave leaves reset at
the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises; ``hreadyout`` is high until then, and a
transfer whose address phase is sampled at the third rising edge or later is served. A fabric reset alone leaves
tracking, the downlink and a pending loop-state commit running. The interface specification gives each reset's effect
at every port.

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
