source [file join [file dirname [info script]] .. flat flat_design.tcl]
source [file join [file dirname [info script]] sinks.tcl]

set out [::flat_env HANDOFF_SINKS]

# CONSTRAINTS
# The project's SDC of this mode, read behind the tree, so that the clock is
# propagated as sign-off times it.
set ::clock_tree_built 1
read_sdc [::flat_file [::flat_env HANDOFF_SDC] SDC]
set clock [get_clocks -quiet clk]
if { [llength $clock] != 1 } {
  ::flat_fail "no clock clk in [::flat_env HANDOFF_SDC]"
}
set_propagated_clock [all_clocks]

# TREE SINKS
set sinks {}
foreach sink [::clock_sinks] {
  if { [llength $sink] != 3 } {
    ::flat_fail "no rising clock arrival at [lindex $sink 0]"
  }
  lassign $sink name early late
  lappend sinks [format "%s %.6f" $name [expr { ($early + $late) / 2.0 }]]
}
if { ![llength $sinks] } {
  ::flat_fail "no register clocked by clk"
}

set listing [open $out.part w]
puts $listing "run [::flat_env FLAT_TOP] [::flat_env HANDOFF_TAG]"
puts $listing "sinks [llength $sinks]"
puts $listing [join $sinks \n]
puts $listing "end"
close $listing
file rename -force $out.part $out
puts "handoff: wrote $out"
