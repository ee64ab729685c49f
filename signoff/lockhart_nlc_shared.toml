# Hardened partitions, tested as their RTL and placed as blocks, with their
# routed hand-off views and each partition's own full sign-off run
[[macro]]
name = "band_slice"
lef = "build/band_slice/views/band_slice.lef"
gds = "build/band_slice/orfs/results/asap7/band_slice/base/6_final.gds"
lib = { slow = "build/band_slice/views/band_slice_ss.lib", typical = "build/band_slice/views/band_slice_tt.lib", fast = "build/band_slice/views/band_slice_ff.lib" }

[[macro]]
name = "adaptation"
lef = "build/adaptation/views/adaptation.lef"
gds = "build/adaptation/orfs/results/asap7/adaptation/base/6_final.gds"
lib = { slow = "build/adaptation/views/adaptation_ss.lib", typical = "build/adaptation/views/adaptation_tt.lib", fast = "build/adaptation/views/adaptation_ff.lib" }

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

# Scan is put in by the layout flow: the top's own flops are swapped for scan
# flops after the floorplan and stitched into chains 20 to 23 after global
# placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

# Asynchronous reset, synchronized in the top (Lockhart-NLC interface,
# top-level ports)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "rst_n enters the two-stage reset synchronizer and nothing else; the shift mode times scan_en as data, so the synchronizer's D path is live there too"

# The slices tie the sign bits of the squares low, so their views give these
# outputs no timing arc.
[[crossing]]
scheme = "static"
from = ["u_slice0.basis_out_data[15]", "u_slice0.basis_out_data[31]",
  "u_slice1.basis_out_data[15]", "u_slice1.basis_out_data[31]",
  "u_slice2.basis_out_data[15]", "u_slice2.basis_out_data[31]",
  "u_slice3.basis_out_data[15]", "u_slice3.basis_out_data[31]"]
to = ["basis_forward_data[15]", "basis_forward_data[31]", "basis_forward_data[79]", "basis_forward_data[95]",
  "basis_forward_data[143]", "basis_forward_data[159]", "basis_forward_data[207]", "basis_forward_data[223]"]
reason = "basis_out_data[15] and [31] of each slice are the squares' sign bits, constant low (Lockhart-NLC interface, Terms)"

# Scan ports, budgeted like the notch-side ports in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.40]

# Timed as data in the shift mode alone; the functional mode holds it at 0
[[timing.port]]
name = "scan_en"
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
