# file: rtl/cluster_registers.sv
# run: +test=access_error
# run: +test=registers
# A refused write of an unlisted address leaves the flag as it was.
s/end else if (apb_pready && apb_pslverr) begin/end else if (apb_pready \&\& apb_pslverr \&\& !(apb_pwrite \&\& !handshake_write)) begin/
