# FLOORPLAN
# Release 1.1's core (die 120.528 x 120.960 um), which the top's floorplan and the other
# grade's partition take.
set grade_core_size {116.208 116.640}
