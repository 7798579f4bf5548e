make signoff, run 3
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``9616eaf`` with an empty build folder, in 36 minutes, and ``make handoff``
after it in 16 seconds. Two changes since run 2 shaped it: every hold repair
of the top passes the router's option that pads only missed endpoints, and
sign-off takes power and IR over the workload's steady window (2,612 to
5,388 ns) in place of the whole run.

Verdicts:

- ``svot_partition``: SIGNOFF PASS, 27 checks passed; setup and hold as in
  runs 1 and 2, power 20.36 mW over the window (19.22 mW over the whole
  run), IR 0.484% / 0.379%.
- ``svot_cluster``: SIGNOFF FAIL, 28 checks passed; slack failed on hold at
  FF in both modes, -3.0 ps from ``ray_data[89]`` to
  ``u_ray_distributor.u_main_data.q[89]``, 64 of 17,772 endpoints, -59.1 ps
  in all. Every endpoint that missed is an input port's path into the ray
  distributor. Hold at TT was +8.5 ps on the same paths.

Own checks passed, flat timing with hold +0.4 ps at func FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Top cells placed
     - 30,824
     - 28,431
   * - Top hold cells (``scripts/hold_cell_sources.py``)
     - 6,066
     - 3,647
   * - Top setup, func SS
     - +147.6 ps
     - +131.5 ps
   * - Top hold, FF
     - +3.9 ps
     - **-3.0 ps**
   * - Top power, workload
     - 160.0 mW (whole run)
     - 168.8 mW (steady window)
   * - Top IR drop, VDD / VSS
     - 0.845% / 0.876%
     - 0.895% / 0.927%

Cause of the hold miss
----------------------

The ECO had met its 10 ps hold margin on these paths in the router's timing
(+11.6 ps on ``ray_data[105]``), and sign-off read -2.4 ps on the same path.
The data paths agree to a picosecond. The capture clock does not: sign-off's
extraction puts ``clock_column_0_1`` at 227.0 ps against the router's
211.6 ps (late, FF), and the capture register at 355.7 ps against 338.4 ps.
A port budget counts from a reference register and gets no common-path
credit against the capture register, so the slower trunk at sign-off moves
only the capture side. In run 2 the same paths passed with +3.9 ps because
the tree and route stages had padded every endpoint near the margin.

Trials after run 3
------------------

Each trial rebuilt the top (and, where named, the partition) in a scratch
build from run 3's databases and ran ``signoff run --only slack,electrical``
on it. None of their changes was committed.

1. The ECO lowered every input's minimum delay by 15 ps during its hold
   repair: slack passed (hold +1.8 ps at FF, on a path between two columns of
   the down bus, where the router read +10.3 ps).
2. OpenROAD extracted every routed DEF of both levels the way sign-off does
   (the DEF with its LEFs, each cut layer given the platform's resistance,
   the platform's rules); its SPEF equalled sign-off's on the clock nets
   compared (``clock_branch_east_1_out`` 14.54 fF in both, 13.66 fF from the
   router). Hold at FF then read +10.0 ps in the router and +10.0 ps at
   sign-off. Setup at SS failed at sign-off, -5.2 ps from ``ivl_ready`` to
   ``u_merge.u_output.filled[1]``, where the router read +8.7 ps: the router
   counts the budget from its reference register at 488.0 ps, and sign-off
   takes that register's late arrival, 506.5 ps.
3. As 2, with the ECO's setup repair aimed at 20 ps: slack passed (setup
   +12.8 ps at SS, hold +9.7 ps at FF), but electrical failed on 16 pins
   (0.5415 ns at ``load_slew11890/A``): the ECO's incremental route took one
   changed net from (224.5, 131.5) um 250 um south and back, round the full
   spine.
4. As 3, with a slew round after the ECO's extraction (``repair_design`` on
   the extracted wires and another incremental route): slew was met, but the
   detailed route left 57 violations in the spine near (245, 131) um.

Decision
--------

The top's tree and route stages pad every endpoint near the hold margin
again, as in run 2, whose layout passed every measured item of the top.
Run 4 is the run of that flow with the power window and the hand-off views.
Extraction by OpenROAD in the flow, the ECO's setup margin for input ports
and an ECO that closes its own reroute are left for later work; the hold
cells that the padding costs (6,066 at the top) stay.
