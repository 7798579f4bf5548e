Make targets
============

Every target runs from the top of a checkout and writes under ``build/`` (``BUILD``).
Layout stages use 8 threads (``THREADS``, ``SIGNOFF_THREADS``). ``make help`` prints the
short list.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the checks of continuous integration, side by side, with logs in ``build/ci``
   * - ``make model-test``
     - tests of the reference model
   * - ``make cases``
     - regenerates ``tests/cases/`` from the model
   * - ``make bench``
     - every run of the frozen bench on the frozen RTL (release 1.1) in the simulator;
       release 1.6's bench runs with ``make bench-ghz``
   * - ``make bench-rates``
     - the ten-rays run with a probe of each partition's step rate, on the frozen RTL
   * - ``make bench-mutants``
     - plants the mutants in ``tests/cases/mutants/`` and requires the bench to fail on
       each

Sign-off and hand-off
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - both grades of release 1.6 to GDS (``make g900-layouts``, ``make ghz-layouts``),
       the whole sign-off runs of both levels of both grades (``svot_partition-900`` and
       ``svot_cluster-900`` at 900 MHz, ``svot_partition_1ghz`` and ``svot_cluster_1ghz``
       at 1 GHz) with the release bars (``SIGNOFF_FLAGS`` defaults to ``--release``, which
       the grades' sign-off targets require), both grades' own checks, targets and IR
       maps, and ``make mutant-proofs``; each bad input that an own check must reject
       prints a PASS line that quotes the check's FAIL line
   * - ``make handoff``
     - after ``make signoff``: GDS, LEF, Liberty, netlist, SPEF, SDC, routed DEF and
       database, voltage tables and IR maps, limits, spare cell lists, power and bump
       tables of both levels of the 1 GHz grade in ``build/handoff_1ghz`` (the
       integration notes, Hand-off views)
   * - ``make handoff-900``
     - after ``make signoff``: the same set of the 900 MHz grade in ``build/handoff``
   * - ``make lock``
     - sign-off's check of the locked files
   * - ``make tool-versions``
     - the versions of the tools in use

Release 1.6, both grades
------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ghz-sources``
     - copies ``rtl/`` and ``tb/`` to ``build/ghz/src`` and applies the patches in
       ``eco/`` (release 1.2's, 1.4's and 1.6's, and the bench's), for both grades
   * - ``make g900-layouts``, ``make ghz-layouts``
     - the 900 MHz grade in ``build/g900`` and the 1 GHz grade in ``build/ghz``, both
       levels with their spares and views
   * - ``make checks-g900``, ``make checks-ghz``
     - each grade's own checks and targets, after its sign-off runs; ``checks-ghz`` also
       runs the checks of the shared RTL and bench
   * - ``make bench-ghz``, ``make bench-rates-ghz``
     - every bench run at 1.0 and 1.111 ns, and the ten-rays probe at 1.0 ns
   * - ``make bench-ghz-access-error``
     - the ``access_error`` run at 0.95, 0.98, 1.0, 1.01, 1.111 and 1.2 ns
   * - ``make bench-ghz-broken``, ``make check-bad-monitor-ghz``
     - the bench on release 1.3's RTL and the broken copies (``tests/cases/broken``) at
       1.0 and 1.111 ns, where it must fail, and two bad monitors that must fail with their
       own messages at 0.98 ns
   * - ``make g900-ci``, ``make ghz-ci``
     - CI's flow of each grade: the partition placed with its floorplan rules and early
       sign-off; for the 900 MHz grade also its equivalence proof and the top placed
   * - ``make ghz-repeat``
     - the 1 GHz grade's layouts again in ``build/ghz_repeat``, compared byte for byte

Earlier releases
----------------

The targets below build and check releases 1.0 to 1.5. ``make signoff`` and CI no longer
run them; they were last part of ``make signoff`` at commit ``81f6be3``, and some of their inputs
(the 1 GHz grade's settings and constraints, the spare groups, the mutant proof's wrapper)
have changed since.

The 900 MHz grade's layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make partition-place``
     - the partition from RTL to a placed database
   * - ``make cluster-place``
     - the top from RTL to a placed database
   * - ``make cluster-slack``
     - sign-off's slack and electrical groups (or ``CLUSTER_SLACK_CHECKS``) on the
       routed top
   * - ``make cluster-correlation``
     - the router's timing of the routed top beside a sign-off run's
   * - ``make checks``
     - release 1.1's own checks and targets, after its sign-off runs

Release 1.2, the stall counters
-------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco1-sources``
     - copies ``rtl/`` and ``tb/`` to ``build/eco1/src`` and applies the patches in
       ``eco/``
   * - ``make eco1-gds``
     - the ECO of release 1.2 on release 1.1's routed top, to GDS (the ECO 1 note)
   * - ``make checks-eco1``
     - the own checks and the ECO's targets on the ECO's layout, after its sign-off run

Release 1.3, the spare cells
----------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make spares``
     - release 1.3's spare cells on both levels' released layouts, to GDS and views (the
       plan, Spare cells)
   * - ``make checks-spares``
     - the own checks and targets of release 1.3, after its sign-off runs
   * - ``make spares-trial``
     - the metal-only trial on one group at each level, in ``build/spares_trial`` (never
       released)

Release 1.4, the access error flag
----------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco2-sources``
     - copies ``rtl/`` and ``tb/`` to ``build/eco2/src`` and applies release 1.2's and
       release 1.4's patches
   * - ``make eco2-global``
     - release 1.4's stage to the global route, with its new and tapped paths on the
       router's estimate
   * - ``make eco2-gds``
     - release 1.4's metal-only ECO on release 1.3's routed top, to GDS (the ECO 2 note)
   * - ``make eco2-repeat``
     - the stage again in a folder of its own, compared byte for byte
   * - ``make bench-eco2``, ``make bench-eco2-broken``
     - release 1.4's bench on its patched RTL, and on release 1.3's RTL and the broken
       copies, where it must fail
   * - ``make mutant-equiv-eco2``
     - equivalence of the set/clear priority mutant with the patched register file
   * - ``make checks-eco2``
     - the own checks and targets of release 1.4, after its sign-off runs

Release 1.5, the 1 GHz grade
----------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ghz-pin-table``
     - the top's pin table from release 1.4's abstract, compared with the committed one
   * - ``make check-rebuilt-1-5``
     - release 1.5's layouts of both levels against ``flow/released_layouts_1_5.sha256``
   * - ``make manifest-1-5``
     - writes that manifest from a build (run signoff-make-7 wrote it)
   * - ``make release-figures``
     - after ``make signoff``: figures that the release notes quote and no own check
       prints (shift setup and utilization from the sign-off runs, the four abstracts'
       pins and sizes, the tops' own power, release 1.3's from a power-only sign-off
       run), in ``build/release_figures.txt``
   * - ``make doc-pictures``
     - after ``make signoff``: the pictures of released layouts in ``doc/images`` (the
       list is ``doc/images/README.rst``); needs ImageMagick

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make mutant-equiv``
     - equivalence of the ``reset_store_n`` mutant with the ray-state store from reset
   * - ``make mutant-proofs``
     - the model-checking proof of the ``result_valid`` mutant of release 1.6's ray setup
       behind the ray queue's credit limit, and the bad inputs that it must refuse

Own checks alone
----------------

Each set of own checks above is made of targets that also run alone on a finished
build. A target's name ends in its release's suffix: none for release 1.1 (release 1.3
for the spare cells and the rebuilds), ``-eco1`` for release 1.2, ``-spares`` for
release 1.3, ``-eco2`` for release 1.4 and ``-ghz`` for release 1.6's 1 GHz grade. The
900 MHz grade of release 1.6 runs the ``-ghz`` targets on its own build through ``make
checks-g900`` (its arguments are ``G900_ARGS`` in ``flow/grade_900.mk``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
     - Suffixes
   * - ``make check-targets``
     - the release's own targets
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make check-scan``
     - scan shift through every chain
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make check-x-reset``
     - no control output unknown after reset, in the four-state simulation
     - none, ``-eco1``, ``-eco2``, ``-ghz``
   * - ``make check-clock-tree``
     - insertion, skew and the designed clock nets' wire
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make check-flat-timing``
     - setup and hold across the hierarchy
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make check-slvt``
     - the SLVT share of each level and of the cluster
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make ir-maps``
     - the IR maps of both levels and their combined drop
     - none, ``-eco1``, ``-spares``, ``-eco2``, ``-ghz``
   * - ``make check-spares-cells``
     - the spare cells' area, reach and tie nets
     - none, ``-eco2``, ``-ghz``
   * - ``make check-rebuilt``
     - the earlier releases' layouts against their hand-off manifests
     - none, ``-eco2``, ``-ghz``
   * - ``make check-floorplan-ghz``
     - the 1 GHz grade's floorplan rules
     - 
   * - ``make check-power-window-ghz``
     - the 1 GHz grade's power window inside the bench's
     - 
