# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source $here/derates.sdc

# SCAN ENABLE
# scan_en is left free and timed as data from its budget, so that its tree
# to every SE pin and clock gate test enable is checked under the test clock.
source $here/budgets.sdc
