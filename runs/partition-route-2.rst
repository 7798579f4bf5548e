Partition routing, run 2
========================

The routed partition was timed on its own extraction for the first time, and
the first sign-off slack runs were made on it.

Extraction only reaches the timer through a SPEF file: the stage reports of
run 1 still showed global-route estimates after ``extract_parasitics``. With
the SPEF read back, the routed figures were:

.. list-table::
   :header-rows: 1

   * - Reading
     - SS setup WNS
     - SS hold
     - FF setup WNS
     - FF hold
   * - global route, after repair (estimate)
     - +15.2 ps
     - +29.6 ps
     - +287.5 ps
     - +11.0 ps
   * - routed, extracted
     - +23.0 ps
     - +23.5 ps
     - +299.7 ps
     - +3.1 ps
   * - after the ECO stage
     - +23.0 ps
     - +29.5 ps
     - +299.4 ps
     - +11.2 ps

The ECO stage repairs on the extracted layout with the flow's 10 ps hold
margin. It added 611 hold buffers, mostly on scan paths at the fast corner,
and routed 1,361 nets again without a violation.

The first sign-off slack run stopped on the SPEF: the SRAM clock nets were
named from the macros' escaped names and kept their backslashes::

   [ERROR STA-1670] .../parasitics/SS.spef line 17490, syntax error
   *17476 clknet_sram_u_node_fetch_banks\_0\__u_bank_u_macro

The names now keep letters and digits only. The second run failed one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_mode

Setup repair had taken out the buffer behind ``scan_mode``, which then drove
five clock gates directly. The ECO stage now puts a buffer on every input
other than the clock whose net does not end on a single buffer, inverter or
register. The third run passed slack and electrical (setup +31.6 ps, hold
+10.4 ps at sign-off's own extraction).
