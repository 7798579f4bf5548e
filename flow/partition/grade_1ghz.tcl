# FLOORPLAN
# The 900 MHz grade's core (die 120.528 x 120.960 um), so that both grades take the same
# place in the top.
set grade_core_size {116.208 116.640}
