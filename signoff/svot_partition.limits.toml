kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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
macro_mw = { fakeram_256x64 = 1.6, fakeregfile_128x64 = 0.9, fakeregfile_32x46 = 0.6 }

# Outline at the RTL freeze: cells, the hold reserve and the twelve macros at 54% of the core
[[goal]]
figure = "die_area_um2"
max = 14580
