=======
route-1
=======

The first clock tree, global and detailed route, GDS and hand-off views (commit a61998f).

Clock tree. Letting the tree builder turn a -1 ns latency on the SRAM clock pins into skew gave 3 to 4 ns of insertion
delay, 4,370 buffers and no early SRAMs, so that attempt was dropped. The flow now takes the SRAM clock pins off the
net before the tree is built, builds the register tree, and hangs each macro on a buffer at its pins fed from a tap of
the trunk, choosing the tap whose arrival is closest to the target. The buffer beside the tap matters: with a long wire
hung straight on the trunk, the whole register tree slowed by 0.3 ns. A buffer distance of 160 um gave 2.8 ns of
insertion delay and 400 um gave 1.8 ns.

.. list-table:: Clock arrivals after detailed route (ns)
   :header-rows: 1

   * - Corner
     - Registers min / mean / max
     - SRAM clock pins
     - SRAM lead on the mean
   * - slow
     - 2.179 / 2.285 / 2.387 (13,753 registers)
     - 1.199 to 1.260
     - 1.025 to 1.086
   * - fast
     - 0.946 / 0.988 / 1.024
     - 0.534 to 0.575
     - 0.413 to 0.453

.. list-table:: Slack by stage (ns; TNS 0 throughout)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - clock tree
     - +0.430
     - +0.192
     - +2.135
     - +0.050
   * - global route
     - +0.204
     - +0.182
     - +2.209
     - +0.045
   * - global route, repaired
     - +0.349
     - +0.219
     - +2.134
     - +0.077
   * - detailed route
     - +0.477
     - +0.213
     - +2.143
     - +0.071

Global route had no edge short of real tracks (2,590 edges exceed only the capacity derated by the layer
adjustments). The router started with 1,012 violations and had none from its sixth pass on. check_antennas found
none. 101,842 cells (fill excluded) and 69.5% utilization by the plan's formula. The sign-off command's slack and
electrical checks alone passed on this layout (func setup +0.360 ns at the slow corner, hold +0.082 ns at the fast
corner); its slow corner reads 0.12 ns worse than the flow because it extracts with maximum RC.

The kit's DRC deck (main rules) on the GDS found only 3,072 ``metal1_pin_Offgrid`` markers, all inside the eight
SRAM outlines, where the kit's own SRAM layouts have Metal1 pins off the 5 nm grid. LVS was not run here.

The equivalence proof of the routed netlist against the RTL passed (scan_en held at 0, both resets named). It needs
the reference's unknown values taken as free choices, because two reads in the RTL (``cpt_phase_buffer.sv`` and
``cpt_downlink.sv``) index past the end of an array in states that the logic never reaches; without that setting the
proof had not ended after 15 minutes.

Worst setup path: ``u_wave1.u_sram/A_DOUT[56]`` to ``u_wave1.rdata[56]``, 6.79 ns clock to data and 0.72 ns of
inverters, because the read registers stood 45 to 200 um from the pins.
