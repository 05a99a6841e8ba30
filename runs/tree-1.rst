======
tree-1
======

The clock-tree trials of release 3.1, each a full flow from synthesis in the working copy's build folder on the RTL of
commit 20a5979 (the bridge's change), and one of release 3.0's commit a1b0dc1 in a clone of its own on the same
machine. The figures are the flow's own timer on its estimate at the tree stage and on its extraction of the detailed
routes; slow corner for setup, fast for hold, without fill.

The tree builder stopped
========================

The first build of the bridge's final RTL stopped in the tree stage::

    [ERROR CTS-0900] Clock clk_core: the tree does not reach its root.
    Error: cts.tcl, 122 CTS-0900

Release 3.0 had seen the same message in one of its trials (runs/grade-1.rst, try-dup). The same placement, with the
tree stage run by hand up to the free tree, built with no buffer distance, and with 350, 450 and 500 um, each with a
warning that the distance is not kept ("rows lie too far apart, or the tree would be too large. Cells stand up to
571 / 703 / 767 um apart"); only 400 um stopped. Release 3.0's RTL on this machine gives the same warning at 400 um
(633 um) and builds. The distance is therefore set to 450 um; no distance was tried as well (below).

The register tree came out short
================================

With the tree built, the setup slack fell well below release 3.0's. At 450 um the worst path at the tree stage was
the read of ``u_pow0`` into its read register (-0.17 ns), and in the build without a distance the same path was the
worst after routing too (+0.010 ns). The 450 um build's tree stage tells why::

    clock tree: core registers at 1.551 ns on average, SRAM clock pins aimed at 0.551 ns
    clock tree: 4 taps ahead of the SRAM target
    clock tree: best tap, u_pow0.u_sram +0.394 ns from its target of 0.613 ns
    clock tree: best tap, u_wave0.u_sram +0.271 ns from its target of 0.613 ns

The register groups are balanced to the latest group, and on this placement the latest came out 0.24 ns earlier than
on release 3.0's (1.551 against 1.791 ns at the tree stage). The SRAMs of the north row lie about 2.5 mm from the
clock port, so no tap of the shorter trunk reaches ``u_pow0`` 1.0 ns ahead of the registers. The change to the RTL is
small (the bridge), so this is the placement's and the tree builder's answer to it, not a change of the clock plan.

The fix keeps the plan's 1.0 ns lead: once the SRAM taps are chosen, the tree stage raises the register groups' target
by the latest SRAM's miss, and balances again (``register_floor`` in ``flow/cts.tcl``)::

    clock tree: registers aimed 0.394 ns later, at 2.007 ns, for the latest SRAM
    clock tree: balanced, u_pow0.u_sram -0.013 ns from its target of 1.023 ns
    clock tree: balanced, u_wave1.u_sram -0.433 ns from its target of 1.023 ns

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage setup
     - Global route, repaired
     - Detailed route setup / hold
     - Register mean, routed (ns)
     - SRAM lead, routed (ns)
   * - release 3.0's RTL, commit a1b0dc1, 400 um
     - 
     - 
     - +0.286 / +0.065
     - 2.190
     - 
   * - 3.1, no buffer distance
     - -0.200
     - -0.071
     - +0.010 / +0.051
     - 1.617
     - 0.848 to 1.062
   * - 3.1, 450 um, registers aimed by the latest SRAM
     - +0.192
     - +0.223
     - +0.257 / +0.059
     - 2.009
     - 1.021 to 1.454

The 450 um build without the raised target gave -0.166 ns at the tree stage, with the register mean and the SRAM
misses quoted above; it was stopped in its last extraction, so its routed figures were not kept. The build without a
distance had its registers at 1.569 ns at the tree stage. The cost of the raised target is clock delay
inverters in every group; it is counted in the sign-off's cell count and the power windows of signoff-17. The
build of release 3.0's RTL ran to the detailed route only, so its other columns were not read.
