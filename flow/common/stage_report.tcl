# STAGE REPORT PROCEDURES
# Shared by the clock tree, routing and final hooks. Latencies are the
# midpoint of the early and late arrival at each sink, so the derates cancel.

# {pin latency} of every register and macro clock pin at one scene, for the
# rising edge of the clock.
proc ::clock_sink_latencies { scene } {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "stage_report: no rising arrival at [get_full_name $pin] in scene $scene"
    }
    lappend found [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  if {![llength $found]} {
    error "stage_report: no clock sinks"
  }
  return $found
}

proc ::clock_sink_statistics { scene } {
  set values [lmap sink [::clock_sink_latencies $scene] { lindex $sink 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]
}

# Cells that hold repair added, by the names that the repair gives them.
proc ::hold_buffers { } {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} continue
    set inst
  }
}

proc ::standard_cell_area { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Key and value lines, read by the run records.
proc ::write_stage_summary { path } {
  set summary [open $path w]
  foreach scene {slow fast} {
    lassign [::clock_sink_statistics $scene] least mean most count
    puts $summary [format "latency_%s_ps min %.1f mean %.1f max %.1f spread %.1f sinks %d" \
      $scene $least $mean $most [expr {$most - $least}] $count]
  }
  puts $summary "setup_wns_slow_ps [format %.1f [worst_slack -max -scene slow]]"
  puts $summary "setup_tns_slow_ps [format %.1f [total_negative_slack -max -scene slow]]"
  puts $summary "setup_wns_fast_ps [format %.1f [worst_slack -max -scene fast]]"
  puts $summary "hold_wns_slow_ps [format %.1f [worst_slack -min -scene slow]]"
  puts $summary "hold_wns_fast_ps [format %.1f [worst_slack -min -scene fast]]"
  puts $summary "hold_tns_fast_ps [format %.1f [total_negative_slack -min -scene fast]]"

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hold_area 0.0
  set holds [::hold_buffers]
  foreach inst $holds {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [::standard_cell_area]
  puts $summary [format "hold_buffers %d area_um2 %.1f share_pct %.2f" [llength $holds] $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
  close $summary
}
