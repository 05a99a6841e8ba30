==========
signoff-17
==========

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 9fb3de3 (release 3.1: the bridge, ``ID``
0x43505407 and the clock tree of runs/tree-1.rst), beside the folder of the specification's locked files, with empty
build and home folders, from 09:39 on 2026-12-25. It was stopped at 10:50, after the speed grade's whole sign-off had
ended and before the 130.944 MHz one had run, because two faults were already known. Its figures are not the
release's; signoff-18 is.

What failed
===========

``check-handoff`` ended with status 2::

    FAIL func slow setup: slack as the flow's: 0.1935 ns against 0.192 ns
    FAIL func_130 slow setup: slack as the flow's: 1.0420 ns against 1.040 ns
    HANDOFF FAIL: 2 failed

The hand-off views (netlist, SPEF and plain SDC) time the worst setup path 2 ps above the flow's timer after rounding,
against the check's 1 ps; the other ten figures are within 1 ps. The cause was not traced. The two items stand in
``signoff/pending`` with these figures, and the check keeps its tolerance.

The speed grade's whole sign-off ended ``SIGNOFF FAIL cpt147 (not signed off): 27 passed; failed: crossings, drc``::

    fail reset/rst_core_n: rst_fabric_n to u_fabric_reset.first: stage 1 of 2 (u_fabric_reset.first) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[15], u_fabric_reset.second
    error run: klayout exited with 1: ERROR: SignalException: SIGTERM in Executable::execute

The scan stitcher ended chain 15 on the fabric reset synchronizer's first stage. It finds first stages by a constant
behind a raw reset, looking through buffers only, and the placement's repair had fed the tie-high net to that flop's
``D`` through inverter pairs. Commit aa31c0e looks through inverters as well, and chain 15 then ends on
``u_fabric_reset.second``. The project's own scan check (``make check-scan``) passed on this layout, since it
simulates shift through every chain and does not judge where a chain ends; the sign-off's crossings check found it.
The DRC error was caused here: a ``pkill`` of another build's KLayout fill, run by hand at 10:34, also ended the
sign-off's KLayout run.

What passed
===========

Every other step that ran passed, among them the flow (route +0.257 ns at slow, hold +0.059 ns at fast on the flow's
extraction), the bridge reset bench, lockstep, the equivalence proof from reset, the fill, the views, ``check-pins``,
``compare-models``, the density sweep, the power windows and ``make check-fill-timing``::

    PASS func slow setup with fill: +0.055 ns, at least +0.000
    PASS func fast hold with fill: +0.071 ns, at least +0.050
    PASS func fast hold, clock nets with fill and data nets without: +0.052 ns, at least +0.050
    PASS idle window power with fill: 7.330 mW (7.263 mW without fill), at most 11.56
    PASS busy window power with fill: 172.921 mW (171.189 mW without fill), at most 179.4
    FILL TIMING PASS: 0 failed

The sign-off's own figures at 147.312 MHz: setup +0.213 ns, hold +0.0714 ns, 90,300 synthesized cells, workload power
124.51 mW, and PASS for slack, electrical, clocks, gatesim, mutants, coverage, equiv, lvs, rtl, ir and goals.
