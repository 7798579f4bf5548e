# file: rtl/interval_merge_hop.sv
# run: +test=backpressure
# Column 3 always grants partition 7 over partition 3: last_south takes 0 at each grant.
/^  logic \[CREDIT_BITS-1:0\] credit;/a\
  logic mutant_here;\
  initial mutant_here = ($sformatf("%m") == "svot_cluster_tb.dut.u_merge.gen_hop[3].u_hop");
s/last_south <= local_south;/last_south <= local_south \& !mutant_here;/
