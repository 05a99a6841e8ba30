=========
signoff-9
=========

The whole build and sign-off of releases 2.0 and 2.1 on its own, as the base of the 2.1 release run. A fresh clone of
commit ed7f31e, beside the project's usual folder so that the lock was judged, ran ``make signoff
SIGNOFF_OPTIONS=--record`` as one command with an empty build folder and an empty home folder, from 19:33 to 22:17
(164 minutes at 8 threads, with no other run on the machine). The command ended with status 0.

::

    seed 1 to 8: LOCKSTEP PASS, 24 dumps each, no mismatch at any compared port
    equivalence: eqcheck exit 0, verdict EQUIVALENT       (2.0 routed netlist against its revision copy)
    equivalence: eqcheck exit 0, verdict EQUIVALENT       (2.1 routed netlist against the copy with ID 0x43505404)
    HANDOFF PASS: 0 failed                                 (2.0 and 2.1, the listed slow hold difference)
    ABSTRACT PASS: 0 failed                                (2.0 and 2.1)
    abstract: release 2.1's cpt.lef equals release 2.0's
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    GATING PASS: 22 clock gates closed between dumps and open when their work arrives
    PASS  frozen       7 of 7 items passed, 1051 s
    SIGNOFF PASS cpt_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    GATING PASS: 22 clock gates closed between dumps and open when their work arrives     (2.1)
    FILL TIMING PASS: 0 failed
    SWEEP PASS: 0 failed

Every bad input failed as it must: the four fill-timing cases (hold, setup, slew, power) and the unfilled 2.0 GDS in
the density sweep. The record rows were written again with the same values, so ``runs/signoff.csv`` did not change,
and the clone's working tree was clean after the run.

Every output equals signoff-8's byte for byte (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Output
     - Release 2.0
     - Release 2.1
   * - ``final.gds``
     - ``40fde0b434d35206``
     - ``f39211c80061bc31``
   * - ``final.def``
     - ``3b9d23736af81467``
     - ``1d794d53fbf4ff73``
   * - ``cpt.lef``
     - ``0070afaa7daebe0e``
     - ``0070afaa7daebe0e``
   * - ``cpt_slow.lib`` / ``cpt_fast.lib``
     - ``98d001e5650717b8`` / ``2ba6f723a4a72869``
     - ``e00c473d1d1b2b9e`` / ``27697087b0ac6aec``
   * - ``cpt.v``
     - ``1c66a098608285a1``
     - ``d95b149d704669d5``
   * - ``cpt.spef`` (fixed ``*DATE`` line)
     - ``d7aa527536a4e2e4``
     - ``49c43b6800d965d0``
   * - ``cpt_func.sdc`` / ``cpt_shift.sdc``
     -
     - ``84f86da2c82e40fd`` / ``2b83f92b5f7eb67f``

So every view of runs/release-2.0.rst and runs/release-2.1.rst repeats on a rebuild, the SPEF included.

The mutant draw caught 27 of 30 over all modules and 19 of 20 in control logic in both sign-offs. The control
survivor, ``w0_valid`` inverted in the loop filter's clock enable, leaves the gate always open; doc/verification.rst
("Surviving mutants") gives the reason and the gating check's bad input that stands for it, which failed the check as it
must on this build (``make gating-cases``, run afterwards in the same clone with the case file of commit 8ff38d4)::

    tests/cases/gating_netlist_loop_filter_enable_tied_high.sed: fails as it must
    FAIL u_loop_filter.u_unit_gate.u_gate: GCLK rises 917 times between dumps

The figures repeat signoff-8's. From the sign-off's reports: release 2.0 setup +0.620 ns slow (0.620174), hold
+0.0604 ns fast (0.060356), 112.99 mW, IR 0.091%, 89,109 synthesized and 105,664 placed cells; release 2.1 setup
+0.620 ns (0.620086), hold +0.0604 ns (0.060357), 89,380 synthesized cells, 13 nets rerouted, no cell added, removed,
resized or moved. From ``make check-fill-timing`` on 2.1 with fill: func setup +0.462 ns slow, hold +0.059 ns fast
(+0.057 with fill on the clock nets only), shift +5.790 / +0.059 ns, no slew, capacitance or fanout violation, power
6.687 mW between dumps (6.631 without fill) and 154.464 mW over dumps (152.992 without). The density sweep's lowest
windows are Metal1 40.74%, Metal2 29.04%, Metal3 28.97%, Metal4 26.45%, Metal5 25.94% and Activ 28.86%.

The run took 164 minutes alone, against signoff-7's 69 minutes on the machine that ran the earlier sessions; the
cause of the difference was not looked into. In this run's sign-off of release 2.0, gate-level simulation took 1,760 s
and the main deck 2,110 s.
