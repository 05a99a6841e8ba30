==========
signoff-18
==========

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit aa31c0e (signoff-17's build with the scan
stitcher's fix), beside the folder of the specification's locked files, with empty build and home folders, from 10:34
to 11:50 on 2026-12-25. It was stopped once the speed grade's whole sign-off had ended, before the 130.944 MHz one,
because that sign-off had failed on a fault of the layout. Its figures are not the release's; signoff-19 is.

The speed grade's sign-off ended::

    FAIL  electrical   18 of 19 items passed, 607 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    PASS  crossings    6 of 6 items passed, 291 s
    PASS  drc          3 of 3 items passed, 2600 s
    SIGNOFF FAIL cpt147 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The crossings check that failed in signoff-17 passed: chain 15 ends on ``u_fabric_reset.second``. The new fault:

.. list-table:: Loads of the ``rst_core_n`` net
   :header-rows: 1

   * - Database
     - Loads
   * - ``build/flow/cts/cts.odb``
     - one slew buffer, ``load_slew24634``; the reset synchronizer's first stage behind a chain of slew buffers
   * - ``build/flow/route/route.odb``
     - ``load_slew24634`` and ``u_core_reset.first`` (``RESET_B``)

The route stage's setup repair ("Removed 287 buffers") took out the buffers between the port and the first stage,
which left that flop's reset pin on the port's own net beside the port's buffer. The tree stage already gives such a
port a buffer after its repairs; commit c69ea9d makes that a proc and calls it in the route stage as well. A net flag
that keeps the port's net as it is was tried first on the working copy and did not hold: the repair that removed the
buffers left the net that carries the port without the flag. With the proc, the working copy's rebuild gave
``rst_core_n`` a buffer of its own after the route stage's repairs.

Every other step that ran passed. The sign-off's figures at 147.312 MHz: setup +0.238 ns, hold +0.0693 ns, 90,300
synthesized cells, workload power 124.55 mW; ``check-handoff`` passed with every figure within 1 ps of the flow's
(0.2465 against 0.246 ns at slow), so the two items that signoff-17 put in ``signoff/pending`` were not needed on this
layout; the register-by-register proof passed and its bad input was found at ``u_loop_filter.w0_data[78]``.
