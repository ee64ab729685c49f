source [file join [file dirname [info script]] flat_design.tcl]
set out [::flat_env FLAT_OUT]
set tag [::flat_env FLAT_TAG]
file mkdir $out

# CONSTRAINTS
# Skew is the spread of propagated arrivals without derates, so the
# functional SDC's derates are taken off again.
set ::clock_tree_built 1
read_sdc [::flat_file [::flat_env FLAT_SDC] SDC]
set_propagated_clock [all_clocks]
unset_timing_derate

proc ::rise_latency { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    ::flat_fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2.0 }
}

# SINKS
# Every register clock pin and every SRAM clock pin, midway between early
# and late arrival. The SRAM pins are taken by name from their masters,
# because all_registers leaves out the deskew lines' wclk, which has no
# clocked output arc.
set sinks {}
array set listed {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  lappend sinks [list [get_full_name $pin] [::rise_latency $pin]]
  set listed([get_full_name $pin]) 1
}
if { [llength $sinks] < 1000 } {
  ::flat_fail "only [llength $sinks] clock sinks in the flat design"
}

set sram_lines {}
set sram_design_pins 0
foreach inst [::flat_srams] {
  lassign [::sram_clock_pins $inst] count pins
  incr sram_design_pins $count
  foreach pin $pins {
    set name [get_full_name $pin]
    set latency [::rise_latency $pin]
    lappend sram_lines [format "sram_clock_pin %s %s %.1f" $name [get_property $inst ref_name] $latency]
    if { ![info exists listed($name)] } {
      lappend sinks [list $name $latency]
      set listed($name) 1
    }
  }
}
set sinks [lsort -real -index 1 $sinks]
set values [lmap sink $sinks { lindex $sink 1 }]
set least [lindex $values 0]
set most [lindex $values end]
set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]

# PARTITION CLOCK PINS
# The latency at a partition's clk pin is the mean arrival at the leaf pins
# that its net reaches inside the partition.
set partition_lines {}
foreach inst $::flat_partitions {
  set inside [lmap pin [get_pins -quiet -of_objects [get_nets $inst/clk]] {
    if { [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" } continue
    if { ![string match $inst/* [get_full_name $pin]] } continue
    ::rise_latency $pin
  }]
  if { ![llength $inside] } {
    ::flat_fail "no leaf pin on the clock net inside $inst"
  }
  lappend partition_lines [format "partition_ps %s %.1f" $inst \
    [expr { [tcl::mathop::+ {*}$inside] / [llength $inside] }]]
}

set summary [open $out/summary_clock_$tag.txt w]
puts $summary "run clock_$tag"
puts $summary "sinks [llength $values]"
puts $summary [format "insertion_min_ps %.1f" $least]
puts $summary [format "insertion_mean_ps %.1f" $mean]
puts $summary [format "insertion_max_ps %.1f" $most]
puts $summary [format "skew_ps %.1f" [expr { $most - $least }]]
puts $summary [format "earliest_sink %s %.1f" {*}[lindex $sinks 0]]
puts $summary [format "latest_sink %s %.1f" {*}[lindex $sinks end]]
puts $summary [join $partition_lines \n]
puts $summary "sram_clock_pins_design $sram_design_pins"
puts $summary "sram_clock_pins [llength $sram_lines]"
puts $summary [join $sram_lines \n]
close $summary

set listing [open $out/sinks_$tag.txt w]
foreach sink $sinks {
  puts $listing [format "%s %.1f" {*}$sink]
}
close $listing
puts "flat: wrote $out/summary_clock_$tag.txt"
