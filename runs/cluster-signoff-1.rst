Top sign-off, run 1
===================

The first whole sign-off of ``svot_cluster`` (``signoff run
signoff/svot_cluster.toml -j 6 --record``, 31 minutes, of which DRC took
the last 25) ran on the routed top of ``cluster-route-1`` with the partition
of ``partition-signoff-2``, after the trunk nets were renamed apart from their
buffers (the first attempt stopped in the netlist reader on a cell and a net
of one name). It ended SIGNOFF FAIL: 24 checks passed, and structure,
crossings, slack, ir and levels failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - structure
     - scan_out[8] and scan_out[9] constant; 28 unread inputs
     - the top's own registers were not scanned, so chains 8 and 9 were
       tied; the APB slave answers from the setup phase and reads neither
       penable nor the reserved data bits
     - scan insertion at the top; the APB inputs listed under ``[[allow]]``
       with the reason
   * - crossings
     - 497 crossings in func and 492 in shift without an entry
     - the configuration listed none
     - entries for the six synchronizers, the two held-data groups, the
       reset capture flops and the scan_mode bypass of the resets
   * - slack
     - setup -166.8 ps at func SS, scan_en to ``u_partition_7/scan_en``
       (6 endpoints)
     - the func SDC left scan_en free with a 500 ps budget, so the shift
       enable was timed at the core clock across the whole spine
     - scan_en is held at 0 in func, like scan_mode; it is timed in shift
   * - ir
     - 3.03% VDD at ``u_partition_2``, 3.14% VSS at ``u_partition_1``,
       against 1.6%
     - 555 of the 561 mW are the partitions, and 50 mW of each partition's
       69 mW came from the placeholder power tables of the kit's SRAM views,
       on top of the specification's estimates (12.1 mW a partition) that the
       limits add
     - the SRAM views that sign-off reads lose their power groups, so each
       macro counts with the estimate alone
   * - levels
     - the partition's run passed, so the pending row was stale
     - the row was written before the partition's run
     - row removed

Passed among others: equivalence and rtl (scan held at 0; 15 of 26,458
points rest on random runs), gatesim (18 runs), coverage 98.8% of lines and
98.0% of branches, mutants 96.7% (control 90%, three survivors listed in the
README), DRC (no marker outside the 16 rules that stock blocks break, on
297 of 1,485 windows), LVS, routing, power 561 mW, hold +9.7 ps at FF, clock
skew 43.5 ps and arrival 468 ps at SS over the top's registers.

The IR maps of this run are not committed, because the power they show is
not the specification's.
