============
Verification
============

Testbench and model
===================

The top-level testbench ``cpt_tb`` (``tb/cpt_tb.sv``) drives every port of ``cpt`` and checks every output against
the reference model in ``tb/cpt_model_pkg.sv``. The model is written from the interface specification alone. It
computes the sine and cosine table, the rotation, the CORDIC phase, the lag power, the peak, the unwrap with its memory
words and history bits, the carrier loop, the aiding table, the loop-state commits and captures, the power and waveform
memories, the record ring and every downlink frame. ``model/cpt_model.py`` repeats the lane arithmetic and the loop,
and was used to check the table, rotation, CORDIC and power of the SystemVerilog model on 3,000 vectors, full scale
included.

The correlator bank is modelled closed loop. Each channel has a reflected carrier with its own phase and frequency
offset from a direct carrier. The bank restarts its oscillator at each epoch and runs it at the frequency that the
tracker last returned for the channel, so the lag phases of the next dump are the reflected phase minus half an
epoch of the frequency difference. The lags carry a peak at a chosen lag, a phase slope across the lags, small noise,
and in some channels full-scale values, equal powers at two lags or phase jumps that cause slips. The direct tracker
sends each channel's aiding in the window after the channel's carrier, with a small phase dither so that fresh and
propagated aiding give different carriers.

The AHB master drives one transfer at a time, except in the ``ahb_pipeline`` run, where it puts the next address phase
on the bus during the current data phase and holds it through the wait states, as an AHB-Lite master does. A second
slave is modelled on the same bus: ``ahb_hready`` follows ``ahb_hreadyout`` except in the data phase of a transfer to
the other slave, where the bench makes that slave's wait states.

Order-free events are checked as the specification allows. Where a register write, a loop-state commit or an aiding
transfer lands within the window in which its order against a channel is free, the model tries each permitted order
and keeps the one that gives the returned carrier. A configuration write that was seen to land stays landed for every
later channel.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Carrier
     - every carrier equals the model's, one per channel per dump, in channel order
   * - Carrier latency
     - at most 25 edges from the edge that accepts a channel's last beat to its carrier transfer, wherever
       ``car_ready`` was high since four channels before
   * - Held channels
     - at most four channels between first beat and carrier transfer
   * - Downlink
     - frames parse (header, payload, trailer), never interleave, and start only after their dump has ended; record
       frames leave in ring order before a power or waveform frame where they were surely pending; every beat equals
       the model's, and a truncated frame has its valid beats first, zeros after, and at least the beats sent before
       the next dump started; a power or waveform frame that a newer one replaced never starts after the newer one is
       surely pending (from the last carrier of its dump)
   * - Registers
     - every read equals the model's value wherever it does not race a dump's first beat; wrong ``hsize`` gives ERROR
       and no change
   * - AHB responses
     - an ERROR takes two cycles (``hreadyout`` low with ``hresp`` high, then both high); ``hresp`` stays low in the
       wait states of an OKAY transfer; ``hreadyout`` is high and ``hresp`` low whenever no transfer of the tracker
       is in its data phase, including the data phase of a transfer to another slave
   * - Pipelined bus
     - the ``ahb_pipeline`` run holds an address phase through at least 200 wait states, 10 of them behind another
       slave, changes at least 20 idle address phases in wait states and turns at least 5 of them into a transfer
   * - Valid and ready
     - ``car_valid`` and ``dl_valid`` are held with their data until taken
   * - Resets
     - ``corr_ready``, ``dir_ready``, ``car_valid`` and ``dl_valid`` are low during the core reset, between edges too,
       and at the first two edges after its release; ``dir_ready`` is high from the fourth edge; ``hreadyout`` is high
       during the fabric reset; control outputs are never unknown after reset; every AHB transfer while the core is
       held in reset gets ERROR
   * - Test-mode resets
     - with ``scan_mode`` at 1 the ports are low at the first edge after the core reset's release and ``dir_ready`` is
       high from the second; a transfer sampled at the second ``clk_fabric`` edge after a fabric reset is served
   * - Slip decisions
     - the ``slip`` run makes at least 2,000 predicted steps, 300 slips and 200 steps whose distance from the
       prediction is within 8 of the threshold
   * - Enable
     - ``corr_ready`` is low while ``CTRL.ENABLE`` is surely 0
   * - Watchdog
     - each run ends within 120,000 core cycles, a held channel gets its carrier within 3,000, and an AHB transfer
       ends within 500 wait states

Runs
====

Each run is selected by ``+test=NAME``. All twelve take under three seconds together in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Covers
   * - ``workload``
     - 12 back-to-back dumps, every sink ready, aiding each epoch, power periods of four dumps
     - ``FIGURE epoch_cycles``, ``FIGURE lanes``, ``FIGURE carrier_latency``, truncated power frames, activity for
       power
   * - ``power``
     - power periods of two dumps, then one, and two waveform requests, with room for every frame; then a record
       frame held by ``dl_ready`` while two periods of one dump end behind it, each dump with a waveform request
     - power accumulation and complete power and waveform frames; the newer power and waveform frames replacing the
       unsent older ones, whose epoch never appears, and sent complete with the header, payload and trailer of
       their own dump
   * - ``loop``
     - 18 dumps with constant phase offsets, constant frequency offsets on seeded channels, integrator and frequency
       at both limits, full-scale lags, equal-power peaks, peaks at both ends and phase jumps
     - residual phase wrapping at least three times on every frequency channel, error under 400 and lock after
       settling on a phase offset, saturation, slips, waveform frames
   * - ``backpressure``
     - random ``car_ready``, ``dl_ready`` and input gaps; ``car_ready`` low for 60 and 14 cycles; ``dl_ready`` low
       across the next dump's first beat while a power frame is sent
     - carriers in order and once, input stall, truncated power and waveform frames with their trailers
   * - ``aiding``
     - aiding swept from 4 cycles before to 26 cycles after a channel's last beat, on two channels in opposite
       directions; aiding missing for an epoch on three channels, then on all 32 at once; two transfers between
       updates
     - aiding before, in and after the update's read, propagation and the ``AIDED`` bit on every channel, the later
       transfer winning
   * - ``slip``
     - 16 dumps with peaks held in place, ``SLIP_THRESHOLD`` changed before each dump through 0 to 300 (0, 1, 3, 6,
       8, 9, 12, 16, 24, 33, 48, 64, 100, 128, 200, 300), a quarter of the channels without a phase slope
     - slip decisions on either side of the threshold with a valid prediction, the slip mask, the cycle count after
       predicted steps, the unwrap memory's stored steps
   * - ``config``
     - back-to-back dumps with gain, enable and threshold writes while channel 31 is in flight; a channel disabled
       during its update and re-enabled with a phase jump; ``CTRL.ENABLE`` dropped mid-dump; states with cycle counts
       0x2AAA and 0x1555 committed to channels 12 and 13, which are then disabled for two dumps and re-enabled
     - configuration sampled at the first beat, history cleared by a disabled first beat, register access rules,
       unlisted addresses, ``DUMP_ACTIVE``, a disabled channel's record and capture keeping every bit of its state
   * - ``commit``
     - a commit to channel 5 at 12 offsets across its in-flight window; a commit to channel 9 while the bank stops in
       the middle of the channel
     - commit before or after the update and never mixed, state read back by capture, ``COMMIT_PENDING``, ERROR on a
       second commit or a staging write while one is pending, the bus kept free
   * - ``ring``
     - 17 dumps with ``dl_ready`` low, one frame let through, one more dump, then all frames
     - 16 stored epochs, the 17th dropped and counted in ``DROPPED``, the freed slot taken by the next epoch with its
       own epoch number
   * - ``core_reset``
     - a core reset during a dump and frame, aiding, a first beat and an AHB read from the first cycle after it; a
       second reset with carriers held back; reads and a write while the core is held in reset; with ``scan_mode`` at
       1 and ``scan_en`` at 0, a core reset, then two fabric resets, each followed by a transfer sampled at the
       second ``clk_fabric`` edge after the release
     - ports quiet in and after reset, ERROR during and until the core is out of reset with no write taking effect
       for the transfers sampled while the core is held in reset, downlink resynchronized on ``dl_first``, tracking
       from a cleared state, reset synchronizers bypassed in test mode. A short reset pulse across a transfer is not
       in this run; the bridge reset bench covers it (`Core reset across a transfer, release 3.1`_)
   * - ``fabric_reset``
     - a fabric reset during a register write in mid-traffic with a read in the first cycle after it; a fabric reset
       with a commit waiting on a stopped channel, then a write in the first cycle after it
     - abandoned write done whole or not at all, first transfer after the reset served, tracking and the pending
       commit unaffected
   * - ``ahb_pipeline``
     - back-to-back writes and reads of neighbouring registers, loop-state staging, commit and capture, wrong sizes,
       INCR4 and undefined-length bursts, idle cycles whose address, direction, size and write data are unrelated
       (select high or low), transfers to another slave with up to three wait states; then drawn traffic of this
       kind through three dumps, with gain, threshold and enable writes
     - next address phase held through the wait states of the tracker and of another slave, idle phases changed and
       turned into transfers in wait states, every read and register effect against the model, two-cycle ERROR
       responses between good transfers, configuration changed under running channels

The plain-flow figures from ``workload`` are 384 epoch cycles, 4 lanes and a carrier latency of 18.

Lockstep bench against release 1.0
==================================

Release 2.0 adds clock gates and must change nothing at the ports. ``tests/lockstep_tb.sv`` elaborates the working RTL
beside release 1.0's RTL (commit f93c193, which release 1.1 kept apart from the ID constant), taken from git and with
every module and package name prefixed ``release1_`` (``tests/release_rtl.py``), and drives both with the same random,
protocol-legal stimulus. The control outputs (``corr_ready``, ``car_valid``, ``dir_ready``, ``dl_valid``, ``dl_first``,
``dl_last``, ``ahb_hreadyout``, ``ahb_hresp``) are compared in every cycle and the data outputs while their transfer is
valid, with ``!==`` so that an unknown value counts. ``ID[7:0]`` is printed and not compared, since it is the layout
revision.

Each seed runs 24 dumps: back to back, with short and long gaps, and with ``corr_valid`` dropped inside a dump; aiding
during and between dumps and in a channel's update cycle; AHB writes of every configuration register, loop-state
captures and commits (some held while their channel is in flight), reads, error responses and accesses between dumps
and during a core reset; ``dl_ready`` held low across the next dump, so that power and waveform frames are stretched
and truncated; ``car_ready`` stalls; one core reset and one fabric reset in mid-traffic, each followed by an access in
the first cycle after it ends. The run prints a count of each kind of event and fails if one was never reached.
``make lockstep`` runs seeds 1 to 8 (about 4 s in the simulator), and CI runs it. On the release 2.0 RTL seeds 1 to 40
passed with no mismatch. ``make lockstep-cases`` applies three bad inputs to a copy of the RTL (a lane gate held
closed, a loop-state reset value changed, the commit term dropped from a gate enable), and each fails.

Release 3.1 changes the answer to a transfer that meets a core reset on purpose, so the reference takes the working
``cpt_bridge.sv`` in place of release 1.0's (``LOCKSTEP_WORKING`` in the Makefile). With release 1.0's bridge, seeds
2, 4 and 6 differ at one AHB response each, and only at ``ahb_hresp`` and ``ahb_hreadyout``. In seed 2 both answer
ERROR, release 1.0 two ``clk_fabric`` cycles earlier (fabric cycles 1686 to 1690). In seeds 4 and 6 release 1.0
answers ERROR where the working RTL answers OKAY four cycles later (fabric cycles 2738 to 2741 and 3575 to 3578), and
no later port value differs. Seeds 1, 3, 5, 7 and 8 pass. With the working bridge on both sides, seeds
1 to 8 pass and the three bad inputs still fail.

The bench compares RTL at zero delay, so it cannot see a glitch on a gated clock or anything that shows only in the
netlist. Two of its event counts (aiding in an update's own cycle, commits held in flight) are read inside the release
1.0 copy rather than at the ports, and the record ring never fills in it.

Clock-gating check
==================

``tests/check_gating.py`` (``make gating``) shows that every unit gate and SRAM read gate is closed between dumps and
opens when its work arrives. It reads the sign-off's own activity of the power check on the between-dumps window
(27,300 to 34,300 ns of ``test=power``, ``make power-idle``) and a dump of every gate's clock and enable from the same
bench run on the routed netlist, and fails if a gate's gated clock toggles in that window in either source, or never
rises after it. The waveform memories' read gates open only for waveform frames, which ``test=power`` sends after the
window. ``make gating-cases`` (run by ``make signoff`` after ``make gating``) keeps five bad inputs: a netlist whose first unit
gate has its enable tied high, the same for the loop filter's unit gate (the netlist form of a surviving control
mutant, below), a netlist with no gate of those names, an activity in which a gate toggles, and an activity line that
cannot be read.

Peak bench
==========

``tests/peak_tb.sv`` (``make peak-bench``, an ``[[extra_bench]]`` of each release's sign-off configuration) drives two back-to-back
dumps through the ports in each of two runs. ``margins`` puts a rival exactly 1 below the peak for every power bit 0 to
15, in an earlier and a later beat, and margins under 64 across the step of bit 6; ``ties`` has ties across and within
beats, in all slot pairs, all 48 lags equal, all zero, three-way ties, and ties at full scale and at power 1. Lags are
built so that their powers are exact, and every record frame, peak lag and carrier is checked against the reference
model. The loop gains are 0 and no aiding is sent, so the rotation angle stays 0. ``make peak-bench-cases`` applies
the bit-6 mutant to a copy of the RTL, and both runs fail.

Lock after a slip, release 2.2
==============================

Release 2.2's lock rule (doc/interface.rst, "Carrier loop") is tested on build copies, since the committed RTL and
testbench stay as releases 2.0 and 2.1 build them. ``eco/lock_rule.patch`` is the RTL line, and
``eco/revision_2_2.patch`` sets both ID constants to 0x43505405 and gives the reference model and the Python model
the same rule (``lock`` only when ``abs(e) <= LOCK_THRESHOLD`` and the update's slip mask is 0). ``make eco-bench``
(``tests/eco_bench.sh``) runs every run of design.json on two copies: the 2.2 copy with both patches, which must pass
every run, and a copy with the ID patch alone, which is release 2.1's logic answering 0x43505405 and must fail exactly
the runs where the rule changes an update, on the lock bit and nothing else. A probe beside the bench
(``tests/lock_probe.sv``) counts the updates of enabled channels with a nonzero slip mask and the error within the
threshold, and traces both copies at the merge, so that the script also checks that only bit 78 of the loop-state word
and bit 44 of the record differ.

.. list-table:: Updates that the 2.2 rule changes, by run (make eco-bench)
   :header-rows: 1

   * - Run
     - Changed updates
     - The copy without the rule
   * - ``loop``
     - 25 of 576
     - fails: 22 records and 2 ``LS_WORD2`` reads on the lock bit
   * - ``slip``
     - 199 of 512
     - fails: 33 records on the lock bit, then the bench's error limit
   * - ``config``
     - 5 of 480
     - fails: 5 records on the lock bit
   * - the other nine
     - 0
     - passes

The count is large enough that no directed case was added. Two cases are not reached by any run: a loop-state capture
in the cycle of an update (the bench captures only quiet channels), and a disabled channel whose unwrap flags a slip,
which cannot happen because a disabled channel's first beat clears its history bit; the ``config`` run checks a
disabled channel with a committed lock of 1 in records and captures. The peak bench runs against the 2.2 copy's model
in 2.2's sign-off, where its ``margins`` run has slips with small errors: with the committed model it failed on bit 44
of a record, which is how the sign-off first showed that the extra bench needed the copy's model.

Speed grade, release 3.0
========================

Release 3.0 builds release 2.2's function anew at 147.312 MHz, with the committed RTL unchanged (doc/plan.rst, "Speed
grade"). The sign-off runs the testbench on the build copy, which carries the lock rule and the layout revision's
``ID`` (``eco/lock_rule.patch`` and ``flow/revision.patch``; 0x43505406 in 3.0, 0x43505407 in release 3.1, which
also has the bridge of `Core reset across a transfer, release 3.1`_). ``make lock-bench`` (``tests/lock_bench.sh``, 2.2's bench
check with 3.0's patches, in CI) runs every run on that copy, which passes, and on a copy with ``flow/revision.patch``
alone, which fails ``loop``, ``slip`` and ``config`` on the lock bit and nothing else (25, 199 and 5 changed updates, as
for 2.2). No latency moves, so the lockstep bench against release 1.0 compares every port as before, and the
testbench's workload run gives a carrier latency of 18 cycles on the 3.0 copy. The bench runs at the design's 7.6368
ns; the power windows of the speed grade run it at 6.7883 ns (``+period_ns``), which changes only when the AHB
accesses of the start-up land against the dumps.

The routed and filled netlist is proved equal to the 3.0 copy from reset (``make equivalence``), and revision bit 0
on the other tie is found different (``make equivalence-case``). Beside it, the register-by-register proof (``make
equivalence-paired``, paired registers) compares every register's next-state function with registers paired by name.
It needs two preparations of the copies, which ``tools/equivalence_paired.sh`` makes: three registers that reset to 1
sit on flops that only clear and hold the complement (``u_ahb.ahb_hreadyout``, ``u_downlink.a_beat[0]`` and
``a_beat[2]``), and are taken as flops with a set, and the RTL register bits that synthesis dropped because nothing
reads them are read as unknown in the reference. The proof passes on 3.0 (EQUIVALENT). Its bad input (``make
equivalence-paired-case``, ``scripts/lock_gate_case.py``) exchanges two inputs of an ``o21ai`` in the data cone of the
loop-state lock bit ``u_loop_filter.w0_data[78]``. The checker finds the difference at that register and gives no
verdict: "registers do not pair one to one: u_loop_filter.w0_data[78]:data differs, with registers that no name
pairs" (INCONCLUSIVE, exit 2). It gives the same where every register pairs by exact name, and for a netlist copy with
nothing changed but one flop's ``D`` inverted (runs/paired-1.rst), so in this mode that is how it reports a register
whose next state differs. The wrapper reports it as a difference at the named register (exit 1), and the case passes
only when that register is the one the case changed: "difference at register u_loop_filter.w0_data[78], pin data",
"lock gate case: fails as it must". ``make signoff`` runs the case after the proof; neither is in CI. The lock bench
shows the same difference by simulation.

Core reset across a transfer, release 3.1
=========================================

Release 3.1 changes the bridge so that the AHB response and the core's action agree whenever a transfer meets a core
reset (doc/interface.rst, "Clocks and resets"). ``tests/bridge_reset_tb.sv``, a bench of its own written from the
specification by authors who did not read the bridge's RTL, drives the block at a core period of 7.637 ns and of
6.788 ns against a 20.002 ns fabric clock, records every clock edge at the pins and judges each transfer by counting
those edges: which outcomes the specification allows, and which one it makes certain. ``make bridge-reset`` runs it on
the committed RTL at both periods (about 13 s), and CI and ``make signoff`` run it with its bad inputs.

.. list-table::
   :header-rows: 1

   * - Trials
     - Stimulus
     - Checked
   * - Pulse sweep
     - a core-reset pulse of 1 ns, 3 ns and 1 to 6 core cycles, started in 1.25 ns steps from two fabric cycles plus
       the width before a transfer's address phase to the end of its response; writes of ``WAVE_REQUEST`` and
       ``LOOP_GAIN`` and reads of ``LOOP_GAIN``
     - an ERROR or OKAY in its two forms; ERROR only where the fabric side may have refused the transfer or the
       core half must refuse it; a write answered ERROR leaves the register at its reset value once ``ID`` reads
       OKAY; an OKAY write took effect, or was cleared by a reset after its access, exactly as the edges allow; an
       OKAY read returns the value before the reset, the reset value, or undefined data only in the cycle of the
       assertion
   * - Long resets
     - ``rst_core_n`` held low for 60 core cycles, asserted from one fabric cycle before the address phase to 8 core
       cycles after the following ``clk_fabric`` edge
     - the transfer ends while ``rst_core_n`` is still low and within 10 fabric cycles of its address phase; ERROR
       unless it can have been carried out before the assertion; nothing changed after the reset
   * - Windows
     - pulses of 1 ns and of 3, 6 and 60 core cycles placed so that the address phase falls around the edges that the
       specification gives
     - ERROR with nothing changed in the window of a certain ERROR; OKAY and the effect (or the value) from the edge of
       normal service on
   * - Close transfers
     - a ``THRESHOLD`` write followed by a ``LOOP_GAIN`` write or read at its end (pipelined) or one or two edges
       after it, with the same pulses swept across the second transfer
     - the decision edge as the specification bounds it; a certain ERROR only where the previous transfer ended two
       edges before; the c1 to c5 rule
   * - Stopped ``clk_core``
     - ``rst_core_n`` held low and ``clk_core`` stopped 16 rising edges after the assertion; a transfer passed on
       before the fabric side saw the reset, a pipelined write after it, and seven more transfers while the clock is
       stopped; then the clock restarted and the reset released
     - the first transfer and the write after it end within 10 fabric cycles with nothing changed, every later
       transfer is answered ERROR within 4 fabric cycles, and every written register and ``STATUS`` read 0 afterwards

At 7.637 ns the run made 12,826 trials and at 6.788 ns 12,403, none failing. Among the single transfers at 7.637 ns,
994 were certainly refused by the core half's edges, 235 certainly carried out and kept, 1,692 carried out and then
cleared by the reset, and 2,536 could have gone either way; the longest response under a held reset was 160 ns, and
with ``clk_core`` stopped every later transfer ended within 60 ns. The minimum counts of each kind are about half of
these, so that a run that reaches too few cases fails.

Five bad inputs each fail at both periods: ``bridge_reset_abandon_raised.sed`` (the fabric half ends a raised request
on its own, the fault of release 3.0; its first failing trial is an ERROR write that changed the register),
``bridge_reset_answer_in_reset.sed`` (the answering part reset with the core, so that a transfer waits through a held
reset) and ``bridge_reset_error_waits.sed`` (the fabric half's own ERROR waits for the acknowledge, so that a stopped
``clk_core`` holds every later transfer), and the two control mutants of the sign-off's draw that the locked
testbench leaves alive in release 3.1's bridge, ``bridge_reset_alive_stuck.sed`` (the fabric side's synchronized
core-alive flag stuck at 1) and ``bridge_reset_refuse_inverted.sed`` (the refusal's test of the acknowledge
inverted), which stop at the limit of 200 failing trials at both periods. The first two stop at the bench's limit of 200 failing trials before the
close-transfer and stopped-clock trials, and the third fails only in the stopped-clock trials, so the close-transfer
checks have not been seen to fail on a bad input. The bench does not run in Verilator or on a netlist. The bounds of
10 and 4 fabric cycles are the bench's own, derived from the specification's edges, since the specification gives no
response time. ``LS_CAPTURE`` and ``LS_COMMIT`` are not in it, because a core reset clears the staging registers, the
capture registers and the loop state, so every outcome reads 0 after it.

Not covered
===========

Scan shift is covered by its own simulation, not by this testbench. The exact cycle of the update's aiding read, of a
commit's landing and of a configuration write's landing are not visible at the ports, so they are checked only to
the windows that the specification gives.

Surviving mutants
-----------------

On release 3.1's build copy the sign-off's draw catches 27 of 30 mutants (90%) and 17 or 18 of 20 in control logic,
since the loop filter's ``w0_valid`` mutant (below) is judged differently from run to run on the same build copy:
proved equivalent in signoff-20's run of ``signoff/cpt.toml`` and a survivor in signoff-21's, a survivor in
signoff-20's run of ``signoff/cpt147.toml`` and set aside by rule in signoff-21's, set aside at the speed grade's
release run and a survivor at the 130.944 MHz one (runs/release-3.1.rst). Why was not looked into. The other two
control survivors are both in the bridge: the fabric side's synchronized core-alive flag stuck at 1, and the refusal's
test of the acknowledge inverted. Each only moves which half answers a transfer during a core reset, or when, which
the locked testbench does not time. The core-reset bench catches both, and they are its bad inputs; the sign-off's
mutant check runs the locked testbench and the peak bench only, so its count does not show that. The three survivors
of the whole draw are the ones described below for 2.0.

On the release 2.0 RTL the sign-off's draw leaves three survivors of 30 over all modules (27 caught, 90%; 20 of 20
in control logic), with the peak bench of the next section counted (``signoff run signoff/cpt.toml -j 6 --only
lock,design,bench,coverage,mutants``). Without it, as at a release, 26 of 30 are caught, because the fourth, bit 6 of
the peak unit's beat power stuck at 0, is caught only by the peak bench.

The write clock of power macro u_pow2 inverted
  The same mutant as in release 1.0's draw, described below.

The unwrap memory's read-gate enable held at 1
  The read register is then clocked at every edge. The macro's output changes only on a read, so the register loads
  the value it holds and no port can tell. Only power changes: the gating check (``make gating``) fails on any read or
  unit gate that opens between dumps, and the kept bad input of that check ties a unit gate's enable high instead.

The downlink's ``frame_truncated`` never reset
  The flag is read only outside the idle phase, through ``memory_taken`` in the payload phase and in the trailer beat.
  A core reset forces the idle phase, the downlink's gate lets no edge through until its enable rises, and the edge
  that leaves the idle phase clears the flag on the mutant as on the RTL, so a value left from before the reset is
  gone before it is read. A copy with the mutant passed all twelve locked runs and both peak runs, from an all-ones
  and an all-zeros start in Verilator and in four states in the simulator; a probe beside the real register found
  them differing in up to 1,643 cycles of a run, never in a cycle where the flag is read. This is simulation evidence,
  not a proof.

In run signoff-9, the sign-offs of 2.0 and 2.1 and the 2.1 release run each caught 19 of 20 control mutants, and
the survivor is the one below; release 2.0's own record reads 20 of 20. Whether the draw or its judging differs on
this machine was not looked into. The three survivors over all modules and the fourth at a release are those above.

``w0_valid`` inverted in the loop filter's clock enable (control)
  ``w0_valid`` and ``rec_valid`` are reset together and load ``unw_valid`` in the same cycle on the same gated clock,
  so they always hold the same value, and ``rec_valid`` is another term of the same OR. With ``w0_valid`` inverted the
  enable is high whenever ``w0_valid`` is low, and ``rec_valid`` holds it high whenever ``w0_valid`` is high, so the
  gate never closes: the mutant acts as the netlist with the loop filter's gate enable tied to 1 (by this reading of
  the RTL). It passes the locked bench; what changes is power. The gating check catches exactly that netlist:
  ``tests/cases/gating_netlist_loop_filter_enable_tied_high.sed`` fails it with ``FAIL u_loop_filter.u_unit_gate.u_gate:
  GCLK rises 917 times between dumps`` (``make gating-cases`` on signoff-9's release 2.0 build). The mutant itself was
  not simulated.

Release 1.0's draw left the three survivors below, each applied to a copy of the RTL outside the repository, where
all twelve runs passed on it in Verilator.

The bridge's payload address loaded in every fabric cycle
  The register loads the slave's request address, not ``ahb_haddr``. The slave takes an address only in an address
  phase sampled with ``ahb_hready`` high while it is idle, and it is idle only after the core half has copied the
  payload, or when the core half will never copy it (a transfer ended with ERROR while the core is in reset). A
  pipelined address phase held in wait states therefore never reaches the register while a request stands: a probe
  on the mutated copy counted no change of the payload address under a standing request in any run,
  ``ahb_pipeline`` included. The only difference comes from a fabric reset, which clears the slave's address. When
  the reset falls after the edge that raises a request and a fabric edge passes before the core half copies the
  payload, the mutated bridge copies address 0, and the abandoned write becomes a write to ``ID``, which is ignored.
  That sequence comes closest. The reset of the ``fabric_reset`` run, moved over eight phases of the two clocks and
  ten offsets, turned the abandoned ``LOOP_GAIN`` write from done into not done at 22 of the 80 points, and the
  bench passed at all of them, because the specification allows either outcome. The ``ahb_pipeline`` run does catch
  a slave that takes an address phase without ``ahb_hready``: a copy with that change failed it with 36 errors and
  passed every other run.

The write clock of power macro u_pow2 inverted
  Port B then samples each write at the falling edge instead of the next rising edge, with the address, enable and
  data that the lane registers hold for the whole cycle, so the write lands half a cycle early. Only a port-A read of
  the same word at the rising edge in between could tell, and none exists. A lane reads a word three edges before it
  writes the sum back and reads it again 381 edges later at the earliest, in the next dump. The power readout owns
  port A only after the dump's last write and reads channel 31's words last. The back-to-back dumps of ``workload``
  within one accumulation period come closest.

The unwrap unit's second delay stage held valid
  Between windows the step stage then runs in every cycle on what the phase buffer leaves on its window outputs, which
  is step 0 of the last window (channel c, first lag w0). A step 0 reloads the running phase, clears the slip mask
  and may set the cycle count at the peak, all of which the next window sets again before its result, and it never
  raises the result valid or sets a history bit. Its write-back is the no-step tag at the word of lag w0 of channel
  c, which that window wrote already. The write is enabled by the enable copy of slot c mod 4, which stays channel
  c's own until channel c + 4's first beat, and that beat comes after channel c + 1's window has started, since the
  24 beats of channels c + 2 and c + 3 lie between them. After a core reset the repeated word belongs to a channel
  whose history bit is clear, and that channel's first update writes all eight of its words before the bit is set.
  A probe on the mutated copy found every extra write to be the no-step tag (4,768 in the ``config`` run). A disabled
  channel c with channel c + 4 enabled, in a dump without gaps, comes closest, because the enable copy then turns to
  1 about a dozen edges after the repeated step has given way to channel c + 1. The ``config`` run has it with
  channels 12 and 13.
