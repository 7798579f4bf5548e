1 GHz grade, bench run 2: the APB monitor corrected
===================================================

Release 1.4's bench failed its ``access_error`` run at 1.0 ns on its own model of the flag
(``ghz-bench-1.rst``, design review G5). Its APB monitor sampled the bus at falling
``pclk`` edges, so it never saw a setup phase that starts and ends within one low half of
``pclk``: at 1.0 ns, the ``STATUS`` write that the run starts at once as ``rst_n`` rises
begins 0.08 ns before a rising edge. The slave takes the write at that edge and clears the
flag, as the interface specification's Registers section (Access error flag) says; the
model kept it set.

The correction
--------------

``eco/tb3.patch`` is applied after ``eco/tb2.patch`` in the grade's sources (``make
ghz-sources``). It changes ``tb/svot_cluster_tb.sv`` alone, in three places, and no RTL:

- The monitor takes the bus at each rising ``pclk`` edge with the values that the slave
  takes there. A copy of the bus follows every change while ``pclk`` is low and none while
  it is high, and the monitor reads that copy at the rising edge. A setup phase is then
  seen wherever in the cycle the master starts it. The master's own changes at an edge
  count in the next cycle, whichever order the simulator runs the two in (below). The
  flag model's rules and their order are release 1.4's. A completion with ``pslverr``
  sets the flag, the setup phase of a ``STATUS`` write clears it, and ``presetn`` low
  clears it. Each ``STATUS`` read is compared with it in its completion cycle. A set
  falls in a completion cycle and a clear in a setup phase, so they never meet, as the
  specification says; the monitor's two branches exclude each other in the same way.
- The master counts the transfers that it completes, and the ``STATUS`` writes among them;
  aborted transfers count on neither side.
- The monitor counts each transfer of which it saw both the setup phase and the
  completion. Each run ends, half a ``pclk`` cycle after its last transfer, with a check
  that both counts equal the master's. The same check of the ``STATUS`` writes alone runs
  before each ``STATUS`` read is compared. A missed write is then named at once, ahead of
  the flag comparison that it would break.

The bench's steps and its master are unchanged, the immediate start in the first cycle
after each reset included. ``tb/``, ``eco/tb.patch`` and ``eco/tb2.patch`` are as locked.

A first version sampled the bus at the rising edge itself. It passed in the simulator and
failed every run in sign-off's bench check (Verilator 5.046): there, the master's
nonblocking changes at a ``pclk`` edge reached the monitor's process at that same edge,
so it saw no setup phase and no completion (0 of 26 transfers in the workload run). A
small scratch test showed the same in Verilator for a flip-flop in another module that
samples a signal changed at the edge. The slave in sign-off's bench check therefore takes
the master's edge changes one ``pclk`` cycle earlier than the simulator's slave does. Both
pass every run, since the slave reads ``psel`` and not ``penable``. The copy taken while
``pclk`` is low gives the monitor the same values in both simulators.

Runs
----

Every run below is a make target of ``make checks-ghz`` and of CI, in the simulator, on
the grade's sources: release 1.4's RTL (``eco/rtl.patch`` and ``eco/rtl2.patch`` on the
frozen RTL) with the corrected bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Periods (ns)
     - Result
   * - ``make bench-ghz``: all eleven runs
     - 1.0, 1.111
     - 22 of 22 pass. At 1.111 ns this is the corrected bench on release 1.4's sources,
       so the 900 MHz grade meets it too
   * - ``make bench-ghz-access-error``: ``+test=access_error``
     - 0.95, 0.98, 1.0, 1.01, 1.111, 1.2
     - pass at each. The flag is set 25 times and cleared 22 times, ``STATUS`` is read
       38 times with it set and 32 with it clear, and the monitor saw all 146 transfers,
       22 of them ``STATUS`` writes, at every period
   * - ``make bench-ghz-broken``: release 1.3's RTL (no flag)
     - 1.0, 1.111
     - fails ``access_error`` and ``registers`` at both
   * - ``make bench-ghz-broken``: the six broken copies of ``tests/cases/broken``
     - 1.0, 1.111
     - each fails at both, on the flag's comparison or the run's own expectation, as with
       release 1.4's bench
   * - ``make check-bad-monitor-ghz``: ``monitor_falling_edge`` (the copy taken at falling
       edges alone, as release 1.4's monitor sampled)
     - 1.0
     - fails at 7,736.830 ns, "APB monitor saw 21 STATUS writes, the master completed
       22", on the missed write after ``rst_n`` rises
   * - ``make check-bad-monitor-ghz``: ``monitor_writes_only`` (setup phases of writes
       alone, as release 1.4's condition read)
     - 1.0
     - fails at the end-of-run check, "APB monitor saw 46 transfers and 22 STATUS writes,
       the master completed 146 and 22"

Each bad monitor is a recipe in ``tests/cases/monitor_bad`` with a ``says`` line. The
check counts it only when the run fails with that text, and it failed a scratch copy of
the falling-edge recipe that named another text. In a scratch run, not kept as a check,
the falling-edge copy passed ``access_error`` at 1.111 ns: the fault was latent in
release 1.4's bench, whose runs and figures stand as released.

Sign-off at 1.0 ns
------------------

With the corrected bench, ``tb/pending`` holds no row. Sign-off ran both configurations
whole in the working build with ``--record``. The recorded figures did not move, since the
bench prints its figures before the end-of-run check. In both runs, the bench check
passed all eleven runs, and gatesim passed them on the synthesized and the final
netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``svot_partition_1ghz``
     - ``svot_cluster_1ghz``
     - Stand-in, ten runs (``ghz-stand-in-1``)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     -
   * - Lines
     - 98.482% (519 of 527)
     - 98.876% (880 of 890)
     - 98.652% (878 of 890)
   * - Branches
     - 97.619% (164 of 168)
     - 98.058% (303 of 309)
     - 97.735% (302 of 309)
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Survivors
     - ``reset_store_n`` stuck at 1 (``svot_partition.sv``)
     - bit 26 of the counter read mux, ``result_valid`` and ``reset_store_n`` stuck at 1
     - bit 26 of the counter read mux, ``result_valid`` and ``reset_store_n`` stuck at 1

The release bars are 90% of lines and branches, 85% of all mutants drawn and 70% of those in control logic.
On all eleven runs the top covers two lines and one branch more than the stand-in did on
ten, and the mutants drawn and their verdicts are the same. The survivors are release
1.4's (README, open items). The stand-in configuration and ``make ghz-stand-in`` are
removed, since sign-off now measures both itself.

Not checked
-----------

- The bad monitors run in the simulator only; sign-off's bench check ran the corrected
  bench, not the broken copies.
- The falling-edge copy's pass at 1.111 ns comes from a scratch run, not a make target.
