=========
signoff-3
=========

The whole sign-off of commit 180a9ad as one command. A fresh clone of that commit, with no build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--record``, which exited 0 after 26 minutes on 8 threads. It built the
flow from synthesis to GDS and the hand-off views, proved the routed netlist equal to the RTL, ran the own checks
(flow, floorplan, four-state reset, scan shift, register file, hand-off constraints, abstract, model comparison), all
of which passed, then the whole sign-off with ``--record``, which wrote ``runs/signoff.csv``, and ``make
report-final``. The routed DEF was byte for byte the one that the working build of the same commit had given
(MD5 f89c8624...).

Verdict
=======

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 273 s
    PASS  electrical   19 of 19 items passed, 275 s
    PASS  corners      12 of 12 items passed, 283 s
    PASS  slack        39 of 39 items passed, 285 s
    PASS  constrained  19 of 19 items passed, 523 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  exceptions   3 of 3 items passed, 525 s
    PASS  sdc          21 of 21 items passed, 528 s
    PASS  macros       15 of 15 items passed, 562 s
    PASS  routing      6 of 6 items passed, 708 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  lvs          12 of 12 items passed, 1038 s
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1194 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check compared nothing, because this run wrote the figures that later runs are compared with. An earlier
whole run without ``--record``, on the working build at commit 2c9cffc (the same flow scripts but for the final
timing report, which moved into a session of its own at commit 401fd9a), had passed all 30 checks with the same
figures, the record check included against the signoff-1 figures (all within 2%). The goals check held the
outline to the specification's new goal: 4,372,820 um2 against 4,372,000 to 4,373,000.

Figures against signoff-1
=========================

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-3
     - Reason
   * - setup slack, slow (ns)
     - +0.595
     - +0.712
     - the SRAM read registers now sit at their pins, so the read paths (+0.596 at worst before) gained 0.2 to 1.3 ns
       and the worst path is now the rotator's multiply
   * - hold slack, fast (ns)
     - +0.080
     - +0.034
     - the inverter tree puts some scan links in the aiding table between leaves 0.17 ns apart; the flow repaired
       hold to a margin of 0.05 ns on its own nominal extraction (+0.083 ns at the end), and the sign-off's minimum-RC
       parasitics read +0.034 ns
   * - clock latency, ``clk_core`` slow (ns)
     - 2.363
     - 1.835
     - inverters in place of buffers in the register tree
   * - clock skew, ``clk_core`` slow (ns)
     - 0.323
     - 0.236
     - same
   * - port skew (ns)
     - 0.199
     - 0.115
     - same
   * - power (mW)
     - 126.5
     - 124.2
     - clock tree 17.4 to 15.1 mW; internal power fell by 5.5 mW and switching power rose by 3.3 mW
   * - IR drop (%)
     - 0.059
     - 0.082
     - the worst point moved to the SRAM clock tap of ``u_pow2`` (``VDD``) and the cells beside it (``VSS``); the
       cause was not analysed further
   * - synthesized cells
     - 88,800
     - 89,263
     - the bounded array indices of commit c4af516 changed synthesis' choices in several modules, not only the two
       edited ones
   * - cell area (um2)
     - 1,716,103
     - 1,710,482
     - the read registers need no repair buffers in front of them any more; the tree and synthesis changed too
   * - wire length (um)
     - 6,130,120
     - 6,174,300
     - among other changes, the inverter tree has 3,128 cells against 2,539 buffers

Worst paths
===========

From ``make report-final`` in the same clone after the run: the routed database with the parasitics that this run
extracted, one mode and corner to a session, as the sign-off times it. Its worst slacks equal the run's own
(+0.712 ns setup, +0.034 ns hold). Launch and capture give the clock arrival at the two registers; for a port, launch
is the arrival at the reference register that its budget counts from.

.. list-table:: Three worst setup paths, slow corner (ns)
   :header-rows: 1

   * - Mode
     - Slack
     - Start
     - End
     - Launch / capture
     - What limits it
   * - func
     - +0.711
     - ``u_input.lane_cosine[2]``
     - ``g_lane[0].u_lane.u_rotator.q_cosine[28]``
     - 1.872 / 1.687
     - logic depth: 35 cells, 6.18 ns of cell delay, 0.04 ns of wire; the capture clock is 0.19 ns early
   * - func
     - +0.744
     - ``u_input.lane_sine[2]``
     - ``g_lane[0].u_lane.u_rotator.q_sine[28]``
     - 1.878 / 1.663
     - logic depth: 41 cells, 6.10 ns; capture clock 0.22 ns early
   * - func
     - +0.754
     - ``u_input.lane_cosine[2]``
     - ``g_lane[0].u_lane.u_rotator.q_cosine[29]``
     - 1.872 / 1.687
     - logic depth: 35 cells, 6.13 ns
   * - shift
     - +5.906
     - ``u_bridge.response_error``
     - ``u_ahb.ahb_hrdata[18]``
     - against the 7.6368 ns bound
     - the bridge's response path, 12 cells, 1.38 ns; the shift clocks' own paths have more slack
   * - shift
     - +5.923
     - ``u_bridge.response_error``
     - ``u_ahb.ahb_hrdata[27]``
     - against the bound
     - same path class
   * - shift
     - +5.928
     - ``u_bridge.response_error``
     - ``u_ahb.ahb_hrdata[29]``
     - against the bound
     - same path class

.. list-table:: Three worst hold paths, fast corner (ns)
   :header-rows: 1

   * - Mode
     - Slack
     - Start
     - End
     - Launch / capture
     - What limits it
   * - func and shift
     - +0.034
     - ``u_aiding.g_entry[23].carrier[7]``
     - ``u_aiding.g_entry[4].carrier[10]``, scan input
     - 0.758 / 0.924
     - a direct scan link (one cell) between leaves whose clocks are 0.17 ns apart
   * - func and shift
     - +0.035
     - ``u_aiding.g_entry[12].fresh``
     - ``u_aiding.g_entry[13].carrier[21]``, scan input
     - 0.731 / 0.907
     - same, 0.18 ns apart
   * - func and shift
     - +0.036
     - ``u_aiding.g_entry[14].fresh``
     - ``u_aiding.g_entry[14].carrier[21]``, scan input
     - 0.731 / 0.903
     - same, 0.17 ns apart

The timer keeps the hold checks at the scan inputs in mode ``func`` too, where ``scan_en`` is held at 0. The fabric clock's worst setup path at the slow corner is ``ahb_hready`` to ``u_ahb.request_addr[5]`` with
+8.478 ns, its worst hold path at the fast corner ``ahb_hwdata[13]`` to ``u_bridge.payload_wdata[13]`` with
+0.143 ns. Against the bridge's bound of one core period, the worst crossing from ``clk_core`` to ``clk_fabric`` has
+5.906 ns (``u_bridge.response_error`` to ``u_ahb.ahb_hrdata[18]``) and the worst from ``clk_fabric`` to ``clk_core``
+6.429 ns (``u_bridge.payload_wdata[1]`` to ``u_bridge.reg_wdata[1]``).

Next on the worst classes. The setup class is the rotator's 16 x 16 multiply and add from the input sequencer's lane
registers, limited by depth, with the lane's capture clock 0.2 ns ahead of the input sequencer's. The next run would
give those capture registers that 0.2 ns back by skew on purpose, or map the multipliers to a faster adder tree in
synthesis. The hold class is the scan links between aiding-table entries that the stitching joins across leaves; the
next run would order the chain within each leaf group or repair hold with a margin of 0.1 ns on those links.

Register file and SRAM reads
============================

From the same report. The register file (``u_loop_state``) holds 245,699 um2 of placed cells.

.. list-table:: Register file read ports (ns)
   :header-rows: 1

   * - Port
     - Setup, slow
     - Worst setup path
     - Hold, fast
     - Worst hold path
   * - R0
     - +3.327
     - ``g_entry[23].value[2]`` to ``u_input.residual[2]``
     - +0.407
     - ``g_entry[20].value[13]`` to ``u_input.residual[13]``
   * - R1
     - +3.856
     - ``g_entry[24].value[35]`` to ``u_loop_filter.s1_state[35]``
     - +0.321
     - ``g_entry[19].value[32]`` to ``u_loop_filter.s1_state[32]``
   * - R2
     - +3.562
     - ``g_entry[16].value[75]`` to ``u_unwrap_unit.step_start_count[11]``
     - +0.360
     - ``g_entry[25].value[67]`` to ``u_unwrap_unit.step_start_count[3]``
   * - R3
     - +4.642
     - ``g_entry[28].value[51]`` to ``capture_data[51]``
     - +0.162
     - ``g_entry[13].value[79]`` to ``capture_data[79]``

The SRAM read paths are in runs/route-3.rst, whose figures this run repeated.

Not checked
===========

The kit's extra DRC rules and its density rules were not run (``decks.extra_rules = false`` above 10,000 cells), and
the SRAM macros were taken as black boxes by DRC and LVS. Power leaves out glitches. The RTL check proved 42,377 of
44,137 compare points and held the other 1,760 (CORDIC pipeline registers among them) to 20,000 random cycles. The IR
figure assumes an ideal supply at each of the 50 TopMetal1 pin shapes of each net. The crossing check did not search
mode ``shift``.
