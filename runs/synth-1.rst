=======
synth-1
=======

The first synthesis of the full RTL at the slow corner (1.08 V, 125 C) with the technology and cell LEF, so that wire
loads come from placement estimates and not from the library's wire load model. Registers are kept as written, which
the sign-off's RTL comparison needs.

.. list-table:: Cells by module (commit 7db1b59)
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - cpt_lane (rotator, CORDIC, power and accumulation)
     - 4
     - 36,095
     - 464,911
   * - cpt_loop_state
     - 1
     - 12,060
     - 216,426
   * - cpt_aiding
     - 1
     - 11,242
     - 214,574
   * - cpt_loop_filter
     - 1
     - 10,249
     - 147,126
   * - cpt_phase_buffer
     - 1
     - 4,976
     - 113,945
   * - cpt_input (with cpt_sincos)
     - 1
     - 3,528
     - 56,729
   * - cpt_downlink
     - 1
     - 3,257
     - 55,517
   * - cpt_unwrap
     - 1
     - 2,184
     - 37,913
   * - cpt_records
     - 1
     - 1,125
     - 22,623
   * - cpt_regs, cpt_bridge, cpt_ahb
     - 3
     - 1,471
     - 28,074
   * - cpt_peak
     - 1
     - 387
     - 5,364
   * - wrappers, clock gates, synchronizers
     -
     - 991
     -
   * - whole block, standard cells
     -
     - 88,808
     - 1,395,905

The block measures 88,808 cells against the specification's estimate of about 115,000 and the plan's unit sum of
92,000. LANES stays at four, its maximum, since the sign-off's size bar (1.5 times the planned 230,000) is far away
and the input beat caps it at four. The difference from the estimate is reported as measured; nothing was added.

Units over their estimates: the aiding table (11,242 against 5,000) holds 32 entries of a 64-bit carrier and a fresh
bit plus 32 used-phase values, 2,560 flops in all, and the loop filter (10,249 against 5,000) has the pipelined
16 x 16 gain products and the four-carrier queue. The lanes came in under their estimate (9,024 each against 12,000).
The cell area, 1.40 mm2 against the planned 2.1 mm2, sets the outline at 62% (place-1).
