# file: rtl/gated_register.sv
# run: +test=extreme
# Entry 1 of column 0's north buffer holds bit 58 (t_entry bit 18) at 0.
/^  logic gated_clk;/a\
  logic mutant_here;\
  initial mutant_here = ($sformatf("%m") == "svot_cluster_tb.dut.u_merge.gen_hop[0].u_hop.u_north_fifo.gen_entry[1].u_entry");
s/^    q <= d;/    q <= d \& ~(WIDTH'(mutant_here) << 58);/
