source [file join [file dirname [info script]] geometry.tcl]

# BAND INPUTS
# Each band's pins face the band input pins of its own slice.
lassign [::pin_span band_slice {band_in_valid band_in_data*} y 0.0] band_low band_high
for { set band 0 } { $band < 4 } { incr band } {
  set low [expr { [::slice_y $band] + $band_low - 1.0 }]
  set high [expr { [::slice_y $band] + $band_high + 1.0 }]
  set ports [list "band_in_valid\[$band\]"]
  for { set bit [expr { 32 * $band }] } { $bit < 32 * $band + 32 } { incr bit } {
    lappend ports "band_in_data\[$bit\]"
  }
  set_io_pin_constraint -region left:$low-$high -pin_names [get_ports $ports]
}

# CLOCK, RESET AND SCAN
# On the south edge below the inner channel, between the slices and the
# adaptation partition, where the trunk starts.
set_io_pin_constraint -region bottom:[expr { $::slice_east - 5.0 }]-[expr { $::adaptation_x + 5.0 }] \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]

# NOTCH EDGES
# Pins on the notch's edges are placed one by one on the tracks, each with
# its outer edge on the notch's line, since the die is a rectangle and those
# edges are inside it.
proc place_edge_pins { ports layer edge fixed first last } {
  # M4 and M5 tracks share a 0.048 um pitch from 0.012 um.
  set count [llength $ports]
  set pitch 0.048
  set offset 0.012
  set step [expr { floor(($last - $first) / $count / $pitch) * $pitch }]
  set position $first
  foreach port $ports {
    set track [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
    if { $edge eq "vertical" } {
      place_pin -pin_name $port -layer $layer -location [list [expr { $fixed - 0.042 }] $track]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $track [expr { $fixed - 0.042 }]]
    }
    set position [expr { $position + $step }]
  }
}

proc bus_ports { valid data width count } {
  set ports {}
  for { set index 0 } { $index < $count } { incr index } {
    if { $valid ne "" } {
      lappend ports "$valid\[$index\]"
    }
    for { set bit [expr { $width * $index }] } { $bit < $width * ($index + 1) } { incr bit } {
      lappend ports "$data\[$bit\]"
    }
  }
  return $ports
}

# Corrected bands on the vertical edge, band 0 lowest, clear of the corners.
place_edge_pins [bus_ports corr_out_valid corr_out_data 32 4] M4 vertical $::notch_x \
  [expr { $::notch_y + 2.2 }] [expr { $::die_uy - 2.9 }]

# Status stream over the adaptation partition's register access pins, and the
# residual link over its residual pins.
set status [concat status_out_valid [bus_ports "" status_out_data 32 1]]
set residual [concat resid_in_valid resid_in_config [bus_ports "" resid_in_data 128 1]]
lassign [::pin_span adaptation {cfg_*} x $::adaptation_x] status_low status_high
lassign [::pin_span adaptation {resid_in_*} x $::adaptation_x] residual_low residual_high
if { $status_high + 1.0 > $residual_low - 1.0 } {
  utl::error FLW 9137 "pins: the adaptation partition's register access pins overlap its residual pins"
}
place_edge_pins $status M5 horizontal $::notch_y [expr { $status_low - 1.0 }] [expr { $status_high + 1.0 }]
place_edge_pins $residual M5 horizontal $::notch_y [expr { $residual_low - 1.0 }] [expr { $residual_high + 1.0 }]
