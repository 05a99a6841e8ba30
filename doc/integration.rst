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

The macro keeps its drawn orientation or its mirror about the vertical axis, so that its supply stripes stay
vertical. The 300 x 300 um keep-out at the northeast corner is reserved for the SoC's process and total-dose monitor;
the block draws nothing there. The correlator bank sits to the west, the direct tracker to the south and the payload
data handler to the east.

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

``VDD`` and ``VSS`` are TopMetal1 stripes across the core; the top level connects to them from TopMetal2. The block
uses Metal1 to Metal5 for signals and draws nothing on TopMetal2. The specification's static IR drop limit of 2.5% per
rail covers the chip, so the top level's own drop from the bumps to the block's stripes adds to the block's measured
drop (see the sign-off record in ``runs/``), and the top's budget must leave room for it.

Timing model
============

The two Liberty views model the block as one cell in mode ``func``. Each input that reaches a register has setup and
hold arcs against its clock, each output has clock-to-output arcs (the earliest in the arcs with an ``sdf_cond``, the
latest in the others), and each clock pin has a least and a most clock tree path, the insertion delay. The tables run
over the clock and data transitions and over the output load. The setup and hold arcs already hold the block's 5%
derates, early and late, and the clock-to-output arcs and insertion delays hold none. The top level must therefore
derate the model's delay arcs like those of its own cells and leave the check arcs as they are. It then sees the
block's flat timing with OCV at every port. The run record views-1 compares both views port by port with flat timing
on the routed SPEF.

.. list-table:: Insertion delays from the clock port, ideal edge, no derate
   :header-rows: 1

   * - Clock
     - Slow, least
     - Slow, most
     - Fast, least
     - Fast, most
   * - ``clk_core``
     - 1.341 ns
     - 2.586 ns
     - 0.570 ns
     - 1.096 ns
   * - ``clk_fabric``
     - 0.227 ns
     - 0.235 ns
     - 0.108 ns
     - 0.112 ns

The least ``clk_core`` figure is that of the SRAM clock pins, which the tree drives about 1 ns ahead of the registers.
The top's tree is balanced against the most figure. The mean register arrival that the port budgets count from is not
in the model. It stands in the hand-off constraints.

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

.. list-table:: Reference registers of the current layout
   :header-rows: 1

   * - Clock
     - Register clock pin
     - Mean arrival, slow / fast
     - Distance from the mean, slow / fast
   * - ``clk_core``
     - ``u_unwrap_unit.running[15]$_DFFE_PP_/CLK``
     - 2.5470 / 1.0788 ns
     - 0.0003 / 0.0002 ns
   * - ``clk_fabric``
     - ``u_bridge.payload_wdata[11]$_DFFE_PP_/CLK``
     - 0.3878 / 0.1673 ns
     - 0.0003 / 0.0003 ns

Port budgets were set from that mean: correlator and carrier 3.1 ns, direct tracker 3.8 ns, downlink 4.2 ns and AHB
9.0 ns on the 20 ns fabric clock, with a minimum of 0. In mode ``shift`` every port has 0 to 10 ns. ``dl_ready`` and
``car_ready`` drive a small amount of logic before their registers (the output registers' load enables), which the
budgets include. The two clocks are asynchronous. The AHB bridge inside the block is the only crossing.

``make check-handoff`` reads the routed netlist, ``cpt.spef``, the kit's Liberty of one corner and one hand-off file in
a fresh OpenSTA session for each mode and corner. It fails on any warning or error, on a line that is not plain SDC,
and on a worst setup or hold slack more than 1 ps from the flow's final report. ``make check-handoff-cases`` shows it
failing on the bad inputs in ``tests/cases/``. On the current layout the check fails on two figures, fast setup in
``func`` and fast hold in ``shift``, by 19 and 18 ps. The flow's final report counts its port delays from reference
registers that were picked before the routed parasitics were read, and the hand-off files are the ones that hold for
the routed layout (run record views-1).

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

Both resets are asynchronous in assertion and released through two-flop synchronizers inside the block. The
interface specification gives what each reset alone does at every port and when the first transfer may follow.
