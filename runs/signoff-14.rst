==========
signoff-14
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit 1540d8a, whose build is commit
1e45b95's with the records and documents of release 3.0 added, with empty build and home folders, beside the folder of
the specification's locked files, from 17:57 to 18:55. For its first 48 minutes the kit's extra rules ran on
signoff-13's GDS beside it, and for its first 13 minutes CI. It ended with status 0::

    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FILL TIMING PASS: 0 failed
    40 steps ran in 58.0 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 44.10 GiB in
    use, 34.1 minutes in.

The flow took 5 minutes, the fill 10, the two whole sign-offs 24 and 20 minutes in their lane, and each power window 6
to 9 minutes. The fill timing check passes with its one capacitance limit listed in ``signoff/pending`` (max_cap24023/X,
0.3020 against 0.3000 pF with the fill as grounded metal, runs/signoff-13.rst). Every figure equals signoff-13's, and
the GDS, the DEF and every view are byte-equal to signoff-13's (SHA-256, first 16 digits: ``final.gds``
``220bff4856196720``, ``final.def`` ``d02c993edf4783d4``; the views are listed in runs/release-3.0.rst). The record
wrote release 3.0's rows to ``runs/signoff.csv``: the ``cpt147`` rows at 147.312 MHz, and the ``cpt`` rows, which
held release 2.0's figures, now at 130.944 MHz. The ``cpt_2_1`` and ``cpt_2_2`` rows stay as signoff-12 left them.

A first attempt on commit 1e45b95 did not end: its speed-grade sign-off, a release run of signoff-13's build, the extra
rules and CI ran at once, and the kernel stopped both sign-offs when memory ran out (``Out of memory: Killed process``
with 6.0 and 9.8 GB resident). It was stopped by hand and this run started with only the extra rules and CI beside it.
Whole sign-offs run one at a time beside light steps, as ``mk/signoff.mk`` already orders them.

At the slower machine's pace (about 2.1 times these times, signoff-12 against the run that cut release 2.1), this run
would take about two hours, inside the three-hour aim; it was not run there.
