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
flip-flop (``make report-final``; doc/plan.rst gives min, max and skew). The Liberty views carry the insertion delay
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

Timing
======

Port delays were budgeted from the mean clock arrival at the block's registers: correlator and carrier 3.1 ns, direct
tracker 3.8 ns, downlink 4.2 ns, AHB 9.0 ns on the 20 ns fabric clock. The Liberty views include the block's clock
insertion delay (see Clocks), so the top's clock tree is balanced against them.
The two clocks are asynchronous; the AHB bridge inside the block is the only crossing. ``dl_ready`` and ``car_ready``
drive a small amount of logic before their registers (the output registers' load enables), which the budgets include.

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
