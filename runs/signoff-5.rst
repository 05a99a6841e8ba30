=========
signoff-5
=========

The whole sign-off of both configurations, repeated on a replaced machine, and the figures that release 1.1 had not yet
been given on its own layout.

make signoff
============

A fresh clone of commit 518d626 (the release 1.1 answers and records, with no change to the RTL, the flow, the ECO or
the sign-off configurations since commit 5d0933f) stood beside the project's usual folder and ran ``make signoff``,
without ``--record``, as one command with an empty build folder and an empty home folder, from 20:18 to 21:05 on
8 threads. It built release 1.0 through the flow, ran the own checks and the whole sign-off of ``signoff/cpt.toml``,
built ECO 1 from that database and that run's parasitics, made and checked the ECO's views, ran the whole sign-off of
``signoff/cpt_eco1.toml`` and ``make report-hold``:

::

    equivalence proof of the routed 1.0 netlist: exit 0
    XRESET PASS: control outputs known for 500 core and 200 fabric cycles after reset
    SCAN PASS: 16 chains
    HANDOFF PASS: 0 failed        (1.0, then the ECO)
    ABSTRACT PASS: 0 failed       (1.0, then the ECO)
    PASS  frozen       7 of 7 items passed, 473 s      (cpt_eco1)
    PASS  goals        4 of 4 items passed, 0 s        (cpt)
    PASS  record       19 of 19 items passed, 0 s      (cpt)
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s        (cpt_eco1)
    PASS  record       19 of 19 items passed, 0 s      (cpt_eco1)
    SIGNOFF PASS cpt_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both runs passed as well (lock, design, size, bench, placement, structure, grid, antenna,
crossings, coverage, equiv, parasitics, electrical, corners, slack, macros, constrained, clocks, exceptions, sdc,
power, routing, ir, gatesim, lvs, mutants, rtl, drc). Unlike signoff-4, this run judged the lock, from the project's
usual folder, and the record, against the figures that signoff-4 wrote to ``runs/signoff.csv``.

The figures equal signoff-4's: setup +0.712 ns and hold +0.034 ns for 1.0, setup +0.712 ns and hold +0.123 ns for
1.1, power 124.2 and 124.4 mW on the workload run, IR drop 0.082%, 89,263 and 89,218 synthesized cells, 102,934 and
106,642 placed cells, and the frozen figures 3,638 added, 0 removed, 0 resized, 0 moved and 5,622 nets rerouted. The
ECO's own report read, as before: start setup 0.711 and hold 0.034 ns, 70 spare clusters of 1,330 cells, after repair
setup 0.711 and hold 0.123 ns, 4,365 nets with their wires removed. Hold by path class (``make report-hold``) equals
runs/eco1-1.rst. The ECO's DEF and GDS (SHA-256 a8e7903ddf5799f1 and deb77f3a73422c52, first 16 digits) and its
seven views equal those of runs/release-1.1.rst byte for byte, so release 1.1 rebuilds exactly on this machine.

Power windows
=============

After the run, ``make -j 3 power-windows`` (commit 5d82506, which added the target and the three ECO window
configurations) ran the three windows on both layouts of that build, three at a time at 4 threads each. The 1.0
windows repeat the figures that doc/integration.rst had from the earlier hand-run windows. Power in mW, typical corner:

.. list-table::
   :header-rows: 1

   * - Window
     - Layout
     - Macros
     - Flip-flops
     - Clock tree
     - Combinational
     - Total
   * - dumps (``test=workload``, 5,385.3 to 34,783.9 ns)
     - 1.0
     - 66.17
     - 54.46
     - 16.52
     - 22.13
     - 159.28
   * -
     - 1.1
     - 66.17
     - 54.46
     - 16.54
     - 22.37
     - 159.54
   * - between dumps (``test=power``, 27,300 to 34,300 ns)
     - 1.0
     - 0.70
     - 24.97
     - 10.95
     - 0.01
     - 36.63
   * -
     - 1.1
     - 0.70
     - 24.97
     - 10.97
     - 0.01
     - 36.65
   * - power frame (``test=workload``, 37,900 to 43,650 ns)
     - 1.0
     - 10.09
     - 25.23
     - 10.95
     - 1.45
     - 47.72
   * -
     - 1.1
     - 10.09
     - 25.23
     - 10.97
     - 1.47
     - 47.75

At the 1 ms epoch (lanes busy 384 of 130,944 cycles) the average is 36.99 mW on 1.0 and 37.01 mW on 1.1, 37.0 mW for
both. The ECO's cells add 0.26 mW over dumps (the revision muxes, the hold buffers on toggling data pins and the
rerouted wires) and 0.01 mW between them.

Final report of the ECO layout
==============================

``make eco-report-final`` (commit 5d82506) timed the ECO layout one mode and one corner to a session on the
extraction of this run's ``cpt_eco1`` sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-3, ``make report-final``)
     - 1.1 (this run)
   * - Fabric clock, setup slow / hold fast
     - +8.478 / +0.143 ns
     - +8.478 / +0.143 ns
   * - Crossings, core to fabric / fabric to core
     - +5.906 / +6.429 ns
     - +5.905 / +6.429 ns
   * - ``clk_core`` insertion mean, slow / fast
     - 1.836 / 0.810 ns
     - 1.837 / 0.810 ns
   * - ``clk_core`` skew, slow / fast
     - 0.236 / 0.156 ns
     - 0.239 / 0.156 ns
   * - ``clk_fabric`` insertion mean, slow / fast (skew)
     - 0.360 / 0.175 ns (0.013 / 0.018)
     - 0.359 / 0.175 ns (0.013 / 0.018)
   * - Register file R0, setup / hold
     - +3.327 / +0.407 ns
     - +3.327 / +0.408 ns
   * - Register file R1
     - +3.856 / +0.321 ns
     - +3.848 / +0.326 ns
   * - Register file R2
     - +3.562 / +0.360 ns
     - +3.564 / +0.361 ns
   * - Register file R3
     - +4.642 / +0.162 ns
     - +4.648 / +0.164 ns
   * - Register file area
     - 245,699 um2
     - 245,699 um2

The registers counted for the clock figures are 13,753 on ``clk_core`` in both layouts: the 70 spare flops have their
clock pins tied low and are not on the tree. The small moves in skew and register-file slack come from wires that
the ECO's router moved beside the new cells.

Equivalence of the ECO netlist
==============================

``make eco-equivalence`` (commit 7fc3e81) proved the ECO's routed netlist equal to the patched RTL on this build, in
functional mode with ``scan_en`` at 0, as ``make equivalence`` does for 1.0, in about one minute:

::

    equivalence: exit 0, verdict EQUIVALENT

``make eco-equivalence-case`` gave the same proof a netlist copy in which revision bit 0 takes the tie-high cell of
its pair (``tests/cases/eco_revision_tie_swapped.sed``, ID 0x43505403), and it was found different at
``ahb_hrdata[0]``:

::

    equivalence: exit 1, verdict NOT-EQUIVALENT      (24 minutes, beside the CI run below)
    eco_revision_tie_swapped: fails as it must

A first try of the same kind, the unchanged ECO netlist against the unpatched 1.0 RTL, was also found different at
``ahb_hrdata[0]`` (exit 1 in 19.5 minutes). The search runs long before it reports a difference, so CI runs the
proof and leaves the case out.

CI
==

``.ci/run`` on a fresh clone of commit 7fc3e81 with an empty home folder, whose ``make ci`` now also builds ECO 1 from
the sign-off command's ``--only slack`` extraction of the 1.0 layout, proves it and makes and checks its views, exited
0 in 17 minutes. Its ECO DEF and GDS equal those of the whole sign-off byte for byte (a8e7903ddf5799f1,
deb77f3a73422c52), so the ECO needs only the sign-off's extraction, not its whole run.

What was not run
================

The release run, the extra DRC rules and the density rules were not repeated here; they ran on the same GDS
(runs/release-1.1.rst). ``make ci`` ran on a fresh clone of commit 518d626 on this machine, through ``.ci/run`` with
an empty home folder, and exited 0 in 9 minutes, before this run.
