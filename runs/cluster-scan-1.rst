Balanced scan chains at the top (trial, not adopted)
=====================================================

Chain 8 holds the top's 7,860 ``clk`` flops, while chains 0 to 7 hold
4,984 to 4,992 flops each, so every pattern shifts 7,860 cycles. We tried
to let the top's ``clk`` flops join the partition chains where those pass
each column. The flow changes are kept in ``cluster-scan-1.patch`` (scan
stage, re-stitch after detailed placement, cut count, and a scan shift
check against the placed chain list); they are not in the flow.

What the trial did
------------------

The scan stage followed the ``scan_link`` nets from each ``scan_in``
port to find chains 0 to 7 and gave each ``clk`` chain an equal share of
the top's flops, whole clock-gate runs at a time. After detailed placement
each chain took a band of strips just west of the next column's scan pins,
so that the long link wires stay driven by partition scan outputs.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops before
     - Flops in the trial
   * - 0 to 7
     - 4,984 to 4,992
     - 5,306 or 5,307
   * - 8
     - 7,860
     - 5,306
   * - 9 (``pclk``)
     - 286
     - 286
   * - Shift cycles per pattern
     - 7,860
     - 5,307

The scan shift check passed on all ten chains with each chain matched to
its record, and every spine cut carried ten scan wires, as before.

Why it was not adopted
----------------------

The top's route stage runs a second, full global route after repair. In
the trial it sent ``clock_branch_east_1_out`` up to y = 258 um, 328 um of
wire in place of 66, and columns 2 and 3 were clocked 90 ps late. The
clock tree check failed (skew 125.1 ps at SS against 100 ps, partition
clock pins spread by 90.1 ps against 20 ps), and the mean clock arrival
that the port budgets count from moved from 511 to 561 ps, so top setup
at SS fell from +147.6 to +24.5 ps in sign-off's slack check (hold at FF
+5.9 ps, 6,116 hold cells). The committed flow rebuilt in the same way
reproduces the signed-off layout exactly, so the detour comes from the new
placement. M6 in the spine at x = 360 to 400 um is 93 to 94% used in both
builds and the trunk has no reserved track. A trial route that rerouted
only the repaired nets left overflow, one routing violation and a shorted
extraction.

Open
----

- Protect or pre-route the designed trunk and branch nets in the route
  stage, or fail the stage when they detour, and then take the balanced
  chains.
- Not run on the trial layout: equivalence, crossings, sign-off's clocks
  check, flat timing and a whole sign-off run.
