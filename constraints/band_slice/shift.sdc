# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source $here/derates.sdc

# MODE
# Scan shift: every scan flop loads its SI input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $here/budgets.sdc
