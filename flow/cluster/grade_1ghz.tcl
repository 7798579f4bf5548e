# TIMING CLOSURE
set setup_margin 2               ;# ps

# PORT HOLD
# At 1.000 ns the hold cells that the router put on the port nets of nld_valid and
# ivl_ready, for the few registers that miss hold, took 140 ps from those ports' setup
# paths. Their hold is met at the register pins instead.
set port_hold_inputs {ray_valid ray_data[*] nld_valid nld_addr[*] nld_data[*] ivl_ready}
