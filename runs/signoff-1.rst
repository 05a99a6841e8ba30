=========
signoff-1
=========

The first whole sign-off runs on the route-2 layout (flow of commit fb355ed). The first run, with the configuration as
it then stood, failed three checks: ``structure`` (11 unread AHB inputs not listed), ``crossings`` (113 bridge
crossings with no entry) and ``record`` (no ``runs/signoff.csv`` yet). Every other check passed, DRC and LVS included.

The unread inputs are the AHB-Lite inputs that a slave serving only word-aligned single transfers may ignore
(``hburst``, ``hprot``, ``hmastlock``, ``haddr[1:0]``, ``htrans[0]``); they were listed with that reason. The bridge's
request, acknowledge and core-alive levels were listed as synchronizers, and its payload and response as data
qualified by them, as the plan's clocking section describes. Neither change touches the layout. The second run, with
``--record`` (commit 5ef624b's configuration, same layout), ended::

    PASS  slack        39 of 39 items passed, 279 s
    PASS  routing      6 of 6 items passed, 693 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  gatesim      22 of 22 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 925 s
    PASS  lvs          12 of 12 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  rtl          7 of 7 items passed, 1209 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.595 ns
   * - hold slack, func, fast corner
     - +0.080 ns
   * - setup slack, shift, slow corner
     - +5.841 ns
   * - clock latency, core
     - 2.36 ns
   * - port skew
     - 0.199 ns
   * - power, workload run
     - 126.5 mW (macros 46.6, clock 17.4)
   * - static IR drop
     - 0.059% (0.71 mV)
   * - cells (placed, fill excluded)
     - 101,810; 82,767 logic cells in the synthesized netlist
   * - cell area
     - 1,716,103 um2
   * - wire length
     - 6.13 m

What the run did not check, from its notes: the kit's extra DRC rules (``extra_rules = false``, as the sign-off
allows above 10,000 cells) and density; the inside of the kit's SRAM macros (black boxes in DRC and LVS); glitch
power; the IR drop is static with ideal supplies on all 50 TopMetal1 pin shapes of each rail, so the top level's drop
to those stripes comes on top; in the RTL comparison 1,767 of 44,137 compare points (inside the CORDIC pipelines) rest
on 20,000 random cycles, not on a proof; scan mode is compared only in the flow's own scan shift simulation. Three
mutants survive with no port-visible effect (doc/verification.rst).
