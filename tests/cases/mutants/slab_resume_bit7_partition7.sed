# file: rtl/slab_test.sv
# run: +test=overflow
# In partition 7, child order 3 compares its exit with t_res whose bit 7 reads 0.
/^  logic                      resume_open;/a\
  logic                      mutant_here;\
  initial mutant_here = ($sformatf("%m") == "svot_cluster_tb.dut.u_partition_7.u_slab_test");
s/\$signed({4'b0, work.resume})/$signed({4'b0, work.resume \& ~((mutant_here \&\& order == 3) ? 24'h80 : 24'h0)})/
