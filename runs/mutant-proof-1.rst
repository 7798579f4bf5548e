Surviving mutant proof 1: result_valid stuck at 1 in ray setup
==============================================================

Sign-off's default mutant draw leaves ``result_valid_stuck_1`` alive in every
release. The mutant ties ``result_valid`` to 1 in two places of
``rtl/ray_setup.sv``: the write of the result register into its assembly field,
and the condition that sets ``assembly_full`` with ``result_last``. The bench
cannot kill it, and we expected none to, because the mutant is equal to the RTL
wherever the partition reads ray setup's outputs. This run proves that for the
unit, from reset, behind the ray queue's credit limit.

Equivalence checker
-------------------

The first attempt was the equivalence checker, as for the other survivors
(``make mutant-equiv-setup``, unit ``ray_setup_bounded_queue``, reset mode with
four reset cycles, ``scan_mode`` held low, 900 s budget, 4 threads). It ended
with no answer, exit 2, after 706 s, with 9,174 compare points undecided and no
relation found between the two designs' registers. The log lines are in
``tools/README.rst`` (Log excerpts). Note that its job compares every output in
every cycle, which is more than the partition needs: ``setup_body`` is read only
with ``setup_load``.

Model checking
--------------

``make mutant-proofs`` (``flow/mutant_proof.mk``) builds a miter of the unit and
its mutant, each behind the credit limit (``tests/cases/ray_setup_mutant_miter.sv``),
and proves it with Yosys and ABC:

- Both copies get the same inputs, start from one common state with every
  register at zero, and take ``rst_n`` and every other input free in every
  cycle. ``scan_mode`` is held low.
- From the first reset on, the claim is that ``ray_valid``, ``ray_taken``,
  ``issue_hold``, ``setup_load`` and ``setup_slot`` agree in every cycle, and
  ``setup_body`` and ``setup_signs`` in every cycle with ``setup_load``.
- The claim is not inductive alone, so the one assertion conjoins it with
  invariants over both copies and a few registers that only observe the
  original: the control state is equal, the credit count follows the queue,
  every field written by a valid result since the last reset holds the same
  value in both copies, and a ray issues all six fields before its last result
  sets ``assembly_full``. The last holds because the credit limit keeps the
  queue head, and so its signs, fixed while its sequence runs, so a stale
  result written after a reset never reaches ``pending_box``.
- Clock gates are taken as register enables in both copies
  (``scripts/gate_to_enable.py``, nine gates in ray setup).
- ABC merges the registers that the copies share (``scorr -F 8``, 3,045 to
  1,593 latches) and proves the assertion by PDR.

Two variants must fail, so that a proof of a vacuous or unreachable claim
would show:

- Without the credit limit (``mutant-proof-setup-bad``), a ray queue overrun
  shows the mutant at the outputs: counterexample in frame 5.
- With ``REACH_CHECK`` (``mutant-proof-setup-reach``), the assertion also
  claims that ``setup_load`` never rises after a reset, which is false:
  counterexample in frame 15. So the proof covers cycles in which a ray is set
  up after a reset.

``mutant-proof-model-bad`` gives the gate model a copy of ray setup in which
one gate drives two register blocks, which it must refuse.

Results
-------

Run on the files of commit ``9a83c05`` with ``make -j 3 mutant-proofs``, 557 s in all
(15 cores, other jobs beside it)::

   miter: i/o =  173/    1  lat = 3045  and =  33573  lev = 60
   miter: i/o =  173/    1  lat = 1593  and =  13965  lev = 54
   Verification of invariant with 13989 clauses was successful.  Time =     0.41 sec
   Property proved.  Time =   398.48 sec
   Status = 1  Frames = 31   Cex is not defined.
   Status = 0  Frames = 4   CEX: Po =   0  Frame =   5  FF = 1739  PI = 173 ...
   Status = 0  Frames = 12   CEX: Po =   0  Frame =  15  FF = 1593  PI = 173 ...

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``mutant-proof-setup``
     - proved (PDR, 31 frames)
     - 9.3 min (scorr 2.5 min, PDR 398 s)
   * - ``mutant-proof-setup-bad``
     - counterexample, frame 5, as required
     - 2.1 min
   * - ``mutant-proof-setup-reach``
     - counterexample, frame 15, as required
     - 2.5 min
   * - ``mutant-proof-model-bad``
     - refused, as required
     - under 1 s
   * - ``mutant-equiv-setup`` (equivalence checker)
     - no answer, exit 2
     - 706 s

Two earlier runs of the same miter, before its comments were shortened, proved it
in 374 and 402 s of PDR, and a CI trial of ``9a83c05`` proved it in 442 s of PDR beside
the other CI jobs (CI 10 of 10 passed in 711 s). ``make mutant-proofs`` runs in ``make signoff`` after the own
checks and in CI, and each target fails on a counterexample, a time-out (PDR
stops at 1,200 s) or a log without the expected line.

Limits
------

- The copies start from one all-zero state, not from the reset sequence of the
  netlist. Every register that the claim depends on is reset, and the claim
  starts at the first reset, but a state that no reset reaches is not excluded
  by the proof.
- ``scan_mode`` is held low. In shift the unit's outputs are not used.
- Clock gates are modelled as enables, the same in both copies. The gate cell
  itself is not in the proof.
- The credit limit is the wrapper's model of the partition's sender, which
  holds one credit per queue entry. It is not proved at the top.
- The proof is of the unit. That the partition reads ``setup_body`` and
  ``setup_signs`` only with ``setup_load`` is argued from
  ``rtl/step_control.sv``, not proved: ``body_data`` takes ``setup_body`` only
  when ``body_load`` is set without ``body_enable``, that is with
  ``setup_load``, ``root_entry`` is written under the same condition, and
  ``enter_signs`` is read by the ray state store only with ``enter_valid``,
  which is ``setup_load`` one cycle later.

Sign-off's mutant figures stay as they are (29 of 30 and 18 of 20 at the top).
The survivor is explained, not removed.
