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

# PARTITION INPUTS FROM THE TOP'S REGISTERS
# A partition's view times its inputs against its own internal paths, which
# left the top's paths there hundreds of picoseconds beyond the budgets:
# one layout reached slice 3's rst_n 53 ps late, and hold buffers that the
# views' hold check asked for took the adaptation partition's basis_in 58 ps
# past its 600 ps budget. For these pins the views' checks are taken off and
# the budgets stand in their place. The latest arrival counts from 480 ps,
# where the clock plan puts every register at SS; the earliest from 300 ps,
# 10 ps past where the trees put them at FF (288.8 ps mean in the flat
# clock report), and the latest is judged at SS, the earliest at FF, where
# each binds. Sign-off keeps the views' checks, and the budget report and
# the flat timing judge these pins in full.
proc ::partition_budget { cell pattern instances late early } {
  set names [lsort -unique [lmap pin [get_lib_pins */$cell/$pattern] { get_property $pin name }]]
  foreach name $names {
    set_disable_timing -from clk -to $name [get_lib_cells */$cell]
  }
  set pins [get_pins [lmap instance $instances { string cat $instance / $pattern }]]
  set_max_delay $late -to $pins
  set_min_delay $early -to $pins
}

# Basis terms, 600 ps and +10 ps
::partition_budget adaptation basis_in_* u_adapt 1080 310

# Reset, 600 ps and +40 ps in the slices, 400 ps and +10 ps in the adaptation partition
::partition_budget band_slice rst_n {u_slice0 u_slice1 u_slice2 u_slice3} 1080 340
::partition_budget adaptation rst_n u_adapt 880 310
