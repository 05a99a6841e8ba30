=======
route-6
=======

The first layout of the clock-gated RTL (commit 45d59aa: 14 unit gates and 8 SRAM read gates), built by the flow as
release 1.0 left it: no hold stage, no spares or revision ties, gates placed by the placer, chains by location. The
whole sign-off then ran on it once (``signoff run signoff/cpt.toml -j 8 --out build/signoff-trial``, 18 minutes), to
find what the gating breaks before the flow changes came in.

The tree builder at first stopped on this RTL: the register-file entry, aiding-entry and phase-buffer beat gates stood
behind their unit gates, and the builder builds no tree for a gate behind another gate. With those 120 gates moved to
the root net in a scratch session the tree was built (latency 1.60 to 1.75 ns, skew 0.153 ns at the slow corner), and
with the tree built but not balanced behind the gates the skew was 1.55 ns. The RTL was changed so that the finer
gates sit on the free clock beside their unit gate (doc/plan.rst, "Clock gating").

Sign-off
========

Every check passed except ``record``, whose figures had moved from release 1.0's:

::

    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  record       16 of 19 items passed
            fail power_mw: 109.73, recorded as 124.2 (within 2.48)
            fail setup_slack_ns: 0.89517, recorded as 0.71164 (within 0.153)
    SIGNOFF FAIL cpt (not signed off): 29 passed; failed: record

Setup was +0.895 ns at the slow corner and hold +0.043 ns at the fast corner, under the 0.05 ns that the block keeps,
which the flow's hold stage (route-4) was made for. The workload's power fell from 124.2 to 109.7 mW.

Power windows and gating
========================

.. list-table:: Power of the power check's windows on this layout (mW, typical corner)
   :header-rows: 1

   * - Window
     - Macros
     - Flip-flops
     - Clock tree
     - Combinational
     - Total
   * - dumps (``test=workload``, 5,385.3 to 34,783.9 ns)
     - 66.17
     - 46.10
     - 14.07
     - 22.26
     - 148.61
   * - between dumps (``test=power``, 27,300 to 34,300 ns)
     - 0.70
     - 2.40
     - 3.87
     - 0.01
     - 6.98

The clock tree's 3.87 mW between dumps is made of 3.59 mW in tree cells and 0.28 mW in the 142 gates; the plan's
estimate was about 2 mW. The free-running flip-flops were 216 in the input sequencer (1.22 mW), 134 in the bridge
(0.58 mW), 71 in the aiding table's port stage (0.40 mW) and 47 in the AHB slave (0.10 mW). ``make gating`` passed: all
22 gates were closed in the window in the sign-off's activity and in the netlist simulation, and each opened after it
(the waveform read gates only for the run's waveform frames, which fall outside the next dump).
