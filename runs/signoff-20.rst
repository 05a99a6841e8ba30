==========
signoff-20
==========

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit b113144 (release 3.1), beside the folder of the
specification's locked files, with an empty build folder and nothing else running on the machine, from 14:50 to 16:30
on 2026-12-25 (99.8 minutes). The home folder was not empty: it held empty KLayout folders and Yosys's command
history, left by runs of the morning; signoff-21 repeats the run with an empty one. It ended with status 0::

    43 steps ran in 99.8 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 40.55 GiB
    in use, 57.5 minutes in.

The flow, configurations and scripts are those of signoff-19's commit c69ea9d; the commits between change documents,
run records, ``signoff/pending`` and two bad inputs of the core-reset bench. ``signoff/pending`` was as committed.

Results
=======

The two sign-offs, each a step of ``make signoff``::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=90300 ... cell_area_um2=1.7626e+06 wire_length_um=6.4219e+06 power_mw=124.54
    period_ns=6.7883 setup_slack_ns=0.24758 hold_slack_ns=0.071017 ...

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=112.4 period_ns=7.6368 setup_slack_ns=1.0961 hold_slack_ns=0.071017 ...

IR drop 0.103% (speed grade) and 0.0915% (130.944 MHz), port skew 0.083 ns, 106,927 placed cells, coverage 99.4% of
lines and 98.5% of branches. Mutants: 27 of 30 caught at both grades; 18 of 20 control mutants in ``cpt``'s run (the
loop filter's ``w0_valid`` mutant proved equivalent) and 17 of 20 in ``cpt147``'s, where the same mutant is counted as
a survivor, not proved equivalent. Signoff-19's speed-grade run, alone on the machine, read 18 of 20. Both bars are
met (at least 70%); why the equivalence judgement of that mutant differs between runs was not looked into. The other
two control survivors are the bridge's, the bad inputs of the core-reset bench.

The ``--record`` rows equal signoff-19's: ``runs/signoff.csv`` was left unchanged by the run.

Every script step passed: lockstep and its cases, the core-reset bench (``BRIDGE RESET PASS 12826`` at 7.637 ns and
``12403`` at 6.788 ns) and its bad inputs (each fails), the reset check, the flow, the fill, the views and their
checks, the equivalence proof from reset (EQUIVALENT) and its bad input, the register-by-register proof and its bad
input, the power windows, the gating check and its cases, the density sweep (lowest window Metal5 28.69%) and its
case, ``make grade-paths`` (76 endpoints within 0.3 ns with fill, worst +0.096 ns) and the reports at both grades.
``make check-fill-timing`` ended ``FILL TIMING PASS: 0 failed``: hold with fill +0.068 ns, and +0.048 ns with fill on
the clock nets only, which ``signoff/pending`` lists against the project's 0.05 ns goal.

.. list-table:: Power in the windows, typical corner, mW
   :header-rows: 1

   * - Window
     - 147.312 MHz
     - 130.944 MHz
   * - dumps
     - 171.37
     - 152.38
   * - between dumps
     - 7.26
     - 6.49
   * - power frame
     - 26.11
     - 23.25

Register file: 245,615.3 um2, and every read-path figure of signoff-19 (runs/signoff-19.rst) again, path for path.

Longest steps: the speed grade's sign-off 2,556 s and the 130.944 MHz one 1,990 s (each about 10.8 GB at its peak),
the fill 987 s, the power windows 556 to 791 s each, the flow 440 s.

Views
=====

Every view is byte-equal to signoff-19's. SHA-256, first 16 digits: ``final.gds`` ``5c3b7ff1a63ad0de``, ``final.def``
``abb54a982c4543ad``, ``cpt.lef`` ``138e95dfbe5ad571``, ``cpt_slow.lib`` ``54c80eaba071f790``, ``cpt_fast.lib``
``5a934482502f565d``, ``cpt.v`` ``3efb7e54d5fd5cb8``, ``cpt.spef`` ``c83b4141aa4493a5``, ``cpt_func.sdc`` /
``cpt_func_130.sdc`` / ``cpt_shift.sdc`` ``8deef1588e14509c`` / ``8ce2f7740b9c5b7e`` / ``584a03d96fcf38e5``.
``layout-3.1.png`` and ``spares-3.1.tsv`` therefore stand for this layout too. The release runs, the kit's density
rules and its extra rules on this build are in runs/release-3.1.rst.
