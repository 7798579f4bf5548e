kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The specification's power per macro at 900 MHz, scaled to 1 GHz, since each macro is accessed every cycle
macro_mw = { fakeram_256x64 = 1.78, fakeregfile_128x64 = 1.0, fakeregfile_32x46 = 0.67 }

# The 900 MHz grade's outline, so that this grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 14580
