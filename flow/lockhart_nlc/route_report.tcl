source [file join [file dirname [info script]] .. common route_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
::write_top_clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
