# file: rtl/ray_setup.sv
# run: +test=registers
# In partition 2, the condition that takes slot 13 is inverted.
/^  logic \[SLOT_BITS-1:0\] lowest_free;/a\
  logic                 mutant_here;\
  initial mutant_here = ($sformatf("%m") == "svot_cluster_tb.dut.u_partition_2.u_ray_setup");
s/if (setup_load \&\& (setup_slot == SLOT_BITS'(slot))) begin/if ((setup_load \&\& (setup_slot == SLOT_BITS'(slot))) ^ (mutant_here \&\& slot == 13)) begin/
