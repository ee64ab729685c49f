# BAND INPUTS
# Each band's pins face the band input pins of its own slice, which lie 40 to
# 58 um above the slice's lower edge. The slices stack from the core's lower
# edge with 4 um channels.
set slice_pitch [expr { 58.59 + 4.0 }]
for { set band 0 } { $band < 4 } { incr band } {
  set low [expr { 1.08 + $band * $slice_pitch + 39.0 }]
  set ports [list "band_in_valid\[$band\]"]
  for { set bit [expr { 32 * $band }] } { $bit < 32 * $band + 32 } { incr bit } {
    lappend ports "band_in_data\[$bit\]"
  }
  set_io_pin_constraint -region left:$low-[expr { $low + 20.0 }] -pin_names [get_ports $ports]
}

# CLOCK, RESET AND SCAN
# On the south edge below the inner strip, between the slices and the
# adaptation partition.
set_io_pin_constraint -region bottom:134-154 \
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

# Corrected bands on the vertical edge, band 0 lowest.
place_edge_pins [bus_ports corr_out_valid corr_out_data 32 4] M4 vertical 155.52 154.0 269.0

# Status stream at the west end of the horizontal edge, over the register
# access pins of the adaptation partition, and the residual link east of it.
set status [concat status_out_valid [bus_ports "" status_out_data 32 1]]
set residual [concat resid_in_valid resid_in_config [bus_ports "" resid_in_data 128 1]]
place_edge_pins $status M5 horizontal 151.74 157.0 181.0
place_edge_pins $residual M5 horizontal 151.74 183.0 278.0
