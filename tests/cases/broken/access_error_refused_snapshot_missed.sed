# file: rtl/cluster_registers.sv
# run: +test=access_error
# run: +test=registers
# A SNAPSHOT write refused during a core reset leaves the flag as it was.
s/end else if (apb_pready && apb_pslverr) begin/end else if (apb_pready \&\& apb_pslverr \&\& !(apb_pwrite \&\& word == WORD_SNAPSHOT)) begin/
