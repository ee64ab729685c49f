source [file join [file dirname [info script]] spares_hold.tcl]

# PLACED DESIGN REPORTS
# Setup at the slow corner and hold at the fast one, with the flow's
# constraints as read (scan flops, clock gates, derates and uncertainty),
# a DEF of the placed design for the checks and sign-off's early run, and
# its netlist.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_placed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/3_placed_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 2000 -format end -digits 1 \
  > $reports/3_placed_setup_ends.rpt

set summary [open $reports/3_placed_summary.rpt w]
puts $summary "setup_wns_slow_ps [format %.1f [worst_slack -max -scene slow]]"
puts $summary "setup_tns_slow_ps [format %.1f [total_negative_slack -max -scene slow]]"
puts $summary "hold_wns_fast_ps [format %.1f [worst_slack -min -scene fast]]"
puts $summary "hold_tns_fast_ps [format %.1f [total_negative_slack -min -scene fast]]"
close $summary
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def

# The netlist of the placed design, without the taps, for the equivalence
# proof against the RTL.
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
