===========
release-3.0
===========

The release runs of release 3.0 at both grades, the kit's density and extra rules on its GDS, and its views.

Release runs
============

On signoff-14's build (fresh clone of commit 1540d8a, runs/signoff-14.rst), with an empty home folder, both at once,
from 18:57 to 19:22, once signoff-14 had ended:

- ``signoff run signoff/cpt147.toml -j 8 --release --out build/signoff-release-cpt147`` (25 minutes), status 0::

      PASS  gatesim      24 of 24 items passed, 1273 s
      PASS  lvs          12 of 12 items passed, 1286 s
      PASS  mutants      2 of 2 items passed, 1327 s
      PASS  drc          3 of 3 items passed, 1350 s
      PASS  rtl          7 of 7 items passed, 1550 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS cpt147: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/cpt.toml -j 8 --release --out build/signoff-release-cpt`` (23 minutes), status 0::

      PASS  lvs          12 of 12 items passed, 1242 s
      PASS  mutants      2 of 2 items passed, 1330 s
      PASS  drc          3 of 3 items passed, 1418 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report has ``release: true`` and nothing left unrun, and the record check found signoff-14's rows in
``runs/signoff.csv``. At the release, where the peak bench does not count, 26 of the 30 mutants are caught (86.7%, the
bar is 85%), and every control mutant, as for release 2.2. At their peak the two runs left 1 GiB of the machine's
memory free, so release runs go one at a time from here on.

Density and extra rules
=======================

On signoff-13's GDS, which signoff-14 repeated byte for byte (``220bff4856196720``):

- ``signoff run signoff/cpt147_density.toml -j 4 --only drc --out build/signoff-density`` (1,322 s) failed only the
  two rules that ``signoff/pending`` lists, AFil.g (Activ 33.64%) and TM2.c (TopMetal2 0%). Global densities: Metal1
  46.50%, Metal2 39.61%, Metal3 40.41%, Metal4 43.41%, Metal5 51.08%, TopMetal1 37.50%, GatPoly 19.25%.
- ``signoff run signoff/cpt147_extra_rules.toml -j 4 --only drc --out build/signoff-extra-rules`` (4,447 s, beside
  other runs) passed with no marker.
- ``make density-sweep`` (signoff-14) passed every filled layer at 64 offsets; the lowest windows are Metal4 27.55% and
  Metal5 26.04%.

Views
=====

The hand-off views of signoff-14's build, the same bytes as signoff-13's (``make views``, checked by
``check-handoff``, ``check-abstract``, ``check-pins`` and ``compare-models``). SHA-256 sums, first 16 digits:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``final.gds``
     - ``220bff4856196720``
   * - ``final.def``
     - ``d02c993edf4783d4``
   * - ``cpt.lef``
     - ``c137396974333c66`` (release 2.2's pins; only the antenna figures differ)
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``697200c84baa8919`` / ``5b0079f89c6e989f``
   * - ``cpt.v``
     - ``e925bab962e49ee0``
   * - ``cpt.spef``
     - ``eb34aaddfec53a78`` (with the fixed ``*DATE`` line)
   * - ``cpt_func.sdc`` / ``cpt_func_130.sdc`` / ``cpt_shift.sdc``
     - ``eefdd5a6830ab8ca`` / ``266b667a3bcbbcf9`` / ``d2f135b6cddb45dd``
