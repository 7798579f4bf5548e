1 GHz grade, bench run 1: release 1.4's bench at 1.0 ns
=======================================================

Every run of release 1.4's bench (the frozen ``tb/`` with both bench patches, on the
frozen RTL with both RTL patches, ``make ghz-sources``) ran in the simulator with
``+period_ns=1.0``, and then in sign-off's bench check of ``svot_cluster_1ghz`` and
``svot_partition_1ghz``. Ten of the eleven runs pass. ``+test=access_error`` fails at
1.0 ns, in the simulator and in sign-off alike, on the bench's own model of the flag.

Figures at 1.0 ns
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ns
     - 1.111 ns (release 1.4)
   * - ``step_rate``
     - 0.999
     - 0.999
   * - ``ray_rate``
     - 0.966
     - 0.966
   * - ``step_rate_ten_rays`` (cluster mean)
     - 0.9932
     - 0.9932
   * - Lowest partition, ten rays (probe, ``make bench-rates-ghz``)
     - 0.9914 (partition 2)
     - 0.9914 (partition 2)
   * - ``window_start_ns`` / ``window_end_ns``
     - 2,401 / 4,901 (2,400.9 to 4,900.8)
     - 2,612 / 5,388

The bench counts its windows in cycles, so its rates are the same at either period. The
steady window of the workload run moves to 2,401 to 4,901 ns, and the 1 GHz
configurations take 2,401 to 4,900 ns for power and IR; ``make check-power-window-ghz``
holds them inside the bench's window and fails on the 900 MHz grade's 2,612 to 5,388 ns
(``tests/cases/power_window_bad``).

The access_error run
--------------------

The failing step is "A STATUS write in the first cycle after rst_n rises clears a flag set
before the reset". The run ends ``end_core_reset()`` 0.41 of a ``clk`` period after a
``clk`` edge and starts the ``STATUS`` write at once. At 1.0 ns that instant falls 0.08 ns
before a rising ``pclk`` edge (``pclk`` runs at 10.03 ns). The slave samples the setup
phase at that edge and clears ``access_error``, as the interface specification's
Registers section (Access error flag) says. The bench's APB monitor samples the bus at
falling ``pclk`` edges, so it never sees a setup phase that starts and ends within one
low half of ``pclk``; its model keeps the flag set and the next ``STATUS`` read fails the
comparison. The step's own expectation is a cleared flag, which is what the design
returns.

These lines come from a scratch copy of the bench with print statements added (not kept in
the repository), on the same RTL at 1.0 ns::

    DIAG 7646.560 expect 1 0 during the core reset (rtl flag 1, model 1, rst_n 0)
    DIAG 7706.660 rst_n rises
    DIAG 7706.740 rtl flag -> 0
    DIAG 7716.770 expect 0 1 after a STATUS write in the first cycle after rst_n rises (rtl flag 0, model 1, rst_n 1)
    BENCH FAIL test=access_error t=7731.815 ns cycle=7732: STATUS read 00000000, access_error expected 1 after 20 sets and 21 clears

The outcome follows only where that reset edge lands against ``pclk``. The unchanged
bench on the same RTL:

.. list-table::
   :header-rows: 1

   * - ``period_ns``
     - ``rst_n`` rises while ``pclk`` is
     - Run
   * - 0.95, 0.98, 1.0, 1.2
     - low
     - fails
   * - 0.99, 0.999, 1.001, 1.01, 1.02, 1.05, 1.08, 1.1, 1.111
     - high
     - passes

Sign-off's bench check (Verilator) fails the run at 7,711.755 ns for the same reason, and
its gate-level runs fail it on the synthesized and the final partition netlists alike.
Coverage and mutants need every run to pass with no mutant on, so neither can run at
1.0 ns. The bench is locked and was not changed; the four items of each 1 GHz
configuration stand in ``signoff/pending`` with this reason, so neither configuration can
reach SIGNOFF PASS with the release bars until the bench's monitor is corrected.

Not checked
-----------

- Coverage and mutants were not measured at 1.0 ns. The RTL and bench are release 1.4's,
  whose sign-off at 1.111 ns measured them.
- The trace comes from a modified copy of the bench; the committed bench was only run
  as locked.
