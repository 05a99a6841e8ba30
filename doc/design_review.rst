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

Core reset across a transfer, release 3.1
-----------------------------------------

The bridge's answer to a transfer that meets a core reset (doc/plan.rst, "Clocks, resets and modes") was reviewed by a
reviewer who had no part in it and who read only the requirements, the plan and the interface specification's
"Clocks and resets", working reset pulses of every width and phase, fabric resets, power-up and scan edge by edge.
The first round read the first version of the change, in which the core half refused a standing request only when
it left reset; cases B1 to B9 are its findings. The second round, by another reviewer, read the second version, in
which the answering part ran through the reset; cases C1 to C10 are its findings. The plan as it now stands, in which
the fabric half's own ERROR no longer waits for the acknowledge, was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - B1
     - A read answered just before a core reset returns the read data as cleared by the reset while the acknowledge
       still crosses; a second short reset clears the error bit of a refusal, so an ERROR turns into OKAY.
     - serious
     - The answering part (acknowledge, read data and error) has no reset; the plan names it. The RTL already kept the
       read data and error out of reset.
     - ``make bridge-reset``, pulses during and after the access
   * - B2
     - A fabric reset during a transfer held in the core half lets a new request take the old acknowledge, or mixes
       the held address and data.
     - serious
     - None needed in the RTL: the core's access takes one cycle (a commit completes on the bus and waits in the
       register file), the fabric reset leaves the held address and data alone, and the fabric half raises no new
       request until the synchronized acknowledge is low and three fabric edges have passed. The plan says so.
     - the testbench's ``fabric_reset`` run; the lockstep bench's fabric reset
   * - B3
     - A transfer passed just before a long core reset holds the bus until the reset ends, so a reset that software
       releases by a later write on the same bus hangs it.
     - serious
     - The answering part runs on through the core reset and refuses a request that reaches it in reset within a few
       core cycles, as long as ``clk_core`` runs; the specification says that a transfer waits only while
       ``clk_core`` is stopped.
     - ``make bridge-reset``, long resets; its bad input ``bridge_reset_answer_in_reset.sed``
   * - B4
     - A reset asserted at the edge of the access can leave the acknowledge and the response of one transfer apart.
     - minor
     - The refusal sees the reset through a synchronizer, and the access register is cleared by the reset at once. A
       read whose access falls in the cycle of the assertion returns undefined data, as the specification states.
     - ``make bridge-reset``, pulse starts in 1.25 ns steps across the access
   * - B5
     - Registers that no reset clears start unknown at power-up and after scan shift.
     - minor
     - The acknowledge falls while the synchronized request is low, so three ``clk_core`` edges with the fabric reset
       asserted define the answering part.
     - ``make check-xreset``
   * - B6
     - The specification's outcomes name internal events and cannot be checked at the ports.
     - minor
     - The specification gives the edges at the ports: the window of a certain ERROR, the edge from which transfers
       are served normally, and the earliest access.
     - ``make bridge-reset``, window trials
   * - B7
     - The sentence on a transfer served from the third ``clk_fabric`` edge after a release reads as if it held for
       the core reset.
     - minor
     - It now names the fabric reset; the core reset has its own edge count.
     - ``make bridge-reset``; the testbench's ``fabric_reset`` run
   * - B8
     - Software cannot tell that a short core reset which the fabric side never saw has cleared staged loop state, so
       a later ``LS_COMMIT`` writes the reset values.
     - minor
     - None: a status bit for it would be a new feature. The README lists it as open.
     - none
   * - B9
     - The clock table says that every port except the AHB ports is timed by ``clk_core``; the resets are
       asynchronous and scan chain 15 is on ``clk_fabric``.
     - minor
     - Wording corrected.
     - none
   * - C1
     - The plan refuses a request by the synchronized flag and blocks the access by the reset, without tying the two:
       a request seen while the reset holds the access register gets no answer, and a refused request could be
       carried out once the flag is high again.
     - serious
     - None needed in the RTL: acceptance and refusal are chosen in one cycle from the one synchronized flag, both need
       the acknowledge low, and a request whose access the reset cleared is refused two edges later. The plan says so.
     - ``make bridge-reset``, pulse sweep and the c1 to c5 rule
   * - C2
     - ``clk_core`` stopped after the assertion: a transfer passed on before the fabric side saw the reset holds the
       bus until the clock returns. Working the case further showed that a later transfer also waited, for the
       acknowledge of the refused one to fall.
     - serious
     - The fabric half's own ERROR no longer waits for the acknowledge. The specification asks for 16 cycles of
       ``clk_core`` after the assertion: the last request is raised by the third fabric edge after it and refused by
       the fourth core edge after that, about 91 ns or 12 to 13 cycles.
     - ``make bridge-reset``, clock stopped
   * - C3
     - After a fabric reset alone the fabric side's synchronizer of the core-alive flag refills, so transfers at the
       third and fourth edges would get ERROR.
     - minor
     - None needed: the fabric half waits three edges after its reset before it passes on or refuses a transfer, and
       holds the transfer in wait states. The plan says so.
     - the testbench's ``fabric_reset`` run
   * - C4
     - The window of a certain ERROR ignores a metastable first sample of the flag.
     - minor
     - None: the window ends at the first fabric edge after the third core edge after the release, and the second
       fabric edge after the assertion samples the flag low whatever the first did; the case given keeps its ERROR.
     - ``make bridge-reset``, window trials
   * - C5
     - The fabric side decides when it can raise the request, not at the address phase, so a transfer that follows
       another closely is decided later than the window assumes.
     - minor
     - Upheld: the specification gives the decision edge (up to the second edge after the end of the previous
       transfer) and makes the ERROR certain only for a transfer that follows the previous one by two edges or more.
     - ``make bridge-reset``, close-following transfers
   * - C6
     - "Close to either edge" is not quantified.
     - minor
     - The specification gives the c1 to c5 rule.
     - ``make bridge-reset``, the c1 to c5 rule
   * - C7
     - The power-up sentence is inexact, since the response registers load only with an answer, and nothing is said
       of leaving scan shift.
     - minor
     - The plan's sentence is corrected, and the specification asks for both resets, with three ``clk_core`` edges
       while ``rst_fabric_n`` is low, at power-up and after scan shift.
     - ``make check-xreset``
   * - C8
     - A fabric reset asserted at the edge that loads a write can tear its held data and pulse the request.
     - minor
     - None in this release: the behaviour is release 1.0's and lies outside the core-reset change. The README lists it
       as open.
     - none
   * - C9
     - No minimum width is given for the reset pins.
     - minor
     - The specification asks for 1 ns. Each pin clears only its two synchronizer flops, which then hold the domain in
       reset for at least two edges.
     - ``make bridge-reset``, 1 ns pulses
   * - C10
     - The same as B9.
     - minor
     - Corrected with B9.
     - none
