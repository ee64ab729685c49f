# DETAILED ROUTE GATE
# Detailed routing takes most of the run, so it starts only from global
# routes without overflow and with timing nearly met on them.
if {![grt::have_routes]} {
  error "route_gate: no global routes"
}
set summary $::env(REPORTS_DIR)/5_1_grt_summary.rpt
if {![file exists $summary]} {
  error "route_gate: no $summary"
}
set figures [dict create]
set file [open $summary]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $file
set floors [list setup_wns_slow_ps [expr {-double($::env(ROUTE_GATE_SETUP_PS))}] \
  hold_wns_fast_ps [expr {-double($::env(ROUTE_GATE_HOLD_PS))}]]
foreach {name floor} $floors {
  if {![dict exists $figures $name]} {
    error "route_gate: no $name in $summary"
  }
  if {![string is double -strict [dict get $figures $name]]} {
    error "route_gate: $name reads '[dict get $figures $name]' in $summary"
  }
  if {[dict get $figures $name] < $floor} {
    error "route_gate: $name is [dict get $figures $name], under $floor"
  }
}

# OVERFLOW
# The overflow left after the repairs' incremental routes, in tracks over the
# adjusted capacity (route_overflow.tcl).
set summary_path $::env(RESULTS_DIR)/5_1_grt_overflow.txt
if {![file exists $summary_path]} {
  error "route_gate: no $summary_path"
}
set file [open $summary_path]
set summary [string trim [read $file]]
close $file
if {![regexp {^overflow (\d+) tracks on (\d+) edges} $summary -> overflow edges]} {
  error "route_gate: cannot read '$summary' in $summary_path"
}
if {$overflow > $::env(ROUTE_GATE_OVERFLOW)} {
  error "route_gate: global routes end $overflow tracks over capacity, more than $::env(ROUTE_GATE_OVERFLOW)"
}
utl::info FLW 921 "route_gate: global routes pass, setup [dict get $figures setup_wns_slow_ps] ps, hold [dict get $figures hold_wns_fast_ps] ps, overflow $overflow"
