===========================================
fill-eco-1: electrical ECO ahead of the fill
===========================================

Trial of ``flow/fill_eco.tcl`` on release 3.0's routed, hold-closed database (``build/flow/final``, the layout of
commit 8483fa4; byte-equal to signoff-14's), run by hand in a scratch folder with the Makefile's commands of the ECO,
fill, extraction and timing stages, on 2026-12-24. The commit that puts the stage into the Makefile builds the same.

What the ECO did
================

The flow's slow-corner extraction with every wire capacitance doubled; the stage's report
(``build/fill/eco/final/fill_eco.txt``)::

    round 1 nets_over_limit 340
    round 1 resized 229
    round 2 nets_over_limit 117
    round 2 resized 6
    round 3 nets_over_limit 114
    round 3 resized 2
    round 4 nets_over_limit 113
    round 4 resized 0
    cells_resized 231
    resized sg13g2_buf_1 -> sg13g2_buf_2 115
    resized sg13g2_buf_2 -> sg13g2_buf_4 52
    resized sg13g2_inv_1 -> sg13g2_inv_2 34
    resized sg13g2_inv_2 -> sg13g2_inv_4 19
    (and 11 more of 8 other kinds)
    cells_moved 117
    nets_rerouted 458

The 113 nets left over a limit at doubled wire capacitance: 92 driven by registers, 19 by cells with no larger size
(``o21ai_1``, ``nand3_1``, ``xor2_1``, ``buf_16`` and others), 2 by dont_touch cells. The detailed route of the 458
nets took 5 s and left no violation; no antenna violation.

Timing of the ECO's layout on the flow's extraction, both corners in one session (``route/timing.txt``), against the
flow's final layout before it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-14's build)
     - After the ECO
   * - setup, slow, func (ns)
     - +0.286
     - +0.286
   * - hold, fast, func (ns)
     - +0.065
     - +0.066
   * - setup, slow, func, hold stage's session (ns)
     - +0.257
     - +0.261
   * - hold, fast, func and shift, hold stage's session (ns)
     - +0.072
     - +0.072

With fill
=========

The fill guard (40% more wire capacitance) named 1 net, against 13 on signoff-14's layout; the fill drew 685,819
shapes (680,592 before). On the filled layout, ``make report-final`` with the fill as grounded metal, one corner a
session, and on the mixed parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14's layout
     - After the ECO
   * - setup, slow, func (ns)
     - +0.049
     - +0.052
   * - hold, fast, func and shift (ns)
     - +0.061
     - +0.061
   * - hold, fast, mixed parasitics (ns)
     - +0.054
     - +0.054
   * - slew, capacitance, fanout violations, slow, func and shift
     - 0, 1, 0
     - 0, 0, 0
   * - slew, capacitance, fanout violations, fast
     - 0, 0, 0
     - 0, 0, 0

Metal densities of the fill stage's own count (whole block): Metal3 40.48% (40.41% before), Metal4 43.67% (43.41%),
Metal5 51.28% (51.08%), TopMetal1 37.76% (37.50%). The density sweep, the kit's density rules and the sign-off were
not run on this trial; the record run of the commit that adds the stage runs them (runs/signoff-15.rst).
