=========
signoff-6
=========

Release 2.0's whole build and sign-off. A fresh clone of commit 076066f, beside the project's usual folder so that
the lock was judged, ran ``make signoff SIGNOFF_OPTIONS=--record`` as one command with an empty build folder and an
empty home folder, from 03:48 to 04:26 (37 minutes, 8 threads). It built the revision copy and its synthesis, the flow
through the hold stage, GDS and views, ran the lockstep bench, the equivalence proof and the own checks, the whole
sign-off of ``signoff/cpt.toml``, the final, hold and clock-tree reports, the three power windows and the gating
check. The command ended with status 0.

::

    seed 1 to 8: LOCKSTEP PASS, 24 dumps each, no mismatch at any compared port
    equivalence: eqcheck exit 0, verdict EQUIVALENT       (routed netlist against the revision copy)
    XRESET PASS: control outputs known for 500 core and 200 fabric cycles after reset
    SCAN PASS: 16 chains
    HANDOFF PASS: 0 failed                                 (slow hold listed, see below)
    ABSTRACT PASS: 0 failed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=23.614                               (power frame)
    figures: power_mw=153.11                               (dumps)
    figures: power_mw=6.6305                               (between dumps)
    GATING PASS: 22 clock gates closed between dumps and open when their work arrives

Every other check passed as well (lock, design, size, structure, bench, placement, grid, antenna, crossings, equiv,
coverage, parasitics, electrical, corners, macros, exceptions, constrained, sdc, routing, gatesim, ir, lvs, drc). The
record was renewed (``runs/signoff.csv``), so it was not judged here; the release run judged it. The GDS and DEF
(SHA-256 ``40fde0b434d35206`` and ``3b9d23736af81467``) equal those of the working copy's build of the same flow, on
which the density and extra-rule runs ran (runs/release-2.0.rst).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-4, signoff-5)
     - 2.0
   * - setup, slow, func
     - +0.712 ns
     - +0.620 ns (worst: ``u_aiding.read_carrier`` to ``used_carrier``, the aiding update's propagation add)
   * - hold, fast, func / shift
     - +0.123 ns
     - +0.0604 / +0.0604 ns (worst: a scan link from ``u_input.aided`` into an aiding entry)
   * - setup, fast / typical; hold, slow / typical (func)
     -
     - +2.255 / +1.723 ns; +0.295 / +0.150 ns
   * - shift mode setup, slow
     - +5.905 ns
     - +5.810 ns (the bridge's bound)
   * - fabric clock setup, slow
     - +8.478 ns
     - +8.837 ns
   * - port skew
     - 
     - 0.119 ns
   * - synthesized cells (revision copy) / placed cells
     - 89,218 / 106,642
     - 89,109 / 105,664
   * - cell area
     - 1,745,975 um2
     - 1,751,263 um2 (79.3% of the core less the keep-out, macros included)
   * - workload power
     - 124.4 mW
     - 113.0 mW (macros 46.6, flip-flops 35.4, clock 14.0, logic 16.9)
   * - IR drop
     - 0.082%
     - 0.091%
   * - coverage lines / branches; mutants all / control
     -
     - 99.6% / 98.7%; 90% / 100% (peak bench counted)
   * - hold cells added: tree stage / global route / hold stage
     - 2,350 by ECO 1
     - 78 / 74 / 34 (186)

Hold by endpoint class at the fast corner on the sign-off's extraction (``make report-hold``): no endpoint under
0.05 ns in any class; under 0.2 ns are 69 SRAM inputs (worst 0.148 ns), 77 output ports (0.070), 1,176 register data
pins (0.068) and 7,034 scan links (0.061). The hold stage found 0.029 ns after detailed routing and repaired it to
0.061 ns with 34 buffers; the flow's last figures (+0.619 / +0.061 ns) equal the sign-off's.

Register file (``u_loop_state``, 245,474 um2 placed), from ``make report-final`` on this run's parasitics:

.. list-table::
   :header-rows: 1

   * - Read port
     - Setup, slow
     - Hold, fast
   * - R0, residual phase to the input sequencer
     - +3.122 ns
     - +0.527 ns
   * - R1, loop filter
     - +3.238 ns
     - +0.385 ns
   * - R2, unwrap
     - +3.348 ns
     - +0.503 ns
   * - R3, capture for software
     - +3.892 ns
     - +0.255 ns

Clock insertion at the registers (``make report-final``): ``clk_core`` mean 1.839 ns at slow (1.754 to 2.012, skew
0.258) and 0.855 ns at fast (skew 0.229); ``clk_fabric`` 0.374 and 0.180 ns. The SRAM clock pins stand 1.01 to 1.16
ns ahead of the register mean at slow; the SRAM read paths have 1.10 to 2.60 ns of setup slack. The clock-tree report
gives the free-running ``clk_core`` tree as 259 cells, 4,189 um2 and 50 mm of wire driving 384 registers, 142 gates
and 13 SRAM clock pins, against release 1.0's 1,067 cells and 132 mm driving 4,389 registers.

Power windows
=============

.. list-table:: mW, typical corner; release 1.1 in brackets
   :header-rows: 1

   * - Window
     - Macros
     - Flip-flops
     - Clock tree and gates
     - Combinational
     - Total
   * - dumps (``test=workload``, 5,385.3 to 34,783.9 ns)
     - 66.17 (66.17)
     - 46.30 (54.46)
     - 17.61 (16.54)
     - 23.03 (22.37)
     - 153.11 (159.54)
   * - between dumps (``test=power``, 27,300 to 34,300 ns)
     - 0.70 (0.70)
     - 2.40 (24.97)
     - 3.52 (10.97)
     - 0.01 (0.01)
     - 6.63 (36.65)
   * - power frame (``test=workload``, 37,900 to 43,650 ns)
     - 10.09 (10.09)
     - 6.78 (25.23)
     - 5.35 (10.97)
     - 1.39 (1.47)
     - 23.61 (47.75)

At the 1 ms epoch the average is 0.00293 x 153.11 + 0.99707 x 6.63 = 7.06 mW (1.1: 37.0 mW), inside the project's
12 mW. The dumps window stays below 1.1's 159.5 mW. In this run the windows were measured with ``--only power``, so
their goals were not judged there; the working copy's build of the same layout judged them afterwards
(runs/release-2.0.rst).

Open from this run
==================

``make check-handoff`` passed with one listed difference: the hand-off SDC, timed in a session of one corner, reads
+0.3069 ns of hold at the slow corner where the flow's two-corner session reads +0.301 ns, 6 ps over the check's 1 ps
(``signoff/pending``, ``handoff-slack/*/slow/hold``); every setup figure and the fast hold agree to 1 ps, and the
sign-off's own one-corner figure is +0.295 ns. The cause is not yet found.
