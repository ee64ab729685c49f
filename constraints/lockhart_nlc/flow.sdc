# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source $here/derates.sdc
source $here/budgets.sdc

# SCAN ENABLE
# scan_en stays free here, so that hold repair sees the shift paths. Its
# paths to the SE pins and the clock gates' test enables get ten functional
# cycles for setup, the one 10 ns cycle that the shift mode times at sign-off,
# so the flow builds the tree for load and slew and spends no fast cells on
# it. This is safe because scan_en is 0 throughout functional operation, and
# the test protocol keeps it steady for a whole 10 ns shift cycle before and
# after every capture edge, which the scan shift simulation asserts
# (Lockhart-NLC clock plan, Scan shift).
set_multicycle_path -setup 10 -from [get_ports scan_en]
# Hold stays at the launching edge, as in the shift mode.
set_multicycle_path -hold 9 -from [get_ports scan_en]

# SCAN ENABLE TO THE PARTITIONS
# Each slice budgets scan_en at 1500 ps after its registers' mean clock
# arrival and the adaptation partition at 700 ps, and the clock plan puts
# that arrival at 480 ps from the chip's clk pin, as it does the top's own
# registers. The tree from the port must therefore reach the slices' pins by
# 1980 ps and the adaptation partition's by 1180 ps (Lockhart-NLC timing
# budgets, Scan enable). The partitions' views hold scan_en at 0, so without
# these bounds the tree to them would not be timed here at all: with only
# the slices bounded, the adaptation partition's pin was reached at 1564 ps.
set_max_delay 1980 -from [get_ports scan_en] -to [get_pins {u_slice*/scan_en}]
set_max_delay 1180 -from [get_ports scan_en] -to [get_pins u_adapt/scan_en]

# RESET TO THE PARTITIONS
# Each partition budgets rst_n at 600 ps after its registers' mean clock
# arrival, 480 ps from the chip's clk pin at SS, so the tree from the
# partition reset register must arrive by 1080 ps. The partitions' views
# time rst_n against their own clock, which left the tree some 300 ps more
# than the budget, and one layout reached slice 3 53 ps over it. The views'
# check at rst_n is therefore taken off here and the bound below stands in
# its place. Hold at those pins has over 180 ps of margin and stays with
# sign-off, whose views keep the check, and with the flat timing.
set_disable_timing -from clk -to rst_n [get_lib_cells {*/band_slice */adaptation}]
set_max_delay 1080 -from [get_cells {partition_reset_n*}] -to [get_pins {u_slice*/rst_n u_adapt/rst_n}]
