# file: rtl/cluster_registers.sv
# run: +test=access_error
# run: +test=registers
# Every write that the slave takes clears the flag, whatever its address.
s/assign status_write = start && apb_pwrite && (word == WORD_STATUS);/assign status_write = start \&\& apb_pwrite;/
