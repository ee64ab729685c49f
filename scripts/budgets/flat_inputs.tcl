source [file join [file dirname [info script]] .. flat flat_design.tcl]

set out [::flat_env BUDGET_OUT]

# CONSTRAINTS
# The top's SDC of the mode with its derates, and the SRAMs' wider derate as
# in the flat timing run.
set ::clock_tree_built 1
read_sdc [::flat_file [::flat_env FLAT_SDC] SDC]
set_propagated_clock [all_clocks]

lassign [::flat_env FLAT_SRAM_DERATE] sram_early sram_late
set sram_masters [get_lib_cells -of_objects [::flat_srams]]
set_timing_derate -early -cell_delay $sram_early $sram_masters
set_timing_derate -late -cell_delay $sram_late $sram_masters

# Returns the earliest and the latest arrival launched by clk, rise and fall
# of the data, or nothing for a pin that no clk path reaches.
proc ::data_arrivals { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set early {}
  set late {}
  foreach {-> low high} [regexp -all -inline {(-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} \
                            [join [regexp -all -inline {\(clk [\^v]\)[^\n]*} $text]]] {
    lappend early $low
    lappend late $high
  }
  if { ![llength $early] } {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# MEAN CLOCK ARRIVAL OF EACH PARTITION
# The sign-off SDC's reference: every rising-edge register of the instance,
# midway between early and late arrival. SRAMs, clock gates and dividers
# are left out.
foreach inst $::flat_partitions {
  set latencies($inst) {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [lindex [split [get_full_name $cell] /] 0]
  if { ![info exists latencies($inst)] } continue
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if { 1 in [lmap output $outputs { sta::is_clock $output }] } continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    ::flat_fail "no rising clock arrival at [get_full_name $pin]"
  }
  lappend latencies($inst) [expr { ($early + $late) / 2.0 }]
}
foreach inst $::flat_partitions {
  if { ![llength $latencies($inst)] } {
    ::flat_fail "no register clocked by clk in $inst"
  }
  set mean($inst) [expr { [tcl::mathop::+ {*}$latencies($inst)] / [llength $latencies($inst)] }]
}

# PARTITION INPUT PINS
# The timer has no node at a hierarchical pin, so each pin is judged on the
# safe side of both checks. The latest arrival is taken at the first cells
# inside the partition, which adds their short wire, and the earliest at the
# driver, which leaves out the wire to the pin. A pin whose first cells are
# on the clock network is the partition's clock.
proc ::relative { found mean pin } {
  if { $found eq "" } {
    return [list - [expr { $pin eq "" ? "-" : [get_full_name $pin] }]]
  }
  list [format "%.1f" [expr { [lindex $found 0] - $mean }]] [lindex $found 1]
}

set lines {}
foreach inst $::flat_partitions {
  set module [get_property [get_cells $inst] ref_name]
  lappend lines [format "partition %s %s %d %.1f" $inst $module [llength $latencies($inst)] $mean($inst)]
  foreach pin [get_pins $inst/* -filter "direction == input"] {
    set name [get_full_name $pin]
    set port [string range $name [string length $inst/] end]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "is_hierarchical == 0 && direction == input"]
    if { [llength $loads] && [sta::is_clock [lindex $loads 0]] } {
      lappend lines "clock_pin $inst $port"
      continue
    }

    set late {}
    set drivers {}
    foreach load $loads {
      set arrivals [::data_arrivals $load]
      if { [llength $arrivals] } {
        lappend late [list [lindex $arrivals 1] [get_full_name $load]]
      }
      foreach edge [get_timing_edges -to $load] {
        lappend drivers [get_property $edge from_pin]
      }
    }
    set drivers [lsort -unique $drivers]
    set early {}
    foreach driver $drivers {
      set arrivals [::data_arrivals $driver]
      if { [llength $arrivals] } {
        lappend early [list [lindex $arrivals 0] [get_full_name $driver]]
      }
    }
    set latest [::relative [lindex [lsort -real -index 0 $late] end] $mean($inst) [lindex $loads 0]]
    set earliest [::relative [lindex [lsort -real -index 0 $early] 0] $mean($inst) [lindex $drivers 0]]
    lappend lines "input $inst $port [join $latest] [join $earliest]"
  }
}

set listing [open $out.part w]
puts $listing "run [::flat_env FLAT_TOP] [::flat_env BUDGET_TAG]"
puts $listing [join $lines \n]
puts $listing "end"
close $listing
file rename -force $out.part $out
puts "budgets: wrote $out"
