===========
release-2.1
===========

The release run of release 2.1 and the kit's extra DRC rules on its GDS.

Release run
===========

The release run of ``signoff/cpt_2_1.toml`` on signoff-8's build (``signoff run signoff/cpt_2_1.toml -j 8 --release
--out build/signoff-release-2.1``, empty home folder) was started at 17:18, while the tail of signoff-8's ``make
signoff`` (three power windows side by side), a CI run and the extra rules below were running. After 10 minutes,
with lock, design, size, structure, bench, placement, crossings and coverage passed, the kernel stopped it when memory
ran out (exit 137)::

    PASS  coverage     3 of 3 items passed, 544 s
    bash: line 1: 12003 Killed                  signoff run signoff/cpt_2_1.toml -j 8 --release --out build/signoff-release-2.1

It was not run again, so release 2.1 has no release run. signoff-7's release run of the first 2.1 layout (``SIGNOFF
PASS cpt_2_1: 31 passed``) judged the same configuration and record, and signoff-8 wrote the same record values, but
its GDS carried the first fill. The release run must run alone on a build of the current commit.

Views
=====

The hand-off views of signoff-8's build (``make views-2.1``, checked there by ``check-handoff-2.1``,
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
