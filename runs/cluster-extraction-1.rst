Top extraction and port budgets
===============================

The top's route and ECO stages timed the routed layout on the router's own
extraction, and read the SDC before any parasitics were in. Both made the
router's timing differ from sign-off's, as make signoff run 3 and its trials
showed: the ECO met its hold margin where sign-off failed, and a trial with
sign-off's parasitics failed setup at ``ivl_ready`` instead.

Extraction
----------

On release 1.0's routed top, the router's extraction gave the 16 clock trunk,
branch and column nets 4.1% less capacitance than sign-off's SS parasitics
(per net -13.9% to +10.3%) and the other nets 9.8% more. Sign-off's cut
resistances, model 0 of the rules, a session of its own on the DEF and the
extraction options did not close this (``tools/README.rst``). OpenROAD, given
the routed DEF with its LEFs, the cut resistances in ohms, model 0 and the
platform's rules, wrote a SPEF equal to sign-off's byte for byte.

The route and ECO stages now call ``extract_routed`` from
``flow/cluster/extract.tcl`` after detailed routing. It runs that OpenROAD
session on the stage's DEF and reads the SPEF into both corners.

Port budgets
------------

The port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival, and it picks that register when the SDC is
read. The ECO read the SDC before the SPEF and the route stage before its
global-route estimates, so the register was picked on arrivals without wires.
On release 1.0's top with sign-off's parasitics the router counted from
``u_merge.gen_hop[0].u_hop.u_out_data.q[19]``, 493.2 ps midway between early
and late at SS, where sign-off counts from a register at 476.2 ps. Every
input on ``clk`` then lost 17 ps of setup and gained up to 11.5 ps of hold in
the router, which is how run 3 met hold in the router and missed it at
sign-off.

The stages now read the SDC again once the wires are in: the route stage after
its global-route estimate, and ``extract.tcl`` after each SPEF that it reads,
which is then read once more as sign-off does. On release 1.0's top, with
sign-off's parasitics in both cases:

.. list-table::
   :header-rows: 1

   * - Router against sign-off (release 1.0)
     - SDC before the SPEF
     - SDC after the SPEF
     - Sign-off
   * - ``ivl_ready`` to ``u_merge.u_output.filled[1]``, setup SS
     - +130.0 ps
     - +147.9 ps
     - +147.6 ps
   * - ``ray_data[155]`` to ``u_ray_distributor.u_skid_data.q[155]``, hold FF
     - +15.4 ps
     - +3.8 ps
     - +3.9 ps
   * - Input-port setup, router less sign-off (741 endpoints)
     - mean -16.0, -24.7 to +0.8 ps
     - mean +0.5, -6.8 to +0.9 ps
     -
   * - Input-port hold, router less sign-off (623 endpoints)
     - mean +9.2, -3.2 to +11.5 ps
     - mean -1.0, -12.0 to 0.0 ps
     -

The router picks one register for both corners and sign-off one in each
session. Their midway arrivals agree within 0.2 ps, but early and late
arrivals differ a little between the registers, and the router reads input
hold up to 12 ps worse than sign-off. It never reads it better.

Rebuild
-------

Route and ECO were rebuilt on release 1.0's tree database with the new
extraction (``make cluster-gds CLUSTER_THREADS=3``), and sign-off's timing
group ran on the result (``make cluster-slack CLUSTER_SLACK_CHECKS=timing``,
out folder ``so1``): all 8 timing checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rebuild
   * - Route stage, setup SS / hold FF (router)
     - +126.7 / +3.9 ps
     - +106.2 / +4.5 ps
   * - ECO, setup SS / hold FF (router)
     - +126.6 / +9.7 ps
     - +106.2 / +10.0 ps
   * - Sign-off, setup / hold
     - +147.6 / +3.9 ps
     - +106.5 / +10.0 ps
   * - ECO cells
     - 60
     - 82
   * - Top cells / hold cells
     - 30,824 / 6,066
     - 31,024 / 6,291

The route stage now sees the input-port hold that sign-off sees, and the
top took 225 more hold cells, with 188 chains driven by a port against 105.
The worst setup moved to ``nld_data[63]`` to ``u_node_load.ready_q``, +168.7 ps
in release 1.0: three hold buffers (``hold4174`` to ``hold4176``, 100 ps at SS)
now stand ahead of that port's input buffer, and its hold at FF went from
+12.1 ps to +31.3 ps at sign-off.

Correlation
-----------

``make cluster-correlation`` writes the router's figures beside sign-off's
(``scripts/timing_correlation.py``, with ``scripts/timing_correlation.tcl`` for
the router). On the rebuild against ``so1`` the clock nets' capacitance and
resistance were equal. For this record only, sign-off's clock arrivals were
also read by a script that ran sign-off's own timing session again; the
arrivals at every trunk, branch and tap buffer and partition clock pin agreed
within 0.1 ps at SS and FF. That script is not kept, because the project does
not run sign-off's sessions itself, so the make target lists the router's
arrivals alone. The slacks compared as follows (router less sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Sign-off / router worst
     - All endpoints
     - Within 50 ps of the worst
     - From input ports
   * - func, setup SS
     - +106.5 / +106.2 ps
     - -43.0 to +1.0 ps
     - -2.1 to +0.9 ps
     - -7.0 to +1.0 ps
   * - func, hold FF
     - +10.0 / +10.0 ps
     - -25.6 to +2.6 ps
     - -10.4 to +0.2 ps
     - -10.4 to 0.0 ps
   * - shift, setup SS
     - +605.7 / +605.4 ps
     - -43.0 to +1.0 ps
     - -0.3 ps
     - -7.0 to +1.0 ps
   * - shift, hold FF
     - +10.0 / +2.5 ps
     - -25.6 to +2.6 ps
     - -10.4 to +0.2 ps
     - -10.4 to 0.0 ps

The router's worst shift hold, +2.5 ps from ``rst_n`` to
``u_core_reset_tree.trunk_rst_n``, reads +12.4 ps at sign-off. The largest
setup differences (-43 ps) are at the outputs ``nld_ready`` and ``ray_ready``,
with over 270 ps of slack.

Margins
-------

The router now reads setup at most 1.0 ps better than sign-off at any
endpoint, and hold at most 2.6 ps better (0.2 ps near the worst, none at the
input ports). The ECO's reroute kept its figures: hold +10.0 ps before and
after it, setup unchanged. From these we propose:

- ECO hold margin 3 ps in place of 10, which covers the 2.6 ps; the SDC's
  8 ps hold uncertainty stays on top.
- Route-stage hold margin 3 ps as now. Hold at FF went from -6.1 ps at global
  route to +4.5 ps once routed and extracted, and the ECO mends the rest.
- Setup margin 2 ps at route and ECO in place of 0, and the same 2 ps for the
  ECO's input ports in place of the 20 ps of trial 3. That trial's 18.5 ps
  came from the port budgets' register, whose midway arrival now agrees within
  0.2 ps.

With equal extraction the tree and route stages may also take the router's
option that pads only missed endpoints again (3,647 hold cells in run 3
against 6,066). Neither proposal has been run.

Not run
-------

- Only sign-off's timing group ran on the rebuild. DRC, LVS, routing, power,
  IR and the other checks were not run, and no whole sign-off of it was made.
- The rebuild used three threads, so that measurements could run beside it.
- ``extract.tcl`` took its optional SDC argument while the route stage ran.
  The route stage ran on the file before that change and the ECO on the
  last, which do the same for the stages.
- The tree stage and the shift-hold session still read the SDC before their
  estimates. The router's pessimism on input hold (to 12 ps) and at the
  outputs ``nld_ready`` and ``ray_ready`` (to 43 ps of setup) was not traced.
