# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source $here/derates.sdc
source $here/budgets.sdc

# SCAN ENABLE
# scan_en stays free here, so that hold repair sees the shift paths. It is
# held in functional mode and in shift, and changes only between
# test phases, under the 10 ns test clock. Its paths to the scan flops' SE
# pins get that clock's ten cycles here, so that the flow builds its tree for
# load and slew and spends no fast cells on it.
set_multicycle_path -setup 10 -from [get_ports scan_en]
# Hold of the same paths stays at the launching edge.
set_multicycle_path -hold 9 -from [get_ports scan_en]

# FANOUT
# Repair splits every net above 40 loads, which gives the scan_en tree the
# fanout that the floorplan check holds it to.
set_max_fanout 40 [current_design]
