==========
signoff-11
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit e82bf82, which gives the frame power
windows a lane of their own, with empty build and home folders, from 06:57 to 08:08. For its first 47 minutes CI
(``.ci/run`` on a fresh clone of commit 442539e) ran beside it. It ended with status 0::

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_2: 30 passed; not applicable: rebuilt, levels, faults, record
    67 steps ran in 71.3 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 37.94 GiB in
    use, 47.4 minutes in.

The 2.0, 2.1 and 2.2 GDS and the 2.2 netlist, SPEF and slow timing model are byte-equal to signoff-10's, and
``runs/signoff.csv`` was not changed by its record. Against signoff-10's 86.4 minutes, the run ended 15 minutes
earlier although CI shared the machine with it; the machine's peak rose from 33.15 to 37.94 GiB with CI beside it. At
the 2.1 times of the slower machine the run would take about 150 minutes, inside the three-hour aim; it was not run
there.
