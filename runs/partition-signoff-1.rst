Partition sign-off, run 1
=========================

The whole sign-off of ``svot_partition`` ran once, with 8 jobs, on the layout
of routing run 2 (12 minutes, well under the machine's memory). It ended
SIGNOFF FAIL with 26 checks passed and two failed::

   FAIL  gatesim  fail synth/test=workload: fails from ones: %Error: interval_output.sv:100:
         Assertion failed in svot_cluster_tb.dut.u_merge.u_output.no_overflow
   ERROR record   runs/signoff.csv has no row for svot_partition

The gate simulation fails the same way on the synthesized and on the final
netlist, at 1 ns into the run that starts every register at 1, and passes
from the three random starts. The assertion sits in the top's interval
output, which takes the partition's ``ivl_valid`` before the top's own reset
has been seen. That points at the reset behaviour from an all-ones start, not
at the layout, and it is left to the RTL and testbench owners. The record
check needs a run with ``--record``, which was not made.

After the overflow gate of routing run 3 changed the layout, the checks that
read the layout were run again on the new final database (``--only``
placement, grid, macros, equiv, lvs, parasitics, electrical, slack, corners,
routing, clocks, drc, power, ir): all 14 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (route 2)
     - Layout checks (route 3)
     - Limit
   * - Setup slack, SS, func
     - +31.6 ps
     - +30.0 ps
     - 0
   * - Hold slack, FF
     - +10.4 ps
     - +11.0 ps
     - 0
   * - Setup slack, SS, shift
     - +5.18 ns
     - +5.19 ns
     - 0
   * - Clock skew
     - 24.3 ps
     - 24.6 ps
     - 80 ps
   * - Mean clock arrival at SS / FF
     - 192 / 119 ps
     - 192 / 119 ps
     - 215 ps at SS
   * - Clock slew at registers (TT)
     - 31.3 ps
     - 31.5 ps
     - 60 ps
   * - Static IR drop, worst rail
     - 0.743% (5.2 mV)
     - 0.743% (5.2 mV)
     - 0.8%
   * - Power at the workload
     - 69.4 mW (62.2 in SRAMs)
     - 69.4 mW
     -
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0
   * - Utilisation
     - 56.7%
     - 56.7%
     -

Timing of paths through the SRAMs rests on their typical-only views and is an
estimate. The IR drop is the partition's own, fed at its M6 pins, and leaves
only 7% of the limit: any later growth of the logic near the node banks needs
it checked again.
