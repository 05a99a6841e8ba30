=======
place-1
=======

The first placement of the full design on the designed floorplan (commit bc93e44, flow scripts as first written),
with scan flops swapped in after the floorplan and 16 chains stitched by location after a first global placement.

.. image:: place.png

The outline follows from the measured cell area: 1,395,905 um2 of cells and 1,149,174 um2 of macros at 62% of the core
less the keep-out give a die of 2559.36 x 1708.56 um, 61.9% as snapped to sites and rows. Scan swap and repair took
the cells to 1,652,376 um2 (68.1%). The macro rows and the east pair stand as planned.

.. list-table:: Worst setup paths at the slow corner, before the clock tree
   :header-rows: 1

   * - Group
     - Path
     - Slack (ns)
   * - clk_core
     - ``u_wave1.u_sram/A_CLK`` to ``u_wave1.rdata[54]``: 6.78 ns clock to output, four inverters, 0.24 ns of wire
     - +0.60
   * - clk_core
     - ``g_lane[0].u_lane.lag_q[6]`` to the rotator's cosine product
     - +0.63
   * - clk_fabric
     - AHB slave
     - +8.80
   * - bridge bound
     - ``u_bridge.response_error`` to ``u_ahb.ahb_hrdata[28]``
     - +5.26

The SRAM clock pins were given the plan's 1.0 ns early arrival as a clock latency until the tree exists, so the read
path's +0.60 ns depends on the tree delivering that lead (route-1). The SRAM read registers were placed by the timing
engine, 45 to 115 um from their pins on average, not at the pin edge that the plan asks for (fixed in route-2).

Placed timing is within 5% of the period, the target for the trial netlist, with the RTL as first written; no RTL
change for timing was needed.
