Partition sign-off, run 3
=========================

The third whole sign-off of ``svot_partition`` (``signoff run
signoff/svot_partition.toml -j 8 --record``, 9 minutes) ran on the frozen RTL
after two changes: hold repair now uses the kit's HB delay cells and pads only
the endpoints that miss, and sign-off reads the SRAM views without their
placeholder power tables, so that each macro counts with the estimate of the
memories table (12.1 mW a partition). It ended SIGNOFF PASS: 27 checks
passed, and frozen, antenna, rebuilt, levels, goals, faults and record had
nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Limit
   * - Setup slack, func SS
     - +30.0 ps
     - +28.6 ps
     - 0
   * - Hold slack, FF (both modes)
     - +11.0 ps
     - +8.0 ps
     - 0
   * - Clock arrival at the registers, SS
     - 192 ps
     - 192 ps
     - about 215 ps
   * - Clock skew / port skew
     - 24.6 / 13.3 ps
     - 24.4 / 13.2 ps
     - 80 ps
   * - Power at the workload window
     - 69.4 mW (62.2 mW in the SRAMs)
     - 19.2 mW (12.2 mW in the SRAMs)
     -
   * - Static IR drop, VDD / VSS
     - 0.743% / 0.717%
     - 0.482% / 0.307%
     - 0.8%
   * - Placed cells / utilization
     - 21,728 / 56.7%
     - 19,903 / 55.5%
     - 54% at the floorplan
   * - Hold cells (``hold*`` instances)
     - 3,456
     - 1,629
     - about 2,000 reserved
   * - Lines / branches covered
     - 98.8% / 97.9%
     - 98.5% / 97.6%
     - 90%
   * - Mutants detected (control)
     - 96.7% (90%)
     - 96.7% (100%)
     -

The worst drop moved from the ray-state macros at the north edge to the
logic near the south pins, (93.0, 27.8) um on VDD and (70.4, 28.1) um on
VSS, because the SRAMs now draw a fifth of their former current.
``scripts/ir_map.py`` drew ``doc/images/partition_ir_vdd.png`` and
``partition_ir_vss.png`` from this run's voltage tables. The SRAM power
rests on the memories table's estimates, so the drop is an estimate too.

Hold at FF fell by 3 ps, because endpoints are no longer padded past the
margin. Flat timing of the top must show that the 4 to 6 ps that a block
loses there are still covered.
