Router endpoints of release 1.1's top, tied inputs one at a time
================================================================

Release 1.1 left open a few top endpoints that the router's timer read far
worse than sign-off (setup down to -43.2 ps, hold down to -27.1 ps;
``release-1.1.rst``, ``excerpts/release-1.1-correlation.rst``). Run
timer-cells-1 found that the router's timer adds delay where one net drives
several inputs of a cell. This run reads those endpoints again, to see whether
that addition explains them.

What was run, on the build of run signoff-make-7 (a clean clone of
``34070d1``), whose release 1.1 top equals its hand-off manifest byte for byte:

- The router's correlation session (``scripts/timing_correlation.tcl``, the
  session of ``make cluster-correlation``: both corners, the routed SPEF, the
  SDC read after it) on ``build/cluster/final.odb`` in both modes, once as it
  stands and once from a scratch wrapper that first has the router time a
  cell's inputs on one net one at a time (6 s a session; the wrapper is not
  kept, and ``tools/README.rst`` names the setting).
- ``signoff run signoff/svot_cluster.toml -j 4 --only slack,electrical`` on
  the same layout, with an output folder of its own: SIGNOFF PARTIAL, both
  checks passed, setup +38.8 ps and hold +7.3 ps as released (278 s).
- Scratch Python scripts, not kept, that read each endpoint's worst slack from
  both sessions and from sign-off's timing tables (with the readers of
  ``scripts/timing_correlation.py``) and group the differences.
- The router's full-clock path reports to ``ivl_data[40]`` and ``nld_ready``.

Sign-off's own reports were read; its scripts were not changed or rerun
otherwise.

Result
------

The router's slack less sign-off's, in ps, in ``func`` (``shift`` gives the
same to 0.5 ps; ``excerpts/timer-cells-2.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup at SS, tied inputs together
     - Setup at SS, one at a time
     - Hold at FF, together
     - Hold at FF, one at a time
   * - The 135 output ports
     - -43.2 to -6.4, mean -27.7
     - the same
     - -27.1 to -3.8, mean -16.6
     - the same
   * - The 194 paths that start or end at a scan lockup latch
     - -24.8 to -8.1, mean -16.4
     - the same
     - -9.4 to 0.0, mean -3.6
     - the same
   * - The other 17,681 (setup) and 17,675 (hold) endpoints
     - -11.0 to +0.5, mean -0.04
     - -0.4 to +0.6, mean +0.02
     - -8.3 to +2.8, mean -0.12
     - -0.2 to +2.8, mean +0.01

The readings reproduce release 1.1's figures: lowest -43.2 ps (setup) and
-27.1 ps (hold), both at ``nld_ready`` and ``ray_ready``, with 18,010 and 18,004
endpoints timed.

- The addition at tied inputs explains the differences at every endpoint but
  two groups. Timed one at a time, the router reads every other endpoint
  within 0.4 ps of sign-off in setup, and within -0.2 to +2.8 ps in hold.
- It does not explain the far-worse endpoints. All of them are output ports
  (``nld_ready``, ``ray_ready``, ``ivl_valid``, ``ivl_data[*]``,
  ``scan_out[*]``) or paths through a scan lockup latch. Their figures are
  the same with the inputs one at a time. Every one of the 135 output ports
  reads worse in the router in both setup and hold, which a delay alone would
  not do. The router's arrival at the port budgets' reference register is
  sign-off's to 0.4 ps (480.0 against 480.4 ps at SS), and the router credits
  34.4 ps of clock reconvergence pessimism at that register for
  ``ivl_data[40]`` in setup. Beyond that the cause was not traced, since
  sign-off's reports list only its worst paths and no path to these ports.
- The router stays the pessimistic side at those endpoints. The +2.8 ps where
  the router reads hold better than sign-off, on other endpoints, is the
  figure that release 1.1 gave, and the hold margin of the top's ECO stage
  (7 ps; plan, Timing closure) covers it.

The item stays open with these figures: 135 output ports and 194 lockup latch
paths read up to 43.2 ps (setup) and 27.1 ps (hold) worse in the router than
at sign-off, cause not traced. Nothing in the flow, its margins or the released
layouts changes.
