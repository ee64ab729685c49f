source [file join [file dirname [info script]] route_overflow.tcl]

# GLOBAL ROUTE REPORTS
# Timing on the global routes, after the flow's incremental repair.
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/5_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/5_grt_hold.rpt
::write_stage_summary $reports/5_1_grt_summary.rpt
