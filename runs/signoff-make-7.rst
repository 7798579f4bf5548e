``make signoff`` at the head, from a clean clone (run 7)
=========================================================

``make signoff`` gained the proof of a surviving mutant (``make mutant-proofs``)
after release 1.5's release run. This run shows that the command as the README
gives it passes as it stands. From a clean clone of ``34070d1`` with an empty
build folder and the lock copied beside it, we ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-900``, on 15
cores. Other jobs ran beside it once the layouts were built (``make
ghz-repeat``, a slack run and a power-only run of sign-off and the router's
timing sessions below), which is why it took longer than release 1.5's first
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.5's run (``f7c59b1``)
     - This run (``34070d1``)
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - exit 0, 5,447 s
     - exit 0, 9,897 s (layouts of every release in about 44 minutes)
   * - ``make handoff``
     - 42 files, 12 s
     - 42 files, 30 s
   * - ``make handoff-900``
     - 42 files, 15 s
     - 42 files, 47 s

Lines from the run (``excerpts/signoff-make-7-own-checks.txt`` and one excerpt
for each sign-off run)::

   rebuilt: PASS 6 layouts
   rebuilt: PASS release 1.3's 6 layouts
   rebuilt: PASS release 1.4's 3 layouts
   SIGNOFF PASS svot_partition-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS svot_cluster-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS svot_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS svot_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   eco2_targets: PASS, 31 targets met
   grade targets: PASS 44
   PASS mutant-proof-model-bad: a gate with two register blocks is refused
   PASS mutant-proof-setup-bad: counterexample without the credit limit, as expected
   PASS mutant-proof-setup-reach: setup_load rises after a reset, as expected
   PASS mutant-proof-setup: result_valid_stuck_1 equal to ray setup from reset

- Releases 1.1 to 1.4 came out byte for byte as their hand-off manifests, and
  every configuration gave SIGNOFF PASS with the release bars.
- Every own check of both grades passed, each bad input and bad monitor failed
  for its stated reason, release 1.4's 31 targets and the 1 GHz grade's 44
  were met, and ``make mutant-proofs`` passed inside the run with its three bad
  inputs refused.
- Every figure on the four runs' ``figures`` lines equals that of release 1.5's
  run, coverage and mutants included.

Hand-offs
---------

Both hand-offs' SHA-256 sums (``excerpts/signoff-make-7-handoff.txt``,
``excerpts/signoff-make-7-handoff-900.txt``) equal release 1.5's
(``excerpts/release-1.5-handoff.txt``, ``excerpts/release-1.5-handoff-900.txt``)
in 41 of 42 files each. The top's SPEF differs in both. Compared with the
hand-off files of run release-1.5-rerun without their ``*DATE`` line, the two
SPEF files are equal, so the date line, which holds the time of extraction, is
the only difference.

Release 1.5's manifest
----------------------

With the grade's six layout files (DEF, database and GDS of both levels) equal
to release 1.5's hand-off, ``make manifest-1-5`` wrote
``flow/released_layouts_1_5.sha256`` from this build. ``make check-rebuilt-1-5``
passes on it. On a scratch folder with the partition's DEF changed by one
comment line and the other five files as links to this build's, it fails on
that file alone (``excerpts/signoff-make-7-manifest.txt``). From ``1403aee``
on, ``make signoff`` runs the check after release 1.4's, and ``make
check-bad-inputs-ghz`` runs it on a folder of placeholder files
(``tests/cases/released_layouts_bad``), where it must fail. This run did not
include that step, since it was made on ``34070d1``.

Figures measured again
----------------------

On this build, after the run, with the targets of commits ``1403aee`` (``make
release-figures``, ``make manifest-1-5``, ``make check-rebuilt-1-5``) and
``0a5c53b`` (``make doc-pictures``):

- ``make ghz-repeat`` (started once the layouts were built, beside the
  sign-off runs): ``ghz repeat: PASS, 12 files and two parasitics files the
  same`` in 799 s (``excerpts/signoff-make-7-ghz-repeat.txt``).
- ``make release-figures`` (299 s; ``excerpts/signoff-make-7-release-figures.txt``):
  shift setup at SS +5,202.1 ps in ``svot_partition_1ghz`` and +5,166.7 ps in
  ``svot_partition-spares``; sign-off's utilization 55.81% for release 1.3's
  partition and 56.08% for release 1.5's; 437 pins on both tops' abstracts and
  288 on both partitions' (two of them supplies), sizes as the floorplan; the
  top's own cells at the workload 6.056 mW in release 1.3 (a power-only
  sign-off run, 188.26 mW in all), 6.056 mW in release 1.4 and 6.773 mW in
  release 1.5.
- ``make doc-pictures``: the layout pictures of both grades' tops and of the
  1 GHz spine came out byte for byte as committed; release 1.3's partition and
  the IR maps of both grades' tops were written to ``doc/images``
  (``doc/images/README.rst``).

Run timer-cells-2 read the router's endpoints of release 1.1's top on this
build.
