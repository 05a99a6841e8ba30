=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements and
the plan. Each finding gives a failing case worked through the plan. A second set of cases (C1 to C6) was raised later
by reading the plan and the requirements; each of them was turned into a bench case or a rule of the specification.
The table keeps the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - A steady frequency offset drives a saturating residual phase to 0xFFFF within a few hundred epochs, after which
       the returned carrier steps back every epoch and the loop loses lock.
     - serious
     - The residual phase wraps modulo 2^16; only the integrator and the frequency saturate.
     - bench run ``test=loop`` (frequency offsets wrap the residual phase at least three times; integrator and frequency driven to both limits)
   * - R2
     - The carrier phase was both returned to the correlator bank and removed by the lanes, so a 0.1 cycle offset
       settled at 0.05 cycle with twice the loop gain.
     - serious
     - The lanes counter-rotate by the aided phase (residual phase plus the upper half of the direct phase used at the
       last update). The correlator bank applies only the returned frequency and restarts its phase each epoch.
     - bench run ``test=loop``, closed loop against the model: a constant phase offset settles to an error under 400 and locks
   * - R3
     - A power frame stalled by ``dl_ready`` until the next dump went out with an unflagged header, and the receiver
       took filler for data.
     - serious
     - Every frame ends with a trailer (flags, valid beat count) under ``dl_last``; the header's length counts it.
     - bench run ``test=backpressure`` (``car_ready`` low for 60 cycles) (``dl_ready`` low across the next dump's first beat)
   * - R4
     - Aiding that arrived in the middle of a dump counted for this epoch on some channels and for the next on
       others, without a flag.
     - serious
     - Aiding that arrives between two updates of a channel is used at the second; a missing one is propagated and
       flagged in the record.
     - bench run ``test=aiding`` (before, in and after the update's read, and missing for one epoch)
   * - R5
     - A core reset in the middle of a record frame left no trailer, and the receiver counted the next header as
       payload.
     - serious
     - ``dl_first`` marks every header, a core reset ends a frame at once, and the receiver resynchronizes on
       ``dl_first``.
     - bench run ``test=core_reset`` with a downlink checker that resynchronizes only on ``dl_first``
   * - R6
     - ``u_unwrap`` standing upright and ``u_records`` facing west would turn their Metal4 supply bars parallel to the
       Metal5 straps and leave them unconnected.
     - serious
     - No macro is turned by 90 degrees; ``u_records`` and ``u_unwrap`` stand back to back on the east edge.
     - floorplan check (macro orientation); sign-off checks grid and macros
   * - R7
     - I = Q = 30000 rotated by 45 degrees gives 42,426, which overflows 16 bits.
     - minor
     - The rotated lag is 17 bits to the CORDIC and the power; the waveform memory keeps a saturated 16-bit copy.
     - bench run ``test=loop`` (full-scale lags); the lane arithmetic checked against the Python model
   * - R8
     - A quarter-wave table indexed by the whole phase would need 16,384 entries.
     - minor
     - 256 entries indexed by the upper 10 bits of the aided phase, the same in the model.
     - cell count by module at the first synthesis (runs/synth-1.rst): the generator is 3,528 cells with the sequencer
   * - R9
     - The carrier latency was counted one cycle short.
     - minor
     - ``FIGURE carrier_latency`` is the transfer edge minus E0.
     - every bench run asserts the 25-cycle limit; the workload prints the figure
   * - R10
     - With back-to-back dumps, channel 31 of one dump was still being unwrapped when the next dump's first beat came,
       and saw the next epoch's configuration.
     - minor
     - Configuration, epoch number and enable are sampled at each channel's first beat and travel with it.
     - bench run ``test=config``
   * - R11
     - A software write of the loop state between a channel's R0 read and its update produced a state that matched
       neither order.
     - minor
     - A software commit waits while its channel is in flight (first beat to W0).
     - bench run ``test=commit``; assertion in the register file that W0 and W1 never write one entry in one cycle
   * - R12
     - The 512-word macros give read data 6.62 ns after their clock (6.95 ns with OCV) against 7.41 ns of period after
       uncertainty, and need up to 1.0 ns of input hold.
     - minor
     - The clock tree drives the SRAM clock pins about 1 ns early; every read port feeds a register at the pin edge.
     - routed timing at both corners, with the SRAM clock arrivals in runs/route-1.rst and runs/route-2.rst
   * - R13
     - The register file, aiding table, phase buffer and loop units filled about 69% of the hub.
     - minor
     - The aiding table and the unwrap unit move south of ``u_unwrap``, the loop filter to the hub's east side.
     - the placement picture in runs/place-1.rst; the hub is not crowded, since the cells came to 1.40 mm2 instead of 2.1
   * - R14
     - ``u_records`` faced the back of ``u_unwrap`` across a closed pocket.
     - minor
     - Moot after the fix to R6.
     - none needed
   * - C1
     - After a dropped epoch the ring addressed by epoch number put epoch 17 into slot 1, over the unread epoch 1,
       under the wrong epoch number.
     - serious
     - The ring has its own write and read pointers, and each slot keeps its epoch number.
     - bench run ``test=ring``
   * - C2
     - A carrier not taken within 12 cycles had nowhere to wait, so either it or the next channel's carrier was lost.
     - serious
     - Up to four carriers are held; a channel's first beat is accepted only when a carrier place can be reserved for
       it. The correlator bank must take carriers during its dump.
     - bench run ``test=backpressure`` (``car_ready`` low for 60 cycles)
   * - C3
     - A loop-state write held for an in-flight channel could wait for the correlator without limit and block the bus.
     - serious
     - R0 is read only after the channel's first beat is accepted. A commit completes on the bus at once and waits
       in the register file, shown by ``STATUS.COMMIT_PENDING``.
     - bench run ``test=commit`` (correlator stopped in the middle of a channel)
   * - C4
     - With a running oscillator in the correlator bank the direct phase advance was removed twice.
     - serious
     - The specification requires the bank to restart its carrier at phase zero each epoch, to use only the returned
       frequency and to ignore ``car_data[31:0]``.
     - the bench's correlator model follows that rule (``test=loop``)
   * - C5
     - Disabling a channel during its update left stale unwrap history that counted after a later re-enable.
     - serious
     - The history bit changes only from the channel's pipeline: set after an enabled update, cleared when a first beat
       samples the enable at 0.
     - bench run ``test=config`` (a channel disabled during its update and re-enabled later)
   * - C6
     - A fabric reset during a held access could let the core's old acknowledge complete a new request.
     - serious
     - Four-phase handshake; the payload registers are not cleared by the fabric reset, and after that reset the
       fabric half waits for the acknowledge to fall before a new request.
     - bench run ``test=fabric_reset``

Clock gating of release 2.0
---------------------------

The clock-gating plan (doc/plan.rst, "Clock gating") was reviewed before its RTL by a reviewer who had no part in it
and who read only the requirements and the plan, hunting faults at mode changes. Cases G1 to G5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - The plan said a first beat's R0 read happens in the cycle of its acceptance. With the input unit's gate closed
       before the beat, the register that takes the read would get no edge, and the channel's first lags would be
       rotated by the previous channel's carrier.
     - serious
     - The read is at the edge after the acceptance, loaded on ``in_start``, which the input unit's enable covers
       (``in_valid``). The plan now gives that edge; the RTL did so in release 1.0 already.
     - bench run ``test=workload`` (first beat after an idle gap at every dump); lockstep bench against release 1.0's
       RTL
   * - G2
     - The plan said the channel is marked in flight when its first beat is accepted. If the mark came late, a commit
       whose W1 landed between the R0 read and the mark would mix an old rotation with a new state.
     - serious
     - The mark is set in ``u_loop_state`` at the edge after the acceptance, whose enable covers ``chan_start``. A
       commit written at that edge or before is seen by the first beat's R0 read through the same-cycle bypass, so no
       update mixes the two. The plan now says so; the behaviour is release 1.0's.
     - bench run ``test=commit``; lockstep bench (commits at random cycles around first beats)
   * - G3
     - Gates at the root leave two units only the trunk in common, so paths and scan links between units lose most of
       their common-path credit: up to about 0.05 ns of hold at the fast corner and 0.13 ns of setup at the slow one.
     - minor
     - The gates stay at the root, because the shared trunk to the units would toggle between dumps. Hold is repaired in
       the flow on extracted parasitics, and scan chains are ordered by clock-tree leaf.
     - sign-off hold and setup of release 2.0 (runs record); hold-buffer count against release 1.1
   * - G4
     - Some enable terms are decodes rather than register outputs (a frame phase other than idle, non-empty queues,
       the record ring's pending frame), which the one-OR timing argument did not cover.
     - minor
     - The rule now allows decodes of a few register bits; the enable paths are timed like any other path at both
       corners.
     - sign-off slack (gating checks at both corners)
   * - G5
     - The idle estimate holds only for an epoch without a power or waveform frame; a frame held by ``dl_ready`` keeps
       the downlink and its memories' read registers clocked.
     - minor
     - The plan states that the target's formula counts the dumps window and the between-dumps window, and the frame
       window is measured and reported on its own.
     - power windows of release 2.0 (doc/integration.rst, "Power")

Metal fill of release 2.1
-------------------------

The metal-fill plan (doc/plan.rst, "Metal fill") was reviewed before the fill script by a reviewer who had no part in
it and who read only the requirements, the plan and the kit's own rule files, hunting faults against the budgets and
at the hand-off. Cases F1 to F6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - The kit's density deck judges global density on the block's own area, so AFil.g (Activ 33.66% against 35%) and
       TM2.c (TopMetal2 0% against 25%) fail on the 2.1 GDS whatever the metal fill does, and a metal-only release can
       mend neither. The plan said every other rule must pass.
     - serious
     - The plan names both rules as the two that the block cannot meet, and both stand in signoff/pending with their
       figures. The integration notes give what the chip must supply: about 58,600 um2 of Activ outside the block and
       TopMetal2 from the top level.
     - density run on the 2.1 GDS (its AFil.g and TM2.c lines in the run record); signoff/pending
   * - F2
     - A cut on the 5.42 um grid after the opening leaves slivers: a free strip 5.70 um wide gives pieces of 5.00 and
       0.28 um, below the 1.0 um minimum fill width, and on TopMetal1 a piece under 5 um. The main deck does not check
       the minimum width or the space between fill shapes.
     - serious
     - Every piece is opened again at the minimum width after the cut, and pieces under the minimum width squared are
       dropped. The minimum width and fill-to-fill space are rules of the kit's extra rules (MnFil.a1, MnFil.b,
       TM1Fil.a, TM1Fil.b), which run on the 2.1 GDS in a sign-off run of their own. That run still found 2,870 narrow
       and 2,149 close places on the first fill, because each piece was written as the bounding boxes of its
       trapezoids. The fill now writes each opened piece as the rectangles that tile it exactly and checks its own
       pieces for width and space (run record fill-2).
     - extra-rules run on the 2.1 GDS (``signoff/cpt_2_1_extra_rules.toml``): failed on the first fill, no marker on
       the redrawn one
   * - F3
     - Grounded fill slows a hold path's data as well as its clocks, so the trial's +0.055 ns is no bound on hold: with
       floating fill the data gains less. The plan's mend (more space around the path's nets) would lower hold further
       on a data net, and it said a metal-only change cannot add cells, though the spare clusters can be wired in.
     - serious
     - Hold is also timed with mixed parasitics, clock nets from the extraction with fill and all other nets from the
       one without, and the 0.05 ns goal must hold on the unfilled, the grounded and the mixed parasitics. A miss is
       mended by more space around the capture clock's nets or by a spare buffer.
     - ``make fill-timing`` (mixed-parasitics hold in both modes), ``make check-fill-timing``
   * - F4
     - The sign-off reads the layout unfilled, so its pass says nothing about setup, hold, slew, capacitance, fanout and
       power with fill, and the hand-off parasitics and models come from an extraction that it never judged. The dumps
       window has a 4.2% margin against the fill's +8% of net capacitance.
     - serious
     - An own check reads the flow's timing with fill in both modes at both corners and fails on negative setup, hold
       under 0.05 ns, any slew, capacitance or fanout violation, and a power window over its goal. The window power
       with fill comes from the sign-off's activity and the parasitics with fill. The README gives the figures with and
       without fill.
     - ``make check-fill-timing`` and its bad-input cases, run by ``make signoff``
   * - F5
     - The windows were measured on one grid from the block's corner, but the chip places its 800 um windows from its
       own origin, at any offset of the block. The hub is narrower than a window, so an offset grid can cut it more
       densely and leave a neighbouring window lower, and the top cannot repair a window inside the block.
     - serious
     - The window rules are measured at 64 offsets (0 to 350 um in 50 um steps in x and y) on the filled layers and on
       Activ and GatPoly. The aim applies to the lowest window over all offsets, and the integration notes give it.
     - ``make density-sweep`` on the 2.1 GDS
   * - F6
     - The plan did not say which design the 2.1 configuration judges or which DEF it is frozen against: a testbench
       expecting 0x43505401 or 0x43505403 fails on ID bits 0 to 2, and release 2.0's DEF from before the hold stage
       would show the hold cells as moved placement.
     - minor
     - The configuration's design is the 0x43505404 copy (RTL and testbench), and its frozen layout is 2.0's final,
       hold-closed DEF.
     - 2.1 sign-off run (bench and netlist benches on the copy, frozen checks)

Lock after a slip, release 2.2
------------------------------

The plan of the functional metal-only change (doc/plan.rst, "Lock after a slip") was reviewed before the stage was run
by a reviewer who had no part in it and who read only the requirements, the plan and the interface specification,
hunting faults at the change's limits and against the budgets. Cases L1 to L5 are its findings. The reviewer worked
without a fault: the equation at ``unw_valid`` 0 and 1, a disabled channel, a commit and a capture meeting the update,
a core reset during an update, scan shift with the cluster's tie loads (at most 8 after the change), setup at the
slow corner, the fanout of the ``held_enable`` copy, the density lost to 1.2 mm of new wire (about 0.16 points of an
800 um window), the revision bit and the LEF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - L1
     - With ``held_enable`` 0, a slip mask of 0x02 and ``held_lock`` 1, the netlist loads lock 1, and the reviewer read
       the RTL line ``held_lock and not |slip_mask`` as loading 0, so the proof would fail. The reviewer also showed
       the ``held_enable`` leg to be invisible at the ports, since a disabled channel flags no slip.
     - serious, not upheld
     - No change of logic. ``slip_mask`` in the RTL line is the merge's ``held_enable ? unw_slip_mask : 0``, so the RTL
       also loads 1 in that case. The leg stays because the proof compares next-state functions with free registers,
       where the case is reachable, and the plan now says both.
     - ``make equivalence-2.2`` (EQUIVALENT, run eco2-1). The proof, which searches from reset, gave no verdict on
       a netlist with the leg's effect changed (``A2`` and ``B1`` exchanged), which confirms the reviewer's second
       point; ``make eco-netlist-bench-cases`` fails the ``A1`` and ``B1`` exchange on the lock bit
   * - L2
     - The plan named no sign-off configuration for 2.2. Reusing 2.1's fails its bench on the ID and on the lock after
       a slip, and the extra rules, the density sweep, the timing with fill and the views were not listed for 2.2,
       although the seam between kept and new fill is where the fill's width and space rules can fail.
     - serious
     - ``signoff/cpt_2_2.toml`` with the 2.2 copy as its design and 2.1's final DEF as its frozen start, and the
       density, extra-rules, sweep, fill-timing, power, gating and hand-off checks on 2.2, listed in the plan's
       "Sign-off".
     - 2.2 sign-off run; extra-rules and density runs on the 2.2 GDS; ``make density-sweep-2.2``,
       ``make check-fill-timing-2.2``
   * - L3
     - The hold figure of +0.059 ns had no source in the plan, the goal on the unfilled and mixed parasitics was not
       mentioned, and "every new path is longer than the one it replaces" is wrong for the paths from ``held_enable``
       and the slip mask, which replace nothing.
     - minor
     - The plan quotes 2.1's measured hold on all three parasitic sets and names every new path.
     - ``make check-fill-timing-2.2`` (fast corner, both modes, three parasitic sets); the stage's run record
   * - L4
     - The coordinates in the plan sum to 1,210 um, not the 1,202 um given, and the chosen cluster puts about 0.93 mm
       on ``held_lock``'s path, whose driver also carries its scan link.
     - minor
     - The plan says that the sum is taken between cell centres and that its coordinates are cell corners, and it
       compares the two clusters' longest paths.
     - the stage's log (cluster and sum)
   * - L5
     - The plan gave no slew or capacitance for the two 470 um nets driven by X1 cells, did not say whether the new
       nets get 2.1's test of +40% capacitance that keeps fill away from nets near a limit, and its 1.1 mm path was not
       broken down.
     - minor
     - The plan breaks the path down and states the load with the slow corner and fill (0.17 pF). The new nets are
       judged with fill by the timing check with fill, which fails on any slew, capacitance or fanout violation; the
       fill guard keeps 2.1's list, so that the fill away from the change stays as it was.
     - ``make check-fill-timing-2.2``; the stage's run record (slew and capacitance of the two nets)

Speed grade, release 3.0
------------------------

The speed-grade plan (doc/plan.rst, "Speed grade") was reviewed before any RTL change by a reviewer who had no part in
it and who read only the requirements, the speed grade's limits and the plan, hunting faults at the carrier deadline,
the register file's bypass, a commit or a core reset meeting an update, scan shift, fill, and against the setup, hold,
power, IR and outline budgets. Cases S1 to S14 are its findings. The reviewer found the carrier latency, the held
channels, the units' overlap, the same-entry bypass, a commit and a core reset meeting an update, scan shift, the
bridge's bound, the port budgets, IR drop, the outline and the power arithmetic sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - With the core period at 6.7883 ns and the patched RTL in the flow, a clean checkout no longer rebuilds release
       2.0's database, so 2.1's and 2.2's metal-only stages and their frozen tables no longer match it.
     - serious
     - Not upheld as a fault of 3.0: releases 2.0 to 2.2 are rebuilt and signed off from the commit that copied the
       speed grade's limits, and the repository builds 3.0 from the next commit. The plan and README say so.
     - the make signoff run on that commit (runs/signoff-12.rst)
   * - S2
     - ``flow/revision.patch`` of 2.0 sets only the ID; a 3.0 build with the lock rule's RTL line and that patch has a
       reference model without the rule, which mismatches for a locked channel that slips.
     - serious
     - ``flow/revision.patch`` now carries the 3.0 ID with the rule in the testbench's and the Python model, as
       2.2's revision patch did; 2.0's patch stays in the history of its release.
     - sign-off bench on the 3.0 copy (``signoff/cpt147.toml``, ``signoff/cpt.toml``)
   * - S3
     - The trial with the lock rule ended at +0.046 ns of hold, below the goal of 0.05 ns, before fill took a few more
       picoseconds.
     - serious
     - Hold repair on the extracted routes aims 0.07 ns (plan fix 3).
     - ``make check-fill-timing`` (three parasitic sets) and the sign-off's hold goal at both grades
   * - S4
     - A repair margin of 0.2 ns less fill's 0.16 ns leaves +0.04 ns, not +0.05 ns, and the two trials differ by as
       much as fill costs.
     - serious
     - The plan says +0.04 ns and grows the margin to 0.3 ns if the filled layout misses; the first 3.0 build with
       fill is quoted in its run record.
     - ``make check-fill-timing`` at 6.7883 ns
   * - S5
     - A dumps goal of 172.25 mW equals the expected figure and leaves no room for the extra repair and fill.
     - serious
     - The goals scale release 2.0's goals: 179.4 mW over the dumps and 11.56 mW between dumps.
     - ``signoff/cpt147_power_busy.toml``, ``signoff/cpt147_power_idle.toml``
   * - S6
     - The longer SRAM clock lead moves no listed class, since these launch at the read registers, and its tree is
       not shown to be buildable.
     - minor
     - Dropped; a trial could not build it.
     - the plan's "Fixes by class"
   * - S7
     - One extra CORDIC stage at the end relieves only the last stage, not the two-iteration stages that miss.
     - minor
     - The reserve names the split of the two-iteration stages (six cycles, 24 of 25) or carry-save iterations.
     - the plan's "Fixes by class"
   * - S8
     - The carrier copies move the fanout into the stage before them, whose slack is not given.
     - minor
     - Upheld by a trial: the copies cost setup there (+0.043 ns against +0.257 ns without them), so they were
       dropped and the RTL is unchanged.
     - the plan's "Fixes by class"; ``make grade-paths``
   * - S9
     - ``dl_ready`` has 2.358 ns inside the block at 6.7883 ns and relies on generic repair.
     - minor
     - A skid register stays in reserve; the 3.0 build's class figure shows whether it is needed.
     - ``make grade-paths``; the sign-off's port budgets
   * - S10
     - The release of the synchronized core reset is a recovery check that tightens with the period, and the reset
       wire's bound follows the core period; the plan said a core reset does not depend on it.
     - minor
     - The plan says both follow the period.
     - the sign-off's setup checks at both grades
   * - S11
     - The SRAMs' read access is close to the new period and their minimum period and pulse widths are not quoted.
     - minor
     - The sign-off's clock checks judge the macros' minimum period and pulse widths at 6.7883 ns.
     - the sign-off's clocks check (``signoff/cpt147.toml``)
   * - S12
     - The carrier latency in time was given as 2.65 and 2.36 us.
     - minor
     - 122.2 ns at 6.7883 ns and 137.5 ns at 7.6368 ns, inside 169.7 ns.
     - the bench's carrier latency figure
   * - S13
     - The plan gave 0.09 ns for the gates' early clock, where the plan's clock-gating section gives 0.13 ns, and said
       the fill margin covers it.
     - minor
     - 0.13 ns, as an ordinary setup cost that repair sees.
     - the plan's "Fixes by class"
   * - S14
     - The trial's area and utilization were not given.
     - minor
     - The plan quotes them (1,752,837 um2, 70.6%).
     - the flow's area report
