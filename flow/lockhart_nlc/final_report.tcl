source [file join [file dirname [info script]] .. common final_timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
::write_top_clock_report $::env(REPORTS_DIR)/6_final_clock.rpt
