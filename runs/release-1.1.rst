===========
release-1.1
===========

Release 1.1 of ``cpt`` is ECO 1 on release 1.0's routed database, at commit c1b5f49. Three runs decided it.

signoff-4
=========

A fresh clone of commit 5d0933f ran ``make signoff SIGNOFF_OPTIONS=--record`` as one command, with an empty build
folder and an empty home folder, from 17:37 to 18:15. It built release 1.0 through the unchanged flow, ran its own
checks and the whole sign-off of ``signoff/cpt.toml``, then built ECO 1 from that database and that run's parasitics,
made and checked the ECO's views, and ran the whole sign-off of ``signoff/cpt_eco1.toml``:

::

    SIGNOFF PASS cpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    XRESET PASS: control outputs known for 500 core and 200 fabric cycles after reset
    SCAN PASS: 16 chains
    HANDOFF PASS: 0 failed        (1.0, then the ECO)
    ABSTRACT PASS: 0 failed       (1.0, then the ECO)

The lock check was not applicable because that clone stood outside the project's usual folder, where the lock's
source can't be found; the release run below ran it. ``record`` is not judged in a run that records, and
``runs/signoff.csv`` comes from this run (the ``cpt`` rows are unchanged, the ``cpt_eco1`` rows are new). The 1.0
figures equal signoff-3's, and the ECO's layout and GDS equal those of runs/eco1-1.rst byte for byte (GDS SHA-256
deb77f3a73422c52, DEF a8e7903ddf5799f1).

.. list-table:: Sign-off figures of signoff-4
   :header-rows: 1

   * - Figure
     - cpt (1.0)
     - cpt_eco1 (1.1)
   * - setup slack, slow
     - +0.712 ns
     - +0.712 ns
   * - hold slack, fast
     - +0.034 ns
     - +0.123 ns
   * - power, workload run
     - 124.2 mW
     - 124.4 mW
   * - IR drop
     - 0.082%
     - 0.082%
   * - synthesized cells
     - 89,263
     - 89,218
   * - placed cells, cell area
     - 102,934, 1,710,482 um2
     - 106,642, 1,745,975 um2
   * - frozen
     -
     - 3,638 added, 0 removed, 0 resized, 0 moved, 5,622 nets rerouted

The ECO's views, from ``make eco-views`` in that run:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256 (first 16)
   * - ``cpt.lef``
     - 224,271
     - 2334f783a677b40f
   * - ``cpt_slow.lib``
     - 1,431,426
     - d7c3fd6c025c751a
   * - ``cpt_fast.lib``
     - 1,471,030
     - fc87145fedf81e95
   * - ``cpt.v``
     - 19,773,145
     - e7a0035735321e5f
   * - ``cpt.spef``
     - 173,022,592
     - 8c6b8882532d7c20
   * - ``cpt_func.sdc``
     - 7,833
     - 6000a4dc4bb9d1e3
   * - ``cpt_shift.sdc``
     - 5,417
     - b0621597fca43395
   * - ``final.gds``
     -
     - deb77f3a73422c52

Extra rules and density on the 1.1 GDS
======================================

The kit's extra DRC rules, which a release run leaves out above 10,000 cells, ran once on the 1.1 GDS (SHA-256
deb77f3a73422c52) with ``signoff/cpt_eco1_extra_rules.toml`` (the ECO configuration with ``extra_rules = true``):

::

    signoff run signoff/cpt_eco1_extra_rules.toml --only drc --out build/signoff-eco1-extra-rules -j 4
    PASS  drc          3 of 3 items passed, 2095 s

No marker was found, so nothing is fixed or listed.

The density rules ran once on the same GDS with ``signoff/cpt_eco1_density.toml``:

::

    signoff run signoff/cpt_eco1_density.toml --only drc --out build/signoff-eco1-density -j 4

It ended ``SIGNOFF FAIL`` on drc with the density rules alone (the main deck and the GDS-to-database checks passed),
as expected for a block without metal fill. The deck ran 743 s.

.. list-table:: Density of the unfilled 1.1 GDS (global %, and 800 x 800 um windows under 25% of 24)
   :header-rows: 1

   * - Layer
     - Global
     - Rule
     - Windows failing
   * - Activ
     - 33.56
     - 35 to 55
     - 0 (AFil.g fails globally)
   * - GatPoly
     - 19.28
     - at least 15
     - passes
   * - Metal1
     - 29.19
     - 35 to 60
     - 0 (M1.j fails globally)
   * - Metal2
     - 16.94
     - 35 to 60
     - 24 (M2Fil.h)
   * - Metal3
     - 20.64
     - 35 to 60
     - 22 (M3Fil.h)
   * - Metal4
     - 19.90
     - 35 to 60
     - 22 (M4Fil.h)
   * - Metal5
     - 13.19
     - 35 to 60
     - 24 (M5Fil.h)
   * - TopMetal1
     - 11.95
     - 25 to 70
     - TM1.c fails globally
   * - TopMetal2
     - 0.00
     - 25 to 70
     - TM2.c fails globally; the layer belongs to the top level

The block stays unfilled. doc/integration.rst ("Fill and density") gives what the chip's fill must do over it. The
density rules are not part of the block's sign-off configurations, so this result is no sign-off failure, and it is
listed as open in README.

Release run
===========

From /work on a fresh clone of commit c1b5f49 with signoff-4's build folder and an empty home folder, from 18:42 to
19:00:

::

    signoff run signoff/cpt_eco1.toml -j 8 --release
    SIGNOFF PASS cpt_eco1: 31 passed; not applicable: rebuilt, levels, faults

Lock and record were judged here, and the record lay within its bounds. Nothing is open: ``signoff/pending`` is
empty. The release run left the extra DRC rules out, as it does above 10,000 cells; they ran separately above.
