===========
release-3.1
===========

The release runs of release 3.1 at both grades and the kit's density and extra rules on its GDS. Release 3.1 is
signoff-20's build: a fresh clone of commit b113144 whose ``make signoff`` ended with status 0 (runs/signoff-20.rst).
Each run below was started once signoff-20 had ended, with signoff-20's home folder, which held only empty KLayout
folders and Yosys's command history.

Release runs
============

- ``signoff run signoff/cpt147.toml -j 8 --release --out build/signoff-release-cpt147``, 16:30 to 17:08 on
  2026-12-25 (38 minutes, beside the extra rules), status 0::

      PASS  gatesim      24 of 24 items passed, 1051 s
      PASS  mutants      2 of 2 items passed, 1548 s
      PASS  rtl          7 of 7 items passed, 1955 s
      PASS  lvs          12 of 12 items passed, 2131 s
      PASS  drc          3 of 3 items passed, 2247 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      figures: ... power_mw=124.54 period_ns=6.7883 setup_slack_ns=0.24758 hold_slack_ns=0.071017 ...
      SIGNOFF PASS cpt147: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/cpt.toml -j 8 --release --out build/signoff-release-cpt``, 17:08 to 17:44 (36 minutes, beside
  the extra rules), status 0::

      PASS  lvs          12 of 12 items passed, 1928 s
      PASS  drc          3 of 3 items passed, 2119 s
      PASS  record       19 of 19 items passed, 0 s
      figures: ... power_mw=112.4 period_ns=7.6368 setup_slack_ns=1.0961 hold_slack_ns=0.071017 ...
      SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report has ``release: true`` and nothing left unrun, and the record check found every figure in
``runs/signoff.csv``. At a release only the locked testbench counts for mutants: 26 of 30 caught (86.7%, the bar is
85%) at both grades, the fourth survivor being the peak unit's beat power bit stuck at 0, which only the peak bench
catches. In control logic the speed grade's run caught 18 of 20, with the loop filter's ``w0_valid`` mutant set aside
by rule and redrawn, and the 130.944 MHz run 17 of 20, with that mutant counted as a survivor (doc/verification.rst,
"Surviving mutants"); the bar is 70%.

Density and extra rules
=======================

On signoff-20's GDS (``5c3b7ff1a63ad0de``):

- ``signoff run signoff/cpt147_density.toml -j 4 --only drc --out build/signoff-density``, 17:44 to 18:17 (1,992 s,
  beside the extra rules), failed only the two rules that ``signoff/pending`` lists, AFil.g and TM2.c, and ended OPEN
  on them (``SIGNOFF PARTIAL``, as a run of one check does). Global densities from the deck: Activ 33.70% (rule 35 to
  55%), GatPoly 19.28%, Metal1 46.61%, Metal2 39.72%, Metal3 40.50%, Metal4 43.42%, Metal5 51.53%, TopMetal1 37.03%,
  TopMetal2 0%.
- ``signoff run signoff/cpt147_extra_rules.toml -j 4 --only drc --out build/signoff-extra-rules``, 16:30 to 18:10
  (5,995 s, beside both release runs and the density run) ran 862 rules and passed with no marker.
- ``make density-sweep`` in signoff-20 passed every filled layer at 64 offsets; the lowest windows are Metal4 29.70%
  and Metal5 28.69%.

Views
=====

The views of this build are byte-equal to signoff-19's; runs/signoff-20.rst gives their SHA-256 sums.
