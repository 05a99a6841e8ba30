======
fill-2
======

The fill of release 2.1 redrawn so that the kit's extra rules find no fill marker, on the working copy's build of
commit d4eb936 (release 2.0's GDS SHA-256 ``40fde0b434d35206``, the released bytes).

Cause
=====

The extra rules on signoff-7's 2.1 GDS found 2,870 places where fill was narrower than 1 um (MxFil.a1) and 2,149
where two fill shapes stood closer than 0.42 um (MxFil.b), two thirds of them on Metal2. The first script cut the free
area on a 5 um grid and opened each part, then wrote every trapezoid of a part as its bounding box, because the
database takes fill only as rectangles. A part with a step or a corner cut therefore became overlapping or abutting
boxes whose union was no longer the opened part, with slivers and notches where the boxes met.

Fix
===

Three trials on Metal2 alone, each a run of the fill script on the same revision GDS:

.. list-table:: Metal2 fill (global density of metal and fill in %)
   :header-rows: 1

   * - Method
     - Metal2
     - Result
   * - first fill, bounding boxes of trapezoids (signoff-7)
     - 39.06 (sign-off's deck)
     - 2,870 width and 2,149 space markers over all layers
   * - whole rectangles, stepped by the region fill of KLayout with a per-polygon origin
     - 35.09
     - too close to the 35% minimum
   * - the largest rectangles of each grid cell, taken one after the other
     - 35.14
     - the same
   * - parts opened at the minimum width, written as the rectangles that tile them exactly, and a second 2.5 um grid
     - 39.21
     - kept

Whole rectangles lose a fifth of the fill, because the free area of Metal2 is mostly combs between via pads, and the
0.42 um between rectangles of one comb costs more than the rule's width gains. The kept method keeps each opened part
as it is and writes it as abutting rectangles, which merge back into the part in the GDS. The script then checks its
own parts with KLayout's width and space checks and drops those that fail, which happens where two free areas meet
only at a corner; it stops if anything is left. Integer grid positions fixed a first version whose floating-point
steps left gaps of 0.419 um between grid cells.

::

    fill: Metal1 76045 parts as 82980 rectangles, 3 parts dropped
    fill: Metal2 102778 parts as 191144 rectangles, 3352 parts dropped
    fill: Metal3 81653 parts as 118362 rectangles, 1150 parts dropped
    fill: Metal4 82219 parts as 107477 rectangles, 410 parts dropped
    fill: Metal5 115197 parts as 128554 rectangles, 113 parts dropped
    fill: TopMetal1 13332 parts as 13907 rectangles, 0 parts dropped
    fill: wrote 642424 shapes to build/fill/fill/fill.txt

The script took 10 minutes at 8 threads, against 4 for the first one, and ``make fill`` 17 minutes in all.

Density
=======

The kit's density rules on the new 2.1 GDS (``signoff run signoff/cpt_2_1_density.toml -j 4 --only drc --out
build/signoff-2.1-density``, 1,904 s) failed only the two rules that ``signoff/pending`` lists, AFil.g (Activ 33.66%)
and TM2.c (TopMetal2 0%). The main deck's rules passed with the fill in.

.. list-table:: Global density (%), kit's density rules, and lowest window over 64 offsets (``make density-sweep``)
   :header-rows: 1

   * - Layer
     - First fill, global
     - New fill, global
     - First fill, lowest window
     - New fill, lowest window
   * - Metal1
     - 46.36
     - 46.42
     - 40.71
     - 40.74
   * - Metal2
     - 39.06
     - 39.21
     - 28.79
     - 29.04
   * - Metal3
     - 39.12
     - 39.44
     - 28.66
     - 28.97
   * - Metal4
     - 41.96
     - 42.13
     - 26.26
     - 26.45
   * - Metal5
     - 48.90
     - 49.22
     - 25.78
     - 25.94
   * - TopMetal1
     - 35.85
     - 35.85
     -
     -

The sweep passed at every offset. The lowest Metal4 and Metal5 windows, over the hub at (900, 300), stay below the
plan's aim of 27% and above the rule's 25%.

Extra rules
===========

The main deck with the kit's extra rules on the same GDS (``signoff run signoff/cpt_2_1_extra_rules.toml -j 4 --only
drc --out build/signoff-2.1-extra-rules``, 5,607 s, beside signoff-8) found no marker. It failed only because the two
rows that listed the first fill's markers no longer matched anything::

    FAIL  drc          3 of 5 items passed, 5607 s
            fail pending/rule/M*Fil.a1: nothing fails under the pending row cpt_2_1_extra_rules:drc:rule/M*Fil.a1: remove the row
            fail pending/rule/M*Fil.b: nothing fails under the pending row cpt_2_1_extra_rules:drc:rule/M*Fil.b: remove the row

Both rows were removed from ``signoff/pending``, and the same run on the unchanged GDS then passed with no marker
(runs/release-2.1.rst).
