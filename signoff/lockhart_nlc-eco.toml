# The metal-only ECO that makes the clip counters saturate and sets the metal
# revision to 1. Its design and bench are the patched copy (make
# lockhart_nlc_eco-source), its layout the rewired top (make
# lockhart_nlc_eco-final), and the partitions are release 1.4's, which the
# levels check holds to their own runs.
include = ["signoff/lockhart_nlc.limits.toml", "signoff/lockhart_nlc_bumps.toml", "signoff/lockhart_nlc_shared.toml"]
design = "build/lockhart_nlc_eco/source/design.json"

[files]
synth = "build/lockhart_nlc_eco/synth/netlist.v"
def = "build/lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.def"
gds = "build/lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.gds"

# Committed abstract and timing views of the patched top, which the hand-off
# carries, written by make views
[[rebuilt]]
committed = "views/lockhart_nlc_eco/*"
built = "build/views/lockhart_nlc_eco/*"

# The start is release 1.4's routed top, which the tree builds. Only spare
# cells and the revision's tie cells change their connections: every cell
# and fill cell stays where it is with its master, and the clock tree, the
# ports, their pins and the outline are the start's. The changed nets are
# routed on M2 to M4, so every wire, via and fill shape from V4 up is the
# start's.
[frozen]
start = "build/lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells placed by release 1.4 take the saturating clip counters and the revision bit moves to its tie-high cell, in the layers below V4 alone"

# ECO TARGETS
# A metal-only change: no cell added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The speed grade and the top's power at the workload, as release 1.4
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 153.3
