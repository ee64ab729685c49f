`verilator_config

// The shared package also carries the constants of the other levels.
lint_off -rule UNUSEDPARAM -file "*nlc_pkg.sv"

// The deskew wrapper reads 32 of the macro's 46 bits.
lint_off -rule UNUSEDSIGNAL -file "*sram_deskew.sv" -match "*rdata*"

// The low byte of a lower partial product never reaches a rounded term.
lint_off -rule UNUSEDSIGNAL -file "*term_generator.sv" -match "*_lower'\[7:0\]*"
