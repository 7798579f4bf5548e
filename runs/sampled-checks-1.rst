Sampled checks with further seeds
=================================

Sign-off checks DRC on a draw of 10 um windows and draws its mutants from
the RTL; ``--seed N`` draws others. The default draw is what every whole
run uses (``make signoff`` run 4: 36 of the partition's 169 windows, 297 of
the top's 1,485). We ran seeds 1 to 4 at each level on the layouts of
``make signoff`` run 4, which the flow still builds unchanged, each run
with its own output folder. DRC and mutants ran as ``--only drc,mutants``
at the partition. At the top they ran as separate runs, ``--only mutants``
first (mutants read only the RTL and the bench) and ``--only drc`` later.
Window counts come from ``scripts/drc_windows.py`` over the window GDS files
that each run kept, each window placed by the median of its layers' box
centres.

DRC
---

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows each
     - Distinct windows in all
     - Markers judged
   * - ``svot_partition``
     - default, seeds 1 to 4
     - 36
     - 83 of 169
     - 0 in every run
   * - ``svot_cluster``
     - default, seeds 1 to 4
     - 297
     - 749 of 1,485
     - 0 in every run

Every run also passed ``gds/wires`` and ``gds/cells``. The markers of
the rules that stock blocks break too are counted by sign-off and not
judged (14,865 to 16,838 a run at the partition, 398,824 to 411,554 at
the top). The count places each window by its content, and a few windows
of one run fall into one cell of the count (none to one of 36 at the
partition, 4 to 11 of 297 at the top), so both figures are somewhat low.
A top run took 37 to 42 minutes at three threads beside other runs.

Mutants
-------

Each run draws 30 mutants over all modules and 20 more in control logic.
The first runs used the bench of ``make signoff`` run 4. The partition's
runs then read only the ``workload`` and ``random`` runs of the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - All, first
     - Control, first
     - All, again
     - Control, again
   * - Partition, seed 1
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - Partition, seed 2
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - Partition, seed 3
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - Partition, seed 4
     - 26 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - Top, seed 1
     - 28 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
   * - Top, seed 2
     - 29 of 30
     - 16 of 20
     - 30 of 30
     - 16 of 20
   * - Top, seed 3
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 17 of 20
   * - Top, seed 4
     - 27 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20

"Again" is the same seed after the bench changes below, which draw the same
mutants because the draw follows each expression's own text.

What changed to kill them
~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's configuration runs every run of the bench, not only
  ``workload`` and ``random``.
- ``+test=overflow`` and ``+test=extreme`` send every ray through every
  partition in turn by ``partition_mask``. A case that exercises one
  partition's mutant had reached that partition only by chance.
- ``+test=backpressure`` holds ``ivl_ready`` low for 1,000 cycles with
  rays in every partition, then counts the first 256 records by partition
  against the merge shares that the interface now states.
- ``+test=registers`` checks that each partition takes 38 rays with
  ``ivl_ready`` held low, the capacity that the interface now states.
- The extreme suite gains three rays whose root distances sit just below
  a carry of the setup multiplier's partial products, and six far rays
  whose records reach ``t_entry`` of 16 to 32.

``make bench-mutants`` plants nine of these mutants in a copy of the RTL
(``tests/cases/mutants/``) and requires the named run to fail on each.

Survivors and what was found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Killed by the changes above, and seen killed again by sign-off with the
same seed: top seed 1 numbers 9, 30 and 107 (merge hop arbitration of
column 3 and a slab-test compare of partition 7); partition seed 1 number
28, seed 2 number 19 and seed 4 numbers 18 and 19 (a lost ray slot, a
partial-product bit). Top seed 2 number 5, seed 3 number 0
and seed 4 numbers 17 and 29 went the same way (merge arbitration of
columns 1 and 3, a merge-buffer bit of column 0, a lost ray slot of
partition 2).

These change no output. Each is reasoned from the RTL and not proved:

- Partition seed 1, 12: write data bit 49 of a node bank stuck at 1. Bit
  49 lies in the node word's reserved field, and only bits 47 to 0 are
  read.
- Partition seed 1, 106; seed 3, 106; top seed 3, 106: lost resets of
  registers that load from upstream valids reset on the same edge. They
  hold 0 within two cycles, long before the 16-cycle reset ends.
- Partition seed 2, 29: the entry compare after a restart with bit 8 of
  ``t_res`` cleared. Siblings share the midpoint, so a later child's entry
  is never below an earlier one's exit, and the only leaf with entry below
  ``t_res`` is one hit while ``t_res`` is still 0.
- Partition seed 2, 92: rearm and install of one slot in the same cycle,
  which cannot occur (a waiting slot is never in the pipeline).
- Partition seed 3, 3: ``resume_open`` stuck at 1. ``t_res`` reaches the
  end of the ray only through a child whose exit is at or beyond it, and
  every sibling left to test then has its entry at or beyond the end, so
  the entry test already refuses the hit. A model that follows the RTL
  agreed with and without the mutant on 60,000 random rays.
- Partition seed 4, 23 and 99; top seed 4, 100; top seed 2, 106 and 107:
  a state field or bank read enabled more often than needed (power only).
  The extra reads and writes store or return what the original does in
  every cycle that an output uses.
- Top seed 2, 96: a rays-done count reset to 4. The top adds only
  differences of successive counts, so an offset cancels.
- Top seed 3, 7: bit 1 of ``seated_count`` read as 0 in a compare with 8,
  which never changes the compare for the values 0 to 8 that it takes.
- Top seed 4, 16: one assembly-field clock gate of partition 5 on the
  inverted clock. The flop takes the same value half a cycle earlier and
  nothing reads it in between. This is the least certain of the list.

These change outputs only where the interface leaves the behaviour free:

- Top seed 2, 100: the APB handshake synchronizer reset to 0, which lets
  the first ``CTRL`` or ``SNAPSHOT`` write after ``presetn`` complete two
  ``pclk`` cycles sooner.
- Top seed 3, 110: ``apb_prdata`` loaded between transfers, where its
  value is not defined.
- Top seed 3, 9: partition 6's setup holding issue without a full
  pipeline, within the one cycle a new ray that setup may hold.
- Top seed 3, 107: partition 3's assembly held one cycle longer while
  pending is written, a timing change inside setup with no stated rate.
