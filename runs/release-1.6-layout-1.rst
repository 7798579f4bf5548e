Release 1.6, layout run 1: both grades anew on the repaired RTL
===============================================================

Release 1.6 carries three repairs of the RTL (``eco/rtl3.patch``) and the bench's runs for
them (``eco/tb4.patch``), both grades laid out anew with ``make g900-layouts`` and ``make
ghz-layouts``, each at 8 threads: the partition, its spares and views, then the top on
those views, its spares and views. The 900 MHz grade runs the 1 GHz grade's rules and stage
scripts in ``build/g900`` with the 900 MHz constraints, release 1.1's partition core
(``flow/partition/grade_900.tcl``) and release 1.4's pins (``flow/cluster/grade_900.tcl``).
The top's ``shift.sdc`` of both grades times ``scan_en`` (it was held at 1). This record
gives what stopped each try and what changed.

Trial on release 1.4's RTL
--------------------------

Before the repairs were in, the 900 MHz grade's stages ran once on release 1.4's RTL with
the pin table and a setup margin of 21 ps alone. The partition came out as release 1.1's
(19,903 cells, 1,629 hold buffers, +20.0 ps at the router). The top routed at +42.5 ps
with no overflow, but the ECO's reroute of 33 nets left sign-off's electrical group
failing:

::

    fail slew/func/SS: 55 pins over; worst rebuffer2285/A 0.7542 ns (at most 0.32),
      u_down_bus.gen_column[2].u_word.q[52]$_DFF_P_/D 0.7328 ns (at most 0.32)

The router read +10.4 ps after the ECO. All 55 pins lie in the spine from x = 233 to
278 um, the stretch of column 1's hop fence that the 1 GHz grade fills to 75% for the same
crowding. The ECO's hold cells had gone to registers that the node-load and ray ports feed.
The 900 MHz grade's top therefore takes both of the 1 GHz grade's measures: the stretch at
75%, and the ports' hold met at the register pins before routing.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Grade
     - Router, final: setup at SS / hold at FF
     - Cells / hold buffers / SLVT
     - Utilization
   * - 900 MHz
     - +30.2 / +9.9 ps
     - 19,867 / 1,671 / 7.9%
     - 56%
   * - 1 GHz
     - +21.5 / +9.6 ps
     - 20,300 / 1,643 / 8.1%
     - 56%

The spare stage stopped at both grades with ``spares: no room for DFFHQNx1_ASAP7_75t_R of
group n2``. At (80, 97.5) the band between the banks and the ray-state macros is full from
x = 70 to 84 um in this placement. Trials of the plan at other places found room at
(84, 97.5), with flops up to 12.5 um from a clock leaf, and at (88, 97.5), 5.6 to 8.8 um
from leaves with a box of 6.9 x 10.5 um (900 MHz) and 5.7 x 6.5 um (1 GHz); n2 stands at
(88, 97.5).

The floorplan check then failed the 900 MHz partition's placed layout on chain 5
(``8 scan chains traced from scan_in to scan_out (broken: [5])``): repair had put a
CKINVDCx16 on the chain after ``reset_schedule_n``, which the check's tracer did not follow.
The scan shift check of the routed netlist had passed all eight chains. The tracer follows
CKINV cells now, and the check still rejects its bad layout.

Tops
----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Global route
     - Detailed route and ECO
   * - 900 MHz, 1
     - as the trial, with the spine stretch at 75% and port hold at the registers
     - +130.4 ps, no overflow
     - +168.7 ps, router DRC 0; ECO 94 and 6 hold cells, DRC 0
   * - 1 GHz, 1
     - the grade's settings of release 1.5
     - +54.4 ps, no overflow
     - 2,122 violations left, 1,256 after the ECO and 816 after its shift round
   * - 1 GHz, 2
     - spine stretch at 70%
     - +9.9 ps, no overflow
     - +26.0 ps, 24 violations; after the ECO +26.0 ps and DRC 0

The 1 GHz top's first detailed route ended with

::

    [WARNING DRT-9910] 2122 violations are left after 6 rounds; this call does not close the route.
      44 at ( 244.79 132.50 ) - ( 246.23 133.91 ): more nets than tracks
      43 at ( 244.80 126.82 ) - ( 245.99 128.14 ): more nets than tracks

Most violations (1,513) lay between x = 240 and 260 um in the spine, the rest near column
2's scan pins (x = 360 to 400 um). The global route had no overflow, so the cells of the
stretch left too few free tracks between their pins. Try 2 fills the hop fences' spine
stretch to 70%; the hop's paths grow (+9.9 ps at global route), and repair to the 21 ps
margin brought the router to +26.0 ps.

The tops' spare stage then stopped on ``no room for DFFHQNx1_ASAP7_75t_R of group s10``
(900 MHz) and ``of group s06`` (1 GHz). The plan found no room within its 12 um radius
anywhere from x = 243 to 260 um for s06 at 1 GHz, or from 372 to 382 um for s10 at
900 MHz. These two groups stand inside the stretches where the spine is full on every
horizontal layer. The top's plan now searches 20 um: every other group still fits within
12 um. s06 at 1 GHz and s10 at both grades spread along one or two rows, 22 to 30 um long,
with their flops within 4 um of a clock leaf. A first placement of s10 at x = 386 um left tie net ``spare_s10_tie_1_low``
over a gcell line and was dropped. With s06 at 253 um the 1 GHz top's spare check failed
``spare_s06_tie_3_low``, whose wire ran from y = 135.47 to 136.05 um across a gcell line;
trial spare stages at 248, 258 and 262 um passed at 1 GHz, and 248 um at 900 MHz too, so
s06 stands at 248 um. Both tops' spare stages then ended with router DRC 0 and the spare
check passed.

Shift timing of scan_en
-----------------------

With ``scan_en`` free in shift, the first shift.sdc gave it the budget of both clocks and
false paths for the other clock's registers. Sign-off's constrained check failed it
(``crossings/shift: clk to pclk: no bound on the paths to u_apb_reset_tree.leaf_rst_n$_DFF_P_/SE``),
and a bound of one core period can't hold a 4.5 ns budget (-4.58 ns). The crossings'
bounds now start at registers, and ``scan_en``'s paths to the other clock's registers are
timed with the edges aligned. The crossings check then asked for the reset capture flops in
shift mode, which it had not searched while ``scan_en`` was constant; the reset entry names
both modes.

``scan_en`` on the tops before spare group s06 moved to x = 248 um, with sign-off's
parasitics (a timer session of our own on each top's sign-off layout, shift mode):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS to clk / pclk registers
     - Hold at FF to clk / pclk registers
   * - 900 MHz
     - +4,547.1 / +4,360.2 ps
     - +12.9 / +120.0 ps
   * - 1 GHz
     - +4,617.3 / +4,317.2 ps
     - +25.1 / +94.4 ps

The worst ends are SE pins of the merge hops' FIFO entries (clk) and of
``u_registers.count_read`` and ``ctrl_read`` (pclk).

Sign-off groups on the layouts
------------------------------

Before the bench's last change, sign-off ran on these layouts without the function checks:
both partitions passed 21 checks (``drc`` and ``lvs`` among them), the 1 GHz top 19 (with
``drc`` and ``lvs``) and the 900 MHz top 17 (``crossings`` in a run of its own, ``drc`` and
``lvs`` not run). The whole runs are in the release record.
