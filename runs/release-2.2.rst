===========
release-2.2
===========

The release run of release 2.2, the kit's density and extra rules on its GDS, and its views.

Release run
===========

The release run of ``signoff/cpt_2_2.toml`` on signoff-10's build (fresh clone of commit 3b152be,
runs/signoff-10.rst): ``signoff run signoff/cpt_2_2.toml -j 8 --release --out build/signoff-release-2.2``, with an
empty home folder, from 06:24 to 06:47 (24 minutes). It started once signoff-10's last whole sign-off had ended, beside
that run's last power window, the power with fill and the final checks, and ended with status 0::

    PASS  frozen       7 of 7 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 841 s
    PASS  rtl          7 of 7 items passed, 1137 s
    PASS  lvs          12 of 12 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=88712 ... cell_area_um2=1.7513e+06 ...
    SIGNOFF PASS cpt_2_2: 31 passed; not applicable: rebuilt, levels, faults

Its report has ``release: true`` and nothing left unrun. At the release, where the peak bench does not count, 26 of
the 30 mutants are caught (86.7%, the bar is 85%), and every control mutant. The four survivors are those that
doc/verification.rst lists for release 2.0: the peak unit's ``beat_power[6]`` stuck at 0, which only the peak bench
catches, the write clock of ``u_pow2`` inverted, ``u_unwrap.read_done`` stuck at 1 and ``frame_truncated`` never reset.

Density and extra rules
=======================

On the GDS of run eco2-1, which signoff-10 repeated byte for byte (``6c7e8aa460499df1``):

- ``signoff run signoff/cpt_2_2_density.toml -j 4 --only drc --out build/signoff-2.2-density`` (1,283 s, beside
  signoff-10's first steps) failed only the two rules that ``signoff/pending`` lists, AFil.g (Activ 33.66%) and TM2.c
  (TopMetal2 0%). The global densities are 2.1's to the hundredth: Metal1 46.42%, Metal2 39.21%, Metal3 39.44%,
  Metal4 42.13%, Metal5 49.22%, TopMetal1 35.85%, GatPoly 19.32%.
- ``signoff run signoff/cpt_2_2_extra_rules.toml -j 4 --only drc --out build/signoff-2.2-extra-rules`` (3,724 s,
  beside other runs) passed with no marker, so the seam between 2.1's fill and the fill drawn again holds the fill's
  width and space rules.
- ``make density-sweep-2.2`` passed every filled layer at 64 offsets; the lowest windows are Metal4 26.45% and Metal5
  25.92% (2.1: 25.94%).

Views
=====

The hand-off views of signoff-10's build, the same bytes as eco2-1's (``make views-2.2``, checked by
``check-handoff-2.2``, ``check-abstract-2.2``, ``compare-models-2.2`` and ``check-abstract-unchanged``). SHA-256 sums,
first 16 digits:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``final.gds``
     - ``6c7e8aa460499df1``
   * - ``final.def``
     - ``d59334393d534530``
   * - ``cpt.lef``
     - ``0070afaa7daebe0e`` (release 2.0's and 2.1's)
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``127e65ce5f0769ef`` / ``b34cadad35fcd97e``
   * - ``cpt.v``
     - ``caca293ccd98e8e7``
   * - ``cpt.spef``
     - ``4d5be2dd07c034cc`` (with the fixed ``*DATE`` line)
   * - ``cpt_func.sdc`` / ``cpt_shift.sdc``
     - ``73c6774a4a6c6695`` / ``c07edd6572b881b8``

Every view but the LEF differs from 2.1's. The timing models' numbers move by at most 0.0013 (slow) and 0.0003 (fast),
and the hand-off SDC files differ only in a comment line that gives the mean register arrival (1.7948 against
1.7946 ns at the slow corner, 0.8912 against 0.8911 ns at the fast corner); their constraints are the same.
