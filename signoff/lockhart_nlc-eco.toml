# The functional ECO that adds the clip counters to the frozen top. Its
# design and bench are the patched copy (make lockhart_nlc_eco-source), its
# layout the patched top (make lockhart_nlc_eco-final), and the partitions
# are the frozen design's, which the levels check holds to their own runs.
include = ["signoff/lockhart_nlc.limits.toml", "signoff/lockhart_nlc_bumps.toml", "signoff/lockhart_nlc_shared.toml"]
design = "build/lockhart_nlc_eco/source/design.json"

[files]
synth = "build/lockhart_nlc_eco/synth/netlist.v"
def = "build/lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.def"
gds = "build/lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.gds"

# The start is the frozen top that the tree builds. New cells take free
# sites, so every start cell, port, pin and the outline stay, and the clock
# tree keeps its cells and places. frozen.except names the registers of the
# change, which are new sinks of the tree, the leaf buffers that the ECO
# adds where an existing leaf would pass the start tree's largest load or
# worst clock edge, and the start cells that fed only the replaced register
# inputs, which the patch removes (the ECO log lists them).
[frozen]
start = "build/lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the clip counters are added to the routed top of release 1.0.1 without moving a start cell; new leaf buffers carry new registers that no start leaf can take within its load and clock edge, and the start logic that fed only the replaced register inputs is removed"
except = ["clip_flag*", "clip_count*", "packet_selects_clip*", "answer_count*", "eco_clock_leaf_*",
  "_05221_", "_05222_", "_05223_", "_05226_", "_05227_", "_05228_", "_05229_",
  "_05230_", "_05231_", "_05232_", "_05279_", "_05281_", "_05282_", "_05283_",
  "_05287_", "_05288_", "_05289_", "_05291_", "_05292_", "_05293_", "_05294_",
  "_05295_", "_05296_", "_05297_", "_05298_", "_05299_", "_05300_", "_05301_",
  "_05302_", "_05322_", "_05323_", "_05324_"]

# ECO TARGETS
# No start cell is moved or resized, and the top keeps the sign-off slacks of
# release 1.0.1 (Release 1.0.1 run record, verdicts): setup 55.002 ps at SS
# and hold 5.985 ps at FF.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.055002

[[goal]]
figure = "hold_slack_ns"
min = 0.005985

# Committed abstract and timing views of the patched top, written by make views
[[rebuilt]]
committed = "views/lockhart_nlc_eco/*"
built = "build/views/lockhart_nlc_eco/*"
