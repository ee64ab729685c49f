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

# The top's scan enable tree reaches the four slices 870 to 1150 ps after
# the clock edge at SS (budget report, partition inputs in the shift mode),
# so in this mode scan_en is budgeted at 1500 ps, 15% of the test period.
# The layout's constraints keep the 700 ps of the other modes.
set_input_delay {*}$outside -max 1500 [get_ports scan_en]
