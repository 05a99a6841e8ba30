=======
views-1
=======

The hand-off views of the routed layout of commit ae20c5c, whose build stamps match that commit's sources: ``make
views`` with the steps added here, ``make gds`` (the GDS was older than the routed DEF), then ``make check-handoff``,
``check-handoff-cases``, ``check-abstract``, ``check-abstract-cases`` and ``compare-models``. Synthesis, placement
and routing were not run again.

Hand-off constraints
====================

The views used to hand over copies of ``constraints/``, which source the sign-off helper and call
``at_mean_arrival``, so that a timer without the helper could not read them. The views step now resolves them on the
routed database with its SPEF and both corners loaded, and writes one plain SDC per mode. Each clock's reference
register is the one that the helper picks there::

   arrivals func clk_core slow: mean 2.5470 ns, u_unwrap_unit.running[15]$_DFFE_PP_/CLK 2.5467 ns
   arrivals func clk_core fast: mean 1.0788 ns, u_unwrap_unit.running[15]$_DFFE_PP_/CLK 1.0789 ns
   arrivals func clk_fabric slow: mean 0.3878 ns, u_bridge.payload_wdata[11]$_DFFE_PP_/CLK 0.3875 ns
   arrivals func clk_fabric fast: mean 0.1673 ns, u_bridge.payload_wdata[11]$_DFFE_PP_/CLK 0.1676 ns

Read in a fresh OpenSTA session per mode and corner, with one corner's Liberty, the routed netlist and the SPEF, the
hand-off files gave no warning or error. Six of the eight worst slacks equal the flow's final report, and two do not:

.. list-table:: Worst slack, hand-off SDC in single-corner sessions against the flow's final report (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Hand-off
     - Flow
     - Difference
   * - func
     - slow
     - setup
     - 0.9397
     - 0.939
     - +1 ps
   * - func
     - slow
     - hold
     - 0.2321
     - 0.233
     - -1 ps
   * - func
     - fast
     - setup
     - 2.2739
     - 2.293
     - **-19 ps**
   * - func
     - fast
     - hold
     - 0.0908
     - 0.091
     - 0
   * - shift
     - slow
     - setup
     - 5.9328
     - 5.933
     - 0
   * - shift
     - slow
     - hold
     - 0.2321
     - 0.233
     - -1 ps
   * - shift
     - fast
     - setup
     - 6.9395
     - 6.939
     - 0
   * - shift
     - fast
     - hold
     - 0.0779
     - 0.060
     - **+18 ps**

Both differences are port paths (the fast setup comes from ``dl_ready``, as the misspelt-port case shows), and the
cause is the reference register. The flow's final report counts from registers that the helper picked before the
routed parasitics were there: the routing script reads the SDC on the clock-tree database, and the shift check reads it
on the routed database before its SPEF. Repeating those reads in the same way gives
``g_lane[1].u_lane.lag_i[0]$_DFF_P_/CLK`` and ``u_ahb.request_addr[3]$_DFFE_PP0P_/CLK`` in both modes. On the routed
parasitics the core one lies 51.4 ps (slow) and 18.1 ps (fast) before the mean register arrival, against 0.3 and 0.2
ps for the hand-off's. With those two registers put into the hand-off files, the single-corner sessions gave 2.2931 ns
for func fast setup and 0.0605 ns for shift fast hold, the flow's figures. The hand-off files are the right ones for
this layout, and the flow's final figures for port paths are off by up to the 51 ps above. The fix belongs to the
flow: read the SPEF before the SDC in the shift check, and make the final report in a session that reads the SDC
after the SPEF. That was not done here, so ``make check-handoff`` fails on these two figures and the check stays as
it is.

The 1 ps differences are between the two timers. The layout tool's own session with both corners and the hand-off
file gives 0.2326 ns for slow hold, which the flow rounds to 0.233, where OpenSTA gives 0.2321.

The block's own SDC, read in OpenSTA, prints ``Warning 1010: No common period was found between clocks clk_core and
clk_fabric`` before each report. The helper times the block in the middle of the SDC, after the clocks and before the
crossing exceptions, and that early timing finds the clock pair without a common period. The hand-off files, with
nothing timed before the exceptions, print no such warning.

``make check-handoff-cases`` fails each kept bad input, with these lines among others::

   tests/cases/handoff_helper_kept.sed: fails as it must
   FAIL func: plain SDC: line 32: a Tcl expansion or variable; ...
   FAIL func slow: timer session without warnings or errors: exit 1, 1 messages, first: Error: cpt_func.sdc, 33 can't read "core_outside": no such variable
   tests/cases/handoff_port_misspelt.sed: fails as it must
   FAIL func slow: timer session without warnings or errors: exit 0, 2 messages, first: Warning 366: cpt_func.sdc line 63, port 'dl_rdy' not found.
   tests/cases/handoff_reference_dropped.sed: fails as it must
   FAIL func slow hold: slack as the flow's: -2.0355 ns against 0.233 ns
   FAIL shift fast hold: slack as the flow's: -0.9471 ns against 0.060 ns

Timing models
=============

Both views were written again, each in a session with its corner alone, now on the routed SPEF instead of a second
extraction. ``make compare-models`` times the flat block and the model in a wrapper with the same ports, one OpenSTA
session per corner and view, with every port against the clock edge at the port, ideal input edges and 10 fF on the
outputs. A port written with ``[*]`` gives the worst bit of the bus. Scan ports are timed flat in mode ``shift``. The
model columns hold the model as written, with no derate applied.

.. list-table:: Port timing of the models against flat timing (ns)
   :header-rows: 1

   * - Port
     - Figure (ns)
     - Slow, model
     - Slow, flat
     - Slow, flat with OCV
     - Fast, model
     - Fast, flat
     - Fast, flat with OCV
   * - ``corr_valid``
     - setup
     - -0.213
     - -0.415
     - -0.213
     - -0.117
     - -0.203
     - -0.117
   * - ``corr_valid``
     - hold
     - 1.512
     - 1.351
     - 1.511
     - 0.646
     - 0.578
     - 0.646
   * - ``corr_data[0]``
     - setup
     - -1.246
     - -1.395
     - -1.245
     - -0.553
     - -0.617
     - -0.553
   * - ``corr_data[0]``
     - hold
     - 1.666
     - 1.517
     - 1.665
     - 0.717
     - 0.653
     - 0.717
   * - ``corr_data[*]``
     - setup
     - -1.152
     - -1.308
     - -1.151
     - -0.518
     - -0.585
     - -0.518
   * - ``corr_data[*]``
     - hold
     - 1.916
     - 1.773
     - 1.915
     - 0.829
     - 0.768
     - 0.829
   * - ``corr_ready``
     - clock to output, latest
     - 3.962
     - 3.961
     - 4.159
     - 1.647
     - 1.647
     - 1.729
   * - ``corr_ready``
     - clock to output, earliest
     - 3.829
     - 3.829
     - 3.637
     - 1.591
     - 1.592
     - 1.512
   * - ``car_ready``
     - setup
     - 0.534
     - 0.301
     - 0.534
     - 0.203
     - 0.104
     - 0.203
   * - ``car_ready``
     - hold
     - 1.695
     - 1.544
     - 1.694
     - 0.723
     - 0.659
     - 0.723
   * - ``car_valid``
     - clock to output, latest
     - 3.852
     - 3.851
     - 4.044
     - 1.604
     - 1.603
     - 1.683
   * - ``car_valid``
     - clock to output, earliest
     - 3.736
     - 3.736
     - 3.549
     - 1.554
     - 1.554
     - 1.476
   * - ``car_data[*]``
     - clock to output, latest
     - 3.975
     - 3.974
     - 4.173
     - 1.652
     - 1.652
     - 1.735
   * - ``car_data[*]``
     - clock to output, earliest
     - 3.422
     - 3.421
     - 3.250
     - 1.432
     - 1.432
     - 1.360
   * - ``dir_valid``
     - setup
     - -1.291
     - -1.450
     - -1.291
     - -0.565
     - -0.633
     - -0.565
   * - ``dir_valid``
     - hold
     - 1.720
     - 1.559
     - 1.719
     - 0.744
     - 0.676
     - 0.744
   * - ``dir_data[*]``
     - setup
     - -0.975
     - -1.144
     - -0.974
     - -0.448
     - -0.521
     - -0.448
   * - ``dir_data[*]``
     - hold
     - 1.811
     - 1.657
     - 1.811
     - 0.780
     - 0.714
     - 0.780
   * - ``dir_ready``
     - clock to output, latest
     - 3.093
     - 3.091
     - 3.246
     - 1.313
     - 1.313
     - 1.378
   * - ``dir_ready``
     - clock to output, earliest
     - 3.081
     - 3.082
     - 2.928
     - 1.308
     - 1.309
     - 1.243
   * - ``dl_ready``
     - setup
     - -0.393
     - -0.592
     - -0.393
     - -0.184
     - -0.268
     - -0.184
   * - ``dl_ready``
     - hold
     - 1.821
     - 1.670
     - 1.821
     - 0.770
     - 0.707
     - 0.770
   * - ``dl_valid``
     - clock to output, latest
     - 3.114
     - 3.112
     - 3.268
     - 1.304
     - 1.303
     - 1.368
   * - ``dl_valid``
     - clock to output, earliest
     - 3.093
     - 3.092
     - 2.938
     - 1.293
     - 1.293
     - 1.228
   * - ``dl_data[*]``
     - clock to output, latest
     - 3.663
     - 3.662
     - 3.845
     - 1.507
     - 1.506
     - 1.582
   * - ``dl_data[*]``
     - clock to output, earliest
     - 3.081
     - 3.082
     - 2.928
     - 1.291
     - 1.291
     - 1.227
   * - ``ahb_hsel``
     - setup
     - 1.819
     - 1.725
     - 1.819
     - 0.757
     - 0.717
     - 0.757
   * - ``ahb_hsel``
     - hold
     - -0.382
     - -0.414
     - -0.382
     - -0.146
     - -0.160
     - -0.146
   * - ``ahb_hwdata[*]``
     - setup
     - 0.729
     - 0.688
     - 0.729
     - 0.277
     - 0.260
     - 0.277
   * - ``ahb_hwdata[*]``
     - hold
     - -0.279
     - -0.313
     - -0.286
     - -0.099
     - -0.113
     - -0.101
   * - ``ahb_hreadyout``
     - clock to output, latest
     - 0.861
     - 0.860
     - 0.903
     - 0.366
     - 0.366
     - 0.384
   * - ``ahb_hreadyout``
     - clock to output, earliest
     - 0.838
     - 0.838
     - 0.796
     - 0.357
     - 0.357
     - 0.339
   * - ``ahb_hrdata[*]``
     - clock to output, latest
     - 1.166
     - 1.165
     - 1.224
     - 0.488
     - 0.487
     - 0.512
   * - ``ahb_hrdata[*]``
     - clock to output, earliest
     - 0.878
     - 0.878
     - 0.834
     - 0.374
     - 0.374
     - 0.355
   * - ``scan_in[0]`` (shift)
     - setup
     -
     - -0.045
     - 0.164
     -
     - -0.088
     - -0.000
   * - ``scan_in[0]`` (shift)
     - hold
     -
     - 0.185
     - 0.393
     -
     - 0.143
     - 0.230
   * - ``scan_out[0]`` (shift)
     - clock to output, latest
     - 4.574
     - 4.572
     - 4.801
     - 1.934
     - 1.933
     - 2.030
   * - ``scan_out[0]`` (shift)
     - clock to output, earliest
     - 4.519
     - 4.519
     - 4.293
     - 1.912
     - 1.911
     - 1.816
   * - ``clk_core``
     - insertion delay, least
     - 1.341
     - 1.341
     - 1.274
     - 0.570
     - 0.570
     - 0.541
   * - ``clk_core``
     - insertion delay, most
     - 2.586
     - 2.586
     - 2.715
     - 1.096
     - 1.096
     - 1.151
   * - ``clk_fabric``
     - insertion delay, least
     - 0.227
     - 0.227
     - 0.216
     - 0.108
     - 0.108
     - 0.103
   * - ``clk_fabric``
     - insertion delay, most
     - 0.235
     - 0.235
     - 0.247
     - 0.112
     - 0.112
     - 0.118

The model's setup and hold equal the flat figures with OCV to within 1 ps at every port but the AHB write data, and
its clock-to-output and insertion delays equal the flat figures without derates to within 2 ps. The writer therefore
puts the 5% derates into the check arcs and leaves them out of the delay arcs. A top that derates the model's delay
arcs by 5% gets the flat figures with OCV there too (``corr_ready`` at slow: 3.962 x 1.05 = 4.160 against 4.159 ns).

The hold of ``ahb_hwdata`` is 7 ps more optimistic in the model at slow (-0.279 against -0.286 ns) and 2 ps at fast,
on every bit. The layout tool's own flat timing of ``ahb_hwdata[18]`` gives the model's slack of 0.2785 ns, against
OpenSTA's 0.2857 ns. The two timers differ by 6 ps on the inverter into the register and by 1 ps on its hold time.

The model has no arc for ``scan_in`` (empty cells above), ``scan_en`` or ``scan_mode``, and its ``scan_out`` arcs are
those of mode ``func``, which match the flat shift figures. The reset inputs appear as setup checks of the release
against their clocks. There is no arc between the two clocks.

Abstract
========

``make check-abstract`` failed four items on the abstract as the views step wrote it::

   FAIL clock pins (clk_core, clk_fabric) use CLOCK, the others SIGNAL: clk_core SIGNAL, clk_fabric SIGNAL
   FAIL Metal3: pins free of obstructions: (2558.640 1248.140 2559.360 1248.340), ...
   FAIL Metal4: pins free of obstructions: (2366.300 0.000 2366.500 0.720), ...
   FAIL TopMetal1: pins free of obstructions: (2273.960 22.460 2277.160 1406.920), ...

The abstract writer covers every occupied layer with one obstruction over the block, pins included, and marks the
clock ports as signals. A router at the top could then reach no pin on its layer. The views step now cuts each pin
shape, grown by one routing pitch of its layer, out of that layer's obstruction and sets USE CLOCK on the design's
clocks. OpenROAD reads the result (475 pins, 598 obstruction rectangles) without a warning.

.. list-table:: Abstract check
   :header-rows: 1

   * - Item
     - Before
     - After
   * - pins, directions, supply pins and uses
     - clock pins SIGNAL
     - pass
   * - signal pins on the plan's edge and layer
     - pass
     - pass
   * - obstructions cover Metal1 to TopMetal1 but the pin openings
     - pass
     - pass
   * - pins free of obstructions
     - fail on Metal3, Metal4 and TopMetal1
     - pass
   * - nothing on TopMetal2, OVERLAP shape, keep-out
     - pass
     - pass
   * - size against the GDS's placement boundary (2559.36 x 1708.56 um)
     - pass
     - pass

Not run or open
===============

- ``make check-handoff`` fails on func fast setup and shift fast hold until the flow reports its final timing from
  reference registers picked on the routed parasitics.
- The hand-off SPEF comes from extraction rules with one corner, so both corners use the same parasitics, as the flow
  does. The sign-off command extracts its own per corner.
- No top level has placed or routed to the abstract, so pin access through the openings is untested.
- The sign-off command was not run on these views.
