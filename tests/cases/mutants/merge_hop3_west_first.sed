# file: rtl/interval_merge_hop.sv
# run: +test=backpressure
# Column 3 always grants the west stream: last_west is read as 0 in pick_west.
/^  logic \[CREDIT_BITS-1:0\] credit;/a\
  logic mutant_here;\
  initial mutant_here = ($sformatf("%m") == "svot_cluster_tb.dut.u_merge.gen_hop[3].u_hop");
s/(!local_valid | !last_west)/(!local_valid | !(last_west \& !mutant_here))/
