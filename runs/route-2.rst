=======
route-2
=======

The SRAM read registers were moved to the pin edge (commit after a61998f, flow/place.tcl): after the timing-driven
incremental placement, every flop that an SRAM output feeds is put just outside the macro halo in front of its pin,
and legalization then takes it to the nearest site. The script found and moved 214 of the 342 read registers; why it
did not find the other 128 at that point was not investigated, and a later repair put buffers in front of some of
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - slow setup WNS (ns)
     - +0.477
     - +0.646
   * - fast hold WNS (ns)
     - +0.071
     - +0.068
   * - slow hold WNS (ns)
     - +0.213
     - +0.148
   * - cells (fill excluded)
     - 101,842
     - 101,810
   * - cell area (um2)
     - 1,708,669
     - 1,716,103
   * - utilization
     - 69.5%
     - 69.7%
   * - router violations
     - 0
     - 0
   * - SRAM lead at the slow corner (ns)
     - 1.025 to 1.086
     - 0.956 to 1.101

The routed netlist was again proved equal to the RTL. The flow check passed (no router violation, no negative slack in
either mode at either corner). This layout is the one given to the first whole sign-off run (signoff-1).
