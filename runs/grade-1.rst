=======
grade-1
=======

The trials that decided how release 3.0 meets the 147.312 MHz speed grade (6.7883 ns), each a full flow from
synthesis through the hold stage in a build folder of its own, on the working copy of commits f980852 to 728c9dc.
The figures are the flow's own timer on its extraction of the detailed routes, slow corner for setup and fast corner
for hold, without fill unless said.

Release 2.2 at the new period
=============================

Release 2.2's routed and filled layout, timed at 6.7883 ns on the flow's extraction with fill (``make grade-paths``
on that database), misses on 251 endpoints, WNS -0.386 ns, TNS -24.1 ns. The worst classes are the unwrap's SRAM read
register into the step (-0.386 ns, an ``sdfrbpq_1`` that drives the step's adders through one ``buf_1``), the
aiding table's carrier propagation add (-0.339 ns), the carrier registers of ``u_input`` into the rotators of all
four lanes (-0.323 ns, 56 endpoints) and the lanes' own CORDIC and power paths (-0.302 ns, 127 endpoints).
doc/plan.rst, "Speed grade", gives every class.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree
     - Global route, repaired
     - Detailed route
     - Final, hold stage
     - Cells, area, utilization
   * - try1
     - committed RTL (no lock rule), flow as for 2.2, constraints at 6.7883 ns
     - +0.181 / +0.051
     - +0.190
     - +0.175
     - +0.264 / +0.059
     - 106,964, 1,759,177 um2, 70.7%
   * - flow30
     - the 3.0 copy (lock rule, ID 0x43505406), otherwise as try1
     - -0.103
     - +0.051
     - +0.020
     - +0.104 / +0.046; with fill +0.043 / +0.042
     - 106,444, 1,752,837 um2, 70.6%
   * - try-high
     - flow30 with synthesis at high effort
     - 
     - stopped: -0.656 ns at global route, below the flow's -0.2 ns start limit
     - 
     - 
     - 
   * - try-max
     - flow30 with synthesis at maximum effort
     - stopped by hand in synthesis after 13 minutes, once try-high had failed
     - 
     - 
     - 
     - 
   * - try-dup, try-dupm
     - one carrier register for each lane in ``u_input``, synthesis at high and at medium effort
     - stopped in the tree builder: "Clock clk_core: the tree does not reach its root" (CTS-0900)
     - 
     - 
     - 
     - 
   * - try-a, first
     - flow30 with setup repair 0.2 ns past 0 and the SRAM clock lead at 1.2 ns
     - stopped: "no tap on the core trunk has room for an SRAM clock" (registers at 1.669 ns, SRAMs aimed at
       0.469 ns)
     - 
     - 
     - 
     - 
   * - try-a
     - flow30 with setup repair 0.2 ns past 0 (``setup_margin``) and hold repair on the extracted routes to 0.07 ns
     - +0.245 / +0.050
     - +0.277
     - +0.257
     - +0.286 / +0.065
     - 107,693, 1,758,856 um2, 70.7%
   * - try-b
     - try-a with one carrier register for each lane
     - -0.148 / +0.050
     - -0.003
     - +0.043
     - +0.041 / +0.057
     - 106,348, 1,759,790 um2, 70.7%

The two trials without the repair margin differ by 0.16 ns on the same flow, as much as fill took from release 2.1,
so the release needs margin past 0 before fill. Synthesis at high effort did not help: its netlist was estimated to
miss by the same 0.02 ns and placed worse. The per-lane carrier registers moved the fanout into the stage that looks
up sine and cosine, and cost 0.2 ns against try-a; the RTL stays as committed. The longer SRAM lead could not be
built, and it would not have moved the classes that miss, which launch at the read registers.

try-a's settings were committed (commit 728c9dc) and make signoff's flow repeated try-a's layout exactly: a clone of
commit 109ea20 gave the same +0.286 ns and +0.065 ns, and with fill, on the flow's extraction at each corner, +0.049 ns
of setup at 6.7883 ns and +0.073 ns of hold. Fill took 0.237 ns of setup from this layout, more than the 0.16 ns that
release 2.1 lost, and the margin is therefore 0.049 ns with fill. The sign-off's extraction leaves fill out.
