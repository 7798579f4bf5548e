# file: rtl/ray_setup.sv
# run: +test=extreme
# Bit 1 of the multiplier's partial product for digit [7:4] of r is stuck at 1.
/^    partial       <= partial_next;/a\
    partial[1][1] <= 1'b1;
