==========
signoff-16
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit 4110d89, which holds the
paired-register proof's bad input as a step (commit 823e4b8) and the records of release 3.0, with empty build and home
folders, beside the folder of the specification's locked files, from 23:47 on 2026-12-24 to 00:48 on 2026-12-25, with
no other run on the machine. It ended with status 0::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FILL TIMING PASS: 0 failed
    SWEEP PASS: 0 failed
    41 steps ran in 61.0 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 35.39 GiB in
    use, 35.6 minutes in.

The flow took 4.4 minutes, the ECO and the fill 9.7, the two whole sign-offs 24.4 and 22.5 minutes in their lane. The
paired-register proof passed (EQUIVALENT, 49 s) and its bad input, the new step, failed as it must (69 s)::

    equivalence: difference at register u_loop_filter.w0_data[78], pin data (eqcheck names it, with no verdict)
    lock gate case: fails as it must

The GDS, the DEF and every view are byte-equal to signoff-15's (the hashes in runs/release-3.0.rst), and the record
wrote ``runs/signoff.csv`` with the same bytes as signoff-15's, so every figure of signoff-15 stands.
