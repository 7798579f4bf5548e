# TIMING CLOSURE
# The plan's closure margin of the top is +20 ps at sign-off, which the router reads up to
# 1 ps better. With release 1.4's pin places the first top repaired to 2 ps stopped at
# +2.4 ps on ivl_ready into the output stage's entries.
set setup_margin 21              ;# ps

# PORT HOLD
# At 1.000 ns the hold cells that the router put on the port nets of nld_valid and
# ivl_ready, for the few registers that miss hold, took 140 ps from those ports' setup
# paths. Their hold is met at the register pins instead.
set port_hold_inputs {ray_valid ray_data[*] nld_valid nld_addr[*] nld_data[*] ivl_ready}

# SPINE
# The first two tops of the grade overflowed the spine after repair by 6 and 9 tracks at
# x = 251 um, in the spine stretch of column 1's hop fence, where about 400 slew buffers
# drive the hop's FIFO entries (416 in a 27 um stretch). The stretch was filled to 75%, so
# that more of the hop goes to the fence's channel part. On release 1.6's RTL that top
# routed globally without overflow but left 2,122 violations after detailed routing, most
# at x = 241 to 249 um in that stretch, where the router found more nets than tracks; the
# stretch is filled to 70%.
set hop_spine_density 70         ;# percent

# PINS
# Every signal pin where release 1.4's abstract has it, so that both grades take the same
# place in the chip. The placer's own pin assignment follows the netlist, and moved 398 of
# the first 1 GHz top's 435 pins.
set grade_pin_table flow/cluster/pins_release_1_4.txt
