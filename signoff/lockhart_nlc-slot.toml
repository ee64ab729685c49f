# The slot derivative of release 1.5: release 1.4's top RTL (metal revision
# 0) and partitions in a rectangular slot 170.0 um wide. The partitions are
# release 1.4's, which the levels check holds to their own runs. The bump
# list is written by the slot's grid step and committed beside this file;
# make lockhart_nlc_slot-bumps-check holds it equal to the built one.
include = ["signoff/lockhart_nlc.limits.toml", "signoff/lockhart_nlc_slot_bumps.toml", "signoff/lockhart_nlc_shared.toml"]
design = "design.json"

[files]
synth = "build/lockhart_nlc/synth/netlist.v"
def = "build/lockhart_nlc_slot/orfs/results/asap7/lockhart_nlc_slot/base/6_final.def"
gds = "build/lockhart_nlc_slot/orfs/results/asap7/lockhart_nlc_slot/base/6_final.gds"

# Committed abstracts and timing views, written by make views
[[rebuilt]]
committed = "views/lockhart_nlc_slot/*"
built = "build/views/lockhart_nlc_slot/*"

# SLOT TARGETS
# The slot is 170.0 um wide and at most 430 um tall.
[[goal]]
figure = "die_area_um2"
max = 73100

# The speed grade and the top's power at the workload, as release 1.4
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 153.3
