==========
signoff-15
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit 824fd7b (the electrical ECO
ahead of the fill, ``flow/fill_eco.tcl``), with empty build and home folders, beside the folder of the specification's
locked files, from 21:24 to 22:29 on 2026-12-24. Beside it ran only short probes of the paired-register proof and a
``make fill`` in another build folder. It ended with status 0::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FILL TIMING PASS: 0 failed
    40 steps ran in 64.8 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 35.16 GiB in
    use, 35.4 minutes in.

The flow took 4.5 minutes, the ECO and the fill 9.6, the two whole sign-offs 26.4 and 24.3 minutes in their lane, and
each power window 7 to 9 minutes.

The ECO ahead of the fill
=========================

``build/fill/eco/final/fill_eco.txt``: 340 nets over a slew or capacitance limit with doubled wire capacitance at the
slow corner; 231 drivers sized up in four rounds (115 ``buf_1`` to ``buf_2``, 52 ``buf_2`` to ``buf_4``, 34 ``inv_1``
to ``inv_2``, 19 ``inv_2`` to ``inv_4`` and 11 others), 117 of them moved to fit, 458 nets routed again with no router
violation and no antenna violation; 113 nets left over a limit at doubled capacitance (92 driven by registers, 19 by
cells with no larger size, 2 by dont_touch cells). The fill guard then named one net (13 before). The layout is the
one of trial fill-eco-1 (runs/fill-eco-1.rst): the filled DEF has the same SHA-256.

The sign-off counts 6,404,676 um of signal wire against signoff-14's 6,461,223 (Metal5 -46.9 mm, Metal4 -14.7 mm,
Metal3 -4.2 mm, Metal2 +9.1 mm), so the 458 nets routed again came out shorter than before, and 1,138.0 pF of wire
capacitance at slow against 1,153.1.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14 (no ECO)
     - signoff-15
   * - setup, func, slow, 147.312 MHz (ns)
     - +0.258
     - +0.261
   * - setup, func, slow, 130.944 MHz (ns)
     - +1.106
     - +1.110
   * - hold, fast (ns), goal 0.05
     - +0.0725
     - +0.0747
   * - scan shift, slow setup at 147.312 / 130.944 MHz (ns)
     - +5.147 / +5.995
     - +5.146 / +5.995
   * - fabric clock, slow setup (ns)
     - +8.730
     - +8.730
   * - port skew (ns)
     - 0.148
     - 0.155
   * - static IR drop, 147.312 / 130.944 MHz
     - 0.064% / 0.057%
     - 0.064% / 0.057%
   * - power, workload run, 147.312 / 130.944 MHz (mW)
     - 124.3 / 112.2
     - 124.2 / 112.1
   * - power over dumps, 147.312 / 130.944 MHz (mW)
     - 171.00 / 152.05
     - 170.91 / 151.98
   * - power between dumps (mW)
     - 7.25 / 6.48
     - 7.25 / 6.48
   * - power frame (mW)
     - 26.15 / 23.29
     - 26.12 / 23.26
   * - epoch average (mW)
     - 7.68 / 6.91
     - 7.67 / 6.91
   * - cells synthesized, placed
     - 90,238, 107,693
     - 90,238, 107,693
   * - mutants, control, lines, branches
     - 90%, 100%, 99.6%, 98.7%
     - 90%, 100%, 99.6%, 98.7%
   * - carrier latency (cycles)
     - 18
     - 18

With fill (``make check-fill-timing``, the fill as grounded metal; hold also on the mixed parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14
     - signoff-15
   * - setup, slow, func (ns)
     - +0.049
     - +0.052
   * - hold, fast, one corner a session (ns)
     - +0.061
     - +0.061
   * - hold, fast, mixed parasitics (ns)
     - +0.054
     - +0.054
   * - hold, fast, two-corner session (ns)
     - +0.073
     - +0.075
   * - slew, capacitance, fanout violations at slow, func and shift
     - 0, 1, 0 (listed)
     - 0, 0, 0
   * - power between dumps, over dumps (mW)
     - 7.31, 172.6
     - 7.31, 172.5

The density sweep passed every filled layer at 64 offsets: lowest windows Metal3 29.78%, Metal4 28.49%, Metal5 27.00%
(26.04% in signoff-14). Worst setup paths with fill by class: 104 endpoints within 0.3 ns, worst +0.052 ns
(``u_input.lane_sine[0]`` into ``g_lane[3].u_lane.u_rotator.q_sine[28]``), the same classes as signoff-14's. The proof
from reset passed (EQUIVALENT) with its bad input found different, the paired-register proof passed (EQUIVALENT), the
pins equal release 2.2's, and the gating check and every own check's bad input failed as they must.

The record wrote release 3.0's rows of ``runs/signoff.csv`` anew (``cpt147`` and ``cpt``); the ``cpt_2_1`` and
``cpt_2_2`` rows stay as signoff-12 left them. Hashes of the GDS and views are in runs/release-3.0.rst.

Commit 824fd7b does not yet run the paired-register proof's bad input as a step (commit 823e4b8 adds it). ``make
equivalence-paired equivalence-paired-case`` ran at 823e4b8 on a build whose netlist is byte-equal to this one's:
EQUIVALENT, and the bad input found different at ``u_loop_filter.w0_data[78]`` (runs/paired-1.rst).
