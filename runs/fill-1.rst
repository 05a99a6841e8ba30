======
fill-1
======

The first runs of release 2.1's metal-only stage: trials of the fill on release 2.0's final layout, then the stage
itself (``make fill fill-timing`` on the working copy's 2.0 build, GDS SHA-256 ``40fde0b434d35206``), and the kit's
density rules on its GDS.

Trials on the 2.0 layout
========================

Two existing fill tools were tried first on the 2.0 layout. The kit's fill generator (its filler script with
``no_activ``, on a copy of the GDS with a seal ring drawn around the die, 4 minutes) added 4.46 points on Metal2 and
5.24 on Metal5 of the die, because it places 1 x 1 and 3.5 x 3.5 um squares on a fixed pitch. The router's density
fill, given the kit's spacing and squares of 5, 2 and 1 um, reached 26.9% on Metal2 and 27.5% on Metal3 in the window
(400, 400) to (1200, 1200), in under a second. Neither reaches the 35% global rule.

The flow's script fills the free area of each layer and cuts it on a 5 um grid. It ran on the 2.0 GDS at two
spacings to signal metal, then the trial fill was extracted as grounded metal and timed in mode ``func`` with
``flow/final_report.tcl`` on the sign-off's corners:

.. list-table:: Trial fills of the 2.0 layout (global density in %, slack in ns)
   :header-rows: 1

   * - Trial
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Lowest window, Metal5
     - Setup, slow
     - Hold, fast
   * - no fill (sign-off's extraction)
     - 17.36
     - 22.10
     - 20.76
     - 14.57
     -
     - +0.619
     - +0.061
   * - 0.6 um from signals
     - 35.99
     - 36.96
     - 40.69
     - 46.40
     - 25.50
     - +0.490
     - +0.056
   * - 0.42 um from signals
     - 39.27
     - 39.65
     - 42.84
     - 49.69
     - 27.89
     - +0.429
     - +0.055
   * - 0.42 um, no fill over or under clock wires on any layer
     - 36.84
     - 38.79
     - 42.42
     - 48.75
     -
     - +0.435
     - +0.055

At 0.6 um the hub's Metal5 window was 0.5 points from the rule and Metal2 one point above the global minimum, so the
stage keeps the kit's 0.42 um. Clearing fill over and under the clock wires on every layer, not only on the adjacent
ones, cost 2.4 points of Metal2 and left the clock nets' capacitance at +3.9% against +4.0%, so the extractor's
density model, not fill directly over the wires, is what adds to the clock; the stage clears the adjacent layers only.
The clock mean rose from 1.839 to 1.872 ns at the slow corner, and the skew fell from 0.258 to 0.237 ns.

The stage
=========

``flow/metal_revision.tcl`` moved the three ``A1`` pins and routed the six tie nets again (0 router violations, 3.5 s).
``flow/fill.drc`` drew 635,748 fill shapes in 4 minutes at 8 threads, and ``flow/fill_insert.tcl`` put them into the
database. The TopMetal1 fill came out at 25.17% of the die, against 31.46% in the trials, because pieces under the
5 um minimum width are now dropped after the cut (design review F2).

::

    fill: Metal1 metal 29.26% fill 17.26% total 46.52% (99 s)
    fill: Metal2 metal 17.36% fill 21.90% total 39.27% (60 s)
    fill: Metal3 metal 22.10% fill 17.55% total 39.65% (31 s)
    fill: Metal4 metal 20.76% fill 22.08% total 42.84% (19 s)
    fill: Metal5 metal 14.57% fill 35.13% total 49.69% (13 s)
    fill: TopMetal1 metal 11.95% fill 25.17% total 37.12% (5 s)

The first stream of the filled DEF stopped: KLayout's DEF reader puts fill into a cell of its own
(``cpt_DEF_FILL``), which the stream took for a cell without a layout. The stream now flattens that cell into the top
cell, and the 2.0 GDS streamed with the change is unchanged.

The kit's density rules on the 2.1 GDS (``signoff run signoff/cpt_2_1_density.toml --only drc --out
build/signoff-2.1-density``, 17 minutes) ran the main deck's 590 rules with the density rules. Only the two rules
listed in ``signoff/pending`` failed:

::

    fail rule/AFil.g 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1279.68, 854.28) in cpt
    fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1279.68, 854.28) in cpt
    Metal2     Density % = 39.27%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.69%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 37.12%  [Min = 25.00%,  Max = 70.00%]

``make density-sweep`` on the same GDS passed at every one of 64 window offsets. Its lowest window is Metal5's 26.41%
at (900, 250), over the hub, 0.6 points below the plan's aim of 27%.

The flow's timing with fill (``make fill-timing``, parasitics with grounded fill scaled to each corner, both corners in
one session) read setup +0.448 ns at the slow corner and hold +0.058 ns at the fast corner in mode ``func``, and
+5.790 and +0.058 ns in mode ``shift``.

Limits with fill
================

The one-corner reports on the same parasitics (``make report-final-2.1``) found what the sign-off, which reads the
layout without fill, cannot: at the slow corner eight pins over their slew limit and seven drivers over their
capacitance limit, and one driver at the fast corner. The worst was ``rebuffer4093``, an ``sg13g2_inv_2`` whose net runs
1.2 mm from the aiding table towards the hub:

::

    rebuffer4091/A                          2.5074    3.1373   -0.6299 (VIOLATED)
    rebuffer4093/Y                          0.6000    0.8743   -0.2743 (VIOLATED)
    max_cap25274/X                          0.6000    0.6850   -0.0850 (VIOLATED)
    u_unwrap.read_done$_DFF_P_/Q            0.3000    0.3195   -0.0195 (VIOLATED)

The fill had added up to half again to these nets' capacitance (``net4093`` 0.511 to 0.766 pF nominal, ``net23595``
0.422 to 0.609 pF), against 8% over all nets, because a long wire alone in its channel gains fill on both sides and
on the layers above and below. Fill now keeps clear of the wires of every net that would break a slew or capacitance
limit at the slow corner with more wire capacitance (``flow/fill_guard.tcl``, on 2.0's parasitics), as it does of
clock wires, but wider. Three attempts, each a full fill, extraction and report:

.. list-table:: Space kept from the wires of nets near a limit
   :header-rows: 1

   * - Nets kept clear
     - Space
     - Metal2 global
     - Lowest window, Metal5, 64 offsets
     - Limits broken, slow corner
   * - none
     -
     - 39.27%
     - 26.41%
     - 8 slew, 7 capacitance
   * - 87 (with 50% more capacitance)
     - 2.0 um on the layer, 1.0 um on every other layer
     - 37.12%
     - 24.95% (fails)
     - 1 capacitance (``rebuffer4093``, 0.666 pF)
   * - 53 (with 40% more capacitance)
     - 2.0 um on the layer, 1.0 um on the layers above and below
     - 39.06%
     - 25.70%
     - 1 capacitance (``rebuffer4093``, 0.679 pF)

``rebuffer4093`` has 0.57 pF against its 0.6 pF limit at the slow corner without fill, so no spacing that leaves the
fill in place can hold it. The stage therefore wires in the spare ``spare_58_buf_4_0``, 198 um from the driver and
towards the far sinks, which takes the net's three far sinks; the driver keeps the two near sinks and the buffer. With
the third spacing and the buffer, no pin breaks a slew or capacitance limit at either corner with fill.
