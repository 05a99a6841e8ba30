=======
route-3
=======

Two changes to the layout after route-2: the SRAM read registers are placed at their pins before any repair
(commit ae20c5c), and the register clock tree is built of inverters only (commit 8e312e1). The RTL change of commit
c4af516 (bounded array indices) came with them, so synthesis gave 89,271 cells where synth-1 gave 88,808; the outline
stays the frozen one. Figures below are from the project's own report (``make report-final``), one corner to a
session, on the layout of commit 8e312e1 with the parasitics that the whole sign-off run extracted from it
(signoff-pre). The route-2 figures come from the same report on the signoff-1 layout and parasitics.

SRAM read registers
===================

In route-2 the placement script moved a register to its pin only when it found it behind the pin. It ran after the
timing-driven placement, whose own repair had already put buffers behind 128 read pins: all 128 of the four
``RM_IHPSG13_2P_512x32`` macros of the power accumulators (``u_pow0`` to ``u_pow3``), whose registers therefore stayed
where the first placement had left them. Later repair put buffers in front of more of them, up to four levels deep on
``u_wave1``. Every read pin of every macro feeds one register with nothing in between (342 pins; the others are
unused read bits and the write ports' outputs), as the plan gives.

The registers are now placed in the first rows in front of their pins right after the first placement, before the
scan chains are stitched, held there through the placement stage, and their nets are kept out of repair in that stage.

.. list-table:: SRAM read paths by macro kind (ns; longest way from a read pin to its register in um)
   :header-rows: 1

   * - Macro kind
     - Setup, slow, route-2
     - Setup, slow, route-3
     - Hold, fast, route-2
     - Hold, fast, route-3
     - Longest way, route-2
     - Longest way, route-3
   * - ``RM_IHPSG13_1P_512x64`` (``u_wave0``, ``u_wave1``, ``u_records``)
     - +0.596 (``u_wave1``)
     - +1.137 (``u_wave1``)
     - +1.711
     - +1.691
     - 200.7
     - 36.7
   * - ``RM_IHPSG13_2P_512x32`` (``u_pow0`` to ``u_pow3``)
     - +0.801 (``u_pow2``)
     - +0.984 (``u_pow3``)
     - +1.791
     - +1.696
     - 118.3
     - 33.1
   * - ``RM_IHPSG13_2P_256x32`` (``u_unwrap``)
     - +1.106
     - +2.366
     - +1.321
     - +1.313
     - 188.1
     - 29.5

The SRAM read is no longer the worst setup path class. The slack of each macro now follows its clock lead, which the
inverter tree set between 0.95 ns (``u_wave1``, ``u_pow3``) and 1.23 ns (``u_pow2``) at the slow corner.

Clock tree
==========

The tree builder reported for the buffer tree of route-2 that its family of cells added 34% to the tree's latency
(its own estimate, in the clock tree log). That tree had 15 to 17 levels of ``sg13g2_buf_*`` from ``clk_core`` to the
registers, which with the fanout limit of 8 and 13,753 registers need about five levels of clustering, one clock gate
level and trunk repeaters across the 2.5 mm die. Each buffer level costs two inverter delays, so a tree of inverters
alone was tried once, with the same cluster size, buffer distance and skew limit.

.. list-table:: Clock arrival at the registers (ns; min / mean / max, skew)
   :header-rows: 1

   * - Clock, corner
     - route-2 (buffers)
     - route-3 (inverters)
   * - ``clk_core``, slow
     - 2.164 / 2.363 / 2.486, 0.323
     - 1.739 / 1.836 / 1.975, 0.236
   * - ``clk_core``, fast
     - 0.927 / 0.984 / 1.032, 0.105
     - 0.737 / 0.810 / 0.893, 0.156
   * - ``clk_fabric``, slow
     - 0.484 / 0.490 / 0.492, 0.007
     - 0.354 / 0.360 / 0.368, 0.013
   * - ``clk_fabric``, fast
     - 0.205 / 0.213 / 0.217, 0.012
     - 0.167 / 0.175 / 0.186, 0.018

The inverter tree has 3,128 cells against 2,539 buffers, and its insertion delay is 22% shorter at the slow corner.
Fast-corner hold stayed positive (+0.034 ns on a scan link in the aiding table, where the capture clock arrives
0.17 ns after the launch), and the SRAM clock pins lead the register mean by 0.95 to 1.23 ns at the slow corner. The
tree is kept.

Equivalence
===========

The equivalence job used to take the RTL's unknown values as don't-care (``golden_x: dont_care``), because the phase
buffer's window read and the downlink queue's read could index past their arrays in states that the logic never
reaches. With both indices bounded (commit c4af516) it runs with ``golden_x: free``, where the netlist has to agree
whatever value an unknown of the reference holds, and it passed (exit 0). The reference still holds unknowns on other
array reads whose index the logic bounds, and the proof holds for every value of them.

.. list-table:: Equivalence of the routed netlist against the RTL
   :header-rows: 1

   * - Figure
     - route-2 layout, ``dont_care``
     - route-3 layout, ``free``
   * - compare points of the RTL
     - 2,953 (173 outputs, 372 sequential inputs, 2,408 inputs of the SRAM macros)
     - 2,953 (same)
   * - compare points of the netlist
     - 72,219
     - 72,220
   * - open compare points
     - 0
     - 0
   * - verdict
     - equivalent
     - equivalent

Timing by stage (flow timer and extraction)
===========================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - clock tree
     - +0.837
     - +0.146
     - +2.211
     - +0.050
   * - global route, repaired
     - +0.785
     - +0.089
     - +2.226
     - +0.085
   * - detailed route
     - +0.784
     - +0.094
     - +2.252
     - +0.088
   * - detailed route, mode shift
     - +5.923
     - +0.094
     - +6.928
     - +0.088

The router left no violation. Global route had no edge short of tracks (889 edges over the adjusted capacity, all with
free tracks). Cell area after routing is 1,710,482 um2 in 102,934 cells, 69.5% of the core less the keep-out. The
routed netlist was proved equal to the RTL with the RTL's unknown values free (``make equivalence``).

The placed and routed pictures show the read registers as a band of cells along the pin edge of every macro. Not
checked here: congestion was read only from the global router's summary, not from its map.
