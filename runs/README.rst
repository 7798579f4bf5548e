Runs
====

We keep one row per run in ``runs.csv`` and a short record of each run that
decided something. Figures are at SS with 5% derate and 33 ps setup
uncertainty unless a record says otherwise. Placement figures use ideal
clocks, so hold is read only after the clock tree.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

Records
-------

- ``first-synthesis.rst``: cell counts at the first synthesis and the
  value of ``CHILDREN_PER_STEP``.
- ``bench-1.rst``: the first passing testbench runs and the workload's
  record rate.
- ``rtl-freeze.rst``: the frozen RTL, its cell areas and both outlines.
- ``partition-place-1.rst``, ``partition-cts-1.rst``: the partition placed
  and clocked.
- ``partition-route-1.rst`` to ``partition-route-3.rst``: routing of the
  partition, from the SRAM pin violations to a clean route and ECO.
- ``partition-signoff-1.rst`` to ``partition-signoff-3.rst``: whole sign-off
  runs of the partition.
- ``cluster-place-1.rst``, ``cluster-cts-1.rst``, ``cluster-route-1.rst``:
  the top placed, clocked by its designed trunk and H-tree, and routed.
- ``cluster-spine-1.rst``: M4 and M6 tracks across the spine (design review
  R10).
- ``cluster-slack-1.rst``: sign-off slack of the first routed top.
- ``cluster-signoff-1.rst``: the first whole sign-off run of the top.
- ``cluster-spine-2.rst``: the wires at the busiest spine cut, and the
  count with the top's scan chains.
- ``cluster-signoff-2.rst``: whole sign-off runs 2 and 3 of the top.
- ``cluster-spine-3.rst``: the spine after the event sums, hop fences and
  the second stitch of the top's chains.
- ``signoff-make-1.rst``: the first ``make signoff`` from a clean checkout,
  both levels and the own checks.
- ``signoff-make-2.rst``: ``make signoff`` on a replaced machine; the slew
  miss closed, and where the top's hold cells go.
- ``signoff-make-3.rst``: the top with hold repaired only where missed,
  power over the steady window, and the input-port hold miss at FF.
- ``signoff-make-4.rst``: the run that signed the design off at both
  levels, with the hand-off views; ``excerpts/`` holds its sign-off lines.
- ``sampled-checks-1.rst``: DRC and mutants with seeds 1 to 4 at both
  levels, and the bench changes that kill the survivors.
- ``cluster-scan-1.rst``: balanced scan chains at the top, tried and not
  adopted, with the trial's patch.
- ``cluster-scan-2.rst``: the top's chains stitched again on the clock
  tree by leaf, with lockup latches, balanced; six builds to a clean route,
  and the partition scan inputs that the rtl check compares.
- ``signoff-make-5.rst``: the run against the lock with the outlines and
  the ten-rays goal, power and IR at the corner of each level's larger
  drop.
- ``release-1.0.rst``: the release run with the release bars, its figures
  against the targets, the hand-off set and what the release leaves out.
- ``cluster-extraction-1.rst``: the top's route and ECO on sign-off's
  extraction, port budgets read after the wires, and the router's timing
  beside sign-off's.
- ``cluster-clock-route-1.rst``: the designed clock nets routed first and
  kept, lockup latches only where a hop misses hold, and hold repaired only
  where it misses, with the figures against release 1.0.
- ``signoff-make-6.rst``: the record run of release 1.1's flow.
- ``release-1.1.rst``: release 1.1, its figures against release 1.0's, the
  router's timing beside sign-off's and what the release leaves out.
- ``eco-1-1.rst``, ``eco-1-2.rst``: release 1.2's functional ECO on release
  1.1's routed top, its failed trials and its layout.
- ``release-1.2.rst``: release 1.2, the three configurations' verdicts, the
  ECO against release 1.1 and the hand-off.
- ``spares-1-1.rst``, ``spares-1-2.rst``: release 1.3's spares stage, its
  failed trials and its layouts at both levels.
- ``spares-1-3.rst``: the metal-only trial on one group at each level.
- ``release-1.3.rst``: release 1.3, the five configurations' verdicts, release 1.2
  against 1.3 and the hand-off.
- ``eco-2-1.rst``, ``eco-2-2.rst``: release 1.4's metal-only ECO with spare cells,
  the first mapping at global route and the reviewed stage with its sign-off.
- ``release-1.4.rst``: release 1.4, its configurations' verdicts, release 1.3 against
  1.4 and the hand-off.
- ``ghz-bench-1.rst``: release 1.4's bench at 1.0 ns for the 1 GHz grade, and the
  ``access_error`` run that its monitor failed.
- ``ghz-layout-1.rst``: both levels of the 1 GHz grade laid out, with the top's tries.
- ``ghz-bench-2.rst``: the bench's APB monitor corrected, its runs at 0.95 to 1.2 ns,
  the broken designs and bad monitors it fails, and sign-off's coverage and mutants at
  1.0 ns.
- ``release-1.5.rst``: release 1.5, the 1 GHz grade, with both grades' verdicts, the
  900 MHz grade against the 1 GHz grade and the hand-off.
- ``release-1.5-rerun.rst``: release 1.5's release run repeated on a replaced machine.
- ``mutant-proof-1.rst``: the proof that the surviving mutant ``result_valid_stuck_1``
  of ray setup equals the RTL from reset behind the ray queue's credit limit.
- ``timer-cells-1.rst``: the router's timer and sign-off on AO and OA cells whose
  inputs share one net, traced to the Liberty tables on both grades.
- ``signoff-make-7.rst``: ``make signoff`` with the release bars from a clean clone of
  ``34070d1``, the mutant proof included, both hand-offs against release 1.5's,
  release 1.5's layout manifest and the figures measured again on its build.
- ``timer-cells-2.rst``: release 1.1's top endpoints that the router reads far worse
  than sign-off, read again with tied inputs timed one at a time.
- ``release-1.6-layout-1.rst``: both grades laid out anew on release 1.6's repaired RTL,
  with each try of the tops, the spare groups moved or spread, and ``scan_en``'s shift
  timing.
- ``release-1.6.rst``: release 1.6's release run, both grades' verdicts and figures, the
  own checks and the hand-offs.
