=======
route-5
=======

The clock-tree and scan changes of release 2.0 on release 1.0's RTL, before the gated RTL was ready: unit gates in a
cluster at the clock root with trees of their own, balanced by inverter chains, and scan chains stitched by clock-tree
leaf once the tree is built (doc/plan.rst, "Clock tree" and "Scan"). The lanes' four gates stood in for the unit
gates. ``make route check-flow check-floorplan check-floorplan-cases check-scan check-scan-cases report-clock-tree``
ran at six threads and passed, each bad input failing as it must; a second run gave the same DEF byte for byte.

Cause and fix
=============

With clock gates on the clock, the tree builder balances the gated subtrees by delaying the clock ahead of the gates,
and at the root that delay would run in every cycle. The unit gates are therefore taken off the clock while the
free-running tree is built, each gate's tree is built on its own net, and chains of inverter pairs bring every group
to one mean arrival at the slow corner. A gate behind another gate stops the tree builder, so the finer gates of the
2.0 RTL stay on the free clock (doc/plan.rst, "Clock gating").

A plain buffer on ``scan_in`` gave a shift-mode hold of -0.013 ns on the sign-off's extraction, because the functional
constraints false-path that input and no repair sees it; the input now enters through a delay cell.

Figures
=======

The middle column is the root gates with chains still stitched by location; its placement differs from the last
column's, so the comparison is close but not exact. Sign-off figures are ``signoff run --only slack`` on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 flow (base build)
     - gates at the root
     - gates at the root, chains by leaf
   * - flow setup, slow / hold, fast (ns)
     - +0.784 / +0.083
     - +0.718 / +0.075
     - +0.700 / +0.070
   * - hold cells, tree stage / global route
     - 140 / 65
     - 113 / 266
     - 140 / 169
   * - of those on scan links
     - 80
     - 160
     - 6
   * - sign-off setup / hold (ns)
     - +0.712 / +0.034
     - +0.733 / +0.057
     - +0.611 / +0.048
   * - scan links under 0.08 / 0.2 ns (sign-off fast extraction)
     - 281 / 9,701
     - 19 / 7,402
     - 25 / 1,291

Ordering by leaf cut the scan-link hold cells from 80 to 6, but the hold cells on data pins rose (input sequencer to
lanes, 71 endpoints; correlator and direct-tracker input ports, 114), since paths between units now share only the
trunk to the gates. Setup fell to +0.611 ns on the input-sequencer-to-rotator paths for the same reason. The 15 core
chains hold 916 or 917 registers on 2,235 leaves, with 2,232 links between leaves; the fabric chain holds 100 registers
on 13 leaves. Balancing is done on placement estimates, so after routing the lane groups stood up to 0.10 ns early at
the slow corner. No power was measured on this build, since its registers were still 1.0's.
