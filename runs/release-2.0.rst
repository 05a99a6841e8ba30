===========
release-2.0
===========

The release run of release 2.0 and the kit's density and extra DRC rules on its GDS.

Release run
===========

On the build of signoff-6 (fresh clone of commit 076066f, runs/signoff-6.rst), after its ``make signoff --record``,
the release bars ran from 04:22 to 04:45 on 8 threads, with an empty home folder::

    signoff run signoff/cpt.toml -j 8 --release --out build/signoff-release

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed: lock, design, size, bench, placement, structure, grid, antenna, crossings, equiv, electrical,
parasitics, slack, corners, coverage, macros, constrained, clocks, exceptions, sdc, power, routing, ir, gatesim,
mutants, drc, lvs, rtl, goals and record. The record was judged against the figures that signoff-6 wrote, which the
working copy commits as ``runs/signoff.csv``. At the release the peak bench does not count, and the mutant draw caught
26 of 30 over all modules (survivors 5, 21, 23 and 28; doc/verification.rst) and 20 of 20 in control logic.

The hand-off views of that build were made and checked in signoff-6 (``make views``, ``check-handoff`` with its one
listed difference, ``check-abstract`` and ``compare-models`` passed). Their SHA-256 sums, first 16 digits:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``final.gds``
     - ``40fde0b434d35206``
   * - ``cpt.lef``
     - ``0070afaa7daebe0e``
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``98d001e5650717b8`` / ``2ba6f723a4a72869``
   * - ``cpt.v``
     - ``1c66a098608285a1``
   * - ``cpt.spef``
     - ``b34dba7d8572d7e5``
   * - ``cpt_func.sdc`` / ``cpt_shift.sdc``
     - ``aa3d60345d03ed13`` / ``9a41a98d02bc36e8``

Power goals
===========

signoff-6 ran its power windows with ``--only power``, which leaves the goals out. The working copy's build of the same
flow, whose DEF and GDS equal signoff-6's byte for byte, then ran the two windows with the bench, size, placement,
power and goals checks (``make -j 2 power-idle power-busy`` at commit 6d1506b)::

    PASS  goals        5 of 5 items passed        (cpt_power_idle: power_mw=6.6305, goal at most 11.56)
    PASS  goals        5 of 5 items passed        (cpt_power_busy: power_mw=153.11, goal at most 159.5)

Once the hold goal had joined ``signoff/cpt.toml``, which the windows include, the windows also time the layout; at
commit 4171f5f both passed again with the slack check added (6 of 6 goals each, the same power figures).

Revision bad input
==================

``make equivalence-case`` on the 2.0 layout (the routed netlist with revision bit 0 on the other tie of its pair,
against the revision copy) ended in 5 minutes with the verdict NOT-EQUIVALENT, so the proof tells the two ties apart::

    equivalence: eqcheck exit 1, verdict NOT-EQUIVALENT (only 0 passes)
    revision_tie_swapped: fails as it must

Hold goal
=========

The goal of at least 0.05 ns of hold on the sign-off's extraction entered ``signoff/cpt.toml`` after signoff-6
(commit 4171f5f). On the working copy's build of the same layout it was judged with the bench, size, placement, slack
and goals checks (``signoff run signoff/cpt.toml -j 8 --only bench,size,placement,slack,goals --out
build/signoff-goals``)::

    PASS  slack        39 of 39 items passed, 139 s
    PASS  goals        5 of 5 items passed, 0 s

Density and extra rules
=======================

Both ran on the working copy's GDS (SHA-256 ``40fde0b434d35206``, the same as signoff-6's), each with its own output
folder::

    signoff run signoff/cpt_density.toml -j 4 --only drc --out build/signoff-density
    signoff run signoff/cpt_extra_rules.toml -j 4 --only drc --out build/signoff-extra-rules

The density deck (18 minutes) failed the same minimums as on 1.0 and 1.1: global Activ 33.66%, GatPoly 19.32%, Metal1
29.26%, Metal2 17.36%, Metal3 22.10%, Metal4 20.76%, Metal5 14.57%, TopMetal1 11.95% and TopMetal2 0%, with 24 failing
windows of 24 on Metal2 and Metal5, 20 on Metal3 and 19 on Metal4 (doc/integration.rst, "Fill and density"). The block
is delivered unfilled.

The main deck with the kit's extra rules (``[decks] extra_rules = true``) passed with no marker, in 3,176 s::

    PASS  drc          3 of 3 items passed, 3176 s

so nothing was fixed or listed.
