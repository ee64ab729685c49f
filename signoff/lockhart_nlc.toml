include = "signoff/lockhart_nlc.limits.toml"
design = "design.json"

# Hardened partitions, tested as their RTL and placed as blocks
[[macro]]
name = "band_slice"

[[macro]]
name = "adaptation"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Sign-off modes: functional, and scan shift under the test clock
[[mode]]
name = "func"
sdc = ["constraints/lockhart_nlc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lockhart_nlc/shift.sdc"]

[files]
synth = "build/lockhart_nlc/synth/netlist.v"

# Scan ports, budgeted like the notch-side ports in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]

# Functional ports under the test clock keep their functional budgets
[[timing.port]]
name = "band_in_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "resid_in_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "corr_out_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "status_out_*"
modes = ["shift"]
output_ns = [0.0, 0.40]
