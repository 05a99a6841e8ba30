===========
release-1.0
===========

Release 1.0 of ``cpt`` is commit f93c193. A fresh clone of that commit, with no build folder and an
empty home folder, ran ``make signoff`` as one command, which rebuilt the layout and the views, ran the own checks and
the whole sign-off, and then ``signoff run signoff/cpt.toml --release`` on the layout that it had built. Both ended
``SIGNOFF PASS``. The release commit differs from commit 180a9ad of signoff-3 in documents, run records, tool notes
and the GDS writer, which no longer stamps write times into the file; the routed DEF of the two builds is the same file
(MD5 f89c8624...), and so are every hand-off view but the GDS, whose checksum only now repeats.

Release run
===========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  crossings    6 of 6 items passed, 161 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  placement    3 of 3 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        39 of 39 items passed, 262 s
    PASS  corners      12 of 12 items passed, 263 s
    PASS  macros       15 of 15 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 499 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  sdc          21 of 21 items passed, 504 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  gatesim      24 of 24 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  lvs          12 of 12 items passed, 1058 s
    PASS  rtl          7 of 7 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1103 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty. The record check compared the run's figures with ``runs/signoff.csv``
of signoff-3 and found all of them within 2%. A release of over 10,000 cells leaves the kit's extra DRC rules out, as
the run noted; density and the inside of the SRAM macros were not checked either. A first release run, on the build of
signoff-3 (commit 180a9ad), had also ended ``SIGNOFF PASS`` with 30 checks passed.

Clean rebuild against README
============================

``make signoff`` in the same clone exited 0. Its sign-off ended as follows, with the record check comparing against
signoff-3::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  crossings    6 of 6 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  macros       15 of 15 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   19 of 19 items passed, 303 s
    PASS  corners      12 of 12 items passed, 306 s
    PASS  slack        39 of 39 items passed, 306 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  clocks       16 of 16 items passed, 587 s
    PASS  constrained  19 of 19 items passed, 587 s
    PASS  exceptions   3 of 3 items passed, 587 s
    PASS  sdc          21 of 21 items passed, 587 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 693 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1051 s
    PASS  lvs          12 of 12 items passed, 1142 s
    PASS  rtl          7 of 7 items passed, 1211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures of the clean rebuild against README at the release commit
   :header-rows: 1

   * - Figure
     - README (signoff-3)
     - Clean rebuild
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow (ns)
     - +0.712
     - +0.712
   * - hold slack, fast (ns)
     - +0.034
     - +0.034
   * - power (mW)
     - 124.2
     - 124.2
   * - synthesized cells
     - 89,263
     - 89,263
   * - die area (um2)
     - 4,372,820
     - 4.3728e+06 (the run prints five digits)
   * - lane cycles per dump
     - 1,536
     - 1,536
   * - carrier latency (cycles)
     - 18
     - 18

The own report of the rebuilt layout (``make report-final``, which ``make signoff`` ran last) gave the same worst
paths, clock arrivals, SRAM read slacks and register-file figures as signoff-3, to the picosecond::

    clock clk_core registers 13753 insertion min 1.739 mean 1.836 max 1.975 skew 0.236
    clock clk_fabric registers 100 insertion min 0.354 mean 0.360 max 0.368 skew 0.013
    regfile area_um2 245698.8
    regfile R0    3.327  u_loop_state.g_entry[23].value[2]$_DFF_PP0_/Q -> u_input.residual[2]$_DFFE_PP_/D
    regfile R1    3.856  u_loop_state.g_entry[24].value[35]$_DFF_PP0_/Q -> u_loop_filter.s1_state[35]$_DFFE_PP_/D
    regfile R2    3.562  u_loop_state.g_entry[16].value[75]$_DFF_PP0_/Q -> u_unwrap_unit.step_start_count[11]$_DFF_P_/D
    regfile R3    4.642  u_loop_state.g_entry[28].value[51]$_DFF_PP0_/Q -> u_loop_state.capture_data[51]$_DFFE_PP0P_/D
    fabric    8.478  ahb_hready -> u_ahb.request_addr[5]$_DFFE_PP0P_/D
    crossing_core_to_fabric    5.906  u_bridge.response_error$_DFFE_PP_/Q -> u_ahb.ahb_hrdata[18]$_DFFE_PP0P_/D
    crossing_fabric_to_core    6.429  u_bridge.payload_wdata[1]$_DFFE_PP_/Q -> u_bridge.reg_wdata[1]$_DFFE_PP_/D
    worst_setup    0.711  u_input.lane_cosine[2]$_DFFE_PP_/Q -> g_lane[0].u_lane.u_rotator.q_cosine[28]$_DFF_P_/D
    clock clk_core registers 13753 insertion min 0.737 mean 0.810 max 0.893 skew 0.156
    clock clk_fabric registers 100 insertion min 0.167 mean 0.175 max 0.186 skew 0.018
    regfile area_um2 245698.8
    regfile R0    0.407  u_loop_state.g_entry[20].value[13]$_DFF_PP0_/Q -> u_input.residual[13]$_DFFE_PP_/D
    regfile R1    0.321  u_loop_state.g_entry[19].value[32]$_DFF_PP0_/Q -> u_loop_filter.s1_state[32]$_DFFE_PP_/D
    regfile R2    0.360  u_loop_state.g_entry[25].value[67]$_DFF_PP0_/Q -> u_unwrap_unit.step_start_count[3]$_DFF_P_/D
    regfile R3    0.162  u_loop_state.g_entry[13].value[79]$_DFF_PP0_/Q -> u_loop_state.capture_data[79]$_DFFE_PP0P_/D
    fabric    0.143  ahb_hwdata[13] -> u_bridge.payload_wdata[13]$_DFFE_PP_/D
    worst_hold    0.034  u_aiding.g_entry[23].carrier[7]$_DFF_PP0_/Q -> u_aiding.g_entry[4].carrier[10]$_DFF_PP0_/SCD

Views
=====

The views as the release build made them (``make views`` and ``make gds`` inside ``make signoff``). Checksums are the
first 16 hex digits of SHA-256. The build of signoff-3 gave the same files, the GDS aside, which then still carried
write times.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - SHA-256
   * - Layout
     - ``final.gds``
     - 138,004,106
     - ``e2da696abc313caf``
   * - Abstract
     - ``cpt.lef``
     - 224,271
     - ``bb91d97e490678b5``
   * - Timing model, slow
     - ``cpt_slow.lib``
     - 1,422,686
     - ``e105c5953d41df71``
   * - Timing model, fast
     - ``cpt_fast.lib``
     - 1,461,071
     - ``cd6fc3990879abd2``
   * - Netlist
     - ``cpt.v``
     - 19,444,109
     - ``b46e1ce5d74035b4``
   * - Parasitics
     - ``cpt.spef``
     - 170,007,593
     - ``cab06bff75f6a402``
   * - Constraints, func
     - ``cpt_func.sdc``
     - 7,833
     - ``b3159fda10db6812``
   * - Constraints, shift
     - ``cpt_shift.sdc``
     - 5,417
     - ``32dde3739289b141``

Hand-off checks
===============

``make check-handoff`` read each hand-off SDC in a fresh OpenSTA session per mode and corner, with the netlist, the
SPEF and one corner's Liberty. No session gave a warning or an error, and every worst slack equals the flow's final
timing::

    PASS func: plain SDC
    PASS func slow: timer session without warnings or errors
    PASS func slow setup: slack as the flow's: 0.7842 ns against 0.784 ns
    PASS func slow hold: slack as the flow's: 0.0936 ns against 0.094 ns
    PASS func fast: timer session without warnings or errors
    PASS func fast setup: slack as the flow's: 2.2725 ns against 2.272 ns
    PASS func fast hold: slack as the flow's: 0.0829 ns against 0.083 ns
    PASS shift: plain SDC
    PASS shift slow: timer session without warnings or errors
    PASS shift slow setup: slack as the flow's: 5.9232 ns against 5.923 ns
    PASS shift slow hold: slack as the flow's: 0.0936 ns against 0.094 ns
    PASS shift fast: timer session without warnings or errors
    PASS shift fast setup: slack as the flow's: 6.9276 ns against 6.928 ns
    PASS shift fast hold: slack as the flow's: 0.0829 ns against 0.083 ns
    HANDOFF PASS: 0 failed

``make check-abstract`` passed every item (ABSTRACT PASS): the abstract's pins, directions and uses equal the
netlist's ports, every signal pin lies on its planned edge and layer, the supply pins are on TopMetal1, the
obstructions cover Metal1 to TopMetal1 with the pins open, nothing is on TopMetal2, the keep-out lies outside the
OVERLAP shape, and the size equals the GDS's boundary.

Timing models against flat timing
=================================

``make compare-models`` on the released layout: each model's port timing against flat timing of the routed netlist
with ``cpt.spef``, without and with the 5% derates. Setup and hold follow flat timing with the derates, and
clock-to-output and insertion delay follow it without them, as doc/integration.rst describes.

.. list-table:: Model against flat timing (ns)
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
     - 0.671
     - 0.515
     - 0.672
     - 0.216
     - 0.147
     - 0.215
   * - ``corr_valid``
     - hold
     - 0.546
     - 0.430
     - 0.545
     - 0.281
     - 0.230
     - 0.281
   * - ``corr_data[0]``
     - setup
     - -0.829
     - -0.914
     - -0.829
     - -0.411
     - -0.450
     - -0.411
   * - ``corr_data[0]``
     - hold
     - 1.106
     - 1.022
     - 1.106
     - 0.526
     - 0.487
     - 0.526
   * - ``corr_data[*]``
     - setup
     - -0.651
     - -0.745
     - -0.651
     - -0.337
     - -0.379
     - -0.337
   * - ``corr_data[*]``
     - hold
     - 1.116
     - 1.032
     - 1.116
     - 0.530
     - 0.491
     - 0.530
   * - ``corr_ready``
     - clock to output, latest
     - 3.113
     - 3.111
     - 3.267
     - 1.329
     - 1.328
     - 1.395
   * - ``corr_ready``
     - clock to output, earliest
     - 2.967
     - 2.966
     - 2.818
     - 1.269
     - 1.269
     - 1.205
   * - ``car_ready``
     - setup
     - 1.219
     - 1.037
     - 1.220
     - 0.457
     - 0.377
     - 0.457
   * - ``car_ready``
     - hold
     - 0.707
     - 0.601
     - 0.707
     - 0.350
     - 0.303
     - 0.350
   * - ``car_valid``
     - clock to output, latest
     - 2.964
     - 2.963
     - 3.111
     - 1.269
     - 1.268
     - 1.332
   * - ``car_valid``
     - clock to output, earliest
     - 2.844
     - 2.844
     - 2.702
     - 1.218
     - 1.218
     - 1.158
   * - ``car_data[*]``
     - clock to output, latest
     - 3.179
     - 3.178
     - 3.337
     - 1.352
     - 1.352
     - 1.419
   * - ``car_data[*]``
     - clock to output, earliest
     - 2.534
     - 2.534
     - 2.407
     - 1.095
     - 1.095
     - 1.041
   * - ``dir_valid``
     - setup
     - -0.815
     - -0.911
     - -0.815
     - -0.389
     - -0.431
     - -0.389
   * - ``dir_valid``
     - hold
     - 1.128
     - 1.034
     - 1.128
     - 0.521
     - 0.479
     - 0.521
   * - ``dir_data[*]``
     - setup
     - -0.440
     - -0.543
     - -0.440
     - -0.252
     - -0.297
     - -0.252
   * - ``dir_data[*]``
     - hold
     - 1.128
     - 1.036
     - 1.128
     - 0.518
     - 0.477
     - 0.518
   * - ``dir_ready``
     - clock to output, latest
     - 2.210
     - 2.209
     - 2.319
     - 0.987
     - 0.986
     - 1.035
   * - ``dir_ready``
     - clock to output, earliest
     - 2.200
     - 2.200
     - 2.090
     - 0.982
     - 0.982
     - 0.933
   * - ``dl_ready``
     - setup
     - 0.522
     - 0.359
     - 0.521
     - 0.183
     - 0.113
     - 0.183
   * - ``dl_ready``
     - hold
     - 1.170
     - 1.078
     - 1.170
     - 0.527
     - 0.486
     - 0.527
   * - ``dl_valid``
     - clock to output, latest
     - 2.271
     - 2.270
     - 2.384
     - 0.984
     - 0.983
     - 1.032
   * - ``dl_valid``
     - clock to output, earliest
     - 2.246
     - 2.246
     - 2.134
     - 0.972
     - 0.972
     - 0.923
   * - ``dl_data[*]``
     - clock to output, latest
     - 2.687
     - 2.686
     - 2.820
     - 1.131
     - 1.130
     - 1.187
   * - ``dl_data[*]``
     - clock to output, earliest
     - 2.192
     - 2.192
     - 2.082
     - 0.950
     - 0.950
     - 0.903
   * - ``ahb_hsel``
     - setup
     - 1.781
     - 1.685
     - 1.781
     - 0.737
     - 0.696
     - 0.737
   * - ``ahb_hsel``
     - hold
     - -0.342
     - -0.376
     - -0.342
     - -0.124
     - -0.139
     - -0.124
   * - ``ahb_hwdata[*]``
     - setup
     - 0.667
     - 0.624
     - 0.667
     - 0.251
     - 0.233
     - 0.251
   * - ``ahb_hwdata[*]``
     - hold
     - -0.237
     - -0.274
     - -0.244
     - -0.080
     - -0.094
     - -0.082
   * - ``ahb_hreadyout``
     - clock to output, latest
     - 0.899
     - 0.899
     - 0.944
     - 0.388
     - 0.388
     - 0.407
   * - ``ahb_hreadyout``
     - clock to output, earliest
     - 0.877
     - 0.877
     - 0.833
     - 0.379
     - 0.379
     - 0.360
   * - ``ahb_hrdata[*]``
     - clock to output, latest
     - 1.235
     - 1.235
     - 1.296
     - 0.519
     - 0.519
     - 0.545
   * - ``ahb_hrdata[*]``
     - clock to output, earliest
     - 0.927
     - 0.927
     - 0.881
     - 0.399
     - 0.399
     - 0.379
   * - ``scan_in[0]`` (shift)
     - setup
     -
     - 0.921
     - 1.087
     -
     - 0.279
     - 0.351
   * - ``scan_in[0]`` (shift)
     - hold
     -
     - -0.776
     - -0.612
     -
     - -0.221
     - -0.150
   * - ``scan_out[0]`` (shift)
     - clock to output, latest
     - 3.319
     - 3.316
     - 3.482
     - 1.470
     - 1.469
     - 1.543
   * - ``scan_out[0]`` (shift)
     - clock to output, earliest
     - 3.205
     - 3.205
     - 3.045
     - 1.420
     - 1.420
     - 1.349
   * - ``clk_core``
     - insertion delay, least
     - 0.425
     - 0.425
     - 0.403
     - 0.198
     - 0.199
     - 0.189
   * - ``clk_core``
     - insertion delay, most
     - 1.694
     - 1.694
     - 1.779
     - 0.751
     - 0.751
     - 0.788
   * - ``clk_fabric``
     - insertion delay, least
     - 0.273
     - 0.273
     - 0.260
     - 0.129
     - 0.129
     - 0.122
   * - ``clk_fabric``
     - insertion delay, most
     - 0.281
     - 0.281
     - 0.295
     - 0.133
     - 0.133
     - 0.140
