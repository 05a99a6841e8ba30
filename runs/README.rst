====
Runs
====

Every run here is at full size (four lanes, eight SRAM macros). Slack is in ns, at the slow corner (1.08 V, 125 C) for
setup and the fast corner (1.32 V, -40 C) for hold, with 5% derates and the specification's uncertainty; TNS was 0 in
every run. Figures up to sign-off come from the flow's own timer with its own extraction, so they differ a little from
the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS setup
     - TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 1,395,905 (88,808 cells)
     - `synth-1.rst`
   * - place-1
     - placement
     - +0.60
     - 0
     - +0.41 (ideal clocks)
     -
     -
     - 1,652,376
     - `place-1.rst`
   * - route-1
     - detailed route, GDS
     - +0.477
     - 0
     - +0.071
     - 0
     - 0
     - 1,708,669
     - `route-1.rst`
   * - route-2
     - detailed route, GDS
     - +0.646
     - 0
     - +0.068
     - 0
     - 0
     - 1,716,103
     - `route-2.rst`
   * - signoff-1
     - sign-off, SIGNOFF PASS
     - +0.595
     - 0
     - +0.080
     - 0
     - 0
     - 1,716,103
     - `signoff-1.rst`
   * - signoff-2
     - clean rebuild, sign-off, SIGNOFF PASS
     - +0.595
     - 0
     - +0.080
     - 0
     - 0
     - 1,716,103
     - `signoff-2.rst`
   * - route-3
     - detailed route, GDS (read registers at their pins, inverter clock tree)
     - +0.784
     - 0
     - +0.083
     - 0
     - 0
     - 1,710,482
     - `route-3.rst`
   * - views-1
     - hand-off views and their checks, on the layout of commit ae20c5c
     -
     -
     -
     -
     -
     -
     - `views-1.rst`
   * - signoff-3
     - clean rebuild of commit 180a9ad by ``make signoff``, SIGNOFF PASS
     - +0.712
     - 0
     - +0.034
     - 0
     - 0
     - 1,710,482
     - `signoff-3.rst`
   * - release-1.0
     - clean rebuild of release 1.0 (commit f93c193) by ``make signoff``, then the release run; both SIGNOFF PASS
     - +0.712
     - 0
     - +0.034
     - 0
     - 0
     - 1,710,482
     - `release-1.0.rst`
   * - eco1-1
     - ECO 1 on the routed 1.0 database, sign-off of ``cpt_eco1`` in the working copy; frozen and record failed, both
       mended
     - +0.712
     - 0
     - +0.123
     - 0
     - 0
     - 1,745,975
     - `eco1-1.rst`
   * - signoff-4
     - fresh clone of commit 5d0933f, ``make signoff`` with ``--record``: 1.0 and ECO 1, both SIGNOFF PASS
     - +0.712
     - 0
     - +0.123 (1.0: +0.034)
     - 0
     - 0
     - 1,745,975 (1.0: 1,710,482)
     - `release-1.1.rst`
   * - release-1.1
     - release run of ``signoff/cpt_eco1.toml`` on signoff-4's layout, and the kit's extra DRC rules and density rules
       on the 1.1 GDS
     - +0.712
     - 0
     - +0.123
     - 0
     - 0
     - 1,745,975
     - `release-1.1.rst`
   * - signoff-5
     - fresh clone of commit 518d626 on a replaced machine, ``make signoff`` without ``--record``: 1.0 and ECO 1, both
       SIGNOFF PASS with lock and record judged; then the power windows and the ECO's final report
     - +0.712
     - 0
     - +0.123 (1.0: +0.034)
     - 0
     - 0
     - 1,745,975 (1.0: 1,710,482)
     - `signoff-5.rst`
   * - route-4
     - detailed route with the revision and spare stage and the hold stage on the sign-off's extraction (1.0 RTL);
       ``--only slack`` of the sign-off on its layout
     - +0.775
     - 0
     - +0.061
     - 0
     - 0
     - 1,726,599
     - `route-4.rst`
   * - route-5
     - unit gates at the clock root and scan chains by clock-tree leaf, with the lanes' gates standing in (1.0 RTL);
       ``--only slack`` of the sign-off on its layout
     - +0.611
     - 0
     - +0.048
     - 0
     - 0
     -
     - `route-5.rst`
   * - route-6
     - first layout of the clock-gated RTL with the 1.0 flow; whole sign-off (fails only ``record``), power windows
       and the gating check
     - +0.895
     - 0
     - +0.043
     - 0
     - 0
     - 1,716,636
     - `route-6.rst`
   * - signoff-6
     - fresh clone of commit 076066f, ``make signoff --record``: release 2.0 (gated RTL, gates at the root, chains by
       leaf, revision and spares and hold in the flow), SIGNOFF PASS; power windows and gating check
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-6.rst`
   * - release-2.0
     - release run of ``signoff/cpt.toml`` on signoff-6's build (SIGNOFF PASS, 30 passed, lock and record judged);
       power goals, density and the kit's extra DRC rules on the same GDS
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `release-2.0.rst`
   * - fill-1
     - release 2.1's metal-only stage on the 2.0 build: fill trials, the first fill, the guarded nets and the spare
       buffer; density rules on its GDS
     - +0.448 (with fill)
     - 0
     - +0.058 (with fill)
     - 0
     - 0
     - 1,751,263
     - `fill-1.rst`
   * - signoff-7
     - fresh clone of commit 01344a0, ``make signoff --record``: 2.0 and the first 2.1, both SIGNOFF PASS; status 2 from
       a recipe fault in the last group, which then passed; the kit's extra rules failed on the first fill
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-7.rst`
   * - fill-2
     - the fill redrawn as opened parts tiled by rectangles; density rules and sweep on its GDS
     -
     -
     -
     -
     -
     - 1,751,263
     - `fill-2.rst`
   * - signoff-8
     - fresh clone of commit 416eb21, ``make signoff --record``: 2.0 and 2.1 with the redrawn fill, both SIGNOFF PASS,
       status 0; timing, limits and power with fill (2.1 with fill: setup +0.462, hold +0.059)
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-8.rst`
   * - signoff-9
     - fresh clone of commit ed7f31e, ``make signoff --record``, alone: 2.0 and 2.1 both SIGNOFF PASS, status 0, every
       output byte-equal to signoff-8's
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-9.rst`
   * - release-2.1
     - release run of ``signoff/cpt_2_1.toml`` on signoff-9's build, alone: SIGNOFF PASS, 31 passed; the kit's extra
       rules on the same GDS (fill-2)
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `release-2.1.rst`
   * - eco2-1
     - release 2.2's stage on 2.1's routed and filled database: two spares wired in, 9 nets routed again, fill cleared
       and drawn again only near changed metal; with fill setup +0.462, hold +0.058
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `eco2-1.rst`
   * - signoff-10
     - fresh clone of commit 3b152be, ``make signoff --record`` as steps side by side: 2.0, 2.1 and 2.2 all SIGNOFF
       PASS, status 0, 86 minutes, machine peak 33.15 GiB, every output byte-equal to eco2-1's
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-10.rst`
   * - release-2.2
     - release run of ``signoff/cpt_2_2.toml`` on signoff-10's build: SIGNOFF PASS, 31 passed; the kit's density and
       extra rules on the same GDS
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `release-2.2.rst`
   * - signoff-11
     - fresh clone of commit e82bf82 (frame power windows in a lane of their own), ``make signoff --record`` beside CI:
       2.0, 2.1 and 2.2 SIGNOFF PASS, status 0, 71 minutes, machine peak 37.94 GiB, outputs byte-equal to signoff-10's
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-11.rst`
   * - signoff-12
     - fresh clone of commit f980852 (the speed grade's limits copied), ``make signoff --record``: 2.0, 2.1 and 2.2
       SIGNOFF PASS, status 0, 103 minutes, machine peak 39.40 GiB, GDS and 2.2's views byte-equal to their records
     - +0.620
     - 0
     - +0.060
     - 0
     - 0
     - 1,751,263
     - `signoff-12.rst`
   * - grade-1
     - trials at 6.7883 ns: release 2.2's layout misses by 0.386 ns; full builds with the repair margin, effort,
       carrier copies and SRAM lead; try-a kept (setup repair 0.2 ns past 0, hold to 0.07 ns)
     - +0.286
     - 0
     - +0.065
     - 0
     - 0
     - 1,758,856
     - `grade-1.rst`
   * - signoff-13
     - fresh clone of commit c2244a9, release 3.0 at 6.7883 ns: SIGNOFF PASS at 147.312 and 130.944 MHz, status 2 on
       one capacitance limit reached with fill (0.3020 against 0.3000 pF); fill-guard trials
     - +0.258
     - 0
     - +0.0725
     - 0
     - 0
     - 1,758,856
     - `signoff-13.rst`
   * - signoff-14
     - fresh clone of commit 1540d8a, ``make signoff --record``: release 3.0 SIGNOFF PASS at 147.312 and 130.944 MHz,
       status 0, 58 minutes, machine peak 44.10 GiB, outputs byte-equal to signoff-13's; the capacitance limit with
       fill listed
     - +0.258
     - 0
     - +0.0725
     - 0
     - 0
     - 1,758,856
     - `signoff-14.rst`
   * - fill-eco-1
     - trial of the electrical ECO ahead of the fill on signoff-14's routed database: 231 drivers sized up, every
       slew, capacitance and fanout limit met with fill, setup +0.052 ns with fill
     - +0.286
     - 0
     - +0.066
     - 0
     - 0
     -
     - `fill-eco-1.rst`
   * - signoff-15
     - fresh clone of commit 824fd7b (the ECO ahead of the fill), ``make signoff --record``: release 3.0 SIGNOFF PASS
       at 147.312 and 130.944 MHz, status 0, 65 minutes, machine peak 35.16 GiB; nothing listed with fill
     - +0.261
     - 0
     - +0.0747
     - 0
     - 0
     - 1,759,620
     - `signoff-15.rst`
   * - paired-1
     - probes of the paired-register proof's bad input (no verdict also with every register paired by name); the
       wrapper reports the named register, and the case is found at ``u_loop_filter.w0_data[78]``
     -
     -
     -
     -
     -
     -
     - `paired-1.rst`
   * - signoff-16
     - fresh clone of commit 4110d89 (with the paired proof's bad input as a step), ``make signoff --record``: release
       3.0 SIGNOFF PASS at both grades, status 0, 61 minutes, machine peak 35.39 GiB, outputs byte-equal to signoff-15's
     - +0.261
     - 0
     - +0.0747
     - 0
     - 0
     - 1,759,620
     - `signoff-16.rst`
   * - release-3.0
     - release runs of ``signoff/cpt147.toml`` and ``signoff/cpt.toml`` on signoff-15's build: SIGNOFF PASS, 30 passed each; the kit's
       density rules (AFil.g and TM2.c listed) and extra rules (no marker) on the same GDS
     - +0.261
     - 0
     - +0.0747
     - 0
     - 0
     - 1,759,620
     - `release-3.0.rst`
   * - tree-1
     - release 3.1's flow: the tree builder stopped at 400 um (CTS-0900) and built at 450 um; the short register tree
       left ``u_pow0`` 0.39 ns late (+0.010 ns routed without a distance), so the tree stage raises the registers'
       target by the latest SRAM's miss
     - +0.257
     - 0
     - +0.059
     - 0
     - 0
     - 1,761,372
     - `tree-1.rst`
   * - bridge-1
     - release 3.1's bridge in three versions: release 3.0's bridge fails the core-reset bench (126 and 155 trials),
       version 3 passes 12,826 and 12,403 trials; locked testbench, lockstep and reset check pass
     -
     -
     -
     -
     -
     -
     - `bridge-1.rst`
   * - signoff-17
     - fresh clone of commit 9fb3de3, ``make signoff --record``, stopped: a scan chain ended on a synchronizer's
       first stage (crossings), the hand-off's 2 ps, and a DRC run ended by hand; nothing listed with fill
     - +0.213
     - 0
     - +0.0714
     - 0
     - 0
     - 1,761,802
     - `signoff-17.rst`
   * - signoff-18
     - fresh clone of commit aa31c0e, ``make signoff --record``, stopped after the speed grade's sign-off, which failed
       one item: ``rst_core_n`` met logic with no buffer after the route stage's repair
     - +0.238
     - 0
     - +0.0693
     - 0
     - 0
     - 1,762,804
     - `signoff-18.rst`
   * - signoff-19
     - fresh clone of commit c69ea9d, ``make signoff --record``: release 3.1, SIGNOFF PASS at 130.944 MHz; the speed
       grade's sign-off stopped by the kernel (memory) and passed when run again alone on the same build; hold goal
       with fill on the clock nets only missed by 2 ps and listed; status 2, 98 minutes
     - +0.248
     - 0
     - +0.0710
     - 0
     - 0
     - 1,762,624
     - `signoff-19.rst`
   * - signoff-20
     - fresh clone of commit b113144, ``make signoff --record`` alone (home folder not empty): release 3.1, SIGNOFF PASS at both grades, every
       script step passing, status 0, 99.8 minutes, machine peak 40.55 GiB; GDS and views byte-equal to signoff-19's
     - +0.248
     - 0
     - +0.0710
     - 0
     - 0
     - 1,762,624
     - `signoff-20.rst`
   * - signoff-21
     - fresh clone of commit 9e71364, ``make signoff --record`` alone with empty build and home folders: release 3.1,
       SIGNOFF PASS at both grades, every script step passing, status 0, 107.0 minutes, machine peak 34.67 GiB; GDS
       and views byte-equal to signoff-20's
     - +0.248
     - 0
     - +0.0710
     - 0
     - 0
     - 1,762,624
     - `signoff-21.rst`
   * - release-3.1
     - release runs of ``signoff/cpt147.toml`` and ``signoff/cpt.toml`` on signoff-20's build: SIGNOFF PASS, 30 passed
       each; the kit's density rules (AFil.g and TM2.c listed) and extra rules (no marker) on the same GDS
     - +0.248
     - 0
     - +0.0710
     - 0
     - 0
     - 1,762,624
     - `release-3.1.rst`

``spares-3.1.tsv`` is generated by ``make spare-inventory`` from release 3.1's filled database (signoff-19's build),
and ``layout-3.1.png`` is ``make fill``'s picture of signoff-19's layout.

``spares-3.0.tsv`` is generated the same way from release 3.0's filled database (signoff-15's build; the ECO ahead of
the fill left every spare as signoff-13's list has it, byte for byte), and ``layout-3.0.png`` is ``make fill``'s picture
of signoff-15's layout.

``spares-2.2.tsv`` is generated: ``make spare-inventory`` (``flow/spare_inventory.tcl``) wrote it from release 2.2's
final database in run eco2-1, one line per spare cluster with its place, its free cells and its used ones.
``layout-2.2.png`` and ``eco-2.2.png`` are ``make eco``'s pictures of the same run: the whole layout, and the metal
that differs from release 2.1 by layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 red) over the cells' Metal1,
with the changed cells framed.
