===========
release-3.0
===========

The release runs of release 3.0 at both grades, the kit's density and extra rules on its GDS, and its views. Release
3.0 is signoff-15's build (fresh clone of commit 824fd7b, runs/signoff-15.rst), whose layout has the electrical ECO
ahead of the fill. It replaces the first cut of 3.0 from signoff-14's build (commit 1540d8a, GDS
``220bff4856196720``), which reached one capacitance limit with fill and was not released; that cut's release runs
(SIGNOFF PASS cpt147 and cpt, 30 passed each), density rules and extra rules (no marker, 4,443 s) are in this file's
history at commit 8483fa4.

Release runs
============

On signoff-15's build, with an empty home folder, one at a time beside the kit's extra rules and a CI run, once
signoff-15 had ended:

- ``signoff run signoff/cpt147.toml -j 8 --release --out build/signoff-release-cpt147``, 22:30 to 22:55 (25
  minutes), status 0::

      PASS  gatesim      24 of 24 items passed, 1027 s
      PASS  mutants      2 of 2 items passed, 1117 s
      PASS  lvs          12 of 12 items passed, 1240 s
      PASS  drc          3 of 3 items passed, 1285 s
      PASS  rtl          7 of 7 items passed, 1490 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS cpt147: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/cpt.toml -j 8 --release --out build/signoff-release-cpt``, 22:57 to 23:22 (25 minutes),
  status 0::

      PASS  lvs          12 of 12 items passed, 1143 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report has ``release: true`` and nothing left unrun, and the record check found signoff-15's rows in
``runs/signoff.csv``. At the release, where the peak bench does not count, 26 of the 30 mutants are caught (86.7%, the
bar is 85%), and every control mutant.

Density and extra rules
=======================

On signoff-15's GDS (``a1e60599681a5c14``):

- ``signoff run signoff/cpt147_density.toml -j 4 --only drc --out build/signoff-density``, 23:24 to 23:44 (1,208 s),
  failed only the two rules that ``signoff/pending`` lists, AFil.g (Activ 33.64%) and TM2.c (TopMetal2 0%), and
  ended OPEN on them. Global densities: Activ 33.64%, GatPoly 19.25%, Metal1 46.52%, Metal2 39.62%, Metal3 40.48%,
  Metal4 43.67%, Metal5 51.28%, TopMetal1 37.76%.
- ``signoff run signoff/cpt147_extra_rules.toml -j 4 --only drc --out build/signoff-extra-rules``, 22:30 to 23:27
  (3,429 s, beside the release runs and CI) ran 862 rules and passed with no marker.
- ``make density-sweep`` (signoff-15) passed every filled layer at 64 offsets; the lowest windows are Metal3 29.78%,
  Metal4 28.49% and Metal5 27.00%.

Views
=====

The hand-off views of signoff-15's build (``make views``, checked by ``check-handoff``, ``check-abstract``,
``check-pins`` and ``compare-models`` in signoff-15). SHA-256 sums, first 16 digits:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``final.gds``
     - ``a1e60599681a5c14``
   * - ``final.def``
     - ``16a53751a609ffa5`` (the same as trial fill-eco-1's)
   * - ``cpt.lef``
     - ``c137396974333c66`` (the same as the first cut's: release 2.2's pins; only the antenna figures differ from 2.2)
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``060c24507391e780`` / ``2a03924b1caf88a2``
   * - ``cpt.v``
     - ``35155d3db26917df``
   * - ``cpt.spef``
     - ``1734828e156d3cad`` (with the fixed ``*DATE`` line)
   * - ``cpt_func.sdc`` / ``cpt_func_130.sdc`` / ``cpt_shift.sdc``
     - ``4570eea9085959db`` / ``b7de3cff24ae3737`` / ``cb3bb875cb73dae6``
