# file: tb/svot_cluster_tb.sv
# run: +test=access_error
# says: STATUS writes, the master completed
# The monitor's copy of the bus is taken only at falling pclk edges, as release 1.4's
# monitor sampled the bus, so a setup phase that starts and ends in one low half of pclk
# is missed: at 0.98 ns, the STATUS write started as rst_n rises.
s/^  always @(pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_prdata, apb_pready, apb_pslverr) begin$/  always @(negedge pclk) begin/
