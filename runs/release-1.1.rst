Release 1.1
===========

Release 1.1 is commit ``d846cb6``. ``make signoff SIGNOFF_FLAGS=--release``
ran from a clean clone of that commit with an empty build folder, in
34 minutes on 15 cores, and ``make handoff`` followed. The figures were
recorded in ``make signoff`` run 6 (``signoff-make-6.rst``) from commit
``4edc813``, whose layouts the release run rebuilt, and the release run's
record check found every one of them again within 2%. Release 1.0 stays
commit ``10f6770``.

The RTL, the bench and the partition's layout are those of release 1.0; the
partition's routed DEF came out byte for byte the same. The top's flow
changed in four ways (``cluster-extraction-1.rst``,
``cluster-clock-route-1.rst``):

- the route and ECO stages time on parasitics extracted as sign-off
  extracts them, with the SDC read again once those are in;
- the designed trunk, branch and column nets are routed alone in a step of
  their own and kept through every later route;
- the scan chains are stitched on the built tree, by clock leaf, balanced,
  with 97 lockup latches where a hop would miss hold;
- hold is repaired only where it misses its margin, on global routes and
  in an ECO round for each mode, with the kit's delay cells.

Verdicts
--------

- ``svot_partition``: SIGNOFF PASS with the release bars, 29 checks
  passed, 5 not applicable (``excerpts/release-1.1-svot_partition.txt``).
- ``svot_cluster``: SIGNOFF PASS with the release bars, 30 checks passed,
  4 not applicable (``excerpts/release-1.1-svot_cluster.txt``). The record
  check found all 24 figures of run 6 again.
- Own checks: scan shift, X after reset, SLVT share, clock tree (with the
  designed nets' wire), flat timing, the release targets and the IR maps
  all PASS, and each bad input failed for its stated reason
  (``excerpts/release-1.1-own-checks.txt``).
- Hand-off: 39 files with their SHA-256 sums
  (``excerpts/release-1.1-handoff.txt``). The top's routed DEF of the
  release run equals run 6's.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 1.0
     - Release 1.1
   * - Placed cells
     - 30,824
     - 25,676
   * - Hold cells (``scripts/hold_cell_sources.py``)
     - 6,066 (3,328 at the tree, 2,697 at route, 41 in the ECO; 3,740
       ending at SI pins)
     - 667 (657 at route, 3 and 7 in the ECO's two rounds; 18 ending at
       SI pins, 576 at D pins, 69 at other gates' inputs, 4 at reset pins)
   * - Lockup latches
     - none
     - 97
   * - Shift cycles a pattern (longest chain)
     - 7,860
     - 5,313
   * - Setup at SS, worst mode
     - +147.6 ps
     - +38.8 ps
   * - Hold at FF, ``func`` / ``shift``
     - +3.9 / +3.9 ps
     - +7.3 / +7.3 ps
   * - Flat timing, setup / hold
     - +20.0 / +4.6 ps
     - +20.0 / +7.2 ps
   * - Clock insertion / skew / partition pins, flat at SS
     - 512.8 / 51.2 / 7.5 ps
     - 536.2 / 58.0 / 5.6 ps
   * - Designed clock nets, growth after their own route
     - not measured
     - 0.3% at most
   * - Top cell area
     - 5,025.1 um²
     - 4,620.6 um²
   * - Top's own power at the workload (per-instance table, TT)
     - 6.099 mW
     - 5.878 mW
   * - Power in all (TT)
     - 187.91 mW
     - 187.69 mW
   * - IR drop, VDD / VSS (TT); combined with the partition
     - 0.999% / 1.034%; 1.544%
     - 0.998% / 1.034%; 1.544%

The partition is unchanged: setup +28.6 ps, hold +8.0 ps, 22.73 mW and IR
0.545% / 0.415% at FF, 19,903 cells with 1,629 hold cells.

The targets of the release, which ``make check-targets`` judges, were all
met: at most 2,000 hold cells (667), the longest chain at most 5,850 flops
(5,313), hold at FF at least +3.9 ps in both modes (+7.3 ps) and flat at
least +4.6 ps (+7.2 ps), and the top's cell area and own power below
release 1.0's.

Router beside sign-off
----------------------

``make cluster-correlation`` on the released layout against the sign-off
run of run 6 gives the table in ``excerpts/release-1.1-correlation.rst``.
The clock trunk, branch and column nets have the same capacitance and
resistance as in sign-off's parasitics, and the port budgets count from
registers whose arrivals agree within 0.4 ps. Over every endpoint the
router reads setup at most 0.5 ps and hold at most 2.8 ps better than
sign-off; within 50 ps of the worst, +0.5 and +0.3 ps. A few endpoints read
far worse in the router (setup down to -43.2 ps, hold down to -27.1 ps);
those are on the safe side and were not traced. The hold margin of the ECO
(7 ps) covers the 2.8 ps on top of the 3.9 ps that the release keeps, and
the setup margin (2 ps) the 0.5 ps (plan, Timing closure).

Hand-off
--------

``make handoff`` wrote the same set as release 1.0 (``doc/integration.rst``,
Hand-off views): for each level the merged GDS, the LEF, Liberty at three
corners, the final netlist, the SPEF, the SDC of both modes, the routed DEF
and the router's database, the voltage tables and IR maps of both rails and
the locked limits, and for the top the bump table, with ``power.csv`` and
``power_settings.toml``. The manifest is
``excerpts/release-1.1-handoff.txt``. The pictures of the top (layout and IR
maps) that this record committed to ``doc/images`` were those of this layout.
Later records replaced them: the top's IR maps there were release 1.2's from
run release-1.2, and are now release 1.4's and 1.5's from run signoff-make-7
(``doc/images/README.rst`` gives each picture's release and run).

What the release leaves out
---------------------------

- Setup at the top has 38.8 ps left where release 1.0 had 147.6 ps: the
  input ports' hold is now read as sign-off reads it, and its hold cells
  sit on the worst setup path (``nld_valid`` into ``u_node_load.ready_q``).
- The spine at the partitions' scan pins of columns 1 and 2 is full on
  every horizontal layer; the flow routes it without overflow only with the
  designed clock nets counted in each global route.
- The functional comparison holds the partitions' scan inputs at 0, and the
  scan shift check runs without delays, so the latches' phase rests on
  sign-off's slack check.
- Sign-off's DRC runs on a draw of windows, and its LVS traces metal to the
  cells' pins (the kit has no LVS deck); one set of RC rules serves every
  corner, glitch power is left out, and the SRAM power is the
  specification's estimate.
- The surviving mutants of release 1.0 stay as listed there; the bench and
  RTL did not change.
