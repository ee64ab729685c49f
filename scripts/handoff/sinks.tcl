# CLOCK TREE SINKS
# The rising-edge register clock pins of clk with their early and late
# arrival. Macros, memories and clock gates are no sinks of the tree, so they
# are left out as the reference pin rule leaves them out.
proc ::clock_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { ![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    return {}
  }
  list $early $late
}

proc ::clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set gate [expr { $gate || [get_property $output is_clock] }]
    }
    if { $gate || [get_property $cell is_macro] || [get_property $cell is_memory] } {
      continue
    }
    lappend sinks [list [get_full_name $pin] {*}[::clock_arrival $pin]]
  }
  return $sinks
}
