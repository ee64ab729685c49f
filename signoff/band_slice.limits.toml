# Band slice, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 55% utilization: cells, taps and the
# deskew line of the frozen RTL's routed slice (3,738 um2) over a 6,800 um2
# core, with its margin
[[goal]]
figure = "die_area_um2"
max = 6950
