========================================
paired-1: the register-by-register proof
========================================

Probes of the paired-register proof's bad input on 2026-12-24, and the run of the changed make targets.

Why the bad input ended with no verdict
=======================================

Release 3.0's lock-gate case (``scripts/lock_gate_case.py``: the ``o21ai`` ``u_loop_filter._13862_`` in the data cone
of ``u_loop_filter.w0_data[78]``, ``A1`` and ``B1`` exchanged) ended INCONCLUSIVE: "registers do not pair one to one:
u_loop_filter.w0_data[78]:data differs, with registers that no name pairs". The proof of the unchanged netlist left
60 registers of the reference and 72 of the netlist unpaired: the RTL bits that synthesis dropped, which the wrapper
reads as x, and the 72 spare flops, whose outputs drive nothing. By hand, on signoff-14's proof inputs, in a scratch
folder with the wrapper's job file:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Verdict
   * - proof inputs, the 72 spare flops taken out of the netlist copy, the 60 dropped bits taken out of the
       reference (its 7 registers with such bits split into single-bit cells), single-bit registers of the netlist
       named as the reference names them (``X[0]``)
     - EQUIVALENT, 14,005 registers paired, 0 and 0 unpaired, 0 renamed
   * - the same preparations on the lock-gate case
     - INCONCLUSIVE, "unmatched-registers u_loop_filter.w0_data[78]:data differs, with registers that no name pairs"
   * - the same, without the synthesis hints
     - the same
   * - the same, ``mode: strict`` and ``no_guess: true``
     - the same
   * - the prepared proof inputs with nothing changed but the ``D`` of ``u_downlink.a_beat[1]`` inverted
     - INCONCLUSIVE, "unmatched-registers u_downlink.a_beat[1]:data differs, with registers that no name pairs"
   * - ``unread: spare`` in the job
     - refused: it wants free registers

So the checker, in this mode, names a register whose next state differs and gives no verdict, whether or not every
register pairs; unpaired registers were not the cause. ``tools/equivalence_paired.sh`` now reports that reason as a
difference at the named register (exit 1), and ``make equivalence-paired-case`` passes only when the named register is
the one that the case changed. The preparations above changed no verdict and are not in the wrapper.

Runs
====

On a build of commit 824fd7b's layout (the fill ECO) whose netlist and GDS are byte-equal to signoff-15's (SHA-256
``35155d3db26917df`` and ``a1e60599681a5c14``), with the wrapper of commit 6b14cf6 and the make rule of 823e4b8:

- ``make equivalence-paired``: EQUIVALENT (exit 0).
- ``make equivalence-paired-case``: "equivalence: difference at register u_loop_filter.w0_data[78], pin data" and
  "lock gate case: fails as it must".
- The case rule with a stand-in for the wrapper that names another register (``u_downlink.a_beat[1]``) failed: "a
  difference was found, but not at u_loop_filter.w0_data[78]"; with one that ends with exit 2 it failed: "status 2,
  no difference found".

``make signoff`` runs the case as a step after the proof (``mk/signoff.mk``); it stays outside CI, as the proof does.
