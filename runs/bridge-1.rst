========
bridge-1
========

The runs that decided release 3.1's bridge, on the committed RTL of each version in the working copy (commit a1b0dc1
and the versions that led to commit 20a5979). The bench is ``tests/bridge_reset_tb.sv`` (``make bridge-reset``), the
locked testbench ran as the sign-off's ``bench`` check (``signoff run signoff/cpt147.toml -j 4 --only
lock,design,bench``), and the lockstep bench and the four-state reset check as ``make lockstep`` and ``make
check-xreset``.

The fault
=========

A write of ``WAVE_REQUEST`` whose address phase came 20 ns after a 3 ns core-reset pulse was answered ERROR, and
``WAVE_REQUEST`` then read 1. The fabric half abandoned a raised request when its synchronized core-alive flag fell,
while the core half, whose short reset had already ended, captured the request and carried it out. The first version
of the bench, run on release 3.0's bridge (commit a1b0dc1) beside the rest of the working RTL::

    BRIDGE RESET FAIL 126 of 2886    (7.637 ns)
    BRIDGE RESET FAIL 155 of 2850    (6.788 ns)

Every failing trial was an ERROR write that changed the register, for pulses of 1 ns to 3 core cycles starting up to
20 ns before the address phase.

Three versions
==============

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Bench
     - What followed
   * - 1
     - the fabric half ends only a request that it has not raised; the core half's request synchronizer and
       acknowledge have no reset, and a request standing when it leaves reset is refused
     - first bench: PASS 2886 and 2850; the lockstep bench with release 1.0's bridge differed in seed 2 (an ERROR two
       fabric cycles later)
     - review round 1 (doc/design_review.rst, B1 to B9): a transfer raised just before a long core reset held the
       bus until the reset ended, which hangs a bus whose master must release that reset
   * - 2
     - the answering part runs through the reset and refuses a request that reaches it while a second synchronizer of
       core-alive reads low, within a few core cycles; acceptance and refusal are chosen in one cycle from that flag
     - second bench (long resets, windows, reads): PASS 5460 and 5375
     - review round 2 (C1 to C10): with ``clk_core`` stopped in the reset, a transfer passed on before the fabric side
       saw the reset waits, and every later transfer waited behind its acknowledge
   * - 3
     - the fabric half's own ERROR no longer waits for the acknowledge; the specification asks for 16 cycles of
       ``clk_core`` after the assertion
     - third bench (close transfers, the c1 to c5 rule, stopped clock): PASS 12826 and 12403; version 2's fabric rule
       as a bad input fails 26 and 20 trials, all in the stopped-clock trials
     - commit 20a5979

On version 3 the locked testbench passed 16 of 16 runs at 7.6368 ns on the build copy, lockstep seeds 1 to 8 passed
with the working bridge on both sides and its three bad inputs failed, and the reset check passed and its bad input
failed. With release 1.0's bridge in the lockstep reference, seeds 2, 4 and 6 differ at one AHB response each.
The sign-off's coverage check on version 3 gave 99.4% of lines and 98.5% of branches by the locked testbench alone.

Not run: the bench in Verilator or on a netlist, and a third review of version 3.
