# file: rtl/cluster_registers.sv
# run: +test=access_error
# run: +test=registers
# The core reset clears the flag as the APB reset does.
/^  \/\/ ACCESS ERROR/,/^  \/\/ HANDSHAKE DATA/s/if (!apb_rst_n) begin/if (!apb_rst_n || in_reset) begin/
