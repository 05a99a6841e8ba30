=========
signoff-8
=========

The whole build and sign-off of releases 2.0 and 2.1 with the redrawn fill (run record fill-2). A fresh clone of
commit 416eb21, beside the project's usual folder so that the lock was judged, ran ``make signoff
SIGNOFF_OPTIONS=--record`` as one command with an empty build folder and an empty home folder, from 14:49 to 17:38
(169 minutes at 8 threads, beside the kit's density and extra-rule runs of fill-2 and a CI run, which slowed it; with
the machine to itself signoff-7 took 69). The command ended with status 0.

::

    seed 1 to 8: LOCKSTEP PASS, 24 dumps each, no mismatch at any compared port
    equivalence: eqcheck exit 0, verdict EQUIVALENT       (2.0 routed netlist against its revision copy)
    equivalence: eqcheck exit 0, verdict EQUIVALENT       (2.1 routed netlist against the copy with ID 0x43505404)
    HANDOFF PASS: 0 failed                                 (2.0 and 2.1, the listed slow hold difference)
    ABSTRACT PASS: 0 failed                                (2.0 and 2.1)
    abstract: release 2.1's cpt.lef equals release 2.0's
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    GATING PASS: 22 clock gates closed between dumps and open when their work arrives
    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS cpt_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    GATING PASS: 22 clock gates closed between dumps and open when their work arrives     (2.1)
    FILL TIMING PASS: 0 failed
    SWEEP PASS: 0 failed

Every bad input failed as it must: the four fill-timing cases (hold, setup, slew, power) and the unfilled 2.0 GDS in
the density sweep. The record rows were written again with the same values as signoff-7's, so ``runs/signoff.csv``
did not change. Release 2.0's GDS and DEF (SHA-256 ``40fde0b434d35206`` and ``3b9d23736af81467``) and its LEF, timing
models, netlist and SDC equal runs/release-2.0.rst byte for byte. Its SPEF now carries the fixed ``*DATE`` line and
hashes to ``d7aa527536a4e2e4``.

Release 2.1
===========

The 2.1 GDS and DEF (``f39211c80061bc31`` and ``1d794d53fbf4ff73``) equal those of the working copy's build of commit
d4eb936, on which the kit's density and extra rules ran (fill-2). The sign-off's extraction leaves fill out (doc/plan.rst,
"Metal fill"), so ``SIGNOFF PASS cpt_2_1`` gives the figures of the layout without fill, the same as 2.0's but for the
revision copy's 89,380 synthesized cells and 3,588 um less wire. The flow's timing of the same layout with the fill
extracted as grounded metal (``make fill-timing`` and ``make report-final-2.1``, one corner a session, capacitance
scaled to each corner as the sign-off scales it) gave:

.. list-table:: Release 2.1, slack in ns and clock insertion in ns, without and with fill
   :header-rows: 1

   * - Figure
     - 2.0 and 2.1, sign-off's extraction
     - 2.1 with fill
   * - func setup, slow
     - +0.619 (``u_aiding.read_carrier[33]`` to ``used_carrier[31]``)
     - +0.462 (``u_unwrap.a_rdata[6]`` to ``u_unwrap_unit.step_high[15]``)
   * - func hold, fast
     - +0.061 (``u_input.aided[15]`` to ``u_aiding.g_entry[5].phase_high[0]``, scan input)
     - +0.059, the same path
   * - func hold, fast, clock nets with fill and data nets without
     -
     - +0.057 (``u_input.lane_lag[73]`` to ``u_input.in_data[88]``, scan input)
   * - func setup, fast / hold, slow
     - +2.255 / +0.295
     - +2.232 / +0.289
   * - shift setup, slow / hold, fast
     - +5.810 / +0.061
     - +5.790 / +0.059 (mixed +0.057)
   * - fabric setup, slow / hold, fast
     - +8.837 / +0.125
     - +8.761 / +0.127
   * - ``clk_core`` insertion mean, slow / fast
     - 1.839 / 0.855
     - 1.858 / 0.862
   * - ``clk_core`` skew, slow / fast
     - 0.258 / 0.229
     - 0.230 / 0.218
   * - ``clk_fabric`` insertion mean, slow / fast
     - 0.374 / 0.180
     - 0.381 / 0.182
   * - slew, capacitance and fanout violations, both corners
     - 0
     - 0

The sign-off's own figures are +0.620 ns setup and +0.0604 ns hold; the flow's timer reads them to 1 ps. The fill
costs the worst setup path 157 ps and hold 2 ps (4 ps with the mixed parasitics), and every target and the hold goal
of 0.05 ns hold with it. The skew falls because the earliest sinks gain more delay than the latest (at the slow corner the
minimum insertion rises by 37 ps and the maximum by 9 ps).

.. list-table:: Power of release 2.1 in mW (typical corner)
   :header-rows: 1

   * - Window
     - Sign-off (without fill)
     - Flow session, sign-off's parasitics
     - Flow session, with fill
     - Goal
   * - over dumps
     - 153.11
     - 152.99
     - 154.46
     - at most 159.5
   * - between dumps
     - 6.6304
     - 6.631
     - 6.687
     - at most 11.56
   * - power frame
     - 23.614
     -
     -
     -

By the integration notes' formula the epoch average is 7.06 mW without fill and 0.00293 x 154.46 + 0.99707 x 6.687 =
7.12 mW with it, against the target of 12 mW.

The SHA-256 sums of release 2.1's views (first 16 digits) are in runs/release-2.1.rst.
