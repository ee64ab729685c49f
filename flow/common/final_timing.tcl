# FINAL TIMING BY CORNER
# The flow reads the extracted parasitics once for all corners. They are read
# again for each corner on its own, as sign-off does.
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final_timing: no $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/6_final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $reports/6_final_hold.rpt
report_clock_skew -scenes slow -digits 1 > $reports/6_final_skew.rpt
report_clock_skew -scenes fast -digits 1 >> $reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
::write_stage_summary $reports/6_final_summary.rpt
