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
       TopMetal1, none on TopMetal2
   * - Timing
     - ``cpt_slow.lib``, ``cpt_fast.lib``
     - slow 1.08 V 125 C and fast 1.32 V -40 C, each written in a session with that corner alone, from an SDC without
       driving cells
   * - Netlist
     - ``cpt.v``
     - routed netlist with scan chains, clock tree and fill-free cells
   * - Parasitics
     - ``cpt_slow.spef``, ``cpt_fast.spef``
     - extracted from the routed layout
   * - Constraints
     - ``cpt_func.sdc``, ``cpt_shift.sdc``
     - the block's own modes, as in ``constraints/``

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

Timing
======

Port delays were budgeted from the mean clock arrival at the block's registers: correlator and carrier 3.1 ns, direct
tracker 3.8 ns, downlink 4.2 ns, AHB 9.0 ns on the 20 ns fabric clock. The Liberty views include the block's clock
insertion delay (about 2.2 ns at the slow corner to the registers), so the top's clock tree is balanced against them.
The two clocks are asynchronous; the AHB bridge inside the block is the only crossing. ``dl_ready`` and ``car_ready``
drive a small amount of logic before their registers (the output registers' load enables), which the budgets include.

Resets
======

Both resets are asynchronous in assertion and released through two-flop synchronizers inside the block. The
interface specification gives what each reset alone does at every port and when the first transfer may follow.
