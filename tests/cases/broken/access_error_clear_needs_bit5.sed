# file: rtl/cluster_registers.sv
# run: +test=access_error
# A write to STATUS clears the flag only with bit 5 of the data set.
s/assign status_write = start && apb_pwrite && (word == WORD_STATUS);/assign status_write = start \&\& apb_pwrite \&\& (word == WORD_STATUS) \&\& apb_pwdata[5];/
