======
eco1-1
======

The first run of ECO 1 (``make eco``, ``eco/eco1.tcl`` at eight threads) on the routed 1.0 database, followed by
``make eco-views`` and a whole sign-off run of ``signoff/cpt_eco1.toml`` in the working copy of commit b5534b2
(the configuration then also excepted ``ECO1_FILLER_*``). The ECO stage took under five minutes, detailed routing under
two seconds of wall time.

The 1.0 layout was first rebuilt by ``make signoff`` on this machine, which ended ``SIGNOFF PASS`` with 30 passed and
the record within bounds (setup +0.712 ns, hold +0.034 ns). The ECO read that run's extraction at the slow and fast
corners, and its start figures equal the sign-off's:

::

    start setup_slow 0.711 hold_fast 0.034
    start cells 102942 fill 113243
    spares clusters 70 cells 1330
    after repair setup_slow 0.711 hold_fast 0.123
    fill restored 108381 removed 4862
    nets rerouted 4365

Two faults were found and fixed in this run. The new nets first took the names of the cells that drive them
(``eco1_spare_62_tie_0`` for both), and the SPEF reader then took the net's nodes for that cell's pins (30,811 warnings
in the hand-off timing check), and the netlist reader refused the second object. Nets are now named ``eco1_net_*``. The
views of the ECO were at first not remade after the layout changed, because the sub-make takes the ECO's layout as
given; ``eco-views`` now removes them first.

Sign-off
========

The whole sign-off of ``signoff/cpt_eco1.toml`` passed every check but two: ``frozen``, which failed only because the
exception ``ECO1_FILLER_*`` matched no change (fill is not counted by the check, and the pattern was removed), and
``record``, since ``runs/signoff.csv`` had no row for ``cpt_eco1`` yet. drc (3 of 3), lvs (12 of 12), equiv (6 of 6) and
rtl (7 of 7) passed on the ECO layout against the patched RTL, and so did the goals, the ECO's two included.

.. list-table:: 1.0 against the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0 (make signoff on this machine)
     - ECO 1 (this run)
   * - Setup slack, slow corner
     - +0.712 ns
     - +0.712 ns (goal at least +0.65)
   * - Hold slack, fast corner
     - +0.034 ns
     - +0.123 ns (goal at least +0.05)
   * - Hold slack, typical and slow corners
     - +0.132 / +0.198 ns
     - +0.176 / +0.196 ns
   * - Shift mode setup, slow corner
     - +5.906 ns
     - +5.905 ns
   * - Power, workload run
     - 124.2 mW
     - 124.4 mW
   * - IR drop
     - 0.082%
     - 0.082%
   * - Placed cells, cell area
     - 102,934 cells, 1,710,482 um2
     - 106,642 cells, 1,745,975 um2
   * - Synthesized cells
     - 89,263
     - 89,218 (the patched RTL)

The frozen check's figures are ``cells_added`` 3,638, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 5,622, and its note says that the clock-tree exception allowed 70 changes, the spare flops. The
ECO's own count is 3,708 added cells: 2,350 hold buffers and delay cells, 1,330 spare cells and 28 revision cells. The
sign-off's count of rerouted nets is higher than the 4,365 nets whose wires the ECO removed, because the router also
moves neighbours.

Hold by path class
==================

``flow/hold_classes.tcl`` (``make report-hold``) times the fast corner alone on the sign-off's extraction of each
layout and sorts every hold endpoint under 0.2 ns by the pin that it ends on.

.. list-table:: Hold at the fast corner, before and after
   :header-rows: 1

   * - Class
     - 1.0 worst
     - 1.0 under 0.05 / under 0.2
     - ECO worst
     - ECO under 0.05 / under 0.2
   * - scan link (``SCD``)
     - +0.034
     - 40 / 9,701
     - +0.123
     - 0 / 9,574
   * - register data (``D``)
     - +0.057
     - 0 / 858
     - +0.131
     - 0 / 802
   * - output port
     - +0.082
     - 0 / 72
     - +0.132
     - 0 / 71
   * - SRAM input
     - +0.116
     - 0 / 57
     - +0.134
     - 0 / 56

The repair found 410 endpoints under its 0.08 ns aim and inserted 2,350 cells (2,041 ``sg13g2_buf_1``, 309 delay
cells). The smallest step of a buffer at the fast corner is about 0.03 ns, which is why the result lies at 0.12 ns
rather than at the aim. Setup did not move at any corner.

What was not run
================

The hand-off views of the ECO were built and checked afterwards (``make eco-views``): the hand-off SDC, abstract and
model checks passed. The density rules and the kit's extra DRC rules are run on the ECO's GDS separately
(runs/release-1.1.rst).
