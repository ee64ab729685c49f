source [file join [file dirname [info script]] geometry.tcl]

proc bus_ports { valid data width indices } {
  set ports {}
  foreach index $indices {
    if { $valid ne "" } {
      lappend ports "$valid\[$index\]"
    }
    for { set bit [expr { $width * $index }] } { $bit < $width * ($index + 1) } { incr bit } {
      lappend ports "$data\[$bit\]"
    }
  }
  get_ports $ports
}

# BAND INPUTS
# Each band's pins face the band input pins of its own slice.
lassign [::pin_span band_slice {band_in_valid band_in_data*} y 0.0] band_low band_high
for { set band 0 } { $band < 4 } { incr band } {
  set low [expr { [::slice_y $band] + $band_low - 1.0 }]
  set high [expr { [::slice_y $band] + $band_high + 1.0 }]
  set_io_pin_constraint -region left:$low-$high -pin_names [bus_ports band_in_valid band_in_data 32 $band]
}

# CORRECTED BANDS
# Each band leaves on the east edge level with its own slice, whose
# estimates the top adds up.
for { set band 0 } { $band < 4 } { incr band } {
  set low [expr { [::slice_y $band] + 2.0 }]
  set high [expr { [::slice_y $band] + $::slice_height - 2.0 }]
  set_io_pin_constraint -region right:$low-$high -pin_names [bus_ports corr_out_valid corr_out_data 32 $band]
}

# RESIDUAL LINK AND STATUS STREAM
# On the east edge beside the upper part of the adaptation partition, below
# band 0's outputs. The link runs west along the link channel to the
# partition's residual pins, so its pins take the top of the stretch, next to
# the channel. The status stream comes from the register decode in the east
# column.
set link_high [expr { $::slice_floor - 1.0 }]
set link_low [expr { $link_high - 30.0 }]
set_io_pin_constraint -region right:$link_low-$link_high \
  -pin_names [get_ports {resid_in_valid resid_in_config resid_in_data[*]}]
set_io_pin_constraint -region right:[expr { $link_low - 14.0 }]-[expr { $link_low - 1.0 }] \
  -pin_names [get_ports {status_out_valid status_out_data[*]}]

# CLOCK, RESET AND SCAN
# On the south edge below the east strip, where the trunk starts and the
# adaptation partition's clock and scan pins face.
set_io_pin_constraint -region bottom:[expr { $::adaptation_east + 3.0 }]-[expr { $::core_ux - 1.0 }] \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
