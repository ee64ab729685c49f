# The bump list is written by the top's grid step and committed beside this
# file; make bumps-check holds it equal to the built one. The partitions,
# modes, scan, crossings and port budgets are shared with the metal ECO's
# configuration (lockhart_nlc-eco.toml).
include = ["signoff/lockhart_nlc.limits.toml", "signoff/lockhart_nlc_bumps.toml", "signoff/lockhart_nlc_shared.toml"]
design = "design.json"

[files]
synth = "build/lockhart_nlc/synth/netlist.v"
def = "build/lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def"
gds = "build/lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.gds"

# Committed abstracts and timing views, written by make views
[[rebuilt]]
committed = "views/lockhart_nlc/*"
built = "build/views/lockhart_nlc/*"


# Speed grade: the functional clock at 1.1 GHz
[[goal]]
figure = "period_ns"
max = 0.909

# Power at the workload at 909 ps, at most 1.1 times release 1.2's figure
[[goal]]
figure = "power_mw"
max = 153.3
