Cell delays of the router's timer and sign-off
==============================================

On release 1.4 sign-off read the partition's slab path (``u_slab_test.work[8]``
to ``u_slab_test.decide_leaf``) 13.5 ps better than the router's timer on the
same extraction, because the two gave some AO and OA cells different delays.
We traced the difference on the build of release 1.5's release run (commit
``f7c59b1``, whose flat timing scripts this commit keeps), which holds release
1.4's layouts (900 MHz) and release 1.5's (1 GHz). Sign-off was
not run. Its figures come from its reports in that build (setup paths and
endpoint slacks), and its SS parasitics file was read into the router's timer
where a run says so.

What was run:

- The flat timing, ``scripts/flat_timing.py`` with the arguments of ``make
  check-flat-timing-eco2`` and ``make check-flat-timing-ghz``, pointed at that
  build and writing elsewhere (75 s and 70 s, three threads). Scripts
  unchanged.
- The same on a scratch copy of the scripts with the tied inputs timed one at
  a time (SS only, 25 s a grade).
- The partition alone in the router's timer, on its final extraction and on
  sign-off's, with the path reports (slew, load and input pins), the delay
  calculation of the path's arcs and every endpoint below +160 ps (a few
  seconds a run).
- Scratch Python scripts, not kept: bilinear interpolation over the Liberty
  tables, and an enumeration of the 2^29 values of the 29 registers that
  feed the two cells' side inputs, with the output of ``work[8]`` rising
  (8 minutes, one thread).

Cause
-----

Both timers take the same Liberty arc for every cell on the path, at the same
input slew and load. Where a pin has several conditional arcs, both take the
slowest, which is also the Liberty's arc without a condition. The router's
timer then adds a delay wherever one net drives two or more inputs of the same
cell, which it times as switching together. Sign-off times such inputs one at a
time from the tables alone. The router's delay calculation report shows the
table value and the addition separately. This is the router's default.

Two cells on the slab path have tied inputs. The net from ``_21307_`` drives
A2 and A3 of the AO32x1 ``_21309_``, and its output drives A1, B1 and C1 of
the OA332x1 ``_21316_``:

::

   router's timer, sign-off's extraction, tied inputs together (slack +28.37 ps)
      Cap      Slew     Delay      Time   Description
            30.3383    0.1376  521.4241 ^ _21309_/A2 (AO32x1_ASAP7_75t_L)
   1.7323   29.0885   41.0686  562.4927 ^ _21309_/Y (AO32x1_ASAP7_75t_L)
            29.0889    0.0645  562.5572 ^ _21316_/C1 (OA332x1_ASAP7_75t_L)
   0.5916   18.7568   45.1863  607.7435 ^ _21316_/Y (OA332x1_ASAP7_75t_L)

   the same path, one at a time (slack +42.50 ps)
   1.7323   29.0885   36.8967  558.0004 ^ _21309_/Y (AO32x1_ASAP7_75t_L)
   0.5916   17.6359   38.8196  596.8845 ^ _21316_/Y (OA332x1_ASAP7_75t_L)

The second reading gives sign-off's figures of release 1.4 for the two cells
(36.9 and 38.8 ps). Without the addition the worst path from ``work[8]`` to
``decide_leaf`` takes another branch into C2 of ``_21316_`` and reads
+41.83 ps, against sign-off's +41.92 ps. Sign-off's reports
in this build do not hold the slab path from ``work[8]``, because they list
the worst paths only. They hold two top paths with tied inputs, where the same
comparison can be made line by line (sign-off's figure includes the input
wire, 0.11 and 0.12 ps):

::

   sign-off, svot_cluster-eco2, func SS
     1   0.5368    0.0158    0.0305    1.3346 ^ _18608_/Y (AO32x1_ASAP7_75t_L)
     2   0.8934    0.0201    0.0529    1.2982 v _25863_/Y (AO32x1_ASAP7_75t_R)

   router's timer, flat, tied inputs together
   0.5368   15.9536   33.1854 1335.2666 ^ _18608_/Y (AO32x1_ASAP7_75t_L)
   0.8934   20.0749   53.2018 1296.5564 v _25863_/Y (AO32x1_ASAP7_75t_R)

Liberty tables
--------------

The default arc of OA332x1_ASAP7_75t_L from C1 (``asap7sc7p5t_OA_LVT_SS``,
``cell_rise``), rows at 20 and 40 ps of input slew, columns at 0.72 and
1.44 fF:

::

   20.0 | 35.4952  40.4993
   40.0 | 40.7080  45.5829

At 29.09 ps and 0.59 fF both timers extrapolate below the first load index
and get 36.97 ps, 38.82 ps with the 5% derate. The AO32x1_ASAP7_75t_L arc
from A2 (``asap7sc7p5t_AO_LVT_SS``) gives 35.17 ps at 30.34 ps and 1.73 fF,
36.93 ps derated. Hand interpolation agrees with the router's table values to
0.01 ps.

.. list-table:: Four cells with tied inputs, SS, delays with the 5% derate
   :header-rows: 1

   * - Cell, arc
     - Slew, load
     - Liberty arcs of the pin
     - Sign-off
     - Router, together
     - Router, one at a time
   * - ``_21316_`` OA332x1_L, C1 rising (A1, B1 tied)
     - 29.1 ps, 0.59 fF
     - 24.5 to 38.8 ps, slowest 38.8
     - 38.8 ps (release 1.4)
     - 45.2 ps
     - 38.8 ps
   * - ``_21309_`` AO32x1_L, A2 rising (A3 tied)
     - 30.3 ps, 1.73 fF
     - 35.8 to 36.9 ps, slowest 36.9
     - 36.9 ps (release 1.4)
     - 41.1 ps
     - 36.9 ps
   * - ``_18608_`` AO32x1_L, B1 rising (A1 tied)
     - 24.7 ps, 0.54 fF
     - 27.6 to 30.4 ps, slowest 30.4
     - 30.4 ps
     - 33.2 ps
     - 30.4 ps
   * - ``_25863_`` AO32x1_R, A3 falling (A2 tied)
     - 22.2 ps, 0.89 fF
     - 44.4 to 52.8 ps, slowest 52.8
     - 52.8 ps
     - 53.2 ps
     - 52.8 ps

The next largest differences on the slab path are 0.2 to 0.3 ps at each of
the following OA332x1 stages, from the slew that the addition leaves at
their inputs and outputs.

Input states
------------

Every Liberty arc holds the cell's other inputs static, so none describes tied
inputs switching together. For the states that carry the rise through both
cells:

- At ``_21309_`` the rise passes through A2 only while A1 is high and B1 and
  B2 are not both high. The A2 arcs for these states give 34.1 to 35.2 ps
  (35.8 to 36.9 ps derated), and sign-off's figure is the arc with B1 high
  and B2 low, one of them. All of them hold A3 static, while here A3 turns
  on with A2 in the same series stack, which the Liberty does not cover.
- ``_21316_`` takes A2 from the net on A1 of ``_21309_``, so A2 is high
  whenever the path runs through both cells. The C1 arcs with A2 and A3 high
  and C2 low give 23.3 to 32.3 ps (24.5 to 34.0 ps derated). The slowest arc,
  which both timers take, needs A2 low and can't occur on this path. In the
  enumeration, B2, B3 and C2 are all low in 12.5% of the cases that carry the
  rise through both cells. B1 and C1 then turn on together in series, and the
  Liberty gives no figure. In 60% of the cases B3 or C2 switches as well,
  launched by the same register, and in the remaining 27.5% the B group is
  held by B2 or B3 or the C group by C2.

Against the Liberty the router's timer is the pessimistic side, by the
addition. Sign-off reads the Liberty's slowest arc, which on ``_21316_`` is
itself 4.9 ps above the arcs of the path's states. The flat timing is not
optimistic, so the flat timing scripts stay as they are. The addition is kept,
because at ``_21309_`` the tied inputs do switch together in one stack.

Endpoints and margins
---------------------

.. list-table:: Worst setup at SS and partition endpoints below +100 ps
   :header-rows: 1

   * - Reading
     - 900 MHz
     - 1 GHz
   * - Flat timing, worst setup / hold (scripts unchanged)
     - +20.0 / +7.3 ps
     - +20.9 / +7.3 ps
   * - Flat timing, tied inputs one at a time (SS)
     - +21.7 ps
     - +22.8 ps
   * - Partition alone, router on its final extraction
     - +20.05 ps
     - +20.82 ps
   * - The same, tied inputs one at a time
     - +21.70 ps
     - +23.44 ps
   * - Partition alone, router on sign-off's extraction
     - +28.19 ps
     - +25.53 ps
   * - The same, tied inputs one at a time
     - +28.45 ps
     - +29.26 ps
   * - Partition sign-off
     - +28.6 ps
     - +29.3 ps
   * - Partition ends below +100 ps in the router's final timing
     - 117
     - 208
   * - Sign-off less the router's final timing, at those ends
     - +3.1 to +27.1 ps, mean 8.7
     - +2.1 to +32.3 ps, mean 6.5
   * - Sign-off less the router on its extraction, one at a time
     - -0.10 to +0.19 ps
     - -0.89 to +0.58 ps
   * - Addition on one end, largest / mean
     - 23.6 / 2.9 ps (``work[22]``)
     - 27.1 / 1.0 ps (``work[10]``)

On sign-off's extraction with the tied inputs timed one at a time, the
router's timer reads every one of these ends as sign-off does, to 0.2 ps at
900 MHz and 0.9 ps at 1 GHz (the 0.9 ps on scan-enable ends near +90 ps). The
flat worst of the 1 GHz grade (``slab_state[29]`` to ``work[2]``) has one
tied cell, AO32x1 ``_21133_`` with A2 and A3 tied, 33.2 ps from the tables and
40.2 ps with the addition.

The partition closes on the router's final timing, which the flat timing
reproduces (+20.03 against +20.05 ps on the slab path), and sign-off reads
every end near the worst at least 3.1 ps (900 MHz) and 2.1 ps (1 GHz) better.
The addition only widens that gap. No margin changes at either
grade.

Not checked
-----------

- Sign-off's own figures for the slab path from ``work[8]`` are release 1.4's.
  This build's reports hold that endpoint only with ``work[14]`` as the start,
  where both timers agree to 0.05 ps a cell, since no cell on it has tied
  inputs.
- The enumeration covers the two cells' side inputs with free register values.
  Whether the design reaches those states, and whether the rest of the
  comparison chain propagates in them, was not checked.
- How slow the tied inputs really are was not simulated at transistor level,
  so neither the router's addition nor the Liberty's figure for them is
  confirmed.
- Hold with the tied inputs one at a time was read at SS only (+26.2 and
  +23.5 ps, as with them together).
