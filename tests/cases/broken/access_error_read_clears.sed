# file: rtl/cluster_registers.sv
# run: +test=access_error
# run: +test=registers
# A read of STATUS clears the flag as a write does.
s/assign status_write = start && apb_pwrite && (word == WORD_STATUS);/assign status_write = start \&\& (word == WORD_STATUS);/
