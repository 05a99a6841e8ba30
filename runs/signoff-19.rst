==========
signoff-19
==========

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit c69ea9d (release 3.1), beside the folder of the
specification's locked files, with empty build and home folders, from 11:37 to 13:15 on 2026-12-25 (98 minutes). A
CI run of the same commit and, from 12:10, the kit's extra rules on its GDS ran beside it. It ended with status 2::

    step signoff-147: status 137
    step check-fill-timing: status 2
    STEP REPORT FAIL: build/steps/memory.tsv: no sample from 1798202168 to 1798202184, against one every 5 s

The speed grade's whole sign-off was stopped by the kernel ("Out of memory: Killed process 7920 (python3)", 9.9 GB
resident) 1,470 s in, with 22 checks passed and none failed; the machine had 47.19 GiB in use. The extra rules and the
sign-off's DRC runs were stopped by hand to free memory, and the 130.944 MHz sign-off then ran in its turn. The memory
sampler missed 16 s while memory ran out, so the step report was not written. 41 of the 43 steps passed.

The speed grade's whole sign-off was then run again alone on the same build, from 13:15::

    signoff run signoff/cpt147.toml -j 8 --record
    PASS  electrical   19 of 19 items passed, 399 s
    PASS  drc          3 of 3 items passed, 2059 s
    figures: ... power_mw=124.54 period_ns=6.7883 setup_slack_ns=0.24758 hold_slack_ns=0.071017 ...
    SIGNOFF PASS cpt147: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

from 13:15 to 13:50, with nothing else running but short reports. IR drop 0.103%, port skew 0.083 ns, shift setup
+5.226 ns. Its ``--record`` rows and those of the 130.944 MHz sign-off are in ``runs/signoff.csv``.

``make check-fill-timing`` failed on one figure in two modes, the project's hold goal with the fill on the clock nets
and none on the data nets::

    FAIL func fast hold, clock nets with fill and data nets without: +0.048 ns, at least +0.050
    FAIL shift fast hold, clock nets with fill and data nets without: +0.048 ns, at least +0.050

Hold with fill on every net is +0.068 ns (and +0.056 ns as the worst path at one corner), and the specification's
limit is 0. The two items stand in ``signoff/pending`` with these figures (commit aec8b8f), and the check run again
on the same build with that file ends ``FILL TIMING PASS: 0 failed``.

Results
=======

The 130.944 MHz sign-off::

    SIGNOFF PASS cpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=90300 ... cell_area_um2=1.7626e+06 wire_length_um=6.4219e+06 power_mw=112.4
    period_ns=7.6368 setup_slack_ns=1.0961 hold_slack_ns=0.071017 ...

with IR drop 0.0915% on VDD and 0.079% on VSS, port skew 0.083 ns, 106,927 placed cells, mutants 27 of 30 (18 of 20 in
control logic, one set aside) and coverage 99.4% of lines and 98.5% of branches. The lines and branches that the locked
testbench leaves include the bridge's refusal (``rtl/cpt_bridge.sv`` line 167), which only the core-reset bench
reaches; the two control mutants that survive are in the bridge, and that bench fails on both
(``tests/cases/bridge_reset_alive_stuck.sed`` and ``bridge_reset_refuse_inverted.sed``).

Every other step passed: lockstep and its cases, the core-reset bench (PASS 12,826 and 12,403) and its three bad
inputs, the reset check, the flow, the fill, the views and their checks (``check-handoff`` within 1 ps on every
figure), the equivalence proof from reset (EQUIVALENT) and its bad input, the register-by-register proof and its bad
input ("difference at register u_loop_filter.w0_data[78], pin data"), the power windows, the gating check and its
cases, the density sweep (lowest window Metal5 28.69%) and its case, ``make grade-paths`` (76 endpoints within 0.3 ns
with fill, worst +0.096 ns), and the reports at both grades.

.. list-table:: Power in the windows, typical corner, mW
   :header-rows: 1

   * - Window
     - 147.312 MHz
     - 130.944 MHz
   * - dumps (``power147-busy``, ``power-busy``)
     - 171.37
     - 152.38
   * - between dumps
     - 7.26
     - 6.49
   * - power frame
     - 26.11
     - 23.25

Register file
=============

``u_loop_state``: 245,615.3 um2 placed. Worst path of each read port, setup at slow on the sign-off's slow parasitics
and hold at fast on its fast parasitics (``build/fill/reports/final-unfilled`` and ``final-unfilled-130``)::

    147.312 MHz, slow, setup
    regfile R0    2.824  u_loop_state.g_entry[7].value[4]$_DFF_PP0_/Q -> u_input.residual[4]$_DFFE_PP_/D
    regfile R1    2.777  u_loop_state.g_entry[24].value[38]$_DFF_PP0_/Q -> u_loop_filter.s1_state[38]$_DFFE_PP_/D
    regfile R2    2.796  u_loop_state.g_entry[3].value[67]$_DFF_PP0_/Q -> u_unwrap_unit.step_start_count[3]$_DFF_P_/D
    regfile R3    3.518  u_loop_state.g_entry[19].value[36]$_DFF_PP0_/Q -> u_loop_state.capture_data[36]$_DFFE_PP0P_/D
    130.944 MHz, slow, setup
    regfile R0    3.672  (the same paths)
    regfile R1    3.626
    regfile R2    3.644
    regfile R3    4.367
    fast, hold (both grades)
    regfile R0    0.489  u_loop_state.g_entry[22].value[11]$_DFF_PP0_/Q -> u_input.residual[11]$_DFFE_PP_/D
    regfile R1    0.279  u_loop_state.g_entry[17].value[22]$_DFF_PP0_/Q -> u_loop_filter.s1_state[22]$_DFFE_PP_/D
    regfile R2    0.436  u_loop_state.g_entry[17].value[73]$_DFF_PP0_/Q -> u_unwrap_unit.step_start_count[9]$_DFF_P_/D
    regfile R3    0.216  u_loop_state.g_entry[13].value[26]$_DFF_PP0_/Q -> u_loop_state.capture_data[26]$_DFFE_PP0P_/D

The speed grade's report read the parasitics that its first sign-off had written before the kernel stopped it
(after its parasitics check had passed); the run again alone wrote the same extraction of the same layout.

Views
=====

SHA-256 sums, first 16 digits: ``final.gds`` ``5c3b7ff1a63ad0de``, ``final.def`` ``abb54a982c4543ad``, ``cpt.lef``
``138e95dfbe5ad571`` (release 2.2's pins, ``make check-pins``: 475 pins and 573 shapes equal), ``cpt_slow.lib``
``54c80eaba071f790``, ``cpt_fast.lib`` ``5a934482502f565d``, ``cpt.v`` ``3efb7e54d5fd5cb8``, ``cpt.spef``
``c83b4141aa4493a5``, ``cpt_func.sdc`` / ``cpt_func_130.sdc`` / ``cpt_shift.sdc`` ``8deef1588e14509c`` /
``8ce2f7740b9c5b7e`` / ``584a03d96fcf38e5``. ``layout-3.1.png`` is ``make fill``'s picture of this layout, and
``spares-3.1.tsv`` its spare inventory (71 clusters, 994 free cells).

Not run
=======

The release runs (``--release``), the kit's density rules and its extra rules on this GDS.
