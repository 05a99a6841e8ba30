=========
signoff-7
=========

The first whole build and sign-off of releases 2.0 and 2.1 together. A fresh clone of commit 01344a0, beside the
project's usual folder, ran ``make signoff SIGNOFF_OPTIONS=--record`` as one command with an empty build folder and an
empty home folder, in 68 minutes 51 seconds on 8 threads. It built release 2.0 through the flow, then release 2.1's
metal-only stage (revision ties, fill, extraction with and without fill, views), and signed off both.

The command ended with status 2. Every sign-off and check before the last group passed, and the power of the 2.1
windows with fill (``make power-fill``) stopped at once, because the shell read ``$window_fill`` in its recipe as one
variable. The recipe was fixed (commit c53d8cd), and the tail of the target (``power-fill``, ``check-fill-timing`` and
its cases, ``density-sweep`` and its cases) then ran in the same clone and passed.

::

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed     (nets_rerouted 13, cells_added 0)
    EQUIVALENT                                 (2.1 routed netlist against the copy with ID 0x43505404)
    HANDOFF PASS / ABSTRACT PASS               (both releases; 2.1's cpt.lef equals 2.0's)
    FILL TIMING PASS
    GATING PASS                                (2.0 and 2.1)

Release 2.0's figures and GDS (SHA-256 ``40fde0b434d35206``) were unchanged. Release 2.1 signed off with setup
+0.620 ns at the slow corner, hold +0.0604 ns at the fast corner, 112.99 mW and 89,380 synthesized cells, on a GDS of
SHA-256 ``b2fe9cc9f9dca074`` (DEF ``f3ed57b817428a18``), the same bytes as the working copy's build. The release run
of ``signoff/cpt_2_1.toml`` in the same clone then passed with the lock and the record judged::

    SIGNOFF PASS cpt_2_1: 31 passed

The kit's extra rules on that 2.1 GDS (``signoff/cpt_2_1_extra_rules.toml``, working copy, 6,341 s) failed on fill
only: 2,870 places where fill was narrower than 1 um and 2,149 where fill shapes stood closer than 0.42 um, mostly on
Metal2 and Metal3. The fill script had opened each part with corner cuts and written each trapezoid of a part as its
bounding box, which left slivers and overlaps at the cuts. The fill was redrawn (run record fill-2), so this run's 2.1
layout is not the one delivered.

A first in-place sign-off of 2.1 in the working copy, started beside other runs, was stopped by the kernel when memory
ran out, so whole sign-offs run one at a time.
