Partition sign-off, run 2
=========================

The second whole sign-off of ``svot_partition`` (``signoff run
signoff/svot_partition.toml -j 8 --record``) ran on the layout of routing
run 3 and its ECO, after the merge buffers' assertions in the top's RTL were
made to wait for a reset. It ended SIGNOFF PASS: 27 checks passed and
frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge (record was written, not compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func SS / TT / FF
     - +30.0 / +246.4 / +321.0 ps
     - 0
   * - Setup slack, shift SS
     - +5.19 ns
     - 0
   * - Hold slack, FF / TT / SS (both modes)
     - +11.0 / +17.1 / +29.0 ps
     - 0
   * - Clock arrival at the registers, SS / TT / FF
     - 192 / 144 / 119 ps
     - about 215 ps at SS
   * - Clock skew / port skew
     - 24.6 / 13.3 ps
     - 80 ps
   * - Clock slew at the registers, TT
     - 31.5 ps
     - 60 ps
   * - Power at the workload window
     - 69.4 mW (62.2 mW in the SRAMs)
     -
   * - Static IR drop, VDD / VSS
     - 0.743% (5.20 mV) / 0.717% (5.02 mV)
     - 0.8%
   * - Placed cells / utilization
     - 21,728 / 56.7%
     - 54% at the floorplan
   * - Synthesized cells
     - 16,317
     - 78,000 (1.5 x 52,000)

The worst drop on both rails lies at (71.7, 110.1) um, under the row of
ray-state macros near the north edge, where five SRAMs that are accessed
every cycle share the M6 straps. ``scripts/ir_map.py`` drew the maps
(``doc/images/partition_ir_vdd.png`` and ``partition_ir_vss.png``) from the
sign-off's voltage tables. The IR margin is 7% of the limit, and the SRAM
power rests on typical-only views, so the drop is an estimate.

The gate simulation from an all-ones start, which failed in run 1, passed.
Hold repair used 3,456 buffers against about 2,000 reserved in the outline
(2,168 at the clock tree, 640 at routing, 612 in the ECO), which is why
utilization rose from 54.2% to 56.7%.
