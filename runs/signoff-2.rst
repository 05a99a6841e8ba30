=========
signoff-2
=========

A clean rebuild: a fresh clone of commit 5c971f0, with an empty build folder and an empty home folder, ran the CI
script (function checks, the flow from synthesis to GDS, the flow check, equivalence, the early check, the floorplan
check and the own simulations), all of which passed, and then the whole sign-off run on the layout it had built.

The rebuilt layout gave the flow's figures of route-2 to the picosecond (slow setup +0.646 ns, fast hold +0.068 ns,
no router violation), so the flow repeats exactly at its pinned thread counts. The sign-off run ended::

    PASS  slack        39 of 39 items passed, 420 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  lvs          12 of 12 items passed, 1164 s
    PASS  rtl          7 of 7 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1301 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv from signoff-1 and found all of them within 2%.
The same checks as in signoff-1 were left out (the kit's extra DRC rules and density, the inside of the SRAMs).
``make signoff`` as one command was not run; its steps were run as above.
