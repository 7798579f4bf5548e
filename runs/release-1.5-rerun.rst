Release 1.5, release run repeated on a replaced machine
=======================================================

The machine was replaced after release 1.5 was signed off, so we repeated its release
run there: a clean clone of ``f7c59b1`` with an empty build folder and the lock copied
beside it, ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make
handoff-900``. Other jobs ran beside it, which is why it took longer than the first run
(``release-1.5.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - First run
     - This run
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - exit 0, 5,447 s
     - exit 0, 9,408 s
   * - ``make handoff``
     - 42 files, 12 s
     - 42 files, 28 s
   * - ``make handoff-900``
     - 42 files, 15 s
     - 42 files, 38 s

Lines from the run::

   rebuilt: PASS 6 layouts
   rebuilt: PASS release 1.3's 6 layouts
   rebuilt: PASS release 1.4's 3 layouts
   SIGNOFF PASS svot_partition-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS svot_cluster-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS svot_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS svot_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   grade targets: PASS 44

- Releases 1.1 to 1.4 were rebuilt byte for byte against their hand-off manifests, as in
  the first run.
- The top's coverage in ``svot_cluster_1ghz`` is 98.876% of lines (880 of 890) and
  98.058% of branches (303 of 309), with 29 of 30 and 18 of 20 mutants caught, the figures
  of the first run.
- Both hand-offs' manifests equal the first run's SHA-256 sums
  (``excerpts/release-1.5-handoff.txt``, ``excerpts/release-1.5-handoff-900.txt``) in 41
  of 42 files. The top's SPEF differs in both, as before, because its ``*DATE`` line
  holds the time of the run.

Nothing in this run changes a released figure.
