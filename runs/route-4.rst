=======
route-4
=======

The first full build with the stages of release 2.0 after the clock tree: the layout revision and spare clusters
(``make spares``), routing that ends at detailed routing, and the hold stage on the sign-off's extraction of the
detailed routes (doc/plan.rst, "Revision, spares and hold in the flow"). The RTL is still release 1.0's, and the
floorplan, placement, scan and clock tree are release 1.0's scripts. ``make route check-flow`` ran at six threads;
the build is deterministic, and runs of the same inputs gave the same DEF byte for byte.

Extraction
==========

The sign-off's ``--only slack`` on the routed 1.0 layout left its extraction script in its output folder: one
extraction with the kit's rules file, the cut resistances of the technology LEF, and the capacitance unit of the SPEF
scaled to 1.12 for the slow corner and 0.88 for the fast one. The flow's extraction step does the same on the routed
DEF and gives the sign-off's three SPEF files byte for byte but for the date line. Timed with them, the flow reads the
sign-off's figures to the picosecond (+0.711 and +0.034 ns on 1.0). The layout tool's own extractor, with the same
rules and cut resistances, had 2% more capacitance and read setup 0.1 ns worse (+0.610 ns), so it is not used
(tools/README.rst).

Hold stage
==========

The routed layout before the stage had +0.038 ns of hold at the fast corner, with 11 scan links under 0.05 ns and 61
endpoints under the 0.06 ns aim. Of the 60 that the functional mode alone shows, all are scan links: 56 between
entries of the aiding table, 3 in the lanes and 1 in the phase buffer. The stage's record
(``build/flow/hold/hold.txt``):

::

    routed setup_slow 0.775 hold_fast 0.038
    routed_with_scan_paths setup_slow 0.775 hold_fast 0.038
    repaired_with_scan_paths setup_slow 0.775 hold_fast 0.061
    cells_added 62
    added sg13g2_buf_1 62
    nets_rerouted 124

No routed cell was moved, resized or removed (the routed and final DEF compared cell by cell), the router left no
violation and no antenna fault, and the flow check passed. The aim was first 0.08 ns, as in ECO 1, and the repair also
padded endpoints that met the aim narrowly. The table gives the aims tried on the same routed database. The estimates
of the new nets came within 0.002 ns of the final extraction each time, which is why the aim keeps 0.01 ns over the
target rather than 0.03 ns.

.. list-table:: Hold repair on the routed 1.0 RTL, fast corner, on the final extraction
   :header-rows: 1

   * - Aim (ns)
     - Endpoints padded
     - Cells added
     - Hold after repair, estimated new nets (ns)
     - Hold, final extraction (ns)
   * - 0.08
     - also those meeting the aim narrowly
     - 2,324
     - +0.123
     - +0.121
   * - 0.06
     - also those meeting the aim narrowly
     - 1,646
     - +0.107
     - +0.107
   * - 0.05
     - also those meeting the aim narrowly
     - 1,381
     - +0.100
     - +0.099
   * - 0.06 (kept)
     - only the 61 below the aim
     - 62
     - +0.061
     - +0.061

.. list-table:: Hold at the fast corner by endpoint class, before and after the stage (ns)
   :header-rows: 1

   * - Class
     - Routed, worst
     - Routed, under 0.05 / under 0.2
     - Final, worst
     - Final, under 0.05 / under 0.2
   * - scan link
     - +0.038
     - 11 / 9,759
     - +0.061
     - 0 / 9,759
   * - register data
     - +0.065
     - 0 / 852
     - +0.065
     - 0 / 852
   * - output port
     - +0.076
     - 0 / 72
     - +0.076
     - 0 / 72
   * - SRAM input
     - +0.117
     - 0 / 62
     - +0.117
     - 0 / 62

Flow against sign-off
=====================

``signoff run signoff/cpt.toml --only slack`` on the final layout ended with 39 of 39 items passed and the figures
``setup_slack_ns=0.77543 hold_slack_ns=0.060778``.

.. list-table:: Final layout, the flow's hold stage against the sign-off (ns)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup, func, slow
     - +0.775
     - +0.77543
   * - Hold, func, fast
     - +0.061
     - +0.060778
   * - Hold, func, slow
     - +0.183
     - +0.18274
   * - Setup, func, fast
     - +2.275
     - +2.2733
   * - Setup, shift, slow
     - +5.904
     - +5.9037
   * - Hold, shift, fast
     - +0.061
     - +0.060782

Setup at the fast corner reads 2 ps apart, because the flow times both corners in one session and the sign-off one
corner a session. The route stage's own timing (``route/timing.txt``, which the flow check and the hand-off check
read) uses the unscaled extraction at both corners and reads +0.851 ns setup and +0.054 ns hold.

Revision and spares
===================

``ID[7:0]`` is tied to 0x03: bits 0 and 1 take their tie-high, bits 2 to 7 their tie-low, each mux drives its
response register directly, and both ties of every pair stand within 21 um of it (centre to centre, along x plus
along y). The spare stage counted 97,420
design cells and placed 70 clusters, 62 over the tiles and 8 around the register file, with 1,260 cells: 70 each of
``sdfrbpq_1``, ``mux2_1``, ``buf_4``, ``tiehi``, ``nand2_1``, ``nor2_1``, ``o21ai_1``, ``a21oi_1`` and ``xnor2_1``,
210 ``inv_1``, 140 ``a22oi_1`` and 280 ``tielo``. The flow check first failed on the 70 spare flops, whose clock pins
the timer lists as unclocked; it now accepts those that are wired to a tie cell, and the kept case
``flow_spare_clock_untied`` shows it failing on one that is not.

``make equivalence`` proved the final netlist equal to the patched copy (ID 0x43505403) in 1 min 43 s, with the
synthesis stages of the unpatched RTL as hints. ``make equivalence-case``, whose netlist has revision bit 0 on its
tie-low, was found different at ``ahb_hrdata[0]`` in frame 37 after 23 minutes. That case ran on the layout of the
first aim (0.08 ns), whose revision cells and wires equal the final layout's, and was not repeated.

.. list-table:: Stages after the tree, wall time at six threads
   :header-rows: 1

   * - Stage
     - Time
     - Cells after it
   * - Revision and spares
     - 2 s
     - 103,887, of which 1,288 new
   * - Routing (to detailed routing)
     - 18 to 21 s
     - 104,208
   * - Hold stage (two extractions of about 40 s, repair, routing, three timing sessions)
     - 105 to 172 s
     - 104,270

With the stamps of the three stages removed, a rerun from the tree stage's database gave the same final DEF. A change
to the spare script that left its DEF as it was stopped there: routing and the hold stage did not run again.

What was not run
================

The whole sign-off was not run on this layout, and no sign-off configuration judges it against the patched copy yet;
``signoff/cpt.toml`` still names the unpatched design and synthesis, so its equiv and rtl checks would find the ID
bits different. The hand-off views, the GDS, the hand-off and abstract checks and the scan shift through the routed
netlist (16 chains) passed on this layout. ECO 1 (``make eco eco-equivalence``), which CI still runs, was run on it
too and passed, but it adds a second revision (0x02) and 70 more clusters on top of the flow's, which has no use on a
2.0 layout.
The clock-gated RTL, the scan chains ordered by clock-tree leaf and the gates near the clock root of release 2.0 were
not in this build, so its figures are those of the 1.0 RTL.
