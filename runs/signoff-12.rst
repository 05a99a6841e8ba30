==========
signoff-12
==========

``make signoff SIGNOFF_OPTIONS=--record`` as one command in a fresh clone of commit f980852, which copies the speed
grade's locked limits (``signoff/cpt147.limits.toml``) and changes nothing else, with empty build and home folders,
from 14:35 to 16:18. It shared the machine with the first trial builds of release 3.0 and with the proofs and
simulations of the speed grade's plan. It ended with status 0::

    SIGNOFF PASS cpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS cpt_2_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    67 steps ran in 102.8 minutes of wall time, 0 of them with a non-zero status. The machine's peak was 39.40 GiB in
    use, 96.7 minutes in.

The three whole sign-offs took 25, 32 and 28 minutes in their lane. Every other step passed, every bad input failed
as it must, and ``runs/signoff.csv`` was not changed by the record. The 2.0 and 2.1 GDS and the 2.2 GDS, DEF and
views are byte-equal to their release records (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Record
   * - 2.0 ``final.gds``
     - ``40fde0b434d35206``
     - runs/signoff-8.rst, signoff-9
   * - 2.1 ``final.gds``
     - ``f39211c80061bc31``
     - runs/release-2.1.rst
   * - 2.2 ``final.gds``, ``final.def``
     - ``6c7e8aa460499df1``, ``d59334393d534530``
     - runs/release-2.2.rst
   * - 2.2 ``cpt.lef``, ``cpt_slow.lib``, ``cpt_fast.lib``
     - ``0070afaa7daebe0e``, ``127e65ce5f0769ef``, ``b34cadad35fcd97e``
     - runs/release-2.2.rst
   * - 2.2 ``cpt.v``, ``cpt.spef``, ``cpt_func.sdc``, ``cpt_shift.sdc``
     - ``caca293ccd98e8e7``, ``4d5be2dd07c034cc``, ``73c6774a4a6c6695``, ``c07edd6572b881b8``
     - runs/release-2.2.rst

The lock check was not applicable in this run. The sign-off compares the locked files with the folder that holds the
specification's locked copies beside the checkout, and the clone was made where that folder is not. The lock check
was therefore run again in a clone of the same commit beside it, for each configuration
(``signoff run signoff/cpt.toml --only lock``, and the same for ``cpt_2_1`` and ``cpt_2_2``): each passed, with "0 of
6 locked files are missing or changed", "0 pending rows are not on the locked list" and "0 locked limits files of this
name are not included". Every later clone for a record is made beside that folder.

Releases 2.0, 2.1 and 2.2 are rebuilt and signed off from this commit. From the next commits the repository builds
release 3.0 only. The lock check of a rebuild compares the locked files of its own time, so an older commit, such as
14d3163 for releases 1.0 and 1.1, lacks the files locked after it.
