`verilator_config
// scan_in is stitched in the layout, and the shared package also serves the other levels
lint_off -rule UNUSEDSIGNAL -file "*adaptation.sv" -match "*scan_in*"
lint_off -rule UNUSEDPARAM -file "*nlc_pkg.sv"
