source [file join [file dirname [info script]] .. common stage_report.tcl]

# CLOCK FIGURES OF THE TOP
# Partition clk pins and the top's own registers are reported apart, since
# their targets differ by the partitions' own trees.
proc ::top_clock_figures { scene } {
  set partitions {}
  set flops {}
  foreach sink [::clock_sink_latencies $scene] {
    lassign $sink pin latency
    set inst [[[ord::get_db_block] findITerm $pin] getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend partitions [list $pin $latency]
    } else {
      lappend flops $latency
    }
  }
  if { [llength $partitions] != 5 || [llength $flops] == 0 } {
    error "clock_report: [llength $partitions] partition pins and [llength $flops] registers in scene $scene"
  }
  set mean [expr { [tcl::mathop::+ {*}$flops] / double([llength $flops]) }]
  list [lsort -index 0 $partitions] \
    [list [tcl::mathfunc::min {*}$flops] $mean [tcl::mathfunc::max {*}$flops] [llength $flops]]
}

proc ::write_top_clock_report { path } {
  set out [open $path w]
  foreach scene {slow fast} {
    lassign [::top_clock_figures $scene] partitions flops
    foreach entry $partitions {
      puts $out [format "partition_%s_ps %s %.1f" $scene {*}$entry]
    }
    lassign $flops least mean most count
    puts $out [format "flops_%s_ps min %.1f mean %.1f max %.1f spread %.1f sinks %d" \
      $scene $least $mean $most [expr { $most - $least }] $count]
  }
  close $out
}
