# TIMING CLOSURE
# The plan's closure margin of the top is +20 ps at sign-off, which the router reads up to
# 1 ps better.
set setup_margin 21              ;# ps

# PINS
# Every signal pin where release 1.4's abstract has it, so that the grade keeps its place
# in the chip. The placer's own pin assignment follows the netlist.
set grade_pin_table flow/cluster/pins_release_1_4.txt

# PORT HOLD
# The first 900 MHz top of these stages, on release 1.4's RTL, took its last hold cells in the
# ECO, on registers that the node-load and ray ports feed. Their hold is met at the register
# pins before routing.
set port_hold_inputs {ray_valid ray_data[*] nld_valid nld_addr[*] nld_data[*] ivl_ready}

# SPINE
# In that top the ECO's reroute of 33 nets drew 55 slew misses (up to 754 ps against 320)
# and took setup from +42.5 to +10.4 ps, all in the spine between x = 233 and 278 um, the
# stretch of column 1's hop fence that overflowed in the first 1 GHz tops. The stretch is
# filled to 75%, as in that grade.
set hop_spine_density 75         ;# percent
