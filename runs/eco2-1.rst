======
eco2-1
======

The stage of release 2.2 (``make eco``) on the working copy's build of commit bb7806c, whose 2.0 and 2.1 layouts are
the released bytes (2.0 GDS SHA-256 ``40fde0b434d35206``, 2.1 GDS ``f39211c80061bc31``). It wires the lock rule of
doc/interface.rst into release 2.1's routed and filled database with two spare cells, moves revision bit 0 to the
tie-high of its pair and restores the fill (doc/plan.rst, "Lock after a slip").

Change
======

The stage's log::

    lock eco: 642424 fill shapes of the start database taken out
    lock eco: merge u_loop_filter._10599_ pin B on u_loop_filter.held_lock, slip term u_loop_filter._02804_,
      not held_enable net4137 with 1 loads
    lock eco: spare cluster 59, spare_59_o21ai_1_0 and spare_59_inv_1_0, 1202 um to the four ends
    lock eco: revision bit 0 moves to the tie-high
    lock eco: ID[7:0] 0x04 to 0x05
    lock eco: 9 nets routed again: eco_net_lock eco_net_lock_inverted net4137 revision_net_high_0
      revision_net_low_0 spare_net_59_tie_1 spare_net_59_tie_3 u_loop_filter._02804_ u_loop_filter.held_lock

The router reported 0 violations and no antenna violation, in under 5 s. A comparison of the NETS section of the 2.1
and 2.2 DEF found exactly these 9 nets changed and no other, so no neighbour was moved. No cell was added, moved,
resized or removed.

The fill of 2.1 was taken out before routing and put back by ``scripts/fill_patch.py``: 2.1's parts wherever the
metal of the layer and of the layers beside it is unchanged, and the parts that ``flow/fill.drc`` drew on the changed
layout within 5.84 um (16 um on TopMetal1) of changed metal. No new part had to be dropped next to a kept one.

.. list-table:: Fill of 2.2 against 2.1 (``build/eco/fill_report.txt``)
   :header-rows: 1

   * - Layer
     - Metal changed (um2)
     - Parts cleared
     - Parts drawn again
     - Fill that differs (um2)
   * - Metal1
     - 0
     - 54
     - 54
     - 0
   * - Metal2
     - 25.91
     - 146
     - 148
     - 53.23
   * - Metal3
     - 35.52
     - 148
     - 151
     - 74.23
   * - Metal4
     - 34.14
     - 288
     - 288
     - 14.09
   * - Metal5
     - 179.43
     - 428
     - 439
     - 389.49
   * - TopMetal1
     - 0
     - 142
     - 142
     - 0

The fill has 642,419 rectangles against 2.1's 642,424. On Metal1 and TopMetal1 the parts drawn again are 2.1's parts
exactly, so those layers are unchanged.

Masks
=====

``make eco-masks`` compares every layer and datatype of the 2.2 GDS with 2.1's, flat, in 200 um tiles. Only these
differ, and every base layer (Activ, GatPoly, the implants, Cont, the wells and the cell boundary) and Metal1,
TopVia1 and TopMetal1 are unchanged; the pin labels are the same::

    layer datatype name     differing (um2) differing shapes
    10    0        Metal2   25.912          25
    10    22       Metal2   53.230          22     (fill)
    19    0        Via1     0.268           8
    29    0        Via2     1.011           28
    30    0        Metal3   35.518          20
    30    22       Metal3   74.234          30     (fill)
    49    0        Via3     0.578           16
    50    0        Metal4   34.143          13
    50    22       Metal4   14.089          3      (fill)
    66    0        Via4     0.361           10
    67    0        Metal5   179.426         5
    67    22       Metal5   389.487         83     (fill)
    MASKS PASS

A copy of the 2.2 GDS with one Activ rectangle added fails it (``make eco-masks-cases``: ``MASKS FAIL: base layers
differ: 1/0``), and 2.1's fill given as the fill of the changed layout fails the fill patch's own check
(``make eco-fill-cases``), because its parts stand on the new wires.

Timing of the new paths
=======================

The flow's timing with the fill as grounded metal (``make eco-timing``) is 2.1's to the picosecond in both modes:
setup +0.462 ns at the slow corner and hold +0.058 ns at the fast corner in mode ``func`` (2.1: +0.462 and +0.059),
scan shift +5.790 / +0.058 ns. The worst paths through the changed nets (``make eco-paths``, mode ``func``):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``eco_net_lock``, ``eco_net_lock_inverted``
     - +1.782 (``unw_valid`` to ``w0_data[78]``)
     - +0.769 (``held_lock`` to ``rec_data[44]``)
   * - the slip term ``u_loop_filter._02804_``
     - +1.782
     - +0.335 (``slip_mask[6]`` to ``w0_data[79]``)
   * - ``held_lock``
     - +4.165 (to ``rec_data[44]``)
     - +0.316 (its scan link to ``s3_residual[13]``)
   * - not ``held_enable`` (``net4137``)
     - +3.850
     - +0.621

On 2.1 the two lock registers had +2.990 and +2.982 ns of setup. The longest new path runs from ``unw_valid``
through its buffer chain, the slip term (0.851 ns of slew on its 0.055 pF), the spare ``o21ai``, the spare inverter
(0.087 pF, 0.553 ns), the nand2 (0.089 pF, 0.860 ns) and the hold mux, and arrives at 7.024 ns against 8.806 ns
required. ``held_lock`` now carries 0.102 pF at the slow corner with fill. Every slew and load is within the kit's
limits, and the hold of every new path is above 0.3 ns, as the plan expected; its setup of +1.78 ns is below the
plan's estimate of a path under 4 ns, because the ``unw_valid`` buffer chain alone takes 1.7 ns before the slip term.
In mode ``shift`` the same paths have more than 34 ns of setup and the same hold.

Proof and views
===============

``make equivalence-2.2``: the routed 2.2 netlist is EQUIVALENT to the 2.2 copy (eco/lock_rule.patch and
eco/revision_2_2.patch on the committed RTL), in mode replace with registers free.

Bad inputs of the proof. Release 2.1's routed netlist as it is was found NOT-EQUIVALENT at ``ahb_hrdata[0]``, the ID
bit, after 15 minutes. That says the 2.2 netlist differs from 2.1's, but not through the lock. Three cases that differ
only in the lock logic gave no verdict, because the proof searches for a difference from reset and the lock logic is
reached only after an AHB write through the bridge, a dump and a channel's update:

.. list-table::
   :header-rows: 1

   * - Netlist against the 2.2 copy
     - Where it differs
     - Result
   * - release 2.1's, as it is
     - ID bit 0, and the lock after a slip
     - NOT-EQUIVALENT at ``ahb_hrdata[0]`` (exit 1)
   * - release 2.1's with revision bit 0 on its tie-high
     - the lock after a slip, which takes two epochs of one channel
     - stopped after 25 minutes without a verdict
   * - 2.2 with the spare ``o21ai``'s ``A2`` and ``B1`` exchanged
     - only for a disabled channel with a slip, which no state reached from reset holds
     - stopped after 30 minutes without a verdict
   * - 2.2 with the spare ``o21ai``'s ``A1`` and ``B1`` exchanged
     - lock set for a disabled channel, cleared for an enabled one, from the first update
     - INCONCLUSIVE (exit 2): "the search for a relation used up its share at 2515 s", beside other runs

The last is the bad input of the new gate that the plan named, and the proof does not find it: it stays as ``make
equivalence-case-gate-2.2``, a listed miss, outside CI and ``make signoff`` (an hour each time). The project's own
netlist bench finds it: ``make eco-netlist-bench`` runs the 2.2 bench on the routed 2.2 netlist in the three runs that
meet the rule (``loop``, ``slip``, ``config``, all BENCH PASS in 6 s), and ``make eco-netlist-bench-cases`` runs them on
that netlist, where all three fail on the lock bit::

    BENCH FAIL 21796962 cycle 2855: record of channel 9 epoch 0: got phase=02b0 cycles=0000 peak=17 slips=00 lock=0
      aided=1 enable=1 residual=49fb, expected ... lock=1 ...

``make views-2.2``: ``cpt.lef`` equals 2.0's and 2.1's (``make check-abstract-unchanged``); ``check-handoff-2.2``,
``check-abstract-2.2`` and ``compare-models-2.2`` pass. The numbers of the 2.2 timing models differ from 2.1's by at
most 0.0013 (slow) and 0.0003 (fast).

Sign-off of the working build
=============================

The first run of ``signoff/cpt_2_2.toml`` failed its coverage and mutant checks on the peak bench: its ``margins`` run,
whose scenes have slips with small errors, read record bit 44 as 0 where the committed reference model expected 1,
because the extra bench in the shared configuration named the committed model. Each release's configuration now
names its own model for the peak bench, and 2.2's the 2.2 copy's; 2.0's and 2.1's judge as before. The run was
stopped.

The second run, started beside the extra rules, two proofs and the power windows, was stopped by the kernel when
memory ran out (exit 137, a 12.9 GB sign-off process killed) after its power check. The third ran beside the extra
rules and one proof only, with the machine's memory sampled: its peak was 33.1 GB, and the run's own largest process
14.8 GB. It took 24 minutes::

    PASS  mutants      2 of 2 items passed, 788 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  frozen       7 of 7 items passed, 865 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  lvs          12 of 12 items passed, 1440 s
    ERROR record       runs/signoff.csv has no row for cpt_2_2: run once with --record, and commit it
    SIGNOFF FAIL cpt_2_2 (not signed off): 30 passed; failed: record

Every check of the design passed. The mutants figure is 90% over all modules with the peak bench and 100% in control
logic (20 of 20, where signoff-9 read 19 of 20 for 2.0 and 2.1); the frozen figures are 0 cells added, removed,
resized or moved and 10 nets rerouted. The record check asks for the run that ``make signoff
SIGNOFF_OPTIONS=--record`` makes. The sign-off's frozen check counts 10 rerouted nets where the comparison of the DEF's NETS sections finds 9
with changed wires; its count is not broken down, and the difference was not looked into.

.. list-table:: Sign-off figures, 2.1 (signoff-9) and 2.2 (this run)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - setup, slow / hold, fast, mode func (ns)
     - +0.620 / +0.0604
     - +0.620 / +0.0603
   * - scan shift setup / hold (ns)
     - +5.810 / +0.060
     - +5.810 / +0.060
   * - port skew (ns), IR drop
     - 0.119, 0.091%
     - 0.121, 0.091%
   * - power: workload, over dumps, between dumps, power frame (mW)
     - 113.0, 153.1, 6.63, 23.6
     - 113.0, 153.1, 6.63, 23.6
   * - synthesized cells of the copy, placed cells
     - 89,380, 105,664
     - 88,712, 105,664

The power windows and the gating check on 2.2 (``make power-windows-2.2``, ``make gating-2.2``: ``GATING PASS: 22
clock gates closed between dumps and open when their work arrives``) and the density sweep (``make
density-sweep-2.2``: every filled layer passes at all 64 offsets; the lowest Metal5 window is 25.92%, 0.02 points
below 2.1's, where the new Metal5 wire crosses the hub) ran on the same build. ``make check-fill-timing-2.2`` passed: with fill,
setup +0.462 ns and hold +0.058 ns in both modes, +0.056 ns on the mixed parasitics (2.1: +0.057 ns), no slew,
capacitance or fanout violation, and 154.465 mW over the dumps and 6.688 mW between them (2.1: 154.46 and 6.687).

The kit's extra rules on the 2.2 GDS (``signoff run signoff/cpt_2_2_extra_rules.toml -j 4 --only drc --out
build/signoff-2.2-extra-rules``, GDS ``6c7e8aa460499df1``, 3,724 s beside other runs) found no marker::

    PASS  drc          3 of 3 items passed, 3724 s
