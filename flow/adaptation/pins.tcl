# EDGE SPANS
# Positions follow from the die and the coefficient banks' column, which
# stands in the northwest corner of the core and blocks M4 at the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set coef_master [[ord::get_db] findMaster fakeram7_64x28]
set coef_width [ord::dbu_to_microns [$coef_master getWidth]]
set coef_height [ord::dbu_to_microns [$coef_master getHeight]]
set coef_bottom [expr { $die_height - $core_ly - 4 * ($coef_height + 0.24) - 1.0 }]

proc band_ports { valid data width bands } {
  set ports {}
  foreach band $bands {
    if { $valid ne "" } {
      lappend ports "$valid\[$band\]"
    }
    for { set bit [expr { $width * $band }] } { $bit < $width * ($band + 1) } { incr bit } {
      lappend ports "$data\[$bit\]"
    }
  }
  get_ports $ports
}

# WEST EDGE
# The top stacks the slices along this edge, band 0 lowest, and the inner
# channel between them is the only way to these pins. Bands 0 and 1 enter
# here, each band's terms below its coefficients, in band order, so that no
# bus crosses another in the channel.
set_io_pin_constraint -region left:1-12 \
  -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:13-40 -pin_names [band_ports basis_in_valid basis_in_data 64 0]
set_io_pin_constraint -region left:41-68 -pin_names [band_ports basis_in_valid basis_in_data 64 1]
set_io_pin_constraint -region left:70-[expr { ($coef_bottom + 70.0) / 2.0 - 1.0 }] \
  -pin_names [band_ports "" coef_out_data 28 0]
set_io_pin_constraint -region left:[expr { ($coef_bottom + 70.0) / 2.0 + 1.0 }]-$coef_bottom \
  -pin_names [concat [band_ports "" coef_out_data 28 1] [get_ports {coef_out_valid coef_out_index[*] coef_out_commit}]]

# NORTH EDGE
# Bands 2 and 3 face slices 2 and 3, which lie north of this partition, so
# their terms and coefficients enter over the coefficient banks. In the
# channel they then stop at the link strip instead of running down past
# slice 1 to the west edge, where the first routed tops overflowed. Register
# access follows, then the residual link, clear of the capture columns' pin
# channels at the east side.
set north_end [expr { $coef_width + 14.0 }]
set_io_pin_constraint -region top:1-$north_end \
  -pin_names [concat [band_ports basis_in_valid basis_in_data 64 {2 3}] [band_ports "" coef_out_data 28 {2 3}]]
set access_end [expr { $north_end + 14.0 }]
set_io_pin_constraint -region top:[expr { $north_end + 1.0 }]-$access_end \
  -pin_names [get_ports {cfg_in_* cfg_out_*}]
set_io_pin_constraint -region top:[expr { $access_end + 2.0 }]-[expr { $die_width - 30.0 }] \
  -pin_names [get_ports {resid_in_*}]
