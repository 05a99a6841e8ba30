===========
release-2.1
===========

The release run of release 2.1 and the kit's extra DRC rules on its GDS.

Release run
===========

The release run of ``signoff/cpt_2_1.toml`` ran alone on signoff-9's build (fresh clone of commit ed7f31e, runs/signoff-9.rst):
``signoff run signoff/cpt_2_1.toml -j 8 --release --out build/signoff-release-2.1``, with an empty home folder, from
22:17 to 23:00 (43 minutes), with no other run on the machine. It ended with status 0::

    PASS  frozen       7 of 7 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  routing      6 of 6 items passed, 1917 s
    PASS  lvs          12 of 12 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 2577 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=89380 ... power_mw=112.99 period_ns=7.6368 setup_slack_ns=0.62009 hold_slack_ns=0.060357
             timed_endpoints=69320 exceptions=22 excepted_endpoints=12702 ...
    SIGNOFF PASS cpt_2_1: 31 passed; not applicable: rebuilt, levels, faults

Its report has ``release: true`` and nothing left unrun. At the release, where the peak bench does not count, 26 of
the 30 mutants are caught (86.7%, the bar is 85%), and 19 of 20 in control logic (95%). The four survivors over all
modules are those that doc/verification.rst lists for release 2.0; the control survivor, ``w0_valid`` inverted in the
loop filter's clock enable, is listed there too, with the gating check's bad input that covers it.

An earlier release run, started at 17:18 on signoff-8's build beside other runs, was stopped by the kernel after 10
minutes when memory ran out (exit 137), with lock, design, size, structure, bench, placement, crossings and coverage
passed. The run above replaces it.

Views
=====

The hand-off views of signoff-8's build, which signoff-9's rebuild repeated byte for byte (``make views-2.1``, checked in both by ``check-handoff-2.1``,
``check-abstract-2.1``, ``compare-models-2.1`` and ``check-abstract-unchanged``). SHA-256 sums, first 16 digits:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``final.gds`` / ``final.def``
     - ``f39211c80061bc31`` / ``1d794d53fbf4ff73``
   * - ``cpt.lef``
     - ``0070afaa7daebe0e`` (release 2.0's)
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``e00c473d1d1b2b9e`` / ``27697087b0ac6aec``
   * - ``cpt.v``
     - ``d95b149d704669d5``
   * - ``cpt.spef``
     - ``49c43b6800d965d0`` (with the fixed ``*DATE`` line)
   * - ``cpt_func.sdc`` / ``cpt_shift.sdc``
     - ``84f86da2c82e40fd`` / ``2b83f92b5f7eb67f``

The SPEF view and both timing models come from the extraction with the fill as grounded metal. Every view now repeats
byte for byte on a rebuild, since the SPEF's ``*DATE`` line is fixed.

Revision bad input
==================

``make equivalence-case-2.1`` (the 2.1 routed netlist with one revision tie on the wrong side, against the copy with ID
0x43505404) ended with the verdict NOT-EQUIVALENT in CI on commit 9d26133, so the proof tells the two ties apart::

    revision_2_1_tie_swapped.sed: fails as it must

Density and extra rules
=======================

The kit's density rules and the sweep of 800 um windows ran on the same GDS in fill-2: every filled layer passes
globally and in every window at 64 offsets, and only AFil.g (Activ 33.66%) and TM2.c (TopMetal2 0%) fail, both listed.

The main deck with the kit's extra rules, after the two rows of the first fill's markers had left
``signoff/pending`` (``signoff run signoff/cpt_2_1_extra_rules.toml -j 4 --only drc --out
build/signoff-2.1-extra-rules``, working copy's GDS ``f39211c80061bc31``, 7,035 s beside other runs), passed with no
marker::

    PASS  drc          3 of 3 items passed, 7035 s

LVS and the sign-off's routing trace passed with the fill in, in signoff-8's ``SIGNOFF PASS cpt_2_1``.
