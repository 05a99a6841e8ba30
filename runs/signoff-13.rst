==========
signoff-13
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit c2244a9, the first commit that
builds release 3.0, with empty build and home folders, beside the folder of the specification's locked files, from
16:06 to 17:22. CI, trial layouts, a density run and the first sign-off of an earlier clone of the same layout shared
the machine with it. It ended with status 2 on one step::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    40 steps ran in 75.3 minutes of wall time, 1 of them with a non-zero status: check-fill-timing. The machine's peak
    was 43.21 GiB in use, 48.1 minutes in.

The flow took 9 minutes, the fill 12, the two whole sign-offs 31 and 23 minutes in their lane, and each power window 8
to 11 minutes. The layout is the one that trial try-a built (runs/grade-1.rst), byte for byte in its timing reports.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff/cpt147.toml`` (6.7883 ns)
     - ``signoff/cpt.toml`` (7.6368 ns)
   * - Setup, slow corner, mode ``func``
     - +0.258 ns
     - +1.106 ns
   * - Hold, fast corner
     - +0.0725 ns (goal 0.05)
     - +0.0725 ns
   * - Scan shift, slow setup
     - +5.147 ns
     - +5.995 ns
   * - Port skew
     - 0.148 ns
     - 0.148 ns
   * - Power on the workload run, typical corner
     - 124.27 mW
     - 112.16 mW
   * - Static IR drop
     - 0.064%
     - 0.057%
   * - Synthesized and placed cells
     - 90,238 and 107,693
     - the same
   * - Mutants, coverage
     - 27 of 30 (90%), control 20 of 20; lines 99.6%, branches 98.7%
     - the same draw
   * - Carrier latency, lane cycles per dump
     - 18 cycles, 1,536
     - the same

The power windows passed their goals at both grades: at 147.312 MHz 171.00 mW over the dumps (goal 179.4), 7.25 mW
between dumps (11.56) and 26.15 mW over a power frame; at 130.944 MHz 152.05, 6.48 and 23.29 mW. The gating check
passed on the speed grade's idle window, with its bad inputs failing. The paired-register proof passed (EQUIVALENT)
and the proof from reset passed with its bad input found different. The pins equal release 2.2's, and the one pin
moved fails. The density sweep passed every filled layer (lowest windows Metal4 27.55%, Metal5 26.04%).

The failed step
===============

``make check-fill-timing`` found one capacitance limit broken at the slow corner with the fill as grounded metal, in
both modes::

    FAIL func slow slew, capacitance and fanout with fill: violations 0 1 0
    FAIL shift slow slew, capacitance and fanout with fill: violations 0 1 0

The net is ``net23205``, from ``max_cap24023/X`` (``sg13g2_buf_1``) 740 um to the enable of the unwrap's read gate:
0.3020 pF against the limit of 0.3000 pF. Its wire capacitance rose from 0.18 to 0.30 pF with fill, by 67%. The fill
guard keeps fill away from the nets that would break a limit with 40% more wire capacitance, 13 nets on this layout,
and did not name this one. Every other figure with fill passed: setup +0.049 ns at the slow corner, hold +0.073 ns
(+0.061 ns one corner a session, +0.054 ns with fill on the clock nets only), power between dumps 7.31 mW and over
dumps 172.6 mW.

Two guards were tried on the same routed layout, each with the fill drawn again, the extraction with fill and the
density sweep:

.. list-table::
   :header-rows: 1

   * - Guard
     - Nets kept clear
     - ``net23205`` with fill
     - Setup, hold with fill
     - Lowest Metal5 window
   * - 40% (as released)
     - 13
     - 0.3020 pF, over the limit
     - +0.049, +0.073 ns
     - 26.04%, passes
   * - 80% for slew and capacitance
     - 169
     - 0.21 pF
     - +0.048, +0.074 ns
     - 24.39%, fails the kit's 25%
   * - 40% for slew, 80% for capacitance
     - 164
     - (stopped: nearly the same nets as the row above)
     -
     -

A guard wide enough for this net keeps so much fill from the hub that a Metal5 window falls below the density rule,
and the net needs 67% to be named (82 nets at 65%, 106 at 70%). The release therefore keeps the 40% guard, and the
violation stands in ``signoff/pending`` with its figure (``fill-timing/func/slow/electrical`` and its ``shift`` twin).
A fix in the layout, such as a buffer on that net before routing or a second fill pass around the nets that the fill
puts over a limit, would need a new layout and was not made. The sign-off, whose extraction reads no fill, meets every
limit on this net.

signoff-14 (runs/signoff-14.rst) ran the same build with the rows listed.
