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
# The router's overflow after the stage's last route, written by
# route_overflow.tcl. A missing or unreadable figure stops the run, since no
# report is no proof of a clean route.
set summary_path $::env(RESULTS_DIR)/5_1_grt_overflow.txt
if {![file exists $summary_path]} {
  error "route_gate: no overflow figure, $summary_path is missing"
}
set file [open $summary_path]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "source gcell capacity and usage in the database after the last route of the stage"} {
  error "route_gate: $summary_path does not name the router's gcell usage as its source"
}
if {![regexp {^total overflow (\d+) tracks on (\d+) gcells$} [lindex $lines end] -> overflow gcells]} {
  error "route_gate: no overflow figure in $summary_path"
}
if {[llength $lines] < 3} {
  error "route_gate: no layer in $summary_path"
}
set layer_tracks 0
foreach line [lrange $lines 1 end-1] {
  if {![regexp {^layer \S+ overflow (\d+) tracks on (\d+) gcells$} $line -> tracks layer_gcells]} {
    error "route_gate: cannot read '$line' in $summary_path"
  }
  if {$tracks < $layer_gcells} {
    error "route_gate: '$line' counts fewer tracks than gcells over, so an excess was rounded away"
  }
  incr layer_tracks $tracks
}
if {$layer_tracks != $overflow} {
  error "route_gate: the layers in $summary_path add up to $layer_tracks tracks, not $overflow"
}
if {$overflow > $::env(ROUTE_GATE_OVERFLOW)} {
  error "route_gate: global routes end $overflow tracks over the adjusted capacity on $gcells gcells, more than $::env(ROUTE_GATE_OVERFLOW)"
}
utl::info FLW 921 "route_gate: global routes pass, setup [dict get $figures setup_wns_slow_ps] ps, hold [dict get $figures hold_wns_fast_ps] ps, overflow $overflow"
