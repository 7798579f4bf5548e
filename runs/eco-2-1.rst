ECO 2, run 1: the mapping at global route
==========================================

``make eco2-global`` ran release 1.4's stage (``flow/eco2/stage.tcl``, 8 threads) on
release 1.3's routed top as far as the incremental global route, with the first mapping
of the access error flag onto spares, and timed the new paths on the router's estimate in
the functional mode. This was the mapping that went to the plan's review; it read the
flag in wm4 with that group's NOR2 and AO21.

The edit
--------

34 pins moved, 10 nets created, 9 tie nets left without loads, and dont_touch lifted and
set again on 2 objects. The global route took 0.6 s and reported 10 gcell edges over
capacity, all on the spine near x = 370 um, where release 1.3's own route lists 12; no
edge was new.

New paths on the estimate
-------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``spare_wm3_pclk_flop_2/D`` (the flag register)
     - +4,849.8 ps
     - +50.3 ps
   * - ``u_registers.apb_prdata[5]$_DFFE_PP_/D``
     - +4,595.5 ps
     - +60.9 ps
   * - ``u_registers.count_read[2][3]$_DFFE_PP_/SI`` (from the flag's ``QN``)
     - +9,784.5 ps
     - +43.7 ps

Every new path met hold at FF by more than 40 ps with 8 ps of uncertainty, so the mapping
was kept without padding.

What the review changed
-----------------------

The review (doc/design_review.rst, rows M8 to M15) found that the report timed only paths
through the new nets, although the stage reroutes every tapped net whole, and that the
shift mode was not timed. It also found a shorter mapping: the read term's NOR2 moved to
wm3's free NOR2, so that only the AO21 stays in wm4. The stage then learnt the checks of
rows M10 to M12, and run 2 is the full stage with the reviewed mapping.

Not run here: detailed routing, extraction, sign-off, and the shift mode.
