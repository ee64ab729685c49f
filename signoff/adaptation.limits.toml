# Adaptation partition
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 9.0
macro_mw.fakeram7_64x28 = 2.0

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

# Outline at the specification's 52% utilization: cells, taps and SRAMs of
# the frozen RTL's routed partition (10,360 um2) over a 19,940 um2 core,
# with its margin
[[goal]]
figure = "die_area_um2"
max = 20600
