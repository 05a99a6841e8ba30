=========
cpt plan
=========

The coherent phase tracker ``cpt`` is the carrier-phase tracker of the reflected channels in the spaceborne GNSS-R
altimetry receiver. It is one flat hard macro in IHP SG13G2, placed between the correlator bank to the west and the
payload data handler to the east. Each 1 ms epoch it takes a dump of 32 channels of 48 complex lags, rotates and
measures every lag in four lanes, closes an aided second-order carrier loop for each channel, and returns the next
carrier. Ports, registers, frames and the arithmetic are specified in the interface specification
(doc/interface.rst). This document gives the implementation: pipeline, units, memories, floorplan, clocking and the
budgets that size them.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``clk_core``
     - 7.6368 ns (130.944 MHz, eight times the 16.368 MHz front-end sample rate); 6.7883 ns (147.312 MHz, nine times)
       in the speed grade of release 3.0 (`Speed grade`_)
     - 0.23 / 0.05 ns
     - everything except the AHB side
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - 0.40 / 0.05 ns
     - AHB-Lite slave and the fabric half of the bridge

The two clocks are asynchronous. The only crossing is the AHB bridge: a four-phase request and acknowledge, each level
through a two-flop synchronizer, with the address, write data and read data held stable in registers while the level
that qualifies them crosses. A core-alive flag crosses the same way, so that the fabric side can answer ERROR while the
core is in reset. The bridge's data paths are bounded by a maximum delay of one core period and carry no hold check,
because the qualifying level arrives at least two destination cycles later.

Each transfer's outcome is decided in one place, so that the bus response and the core's action always agree across a
core reset. The fabric half answers ERROR on its own only for a transfer that it has not passed on, which it does while
the core-alive flag reads low, and that answer needs nothing from the core domain. Once it raises the request, only
the core half's acknowledge ends it. The part of the core half that answers (the request synchronizer, the acknowledge,
the response registers and a second synchronizer of the core-alive flag inside the core domain) has no reset, so it
runs on through a core reset as long as ``clk_core`` runs, and an acknowledge given before a reset is neither lost nor
given twice. In the cycle after a request is seen, the second synchronizer's output alone chooses between accepting
it (an access on the next edge) and refusing it (an acknowledge with an error and no access), and both need the
acknowledge to be low, so a request is never both. An acceptance also needs the core out of reset, and the access
register is cleared by the reset at once, so no access is made from the reset's assertion on; a request that was
accepted and lost its access that way is refused once the second synchronizer has seen the reset, two edges later. A
request that reaches the core half during a long reset is therefore refused within a few core cycles. The interface
specification gives the edges at the ports and asks for 16 cycles of ``clk_core`` after the assertion.

A fabric reset clears the request but not the held address and data. After it, the fabric half waits three fabric
edges for its synchronizers before it passes on or refuses a transfer, and raises no new request until the
synchronized acknowledge is low, so the core half's one-cycle access of an abandoned request completes first. At
power-up the request synchronizer and the acknowledge become defined after three ``clk_core`` edges with the fabric
reset asserted, because the acknowledge falls while the request is low; the response registers and the held address
and data are read only behind an acknowledge.

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. In mode ``shift`` both are 1 and both clocks run at 40 ns. The
reset synchronizers pass their reset pin through when ``scan_mode`` is 1, so the tester controls every reset.

Data flow and pipeline
======================

The input sequencer (``cpt_input``) registers each beat next to the west pins and hands slot s to lane s. When a
channel's first beat is accepted, the sequencer samples the channel's configuration, reserves a carrier queue entry,
and marks the channel in flight (``u_loop_state`` sets the mark at the edge after the acceptance; a commit written at
that edge or before is seen by the first beat's R0 read, through the register file's same-cycle bypass). For each beat it reads the residual phase of the channel on read port R0 of the
loop-state register file and the upper half of the direct phase that the channel's last update used, adds them, and
looks up sine and cosine. Each lane (``cpt_lane``) counter-rotates its lag (``cpt_rotator``), computes the lag power
(``cpt_power``) and the CORDIC phase (``cpt_cordic``, two iterations per stage), adds the power into its power memory
and writes the saturated rotated lag into a waveform memory.

The peak unit (``cpt_peak``) keeps a running maximum over the four powers of each beat. The phase buffer
(``cpt_phase_buffer``) holds two channels of 48 phases, so that one channel is unwrapped while the next one fills. As
soon as the channel's last phase is in, the peak phase goes to the loop filter (``cpt_loop_filter``), which computes
the update and the returned carrier; the unwrap (``cpt_unwrap``) then runs over the eight-lag window, one lag per cycle,
and the merged loop-state write (W0) and the record follow.

The pipeline edges are counted from E0, the edge that accepts a channel's last beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - last beat in the input register next to the west pins
   * - E1
     - residual phase (R0) and used direct phase registered; for a first beat, read in the cycle after the edge that
       accepts it and registered at the next edge
   * - E2
     - aided phase summed, sine and cosine looked up; lags registered at the lanes
   * - E3, E4
     - rotation products, then the rounded 17-bit rotated lag
   * - E5
     - lag power (power stream to the peak unit); power memory read for the accumulation
   * - E5 to E11
     - CORDIC in seven stages (iterations 12 to 14 share the last, since iteration 15 adds nothing to the phase and
       iteration 14 needs only the sign of y); phase of the last beat at E11
   * - E12
     - peak phase registered (taken from the stream when the peak is in the last beat)
   * - E13
     - gain partial products, R1 read, lock compare
   * - E14
     - proportional term and saturated integrator; aiding entry read and fresh bit cleared in the cycle before
   * - E15
     - saturated frequency and wrapped residual phase; used direct carrier registered
   * - E16
     - aided carrier sum
   * - E17
     - carrier register at the west edge, ``car_valid`` high
   * - E18
     - carrier transferred with ``car_ready`` high
   * - E16 to E23
     - unwrap recurrence, one lag per cycle
   * - E24, E25
     - merged W0 write and record registered, then written; the channel leaves flight

The carrier latency is therefore 18 cycles, seven inside the 25-cycle limit; the testbench's workload run measures 18.
The next channel's update starts 12 cycles later, so the units never overlap. Up to four channels are held between
their first beat and their carrier's transfer: a channel's first beat comes 11 cycles before its E0, and its carrier
leaves at E18, so at the full rate of one channel every 12 cycles three are held and the fourth place absorbs a short
stall of ``car_ready``. The input accepts a first beat only when a place is free.

The carrier deadline is 25 cycles from E0, because the correlator bank reloads each carrier a fixed time after its
dump. The unwrap is not on this path: the carrier needs only the peak phase. The slip-checked unwrap step is a
single-cycle recurrence. Every term that does not depend on the previous step (the lag phase minus the prediction,
the prediction's validity, the sign extension) is computed one stage ahead, and both outcomes of the select are formed
in parallel, so that the loop is one compare, one select and one add within a cycle. It carries no timing exception.

Units
=====

.. list-table:: Cells by unit at the first synthesis (runs/synth-1.rst)
   :header-rows: 1

   * - Unit
     - Module
     - Plan estimate
     - Measured
   * - Input sequencer and sine and cosine generator
     - cpt_input, cpt_sincos
     - 4,000
     - 3,528
   * - Lanes, four copies
     - cpt_lane, cpt_rotator, cpt_cordic, cpt_power
     - 48,000
     - 36,095
   * - Peak unit
     - cpt_peak
     - 1,000
     - 387
   * - Phase buffer
     - cpt_phase_buffer
     - 4,000
     - 4,976
   * - Unwrap unit
     - cpt_unwrap
     - 3,000
     - 2,184
   * - Loop filter and carrier queue
     - cpt_loop_filter
     - 5,000
     - 10,249
   * - Loop-state register file
     - cpt_loop_state
     - 13,000
     - 12,060
   * - Aiding table
     - cpt_aiding
     - 5,000
     - 11,242
   * - Record writer and ring
     - cpt_records
     - 1,500
     - 1,125
   * - Downlink formatter
     - cpt_downlink
     - 3,000
     - 3,257
   * - AHB slave, bridge and registers
     - cpt_ahb, cpt_bridge, cpt_regs
     - 4,000
     - 1,471
   * - Wrappers, clock gates, synchronizers
     -
     - 1,000
     - 991
   * - Block
     -
     - 92,000 (specification: about 115,000)
     - 88,808

LANES is four, the maximum that the input beat allows; the measured size leaves it there. The RTL is written for four
lanes only.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_wave0``, ``u_wave1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - rotated lags of slots 0-1 and 2-3, word 12c + k, written during the dump, read by a waveform frame between dumps
   * - ``u_pow0`` to ``u_pow3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - accumulated power of slot s, word 12c + k; port A reads, port B writes two cycles later
   * - ``u_unwrap``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - step and tag of lag l of channel c at word 8c + (l mod 8)
   * - ``u_records``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - records of 16 epochs, word 32 x slot + c

Every macro sits behind a wrapper that ties the BIST inputs off, ties ``A_DLY`` and ``B_DLY`` to 1, and registers the
read data in flops at the macro's pin edge with no logic in between.

SRAM read budget. The 512-word macros give read data 6.62 ns after the clock at the slow corner (datasheet), 6.95 ns
with the 5% derate. The core period less the setup uncertainty leaves 7.4068 ns, so a register at the pins has about
0.35 ns for its setup time and the wire. The clock tree therefore drives every SRAM clock pin about 1 ns ahead of the
registers at the slow corner, which moves the read margin to about 1.3 ns. The macros' inputs have several nanoseconds
of setup slack and up to 1.0 ns of input hold at the slow corner; the same offset meets that hold without delay cells.

Every used read pin (342 of them) feeds one register and nothing else, so no read data reaches logic in the cycle of
the read. The placement puts each of these registers in the rows in front of its pin before any timing repair and
keeps repair buffers off their nets, so the longest way from a read pin to its register is 37 um. On the signed-off
layout the worst read path has +0.98 ns of setup slack at the slow corner (``u_pow3``, whose clock pin leads the
register mean by 0.95 ns) and +1.31 ns of hold slack at the fast corner (``u_unwrap``); runs/route-3.rst gives each
macro kind.

Loop-state register file
========================

``cpt_loop_state`` holds 32 entries of 80 bits in resettable flops whose clocks are gated by their write enables.

.. list-table::
   :header-rows: 1

   * - Port
     - User
   * - R0
     - input sequencer, residual phase of the channel of each beat
   * - R1
     - loop filter
   * - R2
     - unwrap unit
   * - R3
     - software read-back into the capture register beside the file
   * - W0
     - merged update of the loop filter and the unwrap, once per channel and epoch
   * - W1
     - software commit of a whole entry from the three staging registers

Each read port is a 32-to-1 multiplexer of the fields that its user needs, followed by the write-through bypass: a read
of an entry in the cycle of a write to it returns the written value. None of the read paths has a timing exception. A
software commit waits while its channel is in flight (from the acceptance of its first beat to its W0 cycle), so W0
and W1 never write one entry in one cycle and an update never mixes the states before and after a commit. The commit
completes on the bus at once and shows as ``STATUS.COMMIT_PENDING``, so a correlator that stops in the middle of a
channel cannot block the bus.

Floorplan
=========

The outline is 3:2 with a 300 x 300 um keep-out at the northeast corner for the SoC's process and total-dose monitor.
The keep-out holds no cell, pin, routing or grid, and the LEF marks it with an OVERLAP shape. Utilization is
(standard-cell area + macro area) / (core area - keep-out area), 62% at the start of placement, and the outline is
fixed from the measured cell area at RTL freeze.

With the synthesized cell area A_c = 1,395,905 um2 and the macro area A_m = 1,149,174 um2, the core less the keep-out
is (A_c + A_m) / 0.62 = 4.105 mm2 and the core 4.195 mm2. At 3:2 that is a core of about 2508 x 1672 um; with the
20 um margin snapped to the site width (0.48 um) and row height (3.78 um) the die is 2559.36 x 1708.56 um and the
utilization 61.9%. Scan flops, the clock tree and repair take the placed design to about 70%. The outline is smaller
than the plan's first estimate (2880 x 1920 um at 2.1 mm2 of cells), and the north row of macros ends 3.2 um short of
the keep-out; below about 1.39 mm2 of cells it would run into it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - ``u_pow0``, ``u_pow1``, ``u_wave0``
     - north row from the west, 40 um apart
     - pins facing south
   * - ``u_pow2``, ``u_pow3``, ``u_wave1``
     - south row from the west, 40 um apart
     - pins facing north
   * - ``u_records``, ``u_unwrap``
     - back to back against the east edge at mid-height, below the keep-out, ``u_records`` above
     - ``u_records`` pins facing north, ``u_unwrap`` pins facing south

No macro is turned by 90 degrees, so each keeps its Metal4 supply bars vertical under the horizontal Metal5 straps. The
four lanes are horizontal strips in the west half between the macro rows. Lane s is entered from the west edge at its
own height by its 32-bit slot, so no west-bus bit crosses a macro pin channel. The hub between ``u_wave0`` and
``u_wave1`` holds the sine and cosine generator and the peak unit on its west side, the phase buffer and the register
file at its centre and the loop filter on its east side. The east region north of ``u_records`` holds the record
writer, the downlink formatter and the AHB side. The region south of ``u_unwrap`` holds the unwrap unit and the aiding
table.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
   * - ``corr_*``
     - west, slot s at the height of lane s
   * - ``car_*``
     - west, middle
   * - ``dir_*``
     - south, east of ``u_wave1``
   * - ``dl_*``, ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
     - east, between ``u_records`` and the keep-out
   * - ``clk_core``, ``rst_core_n``
     - south, near the die centre
   * - ``scan_*``
     - south, east of ``u_wave1``

Power grid
==========

Metal1 rails follow the rows. TopMetal1 stripes run vertically over the whole core and are the block's supply pins;
they reach the rails through via stacks. Over each macro, Metal5 straps run horizontally, cross the macro's vertical
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 stripes above. Over the standard cells
there are no Metal5 straps: they would run parallel to the Metal1 rails and join nothing that the stripes do not
already join, and the grid generator could not repair the channels they left. Signals use Metal1 to Metal5, and nothing is drawn on TopMetal2, which belongs to the top level.
The static IR drop limit of 2.5% per rail is the whole chip's for this block's cells; the SoC's own grid above
TopMetal1 takes its share on top, so the integration notes give the block's measured drop for the top level's budget.

Clock tree
==========

``clk_core`` enters at the south edge near the die centre; ``clk_fabric`` enters on the east edge beside the AHB
pins. The register trees are built of inverters alone (``sg13g2_inv_2`` to ``sg13g2_inv_16``), at most eight sinks to
a leaf, because the kit's fanout limit of 8 holds on clock nets too. A tree of the buffer family had a third more
insertion delay for the same structure. The core tree drives the SRAM clock pins about 1 ns ahead of the registers at
the slow corner through a tap and a buffer beside each macro, and keeps the registers at the ports within the
sign-off's window of the mean arrival, since port budgets count from the mean arrival. Clock gates are the kit's
scan-enabled latch gates (``sg13g2_slgcp_1``) with their test input on ``scan_en`` (`Clock gating`_).

From release 2.0 the 14 unit gates stand in a cluster in the rows nearest the ``clk_core`` pin. The free-running tree
is built first, with the unit gates off the clock, because the tree builder would otherwise balance the gated
subtrees by delaying the clock ahead of the gates, where that delay runs in every cycle. Each gate's tree is then
built on its own net, and chains of inverter pairs, behind the gates or ahead of the free-running tree, bring every
group to one mean arrival at the slow corner. Two levels of root inverters feed the gates and the free-running tree.
The SRAMs of the north row lie about 2.5 mm from the ``clk_core`` pin, so where the groups' mean comes out early, no
tap of the trunk reaches them 1 ns ahead of it. From release 3.1 the tree stage then raises the groups' common target
by the latest SRAM's miss and balances again, so that every SRAM keeps at least its lead (runs/tree-1.rst).
The table below is release 1.0's; the run record of release 2.0 gives its own.

.. list-table:: Clock arrival at the registers of the signed-off layout (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk_core``
     - slow
     - 13,753
     - 1.739
     - 1.836
     - 1.975
     - 0.236
   * - ``clk_core``
     - fast
     - 13,753
     - 0.737
     - 0.810
     - 0.893
     - 0.156
   * - ``clk_fabric``
     - slow
     - 100
     - 0.354
     - 0.360
     - 0.368
     - 0.013
   * - ``clk_fabric``
     - fast
     - 100
     - 0.167
     - 0.175
     - 0.186
     - 0.018

The core tree's insertion delay is set by its depth: about 16 inverters of 0.06 to 0.16 ns each at the slow corner
from the pin to a register. The first eight or so carry the clock from the south edge across the 2.5 mm die at low
fanout, and the rest cluster 13,753 registers eight at a time and balance the gated branches against the free ones.
The fabric tree has two to four levels for its 100 registers. The figures come from ``make report-final`` on the
layout of the sign-off run recorded in runs/signoff-3.rst, over every flip-flop of the block, clock gates and SRAM
macros left out.

Clock gating
============

Between two dumps the lanes are idle for 130,560 of the 130,944 cycles of an epoch. Release 1.0 gated the lanes, the
register-file entries, the aiding-table entries and the phase-buffer beats, and left 4,489 flip-flops on the free
clock. Between dumps those flip-flops drew 25.0 mW and the clock tree 11.0 mW of the block's 36.6 mW (power check on
the bench run ``test=power``, 27,300 to 34,300 ns, typical corner), about 5.6 uW for each free flip-flop. Release 2.0
puts every unit's registers behind one clock gate of its own, so that between dumps only the registers that must see
every edge and the trunk that reaches them and the gates still toggle.

Rule
----

Every unit has one gate, ``u_unit_gate`` (the wrapper ``cpt_clock_gate``, test input on ``scan_en``). Its enable is
an OR of register outputs, or of decodes of a few register bits: the valid bits of the unit's inputs and of its own
pipeline stages, and the flags that keep the unit busy (a frame phase other than idle, a non-empty queue, a beat
waiting at a port, a commit pending). The deepest term is the record ring's ``rec_frame_pending``, a select of one of 16
slot flags and a compare. A register behind the gate changes only
at an edge that one of those terms opens: a register with a load enable has that enable covered by the OR, and a
pipeline register that loads at every edge is read only while the valid bit beside it is set, which the OR also
covers. The latch gate samples its enable in the low phase of the clock, so an input valid that rises at one edge opens
the next one, and a unit wakes with no lost cycle. A register whose value must follow the free clock when no term is
set stays outside the gate. The finer gates of a unit (32 register-file entries, 64 aiding entries, 24 phase-buffer
beats) stay on the free clock beside their unit gate rather than behind it, because the tree builder builds no tree for
a gate that sits behind another gate. Their enables are covered by their unit's enable, so they are closed whenever
the unit gate is.

.. list-table:: Unit gates
   :header-rows: 1
   :widths: 18 42 12 28

   * - Unit
     - Enable (OR of)
     - Gated flops
     - Left on the free clock
   * - ``u_input``
     - ``in_valid``, the lane tag valids, the closing shift register, ``power_frame_ready``, ``wave_frame_ready``
     - 380
     - the correlator port stage (``corr_ready``, ``in_valid``, ``in_start``, ``in_dump_start``, ``in_channel``,
       ``in_beat``, ``in_data``), the configuration samples (``ctx_*``, ``power_epochs``, ``wave_request``) and
       ``wave_request_taken``
   * - ``g_lane[s].u_lane``
     - the beat valid and the lane's own stage valids (as in release 1.0)
     - all
     -
   * - ``u_peak``
     - ``pow_valid``, ``beat_valid``, ``peak_valid``
     - 52
     -
   * - ``u_phase_buffer``
     - ``ph_valid``, ``peak_valid``, ``window_active``, ``pk_valid``, ``win_valid``
     - all
     -
   * - ``u_unwrap_unit``
     - ``ctx_valid``, ``win_valid``, its delay, step and write-back valids, ``mem_b_enable``, ``unw_valid``
     - 434
     -
   * - ``u_loop_filter``
     - ``ctx_valid``, ``pk_valid``, its four stage valids, ``unw_valid``, ``w0_valid``, ``rec_valid``, ``car_valid``,
       a non-empty carrier queue
     - 1,241
     - the carrier reservation count and ``car_credit``
   * - ``u_loop_state``
     - ``w0_valid``, ``chan_start``, ``capture_req``, ``commit_req``, ``commit_pending``
     - all
     -
   * - ``u_aiding``
     - ``write_valid``, ``upd_valid``, ``read_valid``
     - 167 and the entries
     - the direct-tracker port stage (``dir_ready``, ``write_valid``, ``write_data``, ``write_channel``)
   * - ``u_records_ring``
     - ``dump_start``, ``chan_start``, ``rec_valid``, ``rec_frame_done``, ``rec_rd_req``, its read valids
     - 326
     -
   * - ``u_downlink``
     - a phase other than idle, ``rec_frame_pending``, ``power_frame_ready``, ``wave_frame_ready``, the pending power and
       waveform flags, ``dump_start``, the stage valids, a non-empty output queue, ``dl_valid``, ``rec_frame_done``
     - 639
     -
   * - ``u_regs``
     - ``reg_access``, ``capture_req``, ``commit_req``, ``wave_request_taken``
     - 198
     -

The flip-flops left on the free clock are there for one of three reasons. A port stage must sample its port at any
edge at which a transfer can be accepted, and an enable from a register would have to know of the transfer a cycle
ahead (the correlator and direct-tracker port stages). The configuration samples copy the configuration at every edge,
so that a channel takes the value of the edge that accepts its first beat (doc/interface.rst). The carrier reservation
count and ``car_credit`` take their first value in the cycle after reset, when no term of the loop filter's enable is
set. The bridge (both halves), the AHB slave and the two reset synchronizers are not gated at all: their synchronizers
and four-phase handshake must see every edge of their clocks.

Each SRAM wrapper's read register is behind a gate ``u_read_gate`` (test input on ``scan_en``) whose enable is a
flip-flop on the free clock, set by a read at the previous edge. The macro's data output changes only on a read, so the register takes the same value as before at every
edge that it loads, and it still stands at the macro's pin edge with no logic before its data pin.

Clock tree of the gates
-----------------------

The unit gates stand together beside the point where ``clk_core`` enters at the south edge, so that the free trunk from
the pin to them is short, and each gate drives its unit's own subtree from there. Between dumps the free part of the
tree is that trunk, the branches to the SRAM clock pins and their read gates, the leaves of the flip-flops listed
above and those of the 120 finer gates. The SRAM clock lead, the port registers' window around the mean arrival and the inverter tree are kept as in
release 1.0.

With the gates at the root, two units share only the trunk up to the gates, about a third of the insertion delay,
where release 1.0's registers of one region shared most of the tree. A path between units, and a scan link between
them, therefore loses most of its common-path credit against the 5% derates: up to about 0.05 ns of hold at the fast
corner and 0.13 ns of setup at the slow corner. The gates stay at the root all the same, since the shared trunk to the
units' regions would toggle between dumps. Hold is repaired in the flow on parasitics extracted from the detailed
routes (`Hold on extracted routes`_), and the scan chains are ordered by clock-tree leaf (`Scan`_), so that scan links stay on
one leaf.

The gates' enables reach them from registers across the die. The latch gate takes its enable at the edge of a clock
that arrives near the root, about 1.3 ns before the registers' mean at the slow corner, so that the enable has the
period less about 1.3 ns and one OR tree, and no long path ends at a gate.

Expected idle power
-------------------

.. list-table:: Power between dumps, typical corner (mW)
   :header-rows: 1

   * - Part
     - Release 1.1 (measured)
     - Release 2.0 (expected)
   * - SRAM macros
     - 0.70
     - 0.70
   * - flip-flops
     - 24.97
     - 2.4 (about 395 core flip-flops at 5.6 uW and 98 fabric ones at 2.1 uW)
   * - clock tree and gates
     - 10.97
     - about 2 (trunk, SRAM branches, about 75 free leaves, 14 unit gates, 8 read gates and 120 finer gates)
   * - combinational logic
     - 0.01
     - 0.01
   * - total
     - 36.65
     - about 5

With the dumps window unchanged (159.5 mW over 384 cycles), the average at the 1 ms epoch is then about 5.5 mW against
37.0 mW, inside the 12 mW target that the project set for release 2.0. The figure is for an epoch whose only frame is
its record frame, which the dumps window holds. A power or waveform frame keeps the downlink, the record ring and two
or four SRAM read registers open for about 800 cycles, longer while ``dl_ready`` is low; its own window is measured
separately (doc/integration.rst, "Power"). The clock-tree figure is an estimate from the count of free leaves; the run
record gives the measured one.

Measured on release 2.0
-----------------------

The clock-tree report (``make report-clock-tree``) gives the tree cells and wire that toggle between dumps, on the
flow's extraction of each routed layout:

.. list-table:: Free-running clock tree against the gated subtrees, ``clk_core``
   :header-rows: 1

   * - Layout
     - Free-running cells, area, wire
     - Registers on the free clock
     - Behind gates: cells, area, wire
   * - release 1.0 (kept by 1.1)
     - 1,067 cells, 13,933 um2, 132 mm
     - 4,389
     - 2,059 cells, 33,795 um2, 433 mm
   * - release 2.0
     - 259 cells, 4,189 um2, 50 mm
     - 384
     - 3,144 cells, 56,435 um2, 573 mm

Between dumps release 2.0 draws 6.63 mW against 1.1's 36.65 mW: flip-flops 2.40 mW, clock tree and gates
3.52 mW, SRAM macros 0.70 mW and logic 0.01 mW (doc/integration.rst, "Power"). The flip-flops came out as
estimated. The clock tree is nearly twice the estimate: the free trunk still reaches the port stages on the west and
south edges, the bridge on the east edge, the eight SRAMs and the 120 finer gates in the hub, and the 142 gates' own
clock pins toggle in every cycle. The epoch average is 7.06 mW, inside the 12 mW target.

Scan
====

Every flop is on a scan chain. Chains stay within one clock domain: 15 in the core domain and one in the fabric domain,
balanced. Release 2.0 stitches them once the clock tree is built, so that consecutive registers of a chain share a
clock-tree leaf wherever they can, and the leaves are visited in placement order. A scan link then sees almost no skew,
which removes the cause of release 1.0's scan-link hold misses. No chain ends on a synchronizer's first stage.

Constraints
===========

The SDC files are ``constraints/cpt_func.sdc`` and ``constraints/cpt_shift.sdc``, arranged by clock and by interface.
Every input, clocks included, is driven by ``sg13g2_buf_4`` and every output drives 10 fF. Port delays count from the
mean clock arrival at the registers: 3.1 ns at the correlator and carrier ports, 3.8 ns at the direct tracker, 4.2 ns
at the downlink and 9.0 ns at the AHB ports, with a minimum of 0. Derates are 5% early and late on cells and nets.
The reset pins are asynchronous inputs bounded by one period of their own clock (40 ns in mode ``shift``, where
``scan_mode`` hands them straight to the registers), with no hold check. The bridge's payload and response paths are
bounded by one core period with no hold check, for the reason given in `Clocks, resets and modes`_. In mode ``shift``
every port has a budget of 0 to 10 ns, a quarter of the 40 ns period.

ECO 1 and release 1.1
=====================

Release 1.1 is release 1.0's routed database with one scripted ECO (``eco/eco1.tcl``). The ECO's script, patch and
sign-off configuration stand at commit 14d3163, where ``make signoff`` builds release 1.0 and then the ECO; from
release 2.0 on, the flow does what the ECO did (`Revision, spares and hold in the flow`_). The 1.0 RTL and flow scripts
are unchanged, so that the flow still rebuilds the 1.0 database. The RTL and testbench change is the patch
``eco/eco1.patch``, which the build applies to a copy. The ECO moves no cell of the 1.0 placement: new cells are
legalised into free sites while every start cell is locked, and start cells are held at their masters during repair.
Fill that a new cell covers is removed, the rest keeps its name and place, and the gaps are filled anew. Every net with
a pin on a new cell loses its wires and is routed again.

Layout revision
---------------

``ID[7:0]`` is the layout revision: 0x01 in release 1.0 and 0x02 in release 1.1. Each of its bits has its own pair of
``sg13g2_tiehi`` and ``sg13g2_tielo`` cells beside the response register that it feeds, and a ``sg13g2_mux2_1`` in
front of that register's data pin passes the tie output when an ID read is being answered (``reg_access`` and a
``reg_addr`` of 0). Both ties of every pair are placed, so that a later revision moves only the wire from the mux's
``A1`` pin to the other tie of the pair. That change touches Metal1 to Metal3 and their vias (Cont, Via1, Via2) near the
pair, and no base layer. The decode (two ``nor4``, one ``nor2`` and one ``and4``) and the eight muxes are 1.1's only
change of function.

Hold margin
-----------

The flow repairs hold on estimated parasitics with a margin of 0.05 ns, and sign-off's extraction read 0.049 ns less
than the flow on release 1.0 (+0.034 ns at the fast corner against the flow's +0.083 ns). The ECO therefore repairs hold
on the parasitics that sign-off extracts from the 1.0 layout, read at both corners. Nets that the repair creates or
splits are seen only as placement estimates, so the repair aims at 0.08 ns: the flow's own 0.05 ns, which the block
keeps for the top's flat timing and the hand-off models, and 0.03 ns for the estimated nets. The ECO's goal is a hold
slack of at least 0.05 ns on sign-off's own extraction of the ECO layout. Each repair must leave 0.1 ns of setup slack
on its path, and the ECO's setup goal is +0.65 ns at the slow corner, 0.06 ns below release 1.0's +0.712 ns. The worst
setup path (the rotator's multiply) is not touched by the ECO, and 0.06 ns allows for neighbours that the router moves.

The 1.0 hold misses of the margin are scan links in the loop-state aiding table, whose capture clock arrives 0.17 ns
after the launch clock because the chain crosses two clock-tree leaves. Ordering the chain by leaf would remove the
cause, but it rewires the chains of the whole table, changes the scan order that the test patterns follow and reroutes
far more nets than the hold buffers, whose wires are short and local. Buffers on the scan-link and data pins were
chosen for that reason, and the flow's next full build can order chains by leaf.

Spare cells
-----------

The spares are about 1% of the synthesized cells, in clusters whose mix follows the block's commonest functions: the
routed 1.0 netlist is 17% inverters, 14% ``a22oi``, 13% scan flops, 9% ``nand2``, 8% ``nor2``, 6% ``o21ai``, 4%
``a21oi`` and 7% ``xor2``/``xnor2``, and its read muxes are built of ``a22oi``.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_a22oi_1``
     - 2
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_tiehi``
     - 1
   * - ``sg13g2_tielo``, tying the inputs, at most 8 each
     - 5

The 70 clusters (1,330 cells) are 62 spread over the standard-cell area and 8 around the loop-state register file,
10 um outside its cells' outline. The core is cut into 8 x 6 tiles, each tile gets its share of the 62 clusters in
proportion to the cells in it (largest remainder), and its clusters stand at the tile's cell centroid. Every input is
tied low, including the spare flop's clock, reset and scan pins, every output is open, and the spare flops are on no
scan chain. The spares are ``dont_touch``, so that no repair uses them.

Revision, spares and hold in the flow
=====================================

From release 2.0 the flow itself ties in the layout revision, places the spare cells and closes hold on the sign-off's
own extraction, so that a new full build needs no ECO for them. The revision and the spares are added in a stage of
their own between the clock tree and routing (``make spares``), and hold is closed in a stage after detailed routing
that keeps the routed database before it. The cells of the tree stage are locked while the new cells are legalised,
so the tree is not disturbed.

Layout revision
---------------

``ID[7:0]`` is 0x03 in release 2.0, built as in release 1.1: one ``sg13g2_tiehi`` and ``sg13g2_tielo`` pair per bit
beside its response register, a ``sg13g2_mux2_1`` in front of the register's data pin, and the decode of word address
0 during an access (two ``nor4``, one ``nor2``, one ``and4``). The 28 cells and the tie wires are ``dont_touch``, so
that no later repair folds the constant into the read logic or buffers a tie wire. The RTL keeps ``ID`` at 0x43505401,
which the testbench expects. The patch ``flow/revision.patch`` changes only the two ID constants (RTL and testbench
model) to 0x43505403, ``make revision-source`` applies it to a copy with its own design.json, and the routed netlist is
proved equal to that copy (``make equivalence``). A sign-off configuration judges the 2.0 layout against the same copy,
with the copy's synthesis (``make revision-synth``) as the netlist that the layout is compared with.

Spare cells
-----------

The spare stage counts the design's cells by function, leaving out the clock trees and the tie cells: 97,420 cells on
the 1.0 RTL. A cluster holds a fixed part (a scan flop, a ``mux2``, a ``buf_4`` and a ``tiehi``) and 10 logic cells
shared out by largest remainder over ``inv``, ``a22oi``, ``nand2``, ``nor2``, ``o21ai``, ``a21oi`` and ``xnor2`` (with
``xor2``) in proportion to their count in the design. The spares are 1% of the design's cells, so the number of
clusters is 0.01 x 97,420 / 14 = 70. Eight of them stand around the loop-state register file, 10 um outside its cells'
outline, and the other 62 are spread over 8 x 6 tiles of the core in proportion to the cells in each tile (largest
remainder), at the tile's cell centroid.

.. list-table:: One spare cluster on the 1.0 RTL
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_inv_1``
     - 3
   * - ``sg13g2_a22oi_1``
     - 2
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``, ``sg13g2_tiehi``
     - 1 each
   * - ``sg13g2_tielo``, tying the inputs, at most 8 each
     - 4

The 70 clusters hold 1,260 cells. Every input is tied low, the flop's clock, reset and scan pins included, every
output is open, and no spare flop is on a scan chain. The logic cells are ``dont_touch``. The flops are not, because a
``dont_touch`` flop stops the clock tree builder. The flow check accepts an unclocked register only where its clock pin
is wired to a tie cell.

Hold on extracted routes
------------------------

The sign-off extracts the routed layout once, with the kit's rules file and the cut resistances of the technology LEF
(22 ohm on ``Cont``, 20 ohm on ``Via1`` to ``Via4``), and scales the capacitance by 1.12 for the slow corner and 0.88
for the fast corner. The flow's extraction of release 1.0, with the platform's RC settings and one set of parasitics
for both corners, read 0.049 ns more hold than the sign-off. The hold stage therefore extracts the routed DEF with the
sign-off's extractor and settings, which gives the sign-off's parasitics exactly, and repairs hold at the fast corner in both modes with
scan paths timed. Only buffers and delay cells are added. Routed cells keep their place and size, and every net with a
pin on a new cell is routed again. The final layout is then extracted the same way and timed at both corners, in
both modes.

The repair aims at 0.06 ns. The target is 0.05 ns as the sign-off reads hold, which the block keeps for the top's
flat timing and the hand-off models, and 0.01 ns covers the nets that the repair makes or splits, which it sees only
as placement estimates until they are routed. On the 1.0 RTL those estimates came within 0.002 ns of their extraction
at every aim tried (0.05, 0.06 and 0.08 ns). Each repair leaves 0.1 ns of setup slack on its path. Only the endpoints
below the aim are padded: padding those that meet it narrowly as well took 1,646 cells in place of 62 for the same
61 endpoints.

Metal fill
==========

Release 2.1 is release 2.0 with the block's own metal fill and with ``ID[7:0]`` at 0x04. It is a metal-only change of
release 2.0's routed and hold-closed database: the cells, their places and sizes, the clock tree, the ports, the pins
and the outline stay as release 2.0 built them, and only metal and via shapes change. The RTL keeps its ID constant of
0x43505401, as for release 2.0, and the committed testbench is unchanged.

Layers and aims
---------------

The block fills Metal1 to Metal5 and TopMetal1 inside its outline. TopMetal2 belongs to the top level and stays empty.
Activ and GatPoly are base layers and stay as release 2.0 drew them. Two of the kit's global rules therefore cannot
pass on the block alone, and both stand in signoff/pending with their figures: Activ at 33.66% against at least 35%
(AFil.g), which is 1.34 points or about 58,600 um2 of Activ over the block's 4.37 mm2 that the rest of the chip must
make up, and TopMetal2 at 0% against at least 25% (TM2.c), which the top's own grid and fill over the block and
elsewhere provide. GatPoly (19.32% against at least 15%) passes. Every density rule of the filled layers must pass on
the block's GDS alone:

.. list-table:: Density rules of the filled layers
   :header-rows: 1

   * - Layers
     - Global (%)
     - Every 800 x 800 um window (%)
     - Aim
   * - Metal1 to Metal5
     - 35 to 60
     - 25 to 75
     - 38 or more globally, 27 or more in each window
   * - TopMetal1
     - 25 to 70
     - none
     - 35 or more

The margins over the minimums allow for the top's windows, which start from the chip's own origin and so cut the block
at any offset. The window rules are therefore also measured at 64 offsets of the window grid, 0 to 350 um in steps of
50 um in x and in y (``make density-sweep``), on the filled layers and on Activ and GatPoly. The aim of 27% holds for
the lowest window over all offsets, and the integration notes give the worst window and its place. The trial below is the fill of this section drawn on the 2.0 layout (flow/fill.drc's method, 0.42 um from
signal metal, windows as the kit's density rules place them).

.. list-table:: Density of the 2.0 GDS without fill and with the trial fill (%)
   :header-rows: 1

   * - Layer
     - 2.0, global
     - Trial, global
     - Trial, lowest window
   * - Metal1
     - 29.26
     - 46.52
     - not measured (every window is above 25 unfilled)
   * - Metal2
     - 17.36
     - 39.27
     - 31.30
   * - Metal3
     - 22.10
     - 39.65
     - 31.47
   * - Metal4
     - 20.76
     - 42.84
     - 28.89
   * - Metal5
     - 14.57
     - 49.69
     - 27.89
   * - TopMetal1
     - 11.95
     - 43.41
     -

The lowest windows of Metal4 and Metal5 lie over the hub, where the register file and the loop units have the densest
wiring and so the least room for fill. At 0.6 um from signal metal the same trial gave 25.50% in that window on
Metal5, 26.76% on Metal4 and 35.99% globally on Metal2, too close to the minimums, so the spacing to signal metal is
the kit's minimum of 0.42 um.

Fill rules and tool
-------------------

The fill shapes follow the kit's rules for metal fill, which the flow reads at run time from the kit's DRC rule tables
(main rules and extra rules): on Metal1 to Metal5 a width of 1.0 to 5.0 um, 0.42 um between fill shapes and 0.42 um to
the layer's drawn metal, and on TopMetal1 a width of 5.0 to 10.0 um, 3.0 um between fill shapes and 3.0 um to the
layer's metal. No shape of the block is on the kit's TRANS layer, so the rules' distance to it holds. Fill is drawn
on datatype 22 of each layer, which the density rules count together with the drawn metal.

The fill is the flow's own script on KLayout's DRC engine (``flow/fill.drc``). For each layer it takes the free area
(the outline, less the layer's metal grown by its spacing and less the areas that stay empty below), cuts it on a grid
of 5 x 5 um squares 0.42 um apart (10 x 10 um squares 3 um apart on TopMetal1) and opens every part at the minimum
width, so that no part is narrower than the rule. A second grid of 2.5 x 2.5 um squares (5 x 5 um on TopMetal1) does
the same in what the first leaves at the fill-to-fill space from its parts. Where two free areas meet only at a
corner, their parts can still come too close or too narrow there, so the script checks its own parts for width and
space and drops those that fail, about 3% of them. Each part is written as the rectangles that tile it exactly, which
the database's fill shapes need, and which merge back into the part in the GDS. The fill therefore follows the wires
instead of standing on a fixed pattern. The first fill of release 2.1 wrote each trapezoid of a part as its bounding
box and opened the parts with corner cuts, which left 2,870 slivers under the minimum width and 2,149 places under the
fill-to-fill space in the kit's extra rules (run record fill-2), and the method above replaced it. The minimum width
and the space between fill shapes are rules of the kit's extra rules, which the block's main sign-off leaves out at its
size, so the extra rules run on the 2.1 GDS in a sign-off run of their own.

The kit's own fill generator and the router's density fill were tried first on the 2.0 layout and fell short. The kit's generator
places 1 x 1 and 3.5 x 3.5 um squares on a fixed pitch and needs a seal ring, and on a copy of the 2.0 GDS with a ring
drawn around it added 4.46 points of fill on Metal2 and 5.24 on Metal5, which leaves both near 20%. The router's density fill, given the
same rules and squares of 5, 2 and 1 um, reached 26.9% on Metal2 and 27.5% on Metal3 in a window over the lanes, where
the flow's script reaches over 36%.

Spacing and what stays empty
----------------------------

.. list-table:: Spacing of fill on Metal1 to Metal5
   :header-rows: 1

   * - From
     - Space (um)
     - Reason
   * - the layer's metal: signal wires, vias' pads, pins, the cells' and the macros' own metal, supply rails and straps
     - 0.42
     - the kit's minimum, for the density margins above
   * - clock wires on the same layer
     - 2.0
     - the clock tree keeps release 2.0's insertion delay and skew as far as fill allows
   * - clock wires on the layers above and below
     - 0.6 beyond the wire's edges
     - no fill plate directly over or under a clock wire
   * - wires of the nets that would break a slew or capacitance limit at the slow corner with 40% more wire
       capacitance (53 nets on the 2.0 layout), on their layer and on the layers above and below
     - 2.0 on their layer, 1.0 beyond the wire's edges above and below
     - fill added up to half again to the capacitance of a long wire, and eight slew and seven capacitance limits
       broke without this space (runs/fill-1.rst)
   * - the die edge
     - 3.0
     - the top's own shapes keep their spacing from the outline, and the pins are 1.14 um deep
   * - the keep-out
     - 3.0 outside it
     - the keep-out stays empty on every layer
   * - the SRAM macros, Metal1 to Metal4
     - 0.42 beyond the macro's outline
     - the macro's own metal fills its area, and its LEF obstructs those layers

TopMetal1 is filled between the supply stripes, 3.0 um from them, and 3.0 um inside the die edge and outside the
keep-out. Over the SRAM macros only Metal5 and TopMetal1 are filled, between the block's own straps and stripes. The
pins stand at the die edge inside the 3 um band, so no fill comes near them, and the abstract's pins and openings are
release 2.0's. The abstract obstructs Metal1 to TopMetal1 over the whole outline except the keep-out, so the top sees no
difference on those layers, and nothing is drawn on TopMetal2, which the top may route and fill over the block. Fill
connects to no net, so it floats, as the kit's fill does, and it changes neither the supply grid nor the IR drop.

Where fill lives and who sees it
--------------------------------

Fill lives in the database as fill shapes (the DEF's FILLS section), and the GDS is streamed from that DEF, so the
database, the DEF that the sign-off reads and the GDS hold the same fill. The sign-off's decks (DRC with the density
rules, LVS) read the GDS and see the fill. Its routing check traces wires, vias, pins and fill from the database, so a
fill shape that touches a net is a short there. Its extraction reads the database's wires and leaves fill out: a DEF of
the 2.0 layout with 2,319 fill shapes extracted to the same capacitance on every net as the DEF without them. The
sign-off's timing and power therefore read the block as if it were unfilled.

The flow extracts the filled layout a second time with the same extractor and rules file, in a copy of the database in
which each fill shape is a shape of the ground net. The extractor cannot float a shape, so fill is taken as grounded
metal, which gives its whole coupling capacitance to ground and so slightly more delay than floating fill. That
extraction gives the fill-aware timing of both modes at both corners, and the parasitics and timing models of the
release 2.1 hand-off.

Expected capacitance and timing
-------------------------------

On the 2.0 layout the trial fill raised the total capacitance of the signal nets by 8.0% (1,178 to 1,272 pF, flow
extraction, grounded fill) and that of the clock nets by 4%. The clock nets gain although no fill comes within 2 um on
their layer or over or under them, because the extractor's model counts the density of the layers above and below in
a window wider than the wire. Timed in mode ``func`` on the sign-off's corners, the trial gave:

.. list-table:: Trial fill on the 2.0 layout, mode func
   :header-rows: 1

   * - Figure
     - 2.0 (sign-off's extraction)
     - With trial fill
   * - setup, slow (ns)
     - +0.619
     - +0.429
   * - hold, fast (ns)
     - +0.061
     - +0.055
   * - clk_core insertion mean, slow / fast (ns)
     - 1.839 / 0.855
     - 1.872 / 0.867
   * - clk_core skew, slow / fast (ns)
     - 0.258 / 0.229
     - 0.237 / 0.219

The worst setup path moves to the unwrap unit's read of ``u_unwrap`` (``a_rdata`` into ``step_high``). The worst hold
path stays the aiding table's scan link from ``u_input.aided``, which loses 6 ps. Every target holds, and the hold goal
of 0.05 ns holds with 5 ps to spare.

Grounded fill gives every net its largest added capacitance, which bounds setup but not hold: it slows a hold path's
data as well as its clocks, and floating fill slows the data less. Hold is therefore also timed with mixed parasitics,
the clock nets' from the extraction with fill and every other net's from the extraction without it, which gives the
data its least delay and the clocks their most. The hold goal of 0.05 ns must hold at the fast corner in both modes on
all three: the sign-off's extraction without fill, the grounded fill and the mixed parasitics. A hold path that fill
took below the goal is mended at its cause, with more space between fill and the nets of its capture clock, or with a
spare buffer wired in by the same metal-only change. More space around its data nets would only lower its slack
further.

The sign-off times the block unfilled, so its timing and power pass say nothing about the fill. A check of the
project's own (``make check-fill-timing``) reads the flow's timing with fill of both modes at both corners, on the
grounded and on the mixed parasitics, and fails on negative setup slack, on hold below 0.05 ns, on a slew, capacitance
or fanout limit that a net breaks, and on a power window above its goal. The power of the two windows with fill comes
from the sign-off's own pin activity of each window and the parasitics with fill, in a timer session of the project's
(``flow/power_fill.tcl``). On the sign-off's own parasitics that session gives the sign-off's figure between dumps to
1 uW and over the dumps 0.12 mW lower (152.99 against 153.11 mW in signoff-8), so the figures with fill are compared
with the same session's figures without fill. The
trial fill raised the power between dumps from 6.631 to 6.714 mW (goal at most 11.56 mW). The dumps window (153.11 mW
on 2.0 against at most 159.5 mW) gains about the switching share of the added capacitance.

Layout revision 0x04
--------------------

0x03 to 0x04 changes bits 0, 1 and 2. The mux inputs of bits 0 and 1 move from the tie-high to the tie-low of their
pairs, and that of bit 2 from the tie-low to the tie-high. The metal-only stage (``make fill``) reads release 2.0's
final database, moves the three ``A1`` pins, takes the wires off the six tie nets and routes them again with every other
wire in place, and then adds the fill. One net broke its capacitance limit with fill even with that space: an
``sg13g2_inv_2`` (``rebuffer4093``) that drives 1.2 mm from the aiding table towards the hub, at 0.57 pF against its
0.6 pF limit at the slow corner without fill and 0.68 pF with it. The same stage wires in a spare ``sg13g2_buf_4`` of
the nearest cluster between the driver and the far sinks, which then drives those three sinks, while the driver keeps
the two near sinks and the buffer's input. The buffer's input comes off its cluster's tie net. ``flow/revision_2_1.patch`` gives the RTL and testbench copy with ``ID`` at
0x43505404, against which the 2.1 netlist is proved, and which the stage's sign-off configuration
(``signoff/cpt_2_1.toml``) takes as its design, so that its testbench runs on the netlist expect an ``ID`` of
0x43505404. The configuration's frozen layout is release 2.0's final, hold-closed DEF, and it holds the base layers,
the placement, the clock tree, the ports, the pins, their order and the outline.

Lock after a slip
=================

The stages, patches and configurations of releases 2.1 and 2.2 named in this section and in `Metal fill`_ are kept at
commit f980852, which rebuilds those releases; the repository builds release 3.0 from the commits after it.

Release 2.2 changes the lock rule of doc/interface.rst, "Carrier loop": ``lock'`` is 1 only when the phase error is
within ``LOCK_THRESHOLD`` and the unwrap flagged no slip in the same update. It is made as a metal-only change of
release 2.1's routed and filled database, with two spare cells, and ``ID[7:0]`` becomes 0x05. The committed RTL and
testbench stay as releases 2.0 and 2.1 build them. The change is the patches ``eco/lock_rule.patch`` (the RTL line of
the rule in the loop filter's merge) and ``eco/revision_2_2.patch`` (the two ID constants at 0x43505405, the same rule
in the testbench's reference model and in the Python model), which the build applies in that order to a copy of
``rtl/``, ``tb/`` and ``model/``.

The merge in the netlist
------------------------

In the RTL the merge loads ``held_lock`` into bit 78 of the loop-state word (``w0_data``) and into bit 44 of the record
(``rec_data``) when ``unw_valid`` is 1. The 2.1 netlist builds both loads from one ``sg13g2_nand2_1``
(``u_loop_filter._10599_``) of the buffered ``unw_valid`` and ``held_lock``, whose output feeds an ``o21ai`` hold mux in
front of each of the two registers. The slip term that the loop-state slip bit takes is an ``sg13g2_o21ai_1``
(``u_loop_filter._11778_``) of two ``or4`` cells over the eight ``u_unwrap_unit.slip_mask`` registers and of the
buffered ``unw_valid``, so its output is not (any slip and ``unw_valid``). ``held_enable`` has inverted copies on its
buffer tree.

The change replaces the nand2's ``held_lock`` input by

  lock_next = held_lock and (not held_enable or not (slip and unw_valid))

which an unused ``sg13g2_o21ai_1`` (``A1`` not ``held_enable``, ``A2`` the slip term, ``B1`` ``held_lock``) and an
unused ``sg13g2_inv_1`` of one spare cluster make. The nand2 ands ``unw_valid`` again, so while ``unw_valid`` is 1 the
registers load ``held_lock and not (held_enable and any bit of unw_slip_mask)``. The patched RTL loads ``held_lock and
not |slip_mask``, where ``slip_mask`` is the combinational ``held_enable ? unw_slip_mask : 0`` of the merge, which is
the same function of the same registers. While ``unw_valid`` is 0 both registers hold, whatever the new net carries. A
disabled channel therefore keeps its unchanged lock, and the slip mask of the record and the slip bit of the loop state
stay as they were.

The ``held_enable`` leg changes nothing that the ports can see, because a disabled channel's first beat clears its
history bit and its unwrap then flags no slip. It is kept because the equivalence proof compares next-state functions
with every register free, where ``held_enable`` at 0 and a nonzero mask can meet, and without the leg the netlist
would differ from the RTL line there.

The stage (``flow/lock_eco.tcl``) finds these cells by their function, not by position: the two lock registers by name,
the nand2 as the driver that their two hold muxes share, its ``held_lock`` pin through buffers and inverter pairs, the
slip term as the ``o21ai`` in front of the loop-state slip bit with its two ``or4`` cells over the eight slip-mask
registers and its ``unw_valid`` pin, and the copies of not ``held_enable``. It stops with an error if any of these is
not as described. Of the copies of not ``held_enable``, only nets with at most six loads are taken, so the net stays a
load under the kit's fanout limit of 8.

Spare cluster and wires
-----------------------

The four ends of the new logic lie far apart on 2.1 (lower-left corners of the cells): ``held_lock``'s register and
the merge nand2 on the hub's east side at about (1,254, 998) and (1,268, 971) um, the slip term next to the unwrap's
slip-mask registers at (1,798, 1,119) um, and the nearest copy of not ``held_enable`` at (1,729, 1,055) um. The stage
takes the cluster whose unused ``o21ai`` needs the least wire to the four ends, as the sum of the Manhattan distances
between cell centres: cluster 59 at (1,689, 1,024) um, with 1,202 um, against 1,234 um for cluster 2 next to the
merge. The new wires are about 460 um from ``held_lock`` to the spare ``o21ai``, 470 um from the spare inverter back
to the nand2, 200 um of the slip term and 70 um of not ``held_enable``. Cluster 2 would put about 250 um on
``held_lock``'s path in place of 930 um, but 560 um on the slip term and 400 um on not ``held_enable``. Both choices
leave the longest path, from the slip-mask registers to ``rec_data[44]``, within about 100 um of each other, and every
path keeps several nanoseconds of setup slack (below), so the smaller sum decides.

Nets routed again: ``held_lock`` (which loses the nand2 and gains the spare ``o21ai``), the slip term, the chosen copy
of not ``held_enable``, the two new nets (``eco_net_lock_inverted`` and ``eco_net_lock``), the cluster's tie nets that
the two spares leave, and the two tie nets of revision bit 0. No cell is added, moved, resized or removed.

Timing of the new paths
-----------------------

Setup: the longest new path runs from a slip-mask register through an ``or4``, the slip term, the spare ``o21ai``,
the spare inverter, the nand2 and a hold mux to ``rec_data[44]``: seven cells, 200 um of slip term, 470 um from the
spare inverter to the nand2 and the 2.1 wire of about 450 um from the nand2's hold mux to ``rec_data[44]``, about
1.1 mm in all. At the slow corner a cell with a few hundred micrometres of wire takes about 0.3 to 0.5 ns, so the path
is expected below 4 ns against the period of 7.64 ns less 0.23 ns of uncertainty. The ``sdfrbpq_1`` that drives
``held_lock`` (its scan link too) and the spare ``inv_1`` each drive about 470 um, about 0.1 pF, or 0.17 pF with the
slow corner's 1.12 and half again for fill, against the kit's limits of 2.5 ns of slew and the cells' own capacitance
limits. The stage's run record gives the measured slew and capacitance of both nets at the slow corner with fill.

Hold: 2.1 read +0.0604 ns at the fast corner on the sign-off's extraction, +0.059 ns with grounded fill and +0.057 ns
on the mixed parasitics (signoff-9), all at the aiding table's scan link, which the change does not touch. The new
paths are the ``held_lock`` path, which gains two cells and about 0.9 mm of wire, and the new paths from the
``held_enable`` copy (about 70 and 470 um of wire with the same two cells) and from the slip-mask registers into the
lock registers. Each passes at least three cells and 500 um of wire, so its hold slack is expected above 0.3 ns. The
new load of the slip term adds delay to the loop-state slip bit's path only. The hold goal of 0.05 ns must hold on all
three parasitic sets, and the stage's run record gives the new endpoints' worst setup and hold at both corners.

Revision, fill and masks
------------------------

0x04 to 0x05 changes bit 0 only: the mux input of bit 0 moves from the tie-low to the tie-high of its pair.

The stage takes release 2.1's fill out of the database before it routes, since the router would route through it,
and puts it back less what the changed wires need. Where the metal of a layer, or of the layers beside it, is the same
as in 2.1, 2.1's fill part stays where it was. A part within a fill part's width and both spaces of changed metal
(5.84 um on Metal1 to Metal5, 16 um on TopMetal1) is cleared, and the part that ``flow/fill.drc`` draws there on the
changed layout takes its place (``scripts/fill_patch.py``). Because the fill script cuts the free area on a grid fixed
to the die, it draws the same part wherever the free area did not change, so the seam between kept and new fill keeps
the fill rules. The script checks width, fill-to-fill space and the space to metal of the result, and drops a new part
that would come closer than the fill-to-fill space to a kept one.

The change is expected to touch Metal1 to Metal5 and Via1 to Via4 along the new wires, with fill changing only within
the clearance of them, and no base layer. A per-layer comparison of the 2.2 GDS against 2.1's (``make eco-masks``)
gives the area that differs on each layer and fails on a base layer that differs. The LEF is expected to equal 2.0's.

Limits and cases
----------------

Scan: the spares are combinational and on no chain, and their neighbours in the cluster keep their ties. In mode
``shift`` the new logic reaches only the functional data pins of the lock registers, which the scan multiplexer does
not select. A core reset in the middle of an update clears ``w0_valid`` and ``rec_valid``, so neither the loop state
nor the record is written with a half-made lock. An AHB commit that meets an update is ordered as before (doc/interface.rst,
"Loop state"), because the change is ahead of the ``w0_data`` register and not in the commit path. A capture made in
the cycle of an update returns ``w0_data``, which holds the new lock.

The patched testbench, run on the 2.2 RTL copy and on the routed 2.2 netlist, must pass, and it must fail on the lock
bit alone on a copy with the ID patch but without the RTL line. The routed netlist is proved equal to the 2.2 copy, and
two bad inputs must be found different: release 2.1's routed netlist, and the 2.2 netlist with the spare ``o21ai``'s
not ``held_enable`` and ``held_lock`` inputs exchanged (``A1`` and ``B1``), which sets lock for a disabled channel
whose stored lock is 0 and clears it for every enabled one. The proof searches for a difference from reset. It finds
2.1's netlist different at the ID bit, a few cycles after an AHB read. 2.1's netlist with revision bit 0 moved as 2.2
moves it differs only after a slip, which takes two epochs of one channel, and exchanging ``held_lock`` with the slip
term (``A2`` and ``B1``) changes the function only for a disabled channel with a slip, which no state reached from
reset holds: the proof gave no verdict on either within 25 and 30 minutes, so neither is a bad input of the check. The
bench on the copy without the RTL line shows the lock difference itself.

Sign-off
--------

Release 2.2 has its own sign-off configuration, ``signoff/cpt_2_2.toml``, with the locked limits and the hold goal of
0.05 ns, whose design is the 2.2 copy (``ID`` 0x43505405 and the new rule). Its ``[frozen]`` table starts from release
2.1's final DEF and keeps the base layers, the placement, the clock tree, the ports, the pins, their order and the
outline. As for 2.1, the kit's density rules (``signoff/cpt_2_2_density.toml``) and its extra rules
(``signoff/cpt_2_2_extra_rules.toml``), which hold the fill's minimum width and fill-to-fill space across the seam
between kept and new fill, run on the 2.2 GDS in sign-off runs of their own, and the density sweep, the timing and
power with fill (``make check-fill-timing-2.2``), the power windows and the gating check run on 2.2. The hand-off
views are built from the 2.2 database and its extraction with fill, and ``make signoff`` builds and judges 2.0, 2.1
and 2.2.

Speed grade
===========

Release 3.0 adds a speed grade: ``clk_core`` at 147.312 MHz (6.7883 ns), nine times the 16.368 MHz front-end sample
rate. Every other limit is the specification's, including the port budgets in nanoseconds, the fabric clock, scan
shift, the 25-cycle carrier deadline and the outline. The chip keeps its floorplan, so the block keeps release 2.2's
outline, keep-out and pins (names, layers and shapes of its abstract), and one layout is signed off at both clocks:
``signoff/cpt147.toml`` with the speed grade's limits and ``signoff/cpt.toml`` with the specification's. Release 3.0
has release 2.2's function, built in full: the committed RTL with ``eco/lock_rule.patch`` and ``flow/revision.patch``
(``ID`` 0x43505406, the lock rule in the testbench's and the Python model), synthesized, laid out and filled by the
flow. The constraints take the core period from one variable (``core_period_ns``), 6.7883 ns unless a sign-off mode
sets it, so the flow, the speed grade, the bridge's crossing bound of one core period and the bound on the
``rst_core_n`` wire all follow it; ``signoff/cpt.toml`` sets it to 7.6368 ns in both modes. The repository builds
its latest release only: release 3.1, the same build with the bridge of "Clocks, resets and modes" and ``ID``
0x43505407, and release 3.0 at commit a1b0dc1. Releases 2.0 to 2.2 are rebuilt from the commit that copied the speed grade's
limits, whose build is the one that signed them off, and ``flow/revision.patch`` is the layout revision patch of the
release that the repository builds.

Paths of release 2.2 at 6.7883 ns
---------------------------------

Release 2.2's layout, timed at 6.7883 ns at the slow corner on the flow's extraction with fill (``make grade-paths``
on that database), misses on 251 endpoints, worst -0.386 ns, total -24.1 ns. One worst path per endpoint, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Depth
     - Cause
   * - unwrap SRAM read register (``u_unwrap.a_rdata``) to the step (``u_unwrap_unit.step_high``)
     - 5
     - -0.386
     - 18
     - an ``sdfrbpq_1`` read register drives the step's adders through one ``buf_1``: 2.5 ns of clock-to-output and
       buffer, sized at 7.6368 ns where the path had slack
   * - aiding table's carrier propagation add (``u_aiding.read_carrier`` to ``used_carrier``)
     - 2
     - -0.339
     - 43
     - a 32-bit add after the table read, logic depth
   * - carrier to the rotators (``u_input.lane_sine``, ``lane_cosine`` to the products in all four lanes)
     - 56
     - -0.323
     - 33 to 39
     - each carrier bit drives the multipliers of four lanes (fanout and wire) ahead of a 16 x 14 product
   * - lane internal (CORDIC stage to stage, rotated lag to power)
     - 127
     - -0.302
     - 27 to 37
     - two CORDIC iterations in a stage, logic depth
   * - power SRAM read registers (``u_pow*.a_rdata``) to the accumulation
     - 12
     - -0.229
     - 25 to 29
     - weak read registers, as for the unwrap
   * - phase buffer to the unit clock gate's enable, loop state to an entry gate
     - 3
     - -0.250
     - 17 to 18
     - clock gate: the enable must arrive before the gate's early clock
   * - lane power to the peak unit, phase buffer to the loop filter, register-file reads
     - 32
     - -0.173
     - 14 to 33
     - depth and wire across the block
   * - AHB register read mux (``u_bridge.reg_addr`` to ``response_rdata``)
     - 1
     - -0.158
     - 15
     - 1.24 ns of wire between the bridge and the registers
   * - ``dl_ready`` to the downlink registers
     - 17
     - -0.138
     - 11
     - port budget: 4.2 ns of the 6.7883 ns outside the block

Release 2.0's known worst paths stay in their places: the carrier propagation add (+0.620 ns at 7.6368 ns) misses
by 0.339 ns and the unwrap's SRAM read into the step (+0.462 ns with fill) by 0.386 ns, both about the 0.849 ns
that the period loses, less what repair had left in hand.

Fixes by class
--------------

Most of the miss is the margin that the 7.6368 ns layout did not need: the layout was sized and repaired against
7.6368 ns and keeps no more slack than that clock asks. A trial build of the committed RTL at 6.7883 ns (synthesis,
placement, tree, repair and routing to the new period, nothing else changed) met +0.264 ns at the slow corner and
+0.059 ns of hold at the fast corner before fill. The build with the lock rule and 0x06 met +0.104 ns and +0.046 ns,
with 106,444 cells, 1,752,837 um2 of cells and 70.6% utilization of the fixed core. The two differ by as much as fill
costs, so the build must keep margin beyond it. The classes are fixed in this order:

1. Synthesis and repair to 6.7883 ns (every class). The read registers of the SRAMs are resized and buffered as soon
   as their paths miss, and the lanes' depth is mapped for the shorter clock. Expected: every class above 0 ns before
   fill.
2. Setup repair aims 0.2 ns past 0 (``setup_margin``) at placement, after the tree and on the global routes, because
   fill took 0.16 ns of setup from the routed layout in release 2.1 and a layout repaired to 0 ns would miss by that
   much once filled. Expected: about +0.2 ns before fill and about +0.04 ns with it, at some more area and power in
   the lanes. If the filled layout misses, the margin grows to 0.3 ns.
3. Hold repair on the extracted routes aims 0.07 ns in place of 0.06 ns, because the build with the lock rule lost
   0.019 ns between that repair and the final extraction and ended at +0.046 ns, below the goal of 0.05 ns.
4. One copy of the carrier register for each lane (``u_input.lane_sine`` and ``lane_cosine``), so that each copy
   drives one lane's multipliers and is placed beside them, with no change of function or latency. It was tried and
   dropped: with fixes 1 to 3, trial builds met +0.257 ns at the slow corner on the detailed routes without the
   copies and +0.043 ns with them, because the fanout then lands in the stage before them (residual plus aided
   phase, sine and cosine lookup), and the copies' first trial stopped in the tree builder (CTS-0900). The committed
   RTL is therefore unchanged.
5. Held in reserve, if the layout still misses with fill: for the downlink, a skid register so that ``dl_ready`` ends
   in one register at the pin; for the lanes, the CORDIC's two-iteration stages split (six more cycles, carrier
   latency 24 of 25) or made with carry-save iterations; a register after the aiding table's read (one more cycle).

A longer SRAM clock lead (1.2 ns in place of 1.0 ns) was considered and dropped. The classes above launch at the read
registers, which the lead does not move, and the clock tree could not reach it: the SRAM clock pins would have to be
clocked at 0.47 ns for a register mean of 1.67 ns, and no tap of the core trunk lies that early (a trial stopped with
"no tap on the core trunk has room for an SRAM clock").

The slip-checked unwrap step stays a one-cycle recurrence, and the register file's read paths keep no exception.
No multicycle or false path is added. The clock gates stay at the root as in release 2.0. Their early clock costs
about 0.13 ns of setup on the enable paths (`Clock tree of the gates`_), which repair sees as ordinary setup checks.
The release of the synchronized core reset to the registers' reset pins is a recovery check on ``clk_core`` and
tightens with the period like any other path. The SRAMs' minimum clock period and pulse widths at the slow corner are
judged by the sign-off's clock checks against 6.7883 ns.

Carrier latency, power and hold
-------------------------------

Fixes 1 to 3 keep every pipeline edge of `Data flow and pipeline`_, so the carrier latency stays 18 cycles of 25:
122.2 ns at 6.7883 ns against 137.5 ns at 7.6368 ns, inside a deadline of 169.7 ns. The correlator bank reloads the
carrier a fixed number of ``clk_core`` cycles after its dump, so the deadline is counted in cycles. Each reserve fix
adds its cycles.

Power rises with the clock, since nearly all of it is dynamic: 147.312 / 130.944 = 1.125. The dumps window is
expected near 153.1 x 1.125 = 172 mW and the window between dumps near 6.63 x 1.125 = 7.5 mW. In a 1 ms epoch the
lanes work 384 of 147,312 cycles, so the epoch averages about 7.9 mW, inside the project's 12 mW. The goals at the
speed grade scale release 2.0's goals, not its measurements: 159.5 x 1.125 = 179.4 mW over the dumps, and
(12 - 179.4 x 384 / 147,312) / (1 - 384 / 147,312) = 11.56 mW between dumps, which keep the epoch at 12 mW. Static IR
drop scales with the same factor, from 0.091% to about 0.10%.

Hold is repaired at both corners in the flow and on the sign-off's extraction as in release 2.0, now to 0.07 ns
(fix 3). It does not depend on the period, but the larger setup repair moves cells and the tree's arrivals, so the
hold figure is measured again. Scan shift (40 ns) and the AHB side (20 ns) do not depend on the core period.

Outline, pins and fill
----------------------

The floorplan scripts and the outline derived from the frozen cell area are unchanged, and ``make check-pins``
compares the abstract's pins with release 2.2's (``tests/cases/pins_release_2_2.tsv``): name, direction, layer and
shape of every pin, and the size. Fill is drawn by release 2.1's fill script on the routed layout, and the timing
with fill (``make check-fill-timing``) is judged at 6.7883 ns.

Electrical ECO ahead of the fill
--------------------------------

Release 3.0's first layout met every slew, capacitance and fanout limit on the sign-off's extraction, but with the
fill as grounded metal one net reached a capacitance limit: ``max_cap24023/X`` (``sg13g2_buf_1``, 740 um of wire to
the enable of the unwrap's read gate), 0.3020 pF against 0.3000 pF at the slow corner, its wire capacitance raised by
65% (runs/signoff-13.rst). Keeping fill away from every net that could grow so far broke a Metal5 density window.
The fix is at the driver: a scripted ECO stage (``flow/fill_eco.tcl``) on the flow's routed, hold-closed database,
ahead of the fill stage:

* The flow's extraction at the slow corner is read with every wire capacitance doubled. In the first fill of 3.0 the
  largest growth of a net with more than 0.1 pF of wire was 65%, and of any net 106% (a net of 0.02 pF).
* The driver of each net over a slew or capacitance limit so is replaced in place by the next larger cell of the
  same function and the same pins, outside the cells the flow bars; up to four rounds, since a larger cell loads the
  net before it. Registers, macros, clock nets, dont_touch cells (revision ties, spares, scan-input delays) and cells
  with no larger size are left alone and named in the stage's report.
* Every other cell stays LOCKED where it is; the resized cells are legalized and the nets on their pins routed again.
  No cell is added or removed.
* The result is extracted and timed in both modes as the flow's final layout is, and is the fill stage's start. The
  fill guard (40% more wire capacitance) then names the nets that the ECO could not mend and that would break a limit
  with that growth; the fill keeps clear of their wires.

``make check-fill-timing`` judges the outcome on the filled layout as before. Trial fill-eco-1 (runs/fill-eco-1.rst)
on release 3.0's routed database resized 231 drivers, moved 117 of them, routed 458 nets again and left 113 nets over
a limit at doubled capacitance (92 driven by registers, 19 by cells with no larger size, 2 by dont_touch cells); the
fill guard then named one net, and the filled layout met every slew, capacitance and fanout limit in both modes at
both corners with setup +0.052 ns and hold +0.061 ns (+0.054 ns on the mixed parasitics). signoff-15, a fresh
clone of the commit that adds the stage, gave the same layout byte for byte and passed ``make check-fill-timing``
with nothing listed (runs/signoff-15.rst).
