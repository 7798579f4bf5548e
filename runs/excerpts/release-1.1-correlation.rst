Timing of build/cluster/final.odb in the router's session (both corners, SDC read after the extracted wires) against the top's sign-off run of make signoff run 6 (the same layout as release 1.1). Differences are the router's figure less sign-off's.

Clock nets
----------

Capacitance and resistance of the clock trunk, branch and column nets, from the router's SPEF and sign-off's SS parasitics. The last row sums every other net that both files hold; per net, the root mean square of the capacitance difference is 0.00% over the 15019 nets above 0.5 fF.

.. list-table:: Clock net parasitics
   :header-rows: 1

   * - Net
     - Router C (fF)
     - Sign-off C (fF)
     - Difference (%)
     - Router R (ohm)
     - Sign-off R (ohm)
     - Difference (%)
   * - ``clk``
     - 0.39
     - 0.39
     - +0.0
     - 145.8
     - 145.8
     - +0.0
   * - ``clock_branch_east_1_out``
     - 14.29
     - 14.29
     - +0.0
     - 950.4
     - 950.4
     - +0.0
   * - ``clock_branch_east_2_out``
     - 25.75
     - 25.75
     - +0.0
     - 1875.3
     - 1875.3
     - +0.0
   * - ``clock_branch_west_1_out``
     - 10.38
     - 10.38
     - +0.0
     - 966.9
     - 966.9
     - +0.0
   * - ``clock_branch_west_2_out``
     - 21.06
     - 21.06
     - +0.0
     - 1816.9
     - 1816.9
     - +0.0
   * - ``clock_column_0_1_out``
     - 1.77
     - 1.77
     - +0.0
     - 358.0
     - 358.0
     - +0.0
   * - ``clock_column_1_1_out``
     - 1.80
     - 1.80
     - +0.0
     - 395.1
     - 395.1
     - +0.0
   * - ``clock_column_2_1_out``
     - 1.83
     - 1.83
     - +0.0
     - 383.7
     - 383.7
     - +0.0
   * - ``clock_column_3_1_out``
     - 1.81
     - 1.81
     - +0.0
     - 395.1
     - 395.1
     - +0.0
   * - ``clock_trunk_0_out``
     - 7.92
     - 7.92
     - +0.0
     - 1021.5
     - 1021.5
     - +0.0
   * - ``clock_trunk_1_out``
     - 9.71
     - 9.71
     - +0.0
     - 988.2
     - 988.2
     - +0.0
   * - ``clock_trunk_2_out``
     - 9.53
     - 9.53
     - +0.0
     - 934.4
     - 934.4
     - +0.0
   * - ``clock_trunk_3_out``
     - 10.21
     - 10.21
     - +0.0
     - 932.2
     - 932.2
     - +0.0
   * - ``clock_trunk_4_out``
     - 10.04
     - 10.04
     - +0.0
     - 945.0
     - 945.0
     - +0.0
   * - ``clock_trunk_5_out``
     - 13.53
     - 13.53
     - +0.0
     - 937.2
     - 937.2
     - +0.0
   * - ``clock_trunk_6_out``
     - 25.73
     - 25.73
     - +0.0
     - 1814.9
     - 1814.9
     - +0.0
   * - other nets (26822)
     - 57037
     - 57037
     - +0.00
     - 11858220
     - 11858220
     - +0.00

Clock arrivals
--------------

Rising arrival in the router at the tree's buffers, the column taps and the partition clock pins in functional mode: late at SS and early at FF, in ps. Sign-off's tables give no arrival at these pins, so they stand alone here; the nets' parasitics above are sign-off's figures beside the router's.

.. list-table:: Clock arrivals in the router (ps)
   :header-rows: 1

   * - Pin
     - SS late
     - FF early
   * - ``clock_branch_east_1/Y``
     - 245.3
     - 152.1
   * - ``clock_branch_east_2/Y``
     - 283.5
     - 176.0
   * - ``clock_branch_west_1/Y``
     - 249.5
     - 156.0
   * - ``clock_branch_west_2/Y``
     - 283.8
     - 177.3
   * - ``clock_column_0_1/Y``
     - 321.7
     - 201.0
   * - ``clock_column_1_1/Y``
     - 319.9
     - 199.6
   * - ``clock_column_2_1/Y``
     - 325.4
     - 203.2
   * - ``clock_column_3_1/Y``
     - 322.9
     - 201.0
   * - ``clock_trunk_0/Y``
     - 27.2
     - 13.6
   * - ``clock_trunk_1/Y``
     - 54.8
     - 30.9
   * - ``clock_trunk_2/Y``
     - 83.4
     - 49.1
   * - ``clock_trunk_3/Y``
     - 112.3
     - 67.5
   * - ``clock_trunk_4/Y``
     - 142.5
     - 87.0
   * - ``clock_trunk_5/Y``
     - 173.2
     - 106.7
   * - ``clock_trunk_6/Y``
     - 210.5
     - 130.1
   * - ``u_partition_0/clk``
     - 324.2
     - 203.3
   * - ``u_partition_1/clk``
     - 322.5
     - 201.9
   * - ``u_partition_2/clk``
     - 328.1
     - 205.6
   * - ``u_partition_3/clk``
     - 325.5
     - 203.3
   * - ``u_partition_4/clk``
     - 324.3
     - 203.4
   * - ``u_partition_5/clk``
     - 322.5
     - 201.9
   * - ``u_partition_6/clk``
     - 328.0
     - 205.5
   * - ``u_partition_7/clk``
     - 325.5
     - 203.2

Port budget references
----------------------

The register that the port budgets count from and its arrival midway between early and late, in ps. The router picks one register for both corners, sign-off one in each session.

.. list-table:: Port budget references
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Router register
     - Router (ps)
     - Sign-off register
     - Sign-off (ps)
     - Difference
   * - func
     - clk
     - SS
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[9]$_DFF_P_/CLK``
     - 480.0
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[9]$_DFF_P_/CLK``
     - 480.4
     - -0.4
   * - func
     - pclk
     - SS
     - ``u_registers.count_read[0][18]$_DFFE_PP_/CLK``
     - 67.5
     - ``u_registers.count_read[1][20]$_DFFE_PP_/CLK``
     - 67.5
     - 0.0
   * - func
     - clk
     - FF
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[9]$_DFF_P_/CLK``
     - 327.7
     - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[3].u_entry.q[46]$_DFF_P_/CLK``
     - 327.8
     - -0.1
   * - func
     - pclk
     - FF
     - ``u_registers.count_read[0][18]$_DFFE_PP_/CLK``
     - 41.7
     - ``u_registers.count_read[4][20]$_DFFE_PP_/CLK``
     - 41.8
     - -0.1
   * - shift
     - clk
     - SS
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[9]$_DFF_P_/CLK``
     - 480.0
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[9]$_DFF_P_/CLK``
     - 480.4
     - -0.4
   * - shift
     - pclk
     - SS
     - ``u_registers.count_read[0][18]$_DFFE_PP_/CLK``
     - 67.5
     - ``u_registers.count_read[1][20]$_DFFE_PP_/CLK``
     - 67.5
     - 0.0
   * - shift
     - clk
     - FF
     - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[9]$_DFF_P_/CLK``
     - 327.7
     - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[3].u_entry.q[46]$_DFF_P_/CLK``
     - 327.8
     - -0.1
   * - shift
     - pclk
     - FF
     - ``u_registers.count_read[0][18]$_DFFE_PP_/CLK``
     - 41.7
     - ``u_registers.count_read[4][20]$_DFFE_PP_/CLK``
     - 41.8
     - -0.1

Worst paths
-----------

Setup at SS and hold at FF, by endpoint, in ps. The first table of each check holds every endpoint that sign-off's path report lists and sign-off's 20 worst endpoints by its own record of every endpoint (sta.tsv). The second holds the router's 20 worst, with sign-off's figure from its report, else from that record.

.. list-table:: func setup at SS: sign-off's endpoints
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Router
     - Difference
     - Sign-off source
   * - ``u_node_load.ready_q$_DFF_P_/D``
     - ``nld_valid``
     - 38.8
     - 36.2
     - -2.5
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.u_gate.u_icg/ENA``
     - ``ivl_ready``
     - 39.7
     - 36.2
     - -3.5
     - report
   * - ``u_node_load.load_active$_DFF_P_/D``
     - ``nld_valid``
     - 46.5
     - 37.4
     - -9.1
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[84]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.4
     - 80.5
     - 0.1
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[62]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.5
     - 80.6
     - 0.1
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[87]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.8
     - 80.9
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[83]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.8
     - 80.9
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[75]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.8
     - 80.9
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[63]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.9
     - 81.0
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[61]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.0
     - 81.1
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[57]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.1
     - 81.3
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[85]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.2
     - 81.3
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[82]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.4
     - 81.5
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[87]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.4
     - 81.5
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[64]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.5
     - 81.6
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[69]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.5
     - 81.6
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[70]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.6
     - 81.7
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[77]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.6
     - 81.7
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[38]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.7
     - 81.9
     - 0.1
     - record
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[33]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.8
     - 81.9
     - 0.1
     - record
   * - ``u_registers.count_read[6][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.1
     - 674.7
     - -0.4
     - report
   * - ``u_registers.count_read[4][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.2
     - 674.8
     - -0.4
     - report
   * - ``u_registers.count_read[4][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.5
     - 675.1
     - -0.4
     - report
   * - ``u_registers.count_read[0][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.7
     - 675.3
     - -0.4
     - report
   * - ``u_registers.count_read[0][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.0
     - 675.6
     - -0.4
     - report
   * - ``scan_out[9]``
     - ``u_registers.count_read[2][7]$_DFFE_PP_/QN``
     - 4397.1
     - 4390.7
     - -6.4
     - report
   * - ``u_registers.apb_prdata[26]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4679.8
     - 4679.9
     - 0.0
     - report
   * - ``u_registers.apb_prdata[29]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4692.2
     - 4692.2
     - -0.0
     - report
   * - ``u_registers.apb_prdata[23]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4693.6
     - 4693.6
     - 0.0
     - report
   * - ``u_registers.apb_prdata[31]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4697.3
     - 4697.3
     - -0.0
     - report

.. list-table:: func setup at SS: the router's 20 worst
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Router
     - Sign-off
     - Difference
     - Sign-off source
   * - ``u_node_load.ready_q$_DFF_P_/D``
     - ``nld_valid``
     - 36.2
     - 38.8
     - -2.6
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.u_gate.u_icg/ENA``
     - ``ivl_ready``
     - 36.2
     - 39.7
     - -3.5
     - report
   * - ``u_node_load.load_active$_DFF_P_/D``
     - ``nld_valid``
     - 37.4
     - 46.5
     - -9.1
     - report
   * - ``u_node_load.mode[0]$_DFF_P_/D``
     - ``nld_valid``
     - 79.5
     - 88.3
     - -8.9
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[84]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.5
     - 80.4
     - 0.1
     - report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[62]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.6
     - 80.5
     - 0.1
     - report
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[83]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.9
     - 80.8
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[87]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.9
     - 80.8
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[75]$_DFF_P_/D``
     - ``ivl_ready``
     - 80.9
     - 80.8
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[63]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.0
     - 80.9
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[61]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.1
     - 81.0
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[57]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.3
     - 81.1
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[85]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.3
     - 81.2
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[87]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.5
     - 81.4
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[82]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.5
     - 81.4
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[69]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.6
     - 81.5
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[64]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.6
     - 81.5
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[1].u_entry.q[77]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.7
     - 81.6
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[70]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.7
     - 81.6
     - 0.1
     - record, not in the report
   * - ``u_merge.u_output.gen_entry[0].u_entry.q[38]$_DFF_P_/D``
     - ``ivl_ready``
     - 81.9
     - 81.7
     - 0.1
     - record, not in the report

.. list-table:: func hold at FF: sign-off's endpoints
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Router
     - Difference
     - Sign-off source
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[3].u_entry.q[41]$_DFF_P_/SI``
     - ``gen_port[7].u_port.u_ivl_data.q[30]$_DFF_P_/QN``
     - 7.3
     - 7.3
     - 0.0
     - report
   * - ``u_registers.hold_ctrl[7]$_DFFE_PP_/D``
     - ``apb_pwdata[14]``
     - 7.4
     - 7.2
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[5]$_DFFE_PP_/D``
     - ``apb_pwdata[12]``
     - 7.4
     - 7.2
     - -0.2
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[1].u_entry.q[30]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[3].u_entry.q[25]$_DFF_P_/QN``
     - 7.5
     - 7.4
     - -0.0
     - report
   * - ``u_registers.hold_ctrl[1]$_DFFE_PP_/D``
     - ``apb_pwdata[8]``
     - 7.5
     - 7.2
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[8]$_DFFE_PP_/D``
     - ``apb_pwdata[15]``
     - 7.5
     - 7.2
     - -0.2
     - report
   * - ``u_down_bus.gen_column[3].u_word.q[160]$_DFF_P_/D``
     - ``u_down_bus.gen_column[2].u_word.q[160]$_DFF_P_/QN``
     - 7.7
     - 7.7
     - 0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_out_data.q[54]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[0].u_entry.q[40]$_DFF_P_/QN``
     - 8.1
     - 8.2
     - 0.1
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[0].u_entry.q[56]$_DFF_P_/SI``
     - ``gen_port[7].u_port.count_steps[3]$_DFF_P_/QN``
     - 8.2
     - 8.2
     - 0.0
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[2].u_entry.q[30]$_DFF_P_/SI``
     - ``gen_port[4].u_port.u_ivl_data.q[62]$_DFF_P_/QN``
     - 8.3
     - 8.3
     - -0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[65]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[65]$_DFF_P_/QN``
     - 8.4
     - 8.5
     - 0.1
     - record
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[1]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[1]$_DFF_P_/QN``
     - 8.5
     - 8.5
     - 0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[53]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[53]$_DFF_P_/QN``
     - 8.6
     - 8.6
     - 0.0
     - record
   * - ``u_registers.count_read[3][30]$_DFFE_PP_/SI``
     - ``scan_in[9]``
     - 8.6
     - 8.6
     - -0.1
     - report
   * - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[77]$_DFF_P_/SI``
     - ``u_merge.gen_hop[2].u_hop.u_south_fifo.gen_entry[1].u_entry.q[52]$_DFF_P_/QN``
     - 8.7
     - 8.7
     - -0.0
     - record
   * - ``u_registers.hold_ctrl[2]$_DFFE_PP_/D``
     - ``apb_pwdata[9]``
     - 8.8
     - 8.6
     - -0.2
     - record
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[1].u_entry.q[41]$_DFF_P_/SI``
     - ``u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[0].u_entry.q[32]$_DFF_P_/QN``
     - 8.9
     - 8.8
     - -0.0
     - record
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[23]$_DFF_P_/SI``
     - ``gen_port[1].u_port.u_ivl_data.q[46]$_DFF_P_/QN``
     - 9.0
     - 9.1
     - 0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[57]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[57]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.1
     - record
   * - ``u_down_bus.gen_delivery[3].u_data.q[117]$_DFF_P_/SI``
     - ``u_down_bus.gen_delivery[2].u_data.q[41]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.0
     - record

.. list-table:: func hold at FF: the router's 20 worst
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Router
     - Sign-off
     - Difference
     - Sign-off source
   * - ``u_registers.hold_ctrl[7]$_DFFE_PP_/D``
     - ``apb_pwdata[14]``
     - 7.2
     - 7.4
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[5]$_DFFE_PP_/D``
     - ``apb_pwdata[12]``
     - 7.2
     - 7.4
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[1]$_DFFE_PP_/D``
     - ``apb_pwdata[8]``
     - 7.2
     - 7.5
     - -0.3
     - report
   * - ``u_registers.hold_ctrl[8]$_DFFE_PP_/D``
     - ``apb_pwdata[15]``
     - 7.2
     - 7.5
     - -0.3
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[3].u_entry.q[41]$_DFF_P_/SI``
     - ``gen_port[7].u_port.u_ivl_data.q[30]$_DFF_P_/QN``
     - 7.3
     - 7.3
     - -0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[1].u_entry.q[30]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[3].u_entry.q[25]$_DFF_P_/QN``
     - 7.4
     - 7.5
     - -0.1
     - report
   * - ``u_down_bus.gen_column[3].u_word.q[160]$_DFF_P_/D``
     - ``u_down_bus.gen_column[2].u_word.q[160]$_DFF_P_/QN``
     - 7.7
     - 7.7
     - 0.0
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[0].u_entry.q[56]$_DFF_P_/SI``
     - ``gen_port[7].u_port.count_steps[3]$_DFF_P_/QN``
     - 8.2
     - 8.2
     - -0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_out_data.q[54]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[0].u_entry.q[40]$_DFF_P_/QN``
     - 8.2
     - 8.1
     - 0.1
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[2].u_entry.q[30]$_DFF_P_/SI``
     - ``gen_port[4].u_port.u_ivl_data.q[62]$_DFF_P_/QN``
     - 8.3
     - 8.3
     - -0.0
     - record, not in the report
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[65]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[65]$_DFF_P_/QN``
     - 8.5
     - 8.4
     - 0.1
     - record, not in the report
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[1]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[1]$_DFF_P_/QN``
     - 8.5
     - 8.5
     - 0.0
     - record, not in the report
   * - ``u_registers.count_read[3][30]$_DFFE_PP_/SI``
     - ``scan_in[9]``
     - 8.6
     - 8.6
     - -0.0
     - report
   * - ``u_registers.hold_ctrl[2]$_DFFE_PP_/D``
     - ``apb_pwdata[9]``
     - 8.6
     - 8.8
     - -0.2
     - record, not in the report
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[53]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[53]$_DFF_P_/QN``
     - 8.6
     - 8.6
     - 0.0
     - record, not in the report
   * - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[77]$_DFF_P_/SI``
     - ``u_merge.gen_hop[2].u_hop.u_south_fifo.gen_entry[1].u_entry.q[52]$_DFF_P_/QN``
     - 8.7
     - 8.7
     - -0.0
     - record, not in the report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[1].u_entry.q[41]$_DFF_P_/SI``
     - ``u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[0].u_entry.q[32]$_DFF_P_/QN``
     - 8.8
     - 8.9
     - -0.0
     - record, not in the report
   * - ``u_down_bus.gen_delivery[3].u_data.q[117]$_DFF_P_/SI``
     - ``u_down_bus.gen_delivery[2].u_data.q[41]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.0
     - record, not in the report
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[23]$_DFF_P_/SI``
     - ``gen_port[1].u_port.u_ivl_data.q[46]$_DFF_P_/QN``
     - 9.1
     - 9.0
     - 0.0
     - record, not in the report
   * - ``u_registers.hold_ctrl[0]$_DFFE_PP_/D``
     - ``apb_pwdata[0]``
     - 9.1
     - 9.3
     - -0.2
     - record, not in the report

.. list-table:: shift setup at SS: sign-off's endpoints
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Router
     - Difference
     - Sign-off source
   * - ``u_registers.count_read[6][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.1
     - 674.7
     - -0.4
     - report
   * - ``u_registers.count_read[4][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.2
     - 674.8
     - -0.4
     - report
   * - ``u_registers.count_read[4][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.5
     - 675.1
     - -0.4
     - report
   * - ``u_registers.count_read[0][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.7
     - 675.3
     - -0.4
     - report
   * - ``u_registers.count_read[0][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.0
     - 675.6
     - -0.4
     - report
   * - ``u_registers.count_read[6][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.1
     - 675.7
     - -0.4
     - record
   * - ``u_registers.count_read[0][13]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.3
     - 675.9
     - -0.4
     - record
   * - ``u_registers.count_read[5][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.3
     - 675.9
     - -0.4
     - record
   * - ``u_registers.count_read[1][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.5
     - 676.0
     - -0.4
     - record
   * - ``u_registers.count_read[0][11]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.5
     - 676.0
     - -0.4
     - record
   * - ``u_registers.count_read[1][13]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.6
     - 676.1
     - -0.4
     - record
   * - ``u_registers.count_read[6][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.6
     - 676.2
     - -0.4
     - record
   * - ``u_registers.count_read[6][22]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.8
     - 676.4
     - -0.4
     - record
   * - ``u_registers.count_read[5][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.8
     - 676.4
     - -0.4
     - record
   * - ``u_registers.count_read[0][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.8
     - 676.4
     - -0.4
     - record
   * - ``u_registers.count_read[1][11]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.9
     - 676.5
     - -0.4
     - record
   * - ``u_registers.count_read[2][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 677.0
     - 676.5
     - -0.4
     - record
   * - ``u_registers.count_read[1][10]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 677.0
     - 676.5
     - -0.4
     - record
   * - ``u_registers.count_read[5][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 677.1
     - 676.6
     - -0.4
     - record
   * - ``u_registers.count_read[4][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 677.3
     - 676.9
     - -0.4
     - record
   * - ``scan_out[9]``
     - ``u_registers.count_read[2][7]$_DFFE_PP_/QN``
     - 4397.1
     - 4390.7
     - -6.4
     - report
   * - ``u_registers.apb_prdata[26]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4679.8
     - 4679.9
     - 0.0
     - report
   * - ``u_registers.apb_prdata[29]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4692.2
     - 4692.2
     - -0.0
     - report
   * - ``u_registers.apb_prdata[23]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4693.6
     - 4693.6
     - 0.0
     - report
   * - ``u_registers.apb_prdata[31]$_DFFE_PP_/D``
     - ``apb_paddr[9]``
     - 4697.3
     - 4697.3
     - -0.0
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[0].u_entry.q[68]$_DFF_P_/SI``
     - ``scan_lockup_11/Q``
     - 4800.5
     - 4791.2
     - -9.3
     - report
   * - ``u_merge.gen_hop[3].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[52]$_DFF_P_/SI``
     - ``scan_lockup_10/Q``
     - 4800.6
     - 4791.3
     - -9.3
     - report
   * - ``u_merge.gen_hop[0].u_hop.out_valid$_DFF_P_/SI``
     - ``scan_lockup_14/Q``
     - 4800.7
     - 4791.3
     - -9.4
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[1].u_entry.q[15]$_DFF_P_/SI``
     - ``scan_lockup_62/Q``
     - 4801.9
     - 4794.3
     - -7.6
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[2].u_entry.q[9]$_DFF_P_/SI``
     - ``scan_lockup_22/Q``
     - 4805.6
     - 4796.3
     - -9.3
     - report
   * - ``u_core_reset.capture_n$_DFF_PN0_/RESETN``
     - ``rst_n``
     - 5196.3
     - 5196.7
     - 0.4
     - report
   * - ``u_east_port_reset.capture_n$_DFF_PN0_/RESETN``
     - ``rst_n``
     - 5196.4
     - 5196.8
     - 0.4
     - report
   * - ``u_apb_reset.capture_n$_DFF_PN0_/RESETN``
     - ``presetn``
     - 5363.2
     - 5363.2
     - 0.0
     - report

.. list-table:: shift setup at SS: the router's 20 worst
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Router
     - Sign-off
     - Difference
     - Sign-off source
   * - ``u_registers.count_read[6][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 674.7
     - 675.1
     - -0.4
     - report
   * - ``u_registers.count_read[4][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 674.8
     - 675.2
     - -0.4
     - report
   * - ``u_registers.count_read[4][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.1
     - 675.5
     - -0.4
     - report
   * - ``u_registers.count_read[0][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.3
     - 675.7
     - -0.4
     - report
   * - ``u_registers.count_read[0][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.6
     - 676.0
     - -0.4
     - report
   * - ``u_registers.count_read[6][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.7
     - 676.1
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[0][13]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.9
     - 676.3
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[5][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 675.9
     - 676.3
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[1][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.0
     - 676.5
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[0][11]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.0
     - 676.5
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[1][13]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.1
     - 676.6
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[6][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.2
     - 676.6
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[6][22]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.4
     - 676.8
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[5][24]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.4
     - 676.8
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[0][25]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.4
     - 676.8
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[1][11]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.5
     - 676.9
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[2][12]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.5
     - 677.0
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[1][10]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.5
     - 677.0
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[5][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.6
     - 677.1
     - -0.4
     - record, not in the report
   * - ``u_registers.count_read[4][23]$_DFFE_PP_/D``
     - ``u_registers.answer_error$_DFFE_PP_/QN``
     - 676.9
     - 677.3
     - -0.4
     - record, not in the report

.. list-table:: shift hold at FF: sign-off's endpoints
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Router
     - Difference
     - Sign-off source
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[3].u_entry.q[41]$_DFF_P_/SI``
     - ``gen_port[7].u_port.u_ivl_data.q[30]$_DFF_P_/QN``
     - 7.3
     - 7.3
     - 0.0
     - report
   * - ``u_registers.hold_ctrl[7]$_DFFE_PP_/D``
     - ``apb_pwdata[14]``
     - 7.4
     - 7.2
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[5]$_DFFE_PP_/D``
     - ``apb_pwdata[12]``
     - 7.4
     - 7.2
     - -0.2
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[1].u_entry.q[30]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[3].u_entry.q[25]$_DFF_P_/QN``
     - 7.5
     - 7.4
     - -0.0
     - report
   * - ``u_registers.hold_ctrl[1]$_DFFE_PP_/D``
     - ``apb_pwdata[8]``
     - 7.5
     - 7.2
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[8]$_DFFE_PP_/D``
     - ``apb_pwdata[15]``
     - 7.5
     - 7.2
     - -0.2
     - report
   * - ``u_down_bus.gen_column[3].u_word.q[160]$_DFF_P_/D``
     - ``u_down_bus.gen_column[2].u_word.q[160]$_DFF_P_/QN``
     - 7.7
     - 7.7
     - 0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_out_data.q[54]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[0].u_entry.q[40]$_DFF_P_/QN``
     - 8.1
     - 8.2
     - 0.1
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[0].u_entry.q[56]$_DFF_P_/SI``
     - ``gen_port[7].u_port.count_steps[3]$_DFF_P_/QN``
     - 8.2
     - 8.2
     - 0.0
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[2].u_entry.q[30]$_DFF_P_/SI``
     - ``gen_port[4].u_port.u_ivl_data.q[62]$_DFF_P_/QN``
     - 8.3
     - 8.3
     - -0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[65]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[65]$_DFF_P_/QN``
     - 8.4
     - 8.5
     - 0.1
     - record
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[1]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[1]$_DFF_P_/QN``
     - 8.5
     - 8.5
     - 0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[53]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[53]$_DFF_P_/QN``
     - 8.6
     - 8.6
     - 0.0
     - record
   * - ``u_registers.count_read[3][30]$_DFFE_PP_/SI``
     - ``scan_in[9]``
     - 8.6
     - 8.6
     - -0.1
     - report
   * - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[77]$_DFF_P_/SI``
     - ``u_merge.gen_hop[2].u_hop.u_south_fifo.gen_entry[1].u_entry.q[52]$_DFF_P_/QN``
     - 8.7
     - 8.7
     - -0.0
     - record
   * - ``u_registers.hold_ctrl[2]$_DFFE_PP_/D``
     - ``apb_pwdata[9]``
     - 8.8
     - 8.6
     - -0.2
     - record
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[1].u_entry.q[41]$_DFF_P_/SI``
     - ``u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[0].u_entry.q[32]$_DFF_P_/QN``
     - 8.9
     - 8.8
     - -0.0
     - record
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[23]$_DFF_P_/SI``
     - ``gen_port[1].u_port.u_ivl_data.q[46]$_DFF_P_/QN``
     - 9.0
     - 9.1
     - 0.0
     - record
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[57]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[57]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.1
     - record
   * - ``u_down_bus.gen_delivery[3].u_data.q[117]$_DFF_P_/SI``
     - ``u_down_bus.gen_delivery[2].u_data.q[41]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.0
     - record
   * - ``u_apb_reset.capture_n$_DFF_PN0_/RESETN``
     - ``presetn``
     - 14.1
     - 14.1
     - -0.1
     - report
   * - ``u_east_port_reset.capture_n$_DFF_PN0_/RESETN``
     - ``rst_n``
     - 20.1
     - 20.4
     - 0.3
     - report
   * - ``u_core_reset.capture_n$_DFF_PN0_/RESETN``
     - ``rst_n``
     - 20.2
     - 20.4
     - 0.3
     - report

.. list-table:: shift hold at FF: the router's 20 worst
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Router
     - Sign-off
     - Difference
     - Sign-off source
   * - ``u_registers.hold_ctrl[7]$_DFFE_PP_/D``
     - ``apb_pwdata[14]``
     - 7.2
     - 7.4
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[5]$_DFFE_PP_/D``
     - ``apb_pwdata[12]``
     - 7.2
     - 7.4
     - -0.2
     - report
   * - ``u_registers.hold_ctrl[1]$_DFFE_PP_/D``
     - ``apb_pwdata[8]``
     - 7.2
     - 7.5
     - -0.3
     - report
   * - ``u_registers.hold_ctrl[8]$_DFFE_PP_/D``
     - ``apb_pwdata[15]``
     - 7.2
     - 7.5
     - -0.3
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[3].u_entry.q[41]$_DFF_P_/SI``
     - ``gen_port[7].u_port.u_ivl_data.q[30]$_DFF_P_/QN``
     - 7.3
     - 7.3
     - -0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[1].u_entry.q[30]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[3].u_entry.q[25]$_DFF_P_/QN``
     - 7.4
     - 7.5
     - -0.1
     - report
   * - ``u_down_bus.gen_column[3].u_word.q[160]$_DFF_P_/D``
     - ``u_down_bus.gen_column[2].u_word.q[160]$_DFF_P_/QN``
     - 7.7
     - 7.7
     - 0.0
     - report
   * - ``u_merge.gen_hop[3].u_hop.u_north_fifo.gen_entry[0].u_entry.q[56]$_DFF_P_/SI``
     - ``gen_port[7].u_port.count_steps[3]$_DFF_P_/QN``
     - 8.2
     - 8.2
     - -0.0
     - report
   * - ``u_merge.gen_hop[1].u_hop.u_out_data.q[54]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.u_north_fifo.gen_entry[0].u_entry.q[40]$_DFF_P_/QN``
     - 8.2
     - 8.1
     - 0.1
     - report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[2].u_entry.q[30]$_DFF_P_/SI``
     - ``gen_port[4].u_port.u_ivl_data.q[62]$_DFF_P_/QN``
     - 8.3
     - 8.3
     - -0.0
     - record, not in the report
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[65]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[65]$_DFF_P_/QN``
     - 8.5
     - 8.4
     - 0.1
     - record, not in the report
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[1]$_DFF_P_/SI``
     - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[1]$_DFF_P_/QN``
     - 8.5
     - 8.5
     - 0.0
     - record, not in the report
   * - ``u_registers.count_read[3][30]$_DFFE_PP_/SI``
     - ``scan_in[9]``
     - 8.6
     - 8.6
     - -0.0
     - report
   * - ``u_registers.hold_ctrl[2]$_DFFE_PP_/D``
     - ``apb_pwdata[9]``
     - 8.6
     - 8.8
     - -0.2
     - record, not in the report
   * - ``u_merge.gen_hop[3].u_hop.u_south_fifo.gen_entry[0].u_entry.q[53]$_DFF_P_/D``
     - ``gen_port[7].u_port.u_ivl_data.q[53]$_DFF_P_/QN``
     - 8.6
     - 8.6
     - 0.0
     - record, not in the report
   * - ``u_merge.gen_hop[2].u_hop.gen_west.u_west_fifo.gen_entry[0].u_entry.q[77]$_DFF_P_/SI``
     - ``u_merge.gen_hop[2].u_hop.u_south_fifo.gen_entry[1].u_entry.q[52]$_DFF_P_/QN``
     - 8.7
     - 8.7
     - -0.0
     - record, not in the report
   * - ``u_merge.gen_hop[0].u_hop.u_south_fifo.gen_entry[1].u_entry.q[41]$_DFF_P_/SI``
     - ``u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[0].u_entry.q[32]$_DFF_P_/QN``
     - 8.8
     - 8.9
     - -0.0
     - record, not in the report
   * - ``u_down_bus.gen_delivery[3].u_data.q[117]$_DFF_P_/SI``
     - ``u_down_bus.gen_delivery[2].u_data.q[41]$_DFF_P_/QN``
     - 9.1
     - 9.1
     - 0.0
     - record, not in the report
   * - ``u_merge.gen_hop[1].u_hop.gen_west.u_west_fifo.gen_entry[1].u_entry.q[23]$_DFF_P_/SI``
     - ``gen_port[1].u_port.u_ivl_data.q[46]$_DFF_P_/QN``
     - 9.1
     - 9.0
     - 0.0
     - record, not in the report
   * - ``u_registers.hold_ctrl[0]$_DFFE_PP_/D``
     - ``apb_pwdata[0]``
     - 9.1
     - 9.3
     - -0.2
     - record, not in the report

Summary
-------

The router's slack less sign-off's at every endpoint that both time, at those within 50 ps of sign-off's worst, and at those whose path starts at an input port.

.. list-table:: Slack differences
   :header-rows: 1

   * - Mode
     - Check
     - Sign-off worst
     - Router worst
     - All endpoints
     - Within 50 ps of the worst
     - From input ports
   * - func
     - setup at SS
     - 38.8
     - 36.2
     - mean -0.4 ps, lowest -43.2 ps, highest +0.5 ps over 18010 endpoints
     - mean -0.2 ps, lowest -9.1 ps, highest +0.5 ps over 89 endpoints
     - mean +0.2 ps, lowest -9.1 ps, highest +0.5 ps over 741 endpoints
   * - func
     - hold at FF
     - 7.3
     - 7.2
     - mean -0.3 ps, lowest -27.1 ps, highest +2.8 ps over 18004 endpoints
     - mean -0.2 ps, lowest -21.2 ps, highest +0.3 ps over 13881 endpoints
     - mean +0.1 ps, lowest -2.8 ps, highest +0.3 ps over 385 endpoints
   * - shift
     - setup at SS
     - 675.1
     - 674.7
     - mean -0.4 ps, lowest -43.2 ps, highest +0.5 ps over 18008 endpoints
     - mean -0.4 ps, lowest -0.5 ps, highest -0.3 ps over 158 endpoints
     - mean +0.2 ps, lowest -9.1 ps, highest +0.5 ps over 742 endpoints
   * - shift
     - hold at FF
     - 7.3
     - 7.2
     - mean -0.3 ps, lowest -27.1 ps, highest +2.8 ps over 18007 endpoints
     - mean -0.2 ps, lowest -21.2 ps, highest +0.3 ps over 13886 endpoints
     - mean +0.0 ps, lowest -9.1 ps, highest +0.3 ps over 390 endpoints
