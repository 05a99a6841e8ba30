==========
signoff-10
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit 3b152be, with empty build and home
folders, from 05:06 to 06:33: releases 2.0, 2.1 and 2.2 rebuilt and signed off, every check of ``make signoff`` with
its bad inputs, and status 0. It ran alone until its own release run started beside its last 12 minutes (release-2.2).

Result
======

::

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_2: 30 passed; not applicable: rebuilt, levels, faults, record
    67 steps ran in 86.4 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 33.15 GiB in
    use, 20.4 minutes in.

The record added release 2.2's rows to ``runs/signoff.csv`` and left 2.0's and 2.1's as they were. Every output that
the release records name came out byte-equal to the working copy's build of run eco2-1, which was made step by step:
the GDS of 2.0 (``40fde0b434d35206``), 2.1 (``f39211c80061bc31``) and 2.2 (``6c7e8aa460499df1``), 2.2's DEF and every
2.2 view, and 2.1's SPEF view. The same checks passed as in eco2-1 (hand-off, abstract, models, masks and their bad
input, the fill patch's bad input, the netlist bench and its bad input, gating of the three releases and its bad
inputs, fill timing of 2.1 and 2.2 and its bad inputs, the density sweeps, the 2.2 proof EQUIVALENT and release 2.1's
netlist NOT-EQUIVALENT, lockstep, reset and scan). Each sign-off caught 90% of its mutants with the peak bench and 100%
in control logic; signoff-9, on another machine, read 19 of 20 in control logic for 2.0 and 2.1.

Steps
=====

``mk/signoff.mk`` runs the steps with at most four at once, the whole sign-offs in one lane and the layout stages and
power windows in another. ``build/steps/steps.rst`` of the run has all 67; the larger ones, in minutes from the start
and GiB (a step's own figure is its largest process, the machine's is all that was in use while it ran):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall
     - Own peak
     - Machine peak
   * - flow (2.0 through routing and hold)
     - 0.0
     - 4.7
     - 2.22
     - 6.46
   * - fill (2.1 stage)
     - 4.7
     - 9.5
     - 2.51
     - 28.55
   * - signoff-2.0
     - 5.9
     - 18.2
     - 9.46
     - 33.15
   * - eco (2.2 stage)
     - 14.2
     - 12.3
     - 2.51
     - 33.15
   * - signoff-2.1
     - 24.1
     - 26.3
     - 13.20
     - 31.93
   * - equivalence-cases-2.2 (release 2.1's netlist)
     - 27.9
     - 17.3
     - 1.76
     - 31.93
   * - eco-masks, eco-cases
     - 29.4, 36.5
     - 3.8, 4.6
     - 2.29, 2.25
     - 24.20, 29.01
   * - signoff-2.2
     - 50.4
     - 23.2
     - 14.13
     - 31.31
   * - the nine power windows, one after another
     - 26.5 to 80.1
     - 5.7 to 8.4 each, 59.4 in all
     - 1.78
     - up to 31.93
   * - power-fill, power-fill-2.2
     - 61.3, 80.1
     - 5.0, 5.5
     - 1.49
     - 31.31, 28.53
   * - every other step
     -
     - under 2.2 each
     - under 2.3
     -

The three sign-offs took 67.7 minutes in turn, and the run ended 12.8 minutes after the last of them, on the power
lane. The same steps in series would take about 212 minutes here, the sum of their walls. signoff-9 took
164 minutes for 2.0 and 2.1 alone on the machine that cut release 2.1, 2.1 times the 79 minutes of the same command
on another machine of this kind, so this run would take about 180 minutes there, at the three-hour aim rather than
inside it. The power windows set the end: a second power lane would end the run near the last sign-off, about 75
minutes here and 155 on the slower machine, and was not tried.

The machine's peak, 33.15 GiB of 47, came while 2.0's sign-off ran beside the 2.1 stage's fill and the 2.2 stage; a
whole sign-off's own largest process reached 14.1 GiB. In eco2-1 a sign-off beside the extra rules, two proofs and a
power window was stopped by the kernel, and so the whole sign-offs stay in one lane.
