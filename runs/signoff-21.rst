==========
signoff-21
==========

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 9e71364 (release 3.1), beside the folder of the
specification's locked files, with empty build and home folders (both created empty for the run) and nothing else
running on the machine, from 18:31 to 20:18 on 2026-12-25 (107.0 minutes). It ended with status 0::

    43 steps ran in 107.0 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 34.67 GiB
    in use, 59.5 minutes in.

It repeats signoff-20 (commit b113144) with a home folder that was empty; the commits between change documents, run
records and the reason text of one ``signoff/pending`` row. ``signoff/pending`` was as committed.

Results
=======

::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=90300 ... cell_area_um2=1.7626e+06 wire_length_um=6.4219e+06 power_mw=124.54
    period_ns=6.7883 setup_slack_ns=0.24758 hold_slack_ns=0.071017 ...

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=112.4 period_ns=7.6368 setup_slack_ns=1.0961 hold_slack_ns=0.071017 ...

Every figure equals signoff-20's (runs/signoff-20.rst): IR drop 0.103% and 0.0915%, port skew 0.083 ns, 106,927 placed
cells, the power windows (171.37 / 7.26 / 26.11 mW at 147.312 MHz, 152.38 / 6.49 / 23.25 mW at 130.944 MHz), the
core-reset bench (``BRIDGE RESET PASS 12826`` and ``12403``) and its bad inputs, ``FILL TIMING PASS: 0 failed`` (the
two listed rows at +0.048 ns), ``SWEEP PASS``, ``make grade-paths`` (76 endpoints, worst +0.096 ns) and every
register-file figure. ``runs/signoff.csv`` was left unchanged by ``--record``.

Mutants: 27 of 30 caught at both grades. In control logic, ``cpt``'s run caught 17 of 20, counting the loop filter's
``w0_valid`` mutant as a survivor, and ``cpt147``'s 18 of 20, with that mutant set aside by rule; signoff-20 had judged
the same mutant the other way round (doc/verification.rst, "Surviving mutants").

Longest steps: the speed grade's sign-off 2,829 s, the 130.944 MHz one 2,109 s (11.3 GB at its peak), the fill
1,006 s, the flow 463 s.

Views
=====

The GDS, DEF and every view are byte-equal to signoff-20's and signoff-19's (SHA-256 in runs/signoff-20.rst; GDS
``5c3b7ff1a63ad0de``), so the release runs and the kit's density and extra rules made on signoff-20's build
(runs/release-3.1.rst) ran on this GDS.
